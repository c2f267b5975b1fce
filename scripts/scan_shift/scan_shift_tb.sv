`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string observed_file;
  int cycles;
  int observed;

  mpc dut (
    .clk_core(clk),
    .clk_pix(clk),
    .clk_ring(clk),
    .rst_core_n(1'b1),
    .rst_pix_n(1'b1),
    .rst_ring_n(1'b1),
    .fill_tvalid(1'b0),
    .fill_tready(),
    .fill_tdata(256'd0),
    .fill_tuser(12'd0),
    .fill_tlast(1'b0),
    .pix_ready(1'b0),
    .pix_valid(),
    .pix_data(),
    .pix_sof(),
    .pix_eol(),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .ring_node_id(4'd0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT ERROR: needs +stimulus=FILE +observed=FILE +cycles=N (N up to %0d)", MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");

    // one 10 ns shift cycle per line; scan_out is sampled before the edge, after t shifts
    for (int t = 0; t < cycles; t++) begin
      scan_in = stimulus[t];
      #4;
      $fdisplay(observed, "%b", scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    $fclose(observed);
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
