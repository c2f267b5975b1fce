module mpc_recip #(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic advance,
  input  logic [15:0] w16,
  output logic [COPIES-1:0][17:0] r
);

  // radix-4 restoring step
  function automatic logic [17:0] divide_step(
    input logic [15:0] partial,
    input logic [15:0] divisor,
    input logic [17:0] divisor_triple
  );
    logic [18:0] scaled;
    logic [18:0] less_one;
    logic [18:0] less_two;
    logic [18:0] less_three;
    logic [1:0] digit;
    logic [15:0] rest;

    scaled = {1'b0, partial, 2'b00};
    less_one = scaled - {3'b000, divisor};
    less_two = scaled - {2'b00, divisor, 1'b0};
    less_three = scaled - {1'b0, divisor_triple};

    if (!less_three[18]) begin
      digit = 2'd3;
      rest = less_three[15:0];
    end else if (!less_two[18]) begin
      digit = 2'd2;
      rest = less_two[15:0];
    end else if (!less_one[18]) begin
      digit = 2'd1;
      rest = less_one[15:0];
    end else begin
      digit = 2'd0;
      rest = scaled[15:0];
    end
    return {digit, rest};
  endfunction

  // the dividend 2^31 leaves 2^15 as the first scaled remainder, so the first
  // digit is 2 only at w16 = 2^14 and 0 above 2^15; no 3*w16 compare is needed.
  logic quarter;
  logic half_or_less;
  logic [1:0] first_digit;
  logic [15:0] first_rest;

  assign quarter = w16 == 16'h4000;
  assign half_or_less = !w16[15] || w16[14:0] == 15'd0;

  always_comb begin
    if (quarter) begin
      first_digit = 2'd2;
      first_rest = 16'd0;
    end else if (half_or_less) begin
      first_digit = 2'd1;
      first_rest = 16'h8000 - w16;
    end else begin
      first_digit = 2'd0;
      first_rest = 16'h8000;
    end
  end

  // stage registers
  logic [7:0][15:0] divisor;
  logic [7:0][17:0] divisor_triple;
  logic [7:0][15:0] partial;
  logic [7:0][15:0] quotient;
  logic [8:0][17:0] step;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      step[k + 1] = divide_step(partial[k], divisor[k], divisor_triple[k]);
    end
    step[0] = {first_digit, first_rest};
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      divisor[0] <= w16;
      divisor_triple[0] <= {1'b0, w16, 1'b0} + {2'b00, w16};
      partial[0] <= step[0][15:0];
      quotient[0] <= {14'd0, step[0][17:16]};

      for (int k = 1; k < 8; k++) begin
        divisor[k] <= divisor[k - 1];
        divisor_triple[k] <= divisor_triple[k - 1];
        partial[k] <= step[k][15:0];
        quotient[k] <= {quotient[k - 1][13:0], step[k][17:16]};
      end
    end
  end

  // Each copy of the result drives one lane's multipliers. keep stops
  // synthesis merging the copies.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (advance) begin
        r[c] <= {quotient[7], step[8][17:16]};
      end
    end
  end

endmodule
