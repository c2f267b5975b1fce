`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real PIX_PERIOD = 2.439;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_PIX_CYCLES = 4;
  localparam int RESET_RING_CYCLES = 4;
  localparam int RECOVERY = 3;
  localparam int IDLE_RING_CYCLES = 300;
  localparam int AFTER_PULSE_RING_CYCLES = 30;
  localparam int OUTPUTS = 6;

  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_ring_n = 1'b0;
  wire fill_tready;
  wire pix_valid;
  wire [59:0] pix_data;
  wire pix_sof;
  wire pix_eol;
  wire ring_out_valid;
  wire [31:0] ring_out_data;

  mpc dut (
    .clk_core(clk_core),
    .clk_pix(clk_pix),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_pix_n(rst_pix_n),
    .rst_ring_n(rst_ring_n),
    .fill_tvalid(1'b0),
    .fill_tready(fill_tready),
    .fill_tdata(256'd0),
    .fill_tuser(12'd0),
    .fill_tlast(1'b0),
    .pix_ready(1'b1),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(4'd5),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(PIX_PERIOD / 2) clk_pix = ~clk_pix;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // domain resets as the block combines them; the read side of the FIFO drives the pixel port
  wire core_reset = !(rst_core_n && rst_ring_n);
  wire pix_reset = !(rst_core_n && rst_pix_n && rst_ring_n);
  wire ring_reset = !rst_ring_n;

  // a domain's outputs are judged from the first cycle after its reset recovery, and from then on
  int core_edges = 0;
  int pix_edges = 0;
  int ring_edges = 0;
  logic core_armed = 1'b0;
  logic pix_armed = 1'b0;
  logic ring_armed = 1'b0;

  always @(posedge clk_core) begin
    if (core_reset) begin
      core_edges <= 0;
    end else if (core_edges < RECOVERY) begin
      core_edges <= core_edges + 1;
    end else begin
      core_armed <= 1'b1;
    end
  end

  always @(posedge clk_pix) begin
    if (pix_reset) begin
      pix_edges <= 0;
    end else if (pix_edges < RECOVERY) begin
      pix_edges <= pix_edges + 1;
    end else begin
      pix_armed <= 1'b1;
    end
  end

  always @(posedge clk_ring) begin
    if (ring_reset) begin
      ring_edges <= 0;
    end else if (ring_edges < RECOVERY) begin
      ring_edges <= ring_edges + 1;
    end else begin
      ring_armed <= 1'b1;
    end
  end

  // samples, mid-cycle of each output's clock
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  function automatic string output_name(int index);
    case (index)
      0: return "fill_tready";
      1: return "pix_valid";
      2: return "pix_sof";
      3: return "pix_eol";
      4: return "ring_out_valid";
      default: return "ring_out_data";
    endcase
  endfunction

  task automatic judge(int index, logic known);
    samples[index]++;
    if (!known) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("%0.3f ns: %s is unknown", $realtime, output_name(index));
      end
      unknown[index]++;
    end
  endtask

  always @(negedge clk_core) begin
    if (core_armed) begin
      judge(0, !$isunknown(fill_tready));
    end
  end

  always @(negedge clk_pix) begin
    if (pix_armed) begin
      judge(1, !$isunknown(pix_valid));
      judge(2, !$isunknown(pix_sof));
      judge(3, !$isunknown(pix_eol));
    end
  end

  always @(negedge clk_ring) begin
    if (ring_armed) begin
      judge(4, !$isunknown(ring_out_valid));
      judge(5, !$isunknown(ring_out_data));
    end
  end

  int failures;

  initial begin
    // power-on: every reset held for its own minimum
    fork
      #(RESET_PIX_CYCLES * PIX_PERIOD) rst_core_n = 1'b1;
      #(RESET_PIX_CYCLES * PIX_PERIOD) rst_pix_n = 1'b1;
      #(RESET_RING_CYCLES * RING_PERIOD) rst_ring_n = 1'b1;
    join
    repeat (IDLE_RING_CYCLES) @(posedge clk_ring);

    // then each reset on its own, asserted off the clock edges
    #3.3 rst_core_n = 1'b0;
    #(RESET_PIX_CYCLES * PIX_PERIOD) rst_core_n = 1'b1;
    repeat (AFTER_PULSE_RING_CYCLES) @(posedge clk_ring);

    #3.3 rst_pix_n = 1'b0;
    #(RESET_PIX_CYCLES * PIX_PERIOD) rst_pix_n = 1'b1;
    repeat (AFTER_PULSE_RING_CYCLES) @(posedge clk_ring);

    #3.3 rst_ring_n = 1'b0;
    #(RESET_RING_CYCLES * RING_PERIOD) rst_ring_n = 1'b1;
    repeat (AFTER_PULSE_RING_CYCLES) @(posedge clk_ring);

    // report
    failures = 0;
    $display("%-16s %8s %8s  %s", "output", "samples", "unknown", "first unknown");
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        $display("%-16s %8d %8d  %0.3f ns", output_name(i), samples[i], unknown[i], first_unknown[i]);
      end else begin
        $display("%-16s %8d %8d  -", output_name(i), samples[i], unknown[i]);
      end
      if (unknown[i] != 0 || samples[i] == 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("XPROP FAIL: %0d of %0d control outputs unknown after reset or never sampled", failures, OUTPUTS);
    end else begin
      $display("XPROP PASS: %0d control outputs known from reset recovery to %0.0f ns", OUTPUTS, $realtime);
    end
    $finish;
  end

endmodule
