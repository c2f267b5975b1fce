module mpc_fifo_tb;

  localparam int DEPTH = mpc_pkg::DEPTH;
  localparam real DRAIN = 0.41;
  // S and the loop latencies as the package states them; a stall of S cycles at 1 ns
  localparam real WORST_STALL = mpc_pkg::SHORTFALL_PS / 1000.0;
  localparam real LOOP_LATENCY = (mpc_pkg::WRITE_LATENCY_PS + mpc_pkg::WPTR_SYNC_PS + mpc_pkg::CREDIT_RETURN_PS) / 1000.0;
  localparam int FIRST_STALL = mpc_pkg::SHORTFALL_PS / 1000;
  localparam int STEPS = 10;

  logic clk_core;
  logic clk_pix;
  logic start;
  logic full_done;
  logic short_done;
  int full_errors;
  int short_errors;

  mpc_fifo_loop #(
    .DEPTH(DEPTH),
    .FIRST_STALL(FIRST_STALL),
    .STEPS(STEPS)
  ) full (
    .clk_core(clk_core),
    .clk_pix(clk_pix),
    .start(start),
    .done(full_done),
    .errors(full_errors)
  );

  mpc_fifo_loop #(
    .DEPTH(DEPTH - 1),
    .FIRST_STALL(FIRST_STALL),
    .STEPS(STEPS)
  ) short (
    .clk_core(clk_core),
    .clk_pix(clk_pix),
    .start(start),
    .done(short_done),
    .errors(short_errors)
  );

  initial begin
    clk_core = 1'b0;
    forever begin
      #0.5;
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_pix = 1'b0;
    #0.317;
    forever begin
      clk_pix = 1'b1;
      #1.219;
      clk_pix = 1'b0;
      #1.220;
    end
  end

  function automatic int first_failing(int blanks[STEPS]);
    foreach (blanks[i])
      if (blanks[i] != 0)
        return FIRST_STALL + i;
    return -1;
  endfunction

  // The loop needs D * (S + L_write + L_wsync + L_credit) = 0.41 * (34.0 + 32.7) = 27.3 pairs, so
  // DEPTH must ride out a stall of S = 34 bubble cycles with no blank pop. The budget carries
  // worst-case synchroniser phases that a run only meets by chance, so one pair less does not
  // fail at S itself; it must fail one pair of drain earlier than DEPTH, 1 / D = 2.44 cycles,
  // which is 2 or 3 whole stall cycles.
  initial begin
    int full_threshold;
    int short_threshold;
    int errors;

    errors = 0;
    start = 1'b0;
    #10.0;
    start = 1'b1;
    wait (full_done && short_done);
    errors = full_errors + short_errors;

    for (int i = 0; i < STEPS; i++)
      $display("stall %0d cycles: depth %0d %0d blank pops %0d drops, depth %0d %0d blank pops %0d drops",
               FIRST_STALL + i, DEPTH, full.blanks[i], full.drops[i], DEPTH - 1, short.blanks[i], short.drops[i]);
    full_threshold = first_failing(full.blanks);
    short_threshold = first_failing(short.blanks);
    $display("budget %0.1f pairs for depth %0d; first stall with blank pops: %0d cycles at depth %0d, %0d at depth %0d",
             DRAIN * (WORST_STALL + LOOP_LATENCY), DEPTH, full_threshold, DEPTH, short_threshold, DEPTH - 1);

    if (real'(DEPTH) < DRAIN * (WORST_STALL + LOOP_LATENCY) || real'(DEPTH - 1) >= DRAIN * (WORST_STALL + LOOP_LATENCY)) begin
      $display("ERROR: depth %0d is not the smallest that covers the loop budget", DEPTH);
      errors++;
    end
    if (full.blanks[0] != 0) begin
      $display("ERROR: depth %0d shows %0d blank pops at the worst stall of %0d cycles", DEPTH, full.blanks[0],
               FIRST_STALL);
      errors++;
    end
    if (short_threshold < 0 || full_threshold < 0 || full_threshold - short_threshold != 2
        && full_threshold - short_threshold != 3) begin
      $display("ERROR: one pair less moves the first failing stall from %0d to %0d cycles, expected 2 or 3 earlier",
               full_threshold, short_threshold);
      errors++;
    end
    for (int i = 0; i < STEPS; i++)
      if (full.drops[i] > full.blanks[i] || short.drops[i] > short.blanks[i]) begin
        $display("ERROR: more pairs dropped than blank pops at stall %0d", FIRST_STALL + i);
        errors++;
      end

    if (errors != 0)
      $fatal(1, "FIFO TEST FAIL with %0d errors", errors);
    $display("FIFO TEST PASS");
    $finish;
  end

endmodule
