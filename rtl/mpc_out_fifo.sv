module mpc_out_fifo #(parameter int LANES = 4, parameter int DEPTH = mpc_pkg::DEPTH) (
  input  logic clk_core,
  input  logic wr_rst_n,
  input  logic wr_valid,
  input  logic [61:0] wr_data,
  input  logic group_start,
  input  logic pixel_discard,
  output logic credit_ok,
  output logic wr_flush,
  input  logic clk_pix,
  input  logic rd_rst_n,
  input  logic pix_rst_n,
  input  logic pix_configured,
  input  logic [10:0] pairs_per_row,
  input  logic [11:0] rows_per_frame,
  input  logic pix_ready,
  output logic pix_valid,
  output logic [59:0] pix_data,
  output logic pix_sof,
  output logic pix_eol,
  output logic count_underrun,
  output logic [1:0] count_dropped
);

  localparam int POINTERS = 2 * DEPTH;
  localparam int OFFSET = (64 - POINTERS) / 2;
  localparam logic [5:0] BIASED_ZERO = 6'(OFFSET);
  localparam logic [5:0] ZERO_CODE = BIASED_ZERO ^ (BIASED_ZERO >> 1);

  // pointer codes are taken relative to the code of pointer 0, so a
  // synchroniser held in reset reads as pointer 0
  function automatic logic [5:0] encode(input logic [5:0] pointer);
    logic [5:0] biased;
    biased = pointer + BIASED_ZERO;
    return biased ^ (biased >> 1) ^ ZERO_CODE;
  endfunction

  function automatic logic [5:0] decode(input logic [5:0] code);
    logic [5:0] gray;
    logic [5:0] biased;
    gray = code ^ ZERO_CODE;
    biased[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      biased[i] = biased[i+1] ^ gray[i];
    end
    return biased - BIASED_ZERO;
  endfunction

  function automatic logic [5:0] increment(input logic [5:0] pointer);
    return (pointer == 6'(POINTERS - 1)) ? 6'd0 : pointer + 6'd1;
  endfunction

  function automatic logic [4:0] entry(input logic [5:0] pointer);
    return 5'((pointer >= 6'(DEPTH)) ? pointer - 6'(DEPTH) : pointer);
  endfunction

  logic [DEPTH-1:0][61:0] entries;
  logic [5:0] write_code;
  logic [5:0] release_code;

  // write side: flush, one cycle past the reset so that credit_ok stays low until the count is settled
  always_ff @(posedge clk_core) begin
    wr_flush <= !wr_rst_n;
  end

  // write side: pointer and entries
  logic [5:0] write_pointer;
  logic write;

  assign write = wr_valid && !wr_flush;

  always_ff @(posedge clk_core) begin
    if (!wr_rst_n) begin
      write_pointer <= 6'd0;
      write_code <= 6'd0;
    end else if (write) begin
      write_pointer <= increment(write_pointer);
      write_code <= encode(increment(write_pointer));
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && entry(write_pointer) == 5'(i)) begin
        entries[i] <= wr_data;
      end
    end
  end

  // write side: credits in pixels
  logic [5:0] release_code_core;
  logic [5:0] release_pointer_core;
  logic [5:0] release_seen;
  logic [5:0] returned_pairs;
  logic [6:0] credits;
  logic [6:0] credits_next;

  mpc_sync #(.WIDTH(6)) release_sync (
    .clk(clk_core),
    .rst_n(wr_rst_n),
    .d(release_code),
    .q(release_code_core)
  );

  assign release_pointer_core = decode(release_code_core);
  assign returned_pairs = (release_pointer_core >= release_seen) ? release_pointer_core - release_seen : release_pointer_core + 6'(POINTERS) - release_seen;
  assign credits_next = credits + {returned_pairs, 1'b0} + 7'(pixel_discard) - ((group_start && !wr_flush) ? 7'(LANES) : 7'd0);

  always_ff @(posedge clk_core) begin
    if (!wr_rst_n) begin
      release_seen <= 6'd0;
      credits <= 7'(POINTERS);
      credit_ok <= 1'b0;
    end else begin
      release_seen <= release_pointer_core;
      credits <= credits_next;
      credit_ok <= !wr_flush && (credits_next >= 7'(LANES));
    end
  end

  // read side: synchronised write pointer
  logic [5:0] write_code_pix;
  logic [5:0] write_pointer_pix;

  mpc_sync #(.WIDTH(6)) write_sync (
    .clk(clk_pix),
    .rst_n(rd_rst_n),
    .d(write_code),
    .q(write_code_pix)
  );

  assign write_pointer_pix = decode(write_code_pix);

  // read side: pop position, kept through a core reset
  logic [22:0] pop_position;
  logic [22:0] pop_position_next;
  logic [10:0] pop_column;
  logic [11:0] pop_row;
  logic pop;
  logic row_last;
  logic frame_last;

  assign pop = pix_ready && pix_configured;
  // a smaller geometry can leave the position beyond its last column or row
  assign row_last = (pop_column >= pairs_per_row - 11'd1);
  assign frame_last = row_last && (pop_row >= rows_per_frame - 12'd1);
  assign pop_position_next = !pop ? pop_position : frame_last ? 23'd0 : pop_position + 23'd1;

  always_ff @(posedge clk_pix) begin
    if (!pix_rst_n || !pix_configured) begin
      pop_position <= 23'd0;
      pop_column <= 11'd0;
      pop_row <= 12'd0;
    end else if (pop) begin
      pop_position <= pop_position_next;
      pop_column <= row_last ? 11'd0 : pop_column + 11'd1;
      pop_row <= frame_last ? 12'd0 : row_last ? pop_row + 12'd1 : pop_row;
    end
  end

  // read side: head and the entry behind it
  logic [5:0] read_pointer;
  logic [5:0] second_pointer;
  logic [61:0] head;
  logic head_available;
  logic second_available;
  logic second_sof;
  logic [22:0] head_position;
  logic [22:0] second_position;
  logic sof_seen;

  assign second_pointer = increment(read_pointer);
  assign head = entries[entry(read_pointer)];
  assign second_sof = entries[entry(second_pointer)][60];
  assign head_available = (read_pointer != write_pointer_pix);
  assign second_available = head_available && (second_pointer != write_pointer_pix);
  assign second_position = head_position + 23'd1;

  // alignment: deliver on position, drop late or unpositioned pairs
  logic on_time;
  logic deliver;
  logic drop_head;
  logic drop_second;

  assign on_time = head[60] ? (pop_position == 23'd0) : (sof_seen && head_position == pop_position);
  assign deliver = rd_rst_n && pop && head_available && on_time;
  assign drop_head = head_available && !deliver && !head[60] && (!sof_seen || head_position != pop_position);
  assign drop_second = drop_head && second_available && !second_sof && (!sof_seen || second_position != pop_position_next);

  // credits return through a pointer that moves one step a cycle, so its gray code
  // changes one bit per clk_pix cycle even when two pairs are dropped at once
  logic [5:0] read_pointer_next;
  logic [5:0] release_pointer;
  logic [5:0] release_pointer_next;

  assign read_pointer_next = drop_second ? increment(second_pointer) : (deliver || drop_head) ? second_pointer : read_pointer;
  assign release_pointer_next = (release_pointer != read_pointer_next) ? increment(release_pointer) : release_pointer;

  always_ff @(posedge clk_pix) begin
    if (!rd_rst_n) begin
      read_pointer <= 6'd0;
      release_pointer <= 6'd0;
      release_code <= 6'd0;
      head_position <= 23'd0;
      sof_seen <= 1'b0;
      count_dropped <= 2'd0;
    end else begin
      read_pointer <= read_pointer_next;
      release_pointer <= release_pointer_next;
      release_code <= encode(release_pointer_next);
      if (deliver) begin
        head_position <= head[60] ? 23'd1 : second_position;
        sof_seen <= sof_seen || head[60];
      end else if (drop_head) begin
        head_position <= drop_second ? head_position + 23'd2 : second_position;
      end
      count_dropped <= {1'b0, drop_head} + {1'b0, drop_second};
    end
  end

  // pixel port, blank as soon as the read side enters reset
  always_ff @(posedge clk_pix or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      pix_valid <= 1'b0;
      pix_data <= 60'd0;
      pix_sof <= 1'b0;
      pix_eol <= 1'b0;
    end else begin
      pix_valid <= deliver;
      pix_data <= deliver ? head[59:0] : 60'd0;
      pix_sof <= deliver && head[60];
      pix_eol <= deliver && head[61];
    end
  end

  // blank pops count while the pixel domain is configured, even with the read side in reset
  always_ff @(posedge clk_pix) begin
    if (!pix_rst_n) begin
      count_underrun <= 1'b0;
    end else begin
      count_underrun <= pop && !deliver;
    end
  end

endmodule
