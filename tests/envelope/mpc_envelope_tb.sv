module mpc_envelope_tb #(
  parameter int LANES = 4,
  parameter int PAIRS_PER_ROW = 1280,
  parameter int ROWS_PER_FRAME = 4
);

  import mpc_bench_pkg::*;
  import mpc_envelope_pkg::*;

  // inputs reach the block one precision step after the bench writes them, as in mpc_tb
  localparam real RELAY = 0.0001;

  mpc_if bus();
  mpc_envelope_c bench;

  logic clk_core;
  logic clk_pix;
  logic clk_ring;
  logic rst_core_n;
  logic rst_pix_n;
  logic rst_ring_n;
  logic fill_tvalid;
  logic [255:0] fill_tdata;
  logic [11:0] fill_tuser;
  logic fill_tlast;
  logic pix_ready;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic [3:0] ring_node_id;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic pix_valid;
  logic [59:0] pix_data;
  logic pix_sof;
  logic pix_eol;
  bit supply;

  // clocks

  real core_period;
  real pix_period;
  int seed;

  initial begin
    core_period = 1.0;
    pix_period = PIX_PERIOD;
    seed = 1;
    supply = $test$plusargs("supply");
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("pix_period_ns=%f", pix_period));
    void'($value$plusargs("seed=%d", seed));
    clk_core = 1'b0;
    clk_pix = 1'b0;
    clk_ring = 1'b0;
    fork
      run_clock(core_period, real'((seed * 37) % 1000) / 1000.0, clk_core);
      run_clock(pix_period, real'((seed * 911) % 2439) / 1000.0, clk_pix);
      run_clock(RING_PERIOD, real'((seed * 4111) % 10000) / 1000.0, clk_ring);
    join_none
  end

  task automatic run_clock(real period, real phase, ref logic clk);
    real high;
    high = real'(longint'(period * 500.0)) / 1000.0;
    #(phase);
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(period - high);
    end
  endtask

  assign bus.clk_core = clk_core;
  assign bus.clk_pix = clk_pix;
  assign bus.clk_ring = clk_ring;

  // input relay

  always begin
    #(RELAY);
    rst_core_n = bus.rst_core_n;
    @(bus.rst_core_n);
  end

  always begin
    #(RELAY);
    rst_pix_n = bus.rst_pix_n;
    @(bus.rst_pix_n);
  end

  always begin
    #(RELAY);
    rst_ring_n = bus.rst_ring_n;
    @(bus.rst_ring_n);
  end

  always begin
    #(RELAY);
    fill_tvalid = bus.fill_tvalid;
    fill_tdata = bus.fill_tdata;
    fill_tuser = bus.fill_tuser;
    fill_tlast = bus.fill_tlast;
    @(bus.fill_tvalid or bus.fill_tdata or bus.fill_tuser or bus.fill_tlast);
  end

  // A supply run pops in every cycle once the bench has started popping, and hides the pixel
  // port from the bench, which would otherwise judge the pairs that the fast display drops.
  bit popping;

  always begin
    #(RELAY);
    if (bus.pix_ready)
      popping = 1'b1;
    pix_ready = supply ? popping : bus.pix_ready;
    @(bus.pix_ready);
  end

  always begin
    #(RELAY);
    ring_in_valid = bus.ring_in_valid;
    ring_in_data = bus.ring_in_data;
    @(bus.ring_in_valid or bus.ring_in_data);
  end

  always begin
    #(RELAY);
    ring_node_id = bus.ring_node_id;
    scan_en = bus.scan_en;
    scan_mode = bus.scan_mode;
    scan_in = bus.scan_in;
    @(bus.ring_node_id or bus.scan_en or bus.scan_mode or bus.scan_in);
  end

  assign bus.pix_valid = supply ? 1'b0 : pix_valid;
  assign bus.pix_data = supply ? '0 : pix_data;
  assign bus.pix_sof = supply ? 1'b0 : pix_sof;
  assign bus.pix_eol = supply ? 1'b0 : pix_eol;

  mpc #(.LANES(LANES)) dut (
    .clk_core(bus.clk_core),
    .clk_pix(bus.clk_pix),
    .clk_ring(bus.clk_ring),
    .rst_core_n(rst_core_n),
    .rst_pix_n(rst_pix_n),
    .rst_ring_n(rst_ring_n),
    .fill_tvalid(fill_tvalid),
    .fill_tready(bus.fill_tready),
    .fill_tdata(fill_tdata),
    .fill_tuser(fill_tuser),
    .fill_tlast(fill_tlast),
    .pix_ready(pix_ready),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(bus.ring_out_valid),
    .ring_out_data(bus.ring_out_data),
    .ring_node_id(ring_node_id),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(bus.scan_out)
  );

  // issue, sampled mid-cycle
  // a cycle waits for credits alone when a group is due to start and only credit_ok holds it

  always @(negedge clk_core) begin
    if (bench != null && rst_core_n && rst_ring_n)
      bench.note_core_cycle(dut.u_gather.group_start ? LANES : 0, dut.u_gather.strip_release,
                            dut.u_gather.need_start && !dut.u_gather.other_behind && !dut.u_gather.credit_ok);
  end

  initial begin
    bench = new(bus);
    bench.run_envelope(PAIRS_PER_ROW, ROWS_PER_FRAME, LANES);
  end

endmodule
