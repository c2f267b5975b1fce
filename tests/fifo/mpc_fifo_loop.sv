module mpc_fifo_loop #(
  parameter int DEPTH = mpc_pkg::DEPTH,
  parameter int FIRST_STALL = 28,
  parameter int STEPS = 10,
  parameter int EVENTS = 8
) (
  input logic clk_core,
  input logic clk_pix,
  input logic start,
  output logic done,
  output int errors
);

  localparam int LANES = 4;
  localparam int PAIRS_PER_ROW = 16;
  localparam int ROWS_PER_FRAME = 8;
  localparam int FRAME_PAIRS = PAIRS_PER_ROW * ROWS_PER_FRAME;
  localparam int WRITE_LATENCY = 18;
  localparam int EVENT_SPACING = 503;
  localparam int FIRST_EVENT = 2000;

  logic wr_rst_n;
  logic wr_valid;
  logic [61:0] wr_data;
  logic group_start;
  logic credit_ok;
  logic wr_flush;
  logic rd_rst_n;
  logic pix_rst_n;
  logic pix_configured;
  logic pix_ready;
  logic pix_valid;
  logic [59:0] pix_data;
  logic pix_sof;
  logic pix_eol;
  logic count_underrun;
  logic [1:0] count_dropped;

  int blanks[STEPS];
  int drops[STEPS];

  mpc_out_fifo #(
    .LANES(LANES),
    .DEPTH(DEPTH)
  ) fifo (
    .clk_core(clk_core),
    .wr_rst_n(wr_rst_n),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .group_start(group_start),
    .pixel_discard(1'b0),
    .credit_ok(credit_ok),
    .wr_flush(wr_flush),
    .clk_pix(clk_pix),
    .rd_rst_n(rd_rst_n),
    .pix_rst_n(pix_rst_n),
    .pix_configured(pix_configured),
    .pairs_per_row(11'(PAIRS_PER_ROW)),
    .rows_per_frame(12'(ROWS_PER_FRAME)),
    .pix_ready(pix_ready),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .count_underrun(count_underrun),
    .count_dropped(count_dropped)
  );

  function automatic bit [61:0] pair_word(int index);
    int position;
    position = index % FRAME_PAIRS;
    return {position % PAIRS_PER_ROW == PAIRS_PER_ROW - 1, position == 0, 28'd0, 32'(index)};
  endfunction

  // credit-limited issuer

  int core_cycle;
  int last_issue;
  int issued_pairs;
  int stall_until;
  int events_started;
  bit stall_armed;
  int write_due[$];
  int write_index[$];

  function automatic int step_of(int event_number);
    return event_number / EVENTS;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    group_start <= 1'b0;
    wr_valid <= 1'b0;
    wr_data <= '0;

    if (wr_rst_n) begin
      if (write_due.size() > 0 && write_due[0] == core_cycle) begin
        wr_valid <= 1'b1;
        wr_data <= pair_word(write_index[0]);
        void'(write_due.pop_front());
        void'(write_index.pop_front());
      end

      if (core_cycle >= FIRST_EVENT && events_started < EVENTS * STEPS
          && (core_cycle - FIRST_EVENT) % EVENT_SPACING == 0)
        stall_armed = 1'b1;

      if (credit_ok && core_cycle - last_issue >= LANES && core_cycle >= stall_until) begin
        group_start <= 1'b1;
        last_issue = core_cycle;
        for (int k = 0; k < LANES / 2; k++) begin
          write_due.push_back(core_cycle + WRITE_LATENCY - LANES / 2 + 1 + k);
          write_index.push_back(issued_pairs);
          issued_pairs++;
        end
        if (stall_armed) begin
          stall_until = core_cycle + LANES + FIRST_STALL + step_of(events_started);
          stall_armed = 1'b0;
          events_started++;
        end
      end
    end
  end

  // display

  int position;
  int next_index;
  bit popping;
  bit popped;
  int step;

  always @(posedge clk_pix) begin
    popped = pix_ready;
    #0.1;
    step = events_started > 0 ? step_of(events_started - 1) : 0;
    if (pix_valid && !popped) begin
      $display("ERROR: depth %0d: pix_valid without a pop", DEPTH);
      errors++;
    end
    if (popping && popped) begin
      if (pix_valid) begin
        while (next_index % FRAME_PAIRS != position)
          next_index++;
        if (pix_data != 60'(pair_word(next_index)) || pix_sof != (position == 0)
            || pix_eol != (position % PAIRS_PER_ROW == PAIRS_PER_ROW - 1)) begin
          $display("ERROR: depth %0d: position %0d delivered %h sof %b eol %b, expected pair %0d", DEPTH, position,
                   pix_data, pix_sof, pix_eol, next_index);
          errors++;
        end
        next_index++;
      end
      position = (position + 1) % FRAME_PAIRS;
    end
    if (count_underrun)
      blanks[step]++;
    drops[step] += count_dropped;
  end

  initial begin
    errors = 0;
    done = 1'b0;
    core_cycle = 0;
    last_issue = -100;
    issued_pairs = 0;
    stall_until = 0;
    events_started = 0;
    stall_armed = 1'b0;
    position = 0;
    next_index = 0;
    popping = 1'b0;
    pix_ready = 1'b0;
    pix_configured = 1'b0;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    pix_rst_n = 1'b0;
    group_start = 1'b0;
    wr_valid = 1'b0;
    wr_data = '0;
    foreach (blanks[i]) begin
      blanks[i] = 0;
      drops[i] = 0;
    end

    wait (start);
    repeat (10)
      @(posedge clk_pix);
    #0.05;
    rd_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    pix_configured = 1'b1;
    @(posedge clk_core);
    #0.05;
    wr_rst_n = 1'b1;

    #(400.0);
    @(posedge clk_pix);
    #0.05;
    popping = 1'b1;
    pix_ready = 1'b1;

    wait (events_started == EVENTS * STEPS);
    #(real'(EVENT_SPACING));
    @(posedge clk_pix);
    #0.05;
    popping = 1'b0;
    pix_ready = 1'b0;
    #(50.0);
    done = 1'b1;
  end

endmodule
