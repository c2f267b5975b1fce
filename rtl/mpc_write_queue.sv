module mpc_write_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic pop,
  input  logic [7:0] load_addr,
  input  logic [127:0] load_data,
  input  logic [1:0] load_tag,
  output logic [3:0] level,
  output logic [3:0] holds,
  output logic head_valid,
  output logic [7:0] head_addr,
  output logic [127:0] head_data
);

  localparam int WIDTH = 138;

  logic [3:0] slot_valid;
  logic [3:0][WIDTH-1:0] slot;
  logic [3:0][1:0] slot_tag;
  logic [WIDTH-1:0] word;

  assign word = {load_tag, load_addr, load_data};

  // occupancy after the pop
  logic [3:0] kept;
  logic [3:0] shift_in;
  logic [3:0] capture;

  assign kept = pop ? {1'b0, slot_valid[3:1]} : slot_valid;
  assign shift_in = pop ? {1'b0, slot_valid[3:1]} : 4'b0000;

  // an empty queue offers the pushed word to its bank at once, and keeps it
  // only if the bank does not take it
  logic bypass;
  logic store;

  assign bypass = !slot_valid[0];
  assign store = push && !(bypass && pop);
  assign capture = {4{push}} & ~kept & {kept[2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'b0000;
    end else if (store) begin
      slot_valid <= {kept[2:0], 1'b1};
    end else begin
      slot_valid <= kept;
    end
  end

  // The head select sits in front of the bank pins, so each 32-bit part of
  // the word and the address take their own registered copy of it. keep stops
  // synthesis merging the copies.
  logic [4:0] head_bypass;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_bypass <= 5'b11111;
    end else begin
      head_bypass <= {5{!store && !kept[0]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (shift_in[k]) begin
        slot[k] <= slot[k + 1];
      end else if (capture[k]) begin
        slot[k] <= word;
      end
    end

    if (capture[3]) begin
      slot[3] <= word;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_tag[k] = slot[k][WIDTH-1 -: 2];
    end
  end

  always_comb begin
    holds = 4'b0000;
    for (int k = 0; k < 4; k++) begin
      holds[slot_tag[k]] = holds[slot_tag[k]] | slot_valid[k];
    end
  end

  assign level = slot_valid;
  assign head_valid = slot_valid[0] || push;
  assign head_addr = head_bypass[4] ? load_addr : slot[0][135:128];

  for (genvar k = 0; k < 4; k++) begin : g_head
    assign head_data[32 * k +: 32] = head_bypass[k] ? load_data[32 * k +: 32] : slot[0][32 * k +: 32];
  end

endmodule
