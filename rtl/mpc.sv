module mpc #(
  parameter int LANES = 4
) (
  input  logic clk_core,
  input  logic clk_pix,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_pix_n,
  input  logic rst_ring_n,

  input  logic fill_tvalid,
  output logic fill_tready,
  input  logic [255:0] fill_tdata,
  input  logic [11:0] fill_tuser,
  input  logic fill_tlast,

  input  logic pix_ready,
  output logic pix_valid,
  output logic [59:0] pix_data,
  output logic pix_sof,
  output logic pix_eol,

  input  logic ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic [3:0] ring_node_id,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int REQUESTS = 4 * LANES;

  // Scan chains are stitched after placement, so scan_out is tied low here.
  assign scan_out = 16'd0;

  // resets
  logic ring_rst_n;
  logic core_rst_n;
  logic pix_rst_n;
  logic fifo_wr_rst_n;
  logic fifo_rd_rst_n;
  logic core_handshake_rst_n;
  logic pix_handshake_rst_n;

  mpc_reset_sync u_ring_reset (
    .clk(clk_ring),
    .rst_in_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_rst_n)
  );

  mpc_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n & rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  mpc_reset_sync u_pix_reset (
    .clk(clk_pix),
    .rst_in_n(rst_pix_n & rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out_n(pix_rst_n)
  );

  // the counter snapshot handshakes stop only for a ring reset
  mpc_reset_sync u_core_handshake_reset (
    .clk(clk_core),
    .rst_in_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_handshake_rst_n)
  );

  mpc_reset_sync u_pix_handshake_reset (
    .clk(clk_pix),
    .rst_in_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out_n(pix_handshake_rst_n)
  );

  mpc_reset_sync u_fifo_wr_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n & rst_pix_n & rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out_n(fifo_wr_rst_n)
  );

  mpc_reset_sync u_fifo_rd_reset (
    .clk(clk_pix),
    .rst_in_n(rst_core_n & rst_pix_n & rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out_n(fifo_rd_rst_n)
  );

  // strip queue
  logic core_enable;
  logic [1:0] strip_valid;
  logic [1:0] strip_hom_valid;
  logic [1:0] strip_ready;
  logic [1:0][11:0] strip_x0;
  logic [1:0][11:0] strip_y;
  logic [1:0][6:0] strip_count;
  logic [1:0] strip_frame_start;
  logic [1:0] strip_row_end;
  logic [1:0][3:0][10:0] strip_u0_group;
  logic [1:0][3:0][12:0] strip_v0;
  logic [1:0][3:0][4:0] strip_rows;
  logic [1:0][3:0][4:0] strip_base;
  logic [1:0][3:0][8:0][27:0] strip_hom;
  logic strip_release;
  logic [3:0][31:0][7:0] arrival;
  logic [7:0] write_valid;
  logic [7:0][7:0] write_addr;
  logic [7:0][127:0] write_data;
  logic [7:0] write_done;
  logic count_fill_error;

  mpc_fill_loader u_loader (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .core_enable(core_enable),
    .fill_tvalid(fill_tvalid),
    .fill_tready(fill_tready),
    .fill_tdata(fill_tdata),
    .fill_tuser(fill_tuser),
    .fill_tlast(fill_tlast),
    .strip_valid(strip_valid),
    .strip_hom_valid(strip_hom_valid),
    .strip_ready(strip_ready),
    .strip_x0(strip_x0),
    .strip_y(strip_y),
    .strip_count(strip_count),
    .strip_frame_start(strip_frame_start),
    .strip_row_end(strip_row_end),
    .strip_u0_group(strip_u0_group),
    .strip_v0(strip_v0),
    .strip_rows(strip_rows),
    .strip_base(strip_base),
    .strip_hom(strip_hom),
    .strip_release(strip_release),
    .arrival(arrival),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_done(write_done),
    .count_fill_error(count_fill_error)
  );

  // coordinates and bank word requests
  logic load;
  logic load_group;
  logic [1:0] load_plane;
  logic load_pair;
  logic load_sof;
  logic load_eol;
  logic load_last_group;
  logic load_last_pair;
  logic load_has_b;
  logic [REQUESTS-1:0][2:0] load_bank;
  logic [REQUESTS-1:0][5:0] load_address;
  logic [REQUESTS-1:0] load_inside;
  logic [2:0] load_outside;
  logic [LANES-1:0][1:0][3:0] load_column;
  logic [LANES-1:0] load_parity;
  logic [LANES-1:0][7:0] load_fu;
  logic [LANES-1:0][7:0] load_fv;
  logic [1:0] room;

  mpc_coord #(.LANES(LANES)) u_coord (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .strip_valid(strip_valid),
    .strip_hom_valid(strip_hom_valid),
    .strip_ready(strip_ready),
    .strip_x0(strip_x0),
    .strip_y(strip_y),
    .strip_count(strip_count),
    .strip_frame_start(strip_frame_start),
    .strip_row_end(strip_row_end),
    .strip_u0_group(strip_u0_group),
    .strip_v0(strip_v0),
    .strip_rows(strip_rows),
    .strip_base(strip_base),
    .strip_hom(strip_hom),
    .arrival(arrival),
    .strip_release(strip_release),
    .room(room),
    .load(load),
    .load_group(load_group),
    .load_plane(load_plane),
    .load_pair(load_pair),
    .load_sof(load_sof),
    .load_eol(load_eol),
    .load_last_group(load_last_group),
    .load_last_pair(load_last_pair),
    .load_has_b(load_has_b),
    .load_bank(load_bank),
    .load_address(load_address),
    .load_inside(load_inside),
    .load_outside(load_outside),
    .load_column(load_column),
    .load_parity(load_parity),
    .load_fu(load_fu),
    .load_fv(load_fv)
  );

  // issue
  logic credit_ok;
  logic group_start;
  logic start_group;
  logic pixel_discard;
  logic [7:0] read_en;
  logic [7:0][7:0] read_addr;
  logic issue_valid;
  logic issue_group;
  logic issue_first;
  logic issue_last;
  logic [REQUESTS-1:0] issue_arrive;
  logic [LANES-1:0][1:0][3:0] issue_column;
  logic [LANES-1:0] issue_parity;
  logic [LANES-1:0][7:0] issue_fu;
  logic [LANES-1:0][7:0] issue_fv;
  logic [1:0] issue_plane;
  logic issue_sof;
  logic issue_eol;
  logic issue_last_group;
  logic [2:0] count_outside;
  logic count_replay;
  logic count_strip;
  logic [2:0] count_issued;
  logic count_busy;

  mpc_gather #(.LANES(LANES)) u_gather (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .load(load),
    .load_group(load_group),
    .load_plane(load_plane),
    .load_pair(load_pair),
    .load_sof(load_sof),
    .load_eol(load_eol),
    .load_last_group(load_last_group),
    .load_last_pair(load_last_pair),
    .load_has_b(load_has_b),
    .load_bank(load_bank),
    .load_address(load_address),
    .load_inside(load_inside),
    .load_outside(load_outside),
    .load_column(load_column),
    .load_parity(load_parity),
    .load_fu(load_fu),
    .load_fv(load_fv),
    .room(room),
    .credit_ok(credit_ok),
    .group_start(group_start),
    .start_group(start_group),
    .strip_release(strip_release),
    .read_en(read_en),
    .read_addr(read_addr),
    .issue_valid(issue_valid),
    .issue_group(issue_group),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_arrive(issue_arrive),
    .issue_column(issue_column),
    .issue_parity(issue_parity),
    .issue_fu(issue_fu),
    .issue_fv(issue_fv),
    .issue_plane(issue_plane),
    .issue_sof(issue_sof),
    .issue_eol(issue_eol),
    .issue_last_group(issue_last_group),
    .count_outside(count_outside),
    .count_replay(count_replay),
    .count_strip(count_strip),
    .count_issued(count_issued),
    .count_busy(count_busy)
  );

  // texel banks
  logic [7:0][127:0] bank_data;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    mpc_bank u_bank (
      .clk(clk_core),
      .read_en(read_en[b]),
      .read_addr(read_addr[b]),
      .write_valid(write_valid[b]),
      .write_addr(write_addr[b]),
      .write_data(write_data[b]),
      .write_done(write_done[b]),
      .read_data(bank_data[b])
    );
  end

  // crossbar
  logic op_valid;
  logic op_group;
  logic [1:0] op_plane;
  logic [LANES-1:0][3:0][31:0] op_texel;
  logic [LANES-1:0][7:0] op_fu;
  logic [LANES-1:0][7:0] op_fv;
  logic op_sof;
  logic op_eol;
  logic op_last_pair;

  mpc_xbar #(.LANES(LANES)) u_xbar (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .read_en(read_en),
    .bank_data(bank_data),
    .issue_valid(issue_valid),
    .issue_group(issue_group),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_arrive(issue_arrive),
    .issue_column(issue_column),
    .issue_parity(issue_parity),
    .issue_fu(issue_fu),
    .issue_fv(issue_fv),
    .issue_plane(issue_plane),
    .issue_sof(issue_sof),
    .issue_eol(issue_eol),
    .issue_last_group(issue_last_group),
    .op_valid(op_valid),
    .op_group(op_group),
    .op_plane(op_plane),
    .op_texel(op_texel),
    .op_fu(op_fu),
    .op_fv(op_fv),
    .op_sof(op_sof),
    .op_eol(op_eol),
    .op_last_pair(op_last_pair)
  );

  // Every lane runs in step, so lane 0 gives valid and group for all of them.
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_group;
  logic [LANES-1:0][35:0] lane_color;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mpc_lane u_lane (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .in_valid(op_valid),
      .in_group(op_group),
      .in_plane(op_plane),
      .in_t00(op_texel[l][0]),
      .in_t01(op_texel[l][1]),
      .in_t10(op_texel[l][2]),
      .in_t11(op_texel[l][3]),
      .in_fu(op_fu[l]),
      .in_fv(op_fv[l]),
      .out_valid(lane_valid[l]),
      .out_group(lane_group[l]),
      .out_color(lane_color[l])
    );
  end

  // pairs and output FIFO
  logic wr_valid;
  logic [61:0] wr_data;
  logic wr_flush;
  logic pix_configured;
  logic [10:0] pairs_per_row;
  logic [11:0] rows_per_frame;
  logic count_underrun;
  logic [1:0] count_dropped;

  mpc_pack #(.LANES(LANES)) u_pack (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .flush(wr_flush),
    .group_start(group_start),
    .start_group(start_group),
    .op_valid(op_valid),
    .op_group(op_group),
    .op_plane(op_plane),
    .op_sof(op_sof),
    .op_eol(op_eol),
    .op_last_pair(op_last_pair),
    .lane_valid(lane_valid[0]),
    .lane_group(lane_group[0]),
    .lane_color(lane_color),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .pixel_discard(pixel_discard)
  );

  mpc_out_fifo #(.LANES(LANES)) u_fifo (
    .clk_core(clk_core),
    .wr_rst_n(fifo_wr_rst_n),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .group_start(group_start),
    .pixel_discard(pixel_discard),
    .credit_ok(credit_ok),
    .wr_flush(wr_flush),
    .clk_pix(clk_pix),
    .rd_rst_n(fifo_rd_rst_n),
    .pix_rst_n(pix_rst_n),
    .pix_configured(pix_configured),
    .pairs_per_row(pairs_per_row),
    .rows_per_frame(rows_per_frame),
    .pix_ready(pix_ready),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .count_underrun(count_underrun),
    .count_dropped(count_dropped)
  );

  // register ring
  mpc_ring_node #(.LANES(LANES)) u_ring (
    .clk_ring(clk_ring),
    .rst_ring_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .core_handshake_rst_n(core_handshake_rst_n),
    .core_enable(core_enable),
    .count_outside(count_outside),
    .count_replay(count_replay),
    .count_fill_error(count_fill_error),
    .count_strip(count_strip),
    .count_issued(count_issued),
    .count_busy(count_busy),
    .clk_pix(clk_pix),
    .pix_rst_n(pix_rst_n),
    .pix_handshake_rst_n(pix_handshake_rst_n),
    .pix_configured(pix_configured),
    .pairs_per_row(pairs_per_row),
    .rows_per_frame(rows_per_frame),
    .count_underrun(count_underrun),
    .count_dropped(count_dropped)
  );

endmodule
