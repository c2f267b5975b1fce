module mpc_pack_loop #(
  parameter int LANES = 4,
  parameter int FRAMES = 5
) (
  input  logic clk_core,
  input  logic clk_pix,
  output logic done,
  output int errors,
  output int credits_left,
  output int discards,
  output int frames_shown
);

  localparam int DEPTH = mpc_pkg::DEPTH;
  localparam int LATENCY = mpc_pkg::LANE_LATENCY;
  localparam int ROW_GROUPS = 6;
  localparam int ROWS = 3;
  localparam int FRAME_GROUPS = ROW_GROUPS * ROWS;
  localparam int GROUPS = FRAMES * FRAME_GROUPS;
  localparam int START_TO_ARRIVAL = 17;
  localparam int FOLLOW_TO_ARRIVAL = 16;
  localparam int PAIR_SPACING = 10;

  // The pixel reset comes two cycles after the A of pair 1 in row 1 of frame 1
  // starts. Its B waits for credits until the flush ends, so that A arrives
  // after the flush, and its replay puts it behind the B.
  localparam int RESET_GROUP = FRAME_GROUPS + ROW_GROUPS + 2;
  localparam int RESET_CYCLES = 13;
  localparam int RESET_REPLAY = 6;

  logic core_rst_n;
  logic rst_pix_in_n;
  logic wr_rst_n;
  logic rd_rst_n;
  logic pix_rst_n;

  mpc_reset_sync wr_reset (
    .clk(clk_core),
    .rst_in_n(rst_pix_in_n & core_rst_n),
    .scan_mode(1'b0),
    .rst_out_n(wr_rst_n)
  );

  mpc_reset_sync rd_reset (
    .clk(clk_pix),
    .rst_in_n(rst_pix_in_n & core_rst_n),
    .scan_mode(1'b0),
    .rst_out_n(rd_rst_n)
  );

  mpc_reset_sync pix_reset (
    .clk(clk_pix),
    .rst_in_n(rst_pix_in_n),
    .scan_mode(1'b0),
    .rst_out_n(pix_rst_n)
  );

  logic group_start;
  logic start_group;
  logic op_sof;
  logic op_eol;
  logic op_last_pair;
  logic lane_valid;
  logic lane_group;
  logic [LANES-1:0][35:0] lane_color;
  logic wr_valid;
  logic [61:0] wr_data;
  logic wr_flush;
  logic pixel_discard;
  logic credit_ok;
  logic pix_valid;
  logic [59:0] pix_data;
  logic pix_sof;
  logic pix_eol;
  logic count_underrun;
  logic [1:0] count_dropped;

  mpc_pack #(.LANES(LANES)) pack (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .flush(wr_flush),
    .group_start(group_start),
    .start_group(start_group),
    .op_valid(1'b0),
    .op_group(1'b0),
    .op_plane(2'd0),
    .op_sof(op_sof),
    .op_eol(op_eol),
    .op_last_pair(op_last_pair),
    .lane_valid(lane_valid),
    .lane_group(lane_group),
    .lane_color(lane_color),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .pixel_discard(pixel_discard)
  );

  mpc_out_fifo #(.LANES(LANES)) fifo (
    .clk_core(clk_core),
    .wr_rst_n(wr_rst_n),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .group_start(group_start),
    .pixel_discard(pixel_discard),
    .credit_ok(credit_ok),
    .wr_flush(wr_flush),
    .clk_pix(clk_pix),
    .rd_rst_n(rd_rst_n),
    .pix_rst_n(pix_rst_n),
    .pix_configured(pix_rst_n),
    .pairs_per_row(11'(ROW_GROUPS * LANES / 2)),
    .rows_per_frame(12'(ROWS)),
    .pix_ready(1'b1),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .count_underrun(count_underrun),
    .count_dropped(count_dropped)
  );

  // issue, with starts taken only while credit_ok is high
  int cycle;
  int next_group;
  int earliest;
  int reset_at;
  int release_at;
  bit reset_done;
  bit flush_before;
  int flush_end;
  int late_arrival;
  int most_credits;
  int arrive_at[int];
  int flags_at[int];

  function automatic bit letter(int g);
    return 1'(g % 2);
  endfunction

  function automatic logic [2:0] flags(int g);
    int position;
    position = g % FRAME_GROUPS;
    return {position == 0, position % ROW_GROUPS == ROW_GROUPS - 1, position % ROW_GROUPS == ROW_GROUPS - 1};
  endfunction

  // inputs change a tenth of a cycle after the edge, where credit_ok of the cycle can be read
  always @(posedge clk_core) begin
    int a_arrival;
    int b_arrival;
    int replay;
    int flagged;
    #0.1;
    cycle++;

    if (pixel_discard) begin
      discards++;
    end
    if (flush_before && !wr_flush) begin
      flush_end = cycle;
    end
    flush_before = wr_flush;
    if (int'(fifo.credits) > most_credits) begin
      most_credits = int'(fifo.credits);
    end

    if (cycle == reset_at) begin
      rst_pix_in_n = 1'b0;
    end
    if (cycle == release_at) begin
      rst_pix_in_n = 1'b1;
      reset_done = 1'b1;
    end

    group_start = 1'b0;
    start_group = letter(next_group);
    if (core_rst_n && next_group < GROUPS && cycle >= earliest && cycle % 2 == int'(letter(next_group)) && credit_ok) begin
      group_start = 1'b1;
      if (letter(next_group) == 1'b0) begin
        earliest = cycle + 1;
        if (next_group == RESET_GROUP) begin
          reset_at = cycle + 2;
          release_at = cycle + 2 + RESET_CYCLES;
        end
      end else begin
        replay = (next_group - 1 == RESET_GROUP) ? RESET_REPLAY : ((next_group / 2) % 5 == 3) ? 4 : 0;
        a_arrival = cycle + FOLLOW_TO_ARRIVAL + replay;
        b_arrival = cycle + START_TO_ARRIVAL;
        arrive_at[a_arrival] = next_group - 1;
        arrive_at[b_arrival] = next_group;
        flags_at[a_arrival - LATENCY] = next_group - 1;
        flags_at[b_arrival - LATENCY] = next_group;
        if (next_group - 1 == RESET_GROUP) begin
          late_arrival = a_arrival;
        end
        earliest = ((a_arrival > b_arrival) ? a_arrival : b_arrival) - PAIR_SPACING;
      end
      next_group++;
    end

    {op_sof, op_eol, op_last_pair} = 3'b000;
    if (flags_at.exists(cycle)) begin
      flagged = flags_at[cycle];
      {op_sof, op_eol, op_last_pair} = flags(flagged);
    end
    lane_valid = 1'b0;
    lane_group = 1'b0;
    if (arrive_at.exists(cycle)) begin
      lane_valid = 1'b1;
      lane_group = letter(arrive_at[cycle]);
    end
    lane_color = '0;
  end

  always @(posedge clk_pix) begin
    #0.1;
    if (pix_sof) begin
      frames_shown++;
    end
  end

  initial begin
    done = 1'b0;
    errors = 0;
    discards = 0;
    cycle = 0;
    next_group = 0;
    earliest = 0;
    reset_at = -1;
    release_at = -1;
    reset_done = 1'b0;
    flush_before = 1'b0;
    flush_end = -1;
    late_arrival = -1;
    most_credits = 0;
    frames_shown = 0;
    core_rst_n = 1'b0;
    rst_pix_in_n = 1'b0;
    group_start = 1'b0;
    start_group = 1'b0;
    op_sof = 1'b0;
    op_eol = 1'b0;
    op_last_pair = 1'b0;
    lane_valid = 1'b0;
    lane_group = 1'b0;
    lane_color = '0;

    repeat (8) @(posedge clk_pix);
    #0.05;
    rst_pix_in_n = 1'b1;
    core_rst_n = 1'b1;

    // every group started, then time for the display to take the last frame
    for (int wait_cycles = 0; wait_cycles < GROUPS * 40 && next_group != GROUPS; wait_cycles++) begin
      @(posedge clk_core);
    end
    #(800.0);

    credits_left = int'(fifo.credits);
    if (next_group != GROUPS) begin
      $display("ERROR: lanes %0d credit loop: %0d of %0d groups started", LANES, next_group, GROUPS);
      errors++;
    end
    if (!reset_done || late_arrival <= flush_end) begin
      $display("ERROR: lanes %0d credit loop: the A started before the reset arrived at cycle %0d, the flush ended at %0d",
               LANES, late_arrival, flush_end);
      errors++;
    end
    if (credits_left != 2 * DEPTH || most_credits > 2 * DEPTH) begin
      $display("ERROR: lanes %0d credit loop: %0d credits after draining, at most %0d on the way, expected %0d", LANES,
               credits_left, most_credits, 2 * DEPTH);
      errors++;
    end
    if (discards != LANES % 2) begin
      $display("ERROR: lanes %0d credit loop: pixel_discard pulsed %0d times, expected %0d", LANES,
               discards, LANES % 2);
      errors++;
    end
    if (frames_shown < FRAMES - 2) begin
      $display("ERROR: lanes %0d credit loop: %0d frames reached the display, expected at least %0d", LANES,
               frames_shown, FRAMES - 2);
      errors++;
    end
    done = 1'b1;
  end

endmodule
