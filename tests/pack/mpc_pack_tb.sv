module mpc_pack_tb;

  logic clk_core;
  logic clk_pix;
  logic [3:0] done;
  int drop_errors[2];
  int discard_errors[2];
  int drop_pairs[2];
  int discard_pulses[2];
  int late_drops[2];
  int split_pairs[2];
  int loop_errors[2];
  int credits_left[2];
  int loop_discards[2];
  int frames_shown[2];

  mpc_pack_unit #(.LANES(4), .SEED(32'h1234_5678)) lanes4 (
    .clk(clk_core),
    .done(done[0]),
    .drop_errors(drop_errors[0]),
    .discard_errors(discard_errors[0]),
    .drop_pairs(drop_pairs[0]),
    .discard_pulses(discard_pulses[0]),
    .late_drops(late_drops[0]),
    .split_pairs(split_pairs[0])
  );

  mpc_pack_unit #(.LANES(5), .SEED(32'h8765_4321)) lanes5 (
    .clk(clk_core),
    .done(done[1]),
    .drop_errors(drop_errors[1]),
    .discard_errors(discard_errors[1]),
    .drop_pairs(drop_pairs[1]),
    .discard_pulses(discard_pulses[1]),
    .late_drops(late_drops[1]),
    .split_pairs(split_pairs[1])
  );

  mpc_pack_loop #(.LANES(4)) loop4 (
    .clk_core(clk_core),
    .clk_pix(clk_pix),
    .done(done[2]),
    .errors(loop_errors[0]),
    .credits_left(credits_left[0]),
    .discards(loop_discards[0]),
    .frames_shown(frames_shown[0])
  );

  mpc_pack_loop #(.LANES(5)) loop5 (
    .clk_core(clk_core),
    .clk_pix(clk_pix),
    .done(done[3]),
    .errors(loop_errors[1]),
    .credits_left(credits_left[1]),
    .discards(loop_discards[1]),
    .frames_shown(frames_shown[1])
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

  initial begin
    #(1000000.0);
    $fatal(1, "PACK TEST FAIL: no result after 1 ms, done %b", done);
  end

  // a test that compared nothing fails too
  initial begin
    int errors;
    wait (&done);
    errors = 0;
    for (int i = 0; i < 2; i++) begin
      $display("lanes %0d drop by letter: %0d errors, %0d pairs compared, %0d groups dropped after their flush, %0d pairs split",
               4 + i, drop_errors[i], drop_pairs[i], late_drops[i], split_pairs[i]);
      $display("lanes %0d pixel discard: %0d errors, %0d pulses", 4 + i, discard_errors[i], discard_pulses[i]);
      $display("lanes %0d credit loop: %0d errors, %0d of %0d credits back, %0d pulses, %0d frames shown", 4 + i,
               loop_errors[i], credits_left[i], 2 * mpc_pkg::DEPTH, loop_discards[i], frames_shown[i]);
      errors += drop_errors[i] + discard_errors[i] + loop_errors[i];
      if (drop_pairs[i] == 0 || late_drops[i] == 0 || split_pairs[i] == 0) begin
        $display("ERROR: lanes %0d: the drop cases compared no pair, dropped no group late or split no pair", 4 + i);
        errors++;
      end
    end
    if (discard_pulses[1] == 0) begin
      $display("ERROR: lanes 5: no pixel_discard pulse was seen");
      errors++;
    end
    if (errors != 0)
      $fatal(1, "PACK TEST FAIL with %0d errors", errors);
    $display("PACK TEST PASS");
    $finish;
  end

endmodule
