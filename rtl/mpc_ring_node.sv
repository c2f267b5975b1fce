module mpc_ring_node #(parameter int LANES = 4) (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic [3:0] ring_node_id,
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic core_handshake_rst_n,
  output logic core_enable,
  input  logic [2:0] count_outside,
  input  logic count_replay,
  input  logic count_fill_error,
  input  logic count_strip,
  input  logic [2:0] count_issued,
  input  logic count_busy,
  input  logic clk_pix,
  input  logic pix_rst_n,
  input  logic pix_handshake_rst_n,
  output logic pix_configured,
  output logic [10:0] pairs_per_row,
  output logic [11:0] rows_per_frame,
  input  logic count_underrun,
  input  logic [1:0] count_dropped
);

  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CTRL = 6'h01;
  localparam logic [5:0] GEOMETRY = 6'h02;
  localparam logic [5:0] STATUS = 6'h03;
  localparam logic [5:0] UNDERRUNS = 6'h04;
  localparam logic [5:0] DROPPED = 6'h05;
  localparam logic [5:0] OUTSIDE = 6'h06;
  localparam logic [5:0] REPLAYS = 6'h07;
  localparam logic [5:0] FILL_ERRORS = 6'h08;
  localparam logic [5:0] STRIPS = 6'h09;
  localparam logic [5:0] ISSUED = 6'h0A;
  localparam logic [5:0] BUSY = 6'h0B;

  // counting flags
  // the domain reset asserts asynchronously, so the counters and the snapshot loads follow a synchronised copy of it;
  // a load enable that changed between clock edges could load part of a holding register and keep it for the whole reset
  logic core_counting;
  logic pix_counting;

  mpc_sync core_reset_seen (
    .clk(clk_core),
    .rst_n(core_handshake_rst_n),
    .d(core_rst_n),
    .q(core_counting)
  );

  mpc_sync pix_reset_seen (
    .clk(clk_pix),
    .rst_n(pix_handshake_rst_n),
    .d(pix_rst_n),
    .q(pix_counting)
  );

  // core counters
  logic [31:0] outside;
  logic [31:0] replays;
  logic [31:0] fill_errors;
  logic [31:0] strips;
  logic [31:0] issued;
  logic [31:0] busy;

  always_ff @(posedge clk_core) begin
    if (!core_counting) begin
      outside <= 32'd0;
      replays <= 32'd0;
      fill_errors <= 32'd0;
      strips <= 32'd0;
      issued <= 32'd0;
      busy <= 32'd0;
    end else begin
      outside <= outside + 32'(count_outside);
      replays <= replays + 32'(count_replay);
      fill_errors <= fill_errors + 32'(count_fill_error);
      strips <= strips + 32'(count_strip);
      issued <= issued + 32'(count_issued);
      busy <= busy + 32'(count_busy);
    end
  end

  // pixel counters
  logic [31:0] underruns;
  logic [31:0] dropped;

  always_ff @(posedge clk_pix) begin
    if (!pix_counting) begin
      underruns <= 32'd0;
      dropped <= 32'd0;
    end else begin
      underruns <= underruns + 32'(count_underrun);
      dropped <= dropped + 32'(count_dropped);
    end
  end

  // counter snapshots
  logic [5:0][31:0] core_snapshot;
  logic [1:0][31:0] pix_snapshot;

  mpc_counter_snapshot #(.WIDTH(192)) core_counters (
    .clk_source(clk_core),
    .rst_source_n(core_counting),
    .rst_handshake_n(core_handshake_rst_n),
    .source_value({busy, issued, strips, fill_errors, replays, outside}),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_value(core_snapshot)
  );

  mpc_counter_snapshot #(.WIDTH(64)) pix_counters (
    .clk_source(clk_pix),
    .rst_source_n(pix_counting),
    .rst_handshake_n(pix_handshake_rst_n),
    .source_value({dropped, underruns}),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_value(pix_snapshot)
  );

  // configuration registers
  logic core_en;
  logic [10:0] geometry_pairs;
  logic [11:0] geometry_rows;
  logic core_configured_ring;
  logic pix_configured_ring;
  logic configuration_write;

  mpc_config_transfer #(.WIDTH(1)) core_transfer (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .update(configuration_write),
    .ring_value(core_en),
    .ring_configured(core_configured_ring),
    .clk_target(clk_core),
    .rst_handshake_n(core_handshake_rst_n),
    .rst_target_n(core_rst_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .target_configured(),
    /* verilator lint_on PINCONNECTEMPTY */
    .target_value(core_enable)
  );

  mpc_config_transfer #(.WIDTH(23)) pix_transfer (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .update(configuration_write),
    .ring_value({geometry_rows, geometry_pairs}),
    .ring_configured(pix_configured_ring),
    .clk_target(clk_pix),
    .rst_handshake_n(pix_handshake_rst_n),
    .rst_target_n(pix_rst_n),
    .target_configured(pix_configured),
    .target_value({rows_per_frame, pairs_per_row})
  );

  // ring protocol
  logic payload_next;
  logic serve;
  logic serve_write;
  logic [5:0] serve_register;
  logic header_hit;
  logic [31:0] read_value;

  assign header_hit = !ring_in_data[31] && (ring_in_data[29:26] == ring_node_id);
  assign configuration_write = ring_in_valid && payload_next && serve && serve_write && (serve_register == CTRL || serve_register == GEOMETRY);

  always_comb begin
    case (serve_register)
      ID: read_value = mpc_pkg::BLOCK_ID;
      CTRL: read_value = {31'd0, core_en};
      GEOMETRY: read_value = {4'd0, geometry_rows, 5'd0, geometry_pairs};
      STATUS: read_value = {8'd0, 8'(mpc_pkg::DEPTH), 8'(LANES), 6'd0, pix_configured_ring, core_configured_ring};
      UNDERRUNS: read_value = pix_snapshot[0];
      DROPPED: read_value = pix_snapshot[1];
      OUTSIDE: read_value = core_snapshot[0];
      REPLAYS: read_value = core_snapshot[1];
      FILL_ERRORS: read_value = core_snapshot[2];
      STRIPS: read_value = core_snapshot[3];
      ISSUED: read_value = core_snapshot[4];
      BUSY: read_value = core_snapshot[5];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      payload_next <= 1'b0;
      serve <= 1'b0;
      core_en <= 1'b0;
      geometry_pairs <= 11'(mpc_pkg::PAIRS_PER_ROW_RESET);
      geometry_rows <= 12'(mpc_pkg::ROWS_PER_FRAME_RESET);
    end else if (ring_in_valid) begin
      payload_next <= !payload_next;
      if (!payload_next) begin
        serve <= header_hit;
        serve_write <= ring_in_data[30];
        serve_register <= ring_in_data[7:2];
      end else if (serve && serve_write) begin
        if (serve_register == CTRL) begin
          core_en <= ring_in_data[0];
        end
        if (serve_register == GEOMETRY) begin
          geometry_pairs <= ring_in_data[10:0];
          geometry_rows <= ring_in_data[27:16];
        end
      end
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_in_valid && !payload_next && header_hit) begin
      ring_out_data <= {1'b1, ring_in_data[30:0]};
    end else if (ring_in_valid && payload_next && serve && !serve_write) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
