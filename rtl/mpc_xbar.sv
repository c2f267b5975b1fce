module mpc_xbar #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  input  logic [7:0] read_en,
  input  logic [7:0][127:0] bank_data,

  input  logic issue_valid,
  input  logic issue_group,
  input  logic issue_first,
  input  logic issue_last,
  input  logic [4*LANES-1:0] issue_arrive,
  input  logic [LANES-1:0][1:0][3:0] issue_column,
  input  logic [LANES-1:0] issue_parity,
  input  logic [LANES-1:0][7:0] issue_fu,
  input  logic [LANES-1:0][7:0] issue_fv,
  input  logic [1:0] issue_plane,
  input  logic issue_sof,
  input  logic issue_eol,
  input  logic issue_last_group,

  output logic op_valid,
  output logic op_group,
  output logic [1:0] op_plane,
  output logic [LANES-1:0][3:0][31:0] op_texel,
  output logic [LANES-1:0][7:0] op_fu,
  output logic [LANES-1:0][7:0] op_fv,
  output logic op_sof,
  output logic op_eol,
  output logic op_last_pair
);

  localparam int REQUESTS = 4 * LANES;

  typedef struct packed {
    logic group;
    logic first;
    logic last;
    logic [REQUESTS-1:0] arrive;
    logic [LANES-1:0][1:0][3:0] column;
    logic [LANES-1:0] parity;
    logic [LANES-1:0][7:0] fu;
    logic [LANES-1:0][7:0] fv;
    logic [1:0] plane;
    logic sof;
    logic eol;
    logic last_group;
  } slot_t;

  slot_t issue_slot;
  slot_t capture_slot;
  slot_t select_slot;
  logic capture_valid;
  logic select_valid;
  logic [7:0] capture_read;

  always_comb begin
    issue_slot.group = issue_group;
    issue_slot.first = issue_first;
    issue_slot.last = issue_last;
    issue_slot.arrive = issue_arrive;
    issue_slot.column = issue_column;
    issue_slot.parity = issue_parity;
    issue_slot.fu = issue_fu;
    issue_slot.fv = issue_fv;
    issue_slot.plane = issue_plane;
    issue_slot.sof = issue_sof;
    issue_slot.eol = issue_eol;
    issue_slot.last_group = issue_last_group;
  end

  // E1 and E2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      select_valid <= 1'b0;
      capture_read <= 8'd0;
    end else begin
      capture_valid <= issue_valid;
      select_valid <= capture_valid;
      capture_read <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot <= issue_slot;
    select_slot <= capture_slot;
  end

  logic [7:0][127:0] bank_word;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic gclk;

    mpc_clock_gate gate (
      .clk(clk),
      .enable(capture_read[b]),
      .test_enable(scan_mode),
      .gclk(gclk)
    );

    logic [127:0] word;

    always_ff @(posedge gclk) begin
      word <= bank_data[b];
    end

    assign bank_word[b] = word;
  end

  // The four banks of one slot parity hold sixteen neighbouring window columns.
  logic [15:0][31:0] row_even;
  logic [15:0][31:0] row_odd;

  for (genvar k = 0; k < 16; k++) begin : g_row
    assign row_even[k] = bank_word[2 * (k / 4)][32 * (k % 4) +: 32];
    assign row_odd[k] = bank_word[2 * (k / 4) + 1][32 * (k % 4) +: 32];
  end

  logic [LANES-1:0][3:0][31:0] texel;

  for (genvar l = 0; l < LANES; l++) begin : g_select
    logic [31:0] left_even;
    logic [31:0] left_odd;
    logic [31:0] right_even;
    logic [31:0] right_odd;
    logic parity;

    assign left_even = row_even[select_slot.column[l][0]];
    assign left_odd = row_odd[select_slot.column[l][0]];
    assign right_even = row_even[select_slot.column[l][1]];
    assign right_odd = row_odd[select_slot.column[l][1]];
    assign parity = select_slot.parity[l];

    assign texel[l][0] = parity ? left_odd : left_even;
    assign texel[l][1] = parity ? right_odd : right_even;
    assign texel[l][2] = parity ? left_even : left_odd;
    assign texel[l][3] = parity ? right_even : right_odd;
  end

  // E3 operand registers
  // A texel that is not inside is cleared in the group-plane's first slot and
  // is not written again.
  logic [1:0][LANES-1:0][3:0][31:0] operand;
  logic [1:0][LANES-1:0][7:0] operand_fu;
  logic [1:0][LANES-1:0][7:0] operand_fv;
  logic [1:0][1:0] operand_plane;
  logic [1:0] operand_sof;
  logic [1:0] operand_eol;
  logic [1:0] operand_last_group;

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic start;
    logic start_gclk;

    assign start = select_valid && select_slot.group == 1'(g) && select_slot.first;

    mpc_clock_gate start_gate (
      .clk(clk),
      .enable(start),
      .test_enable(scan_mode),
      .gclk(start_gclk)
    );

    logic [LANES-1:0][7:0] fu_q;
    logic [LANES-1:0][7:0] fv_q;
    logic [1:0] plane_q;
    logic sof_q;
    logic eol_q;
    logic last_group_q;

    always_ff @(posedge start_gclk) begin
      fu_q <= select_slot.fu;
      fv_q <= select_slot.fv;
      plane_q <= select_slot.plane;
      sof_q <= select_slot.sof;
      eol_q <= select_slot.eol;
      last_group_q <= select_slot.last_group;
    end

    assign operand_fu[g] = fu_q;
    assign operand_fv[g] = fv_q;
    assign operand_plane[g] = plane_q;
    assign operand_sof[g] = sof_q;
    assign operand_eol[g] = eol_q;
    assign operand_last_group[g] = last_group_q;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      for (genvar t = 0; t < 4; t++) begin : g_texel
        logic arrive;
        logic write;
        logic gclk;

        assign arrive = select_slot.arrive[4 * l + t];
        assign write = select_valid && select_slot.group == 1'(g) && (select_slot.first || arrive);

        mpc_clock_gate gate (
          .clk(clk),
          .enable(write),
          .test_enable(scan_mode),
          .gclk(gclk)
        );

        logic [31:0] value;

        always_ff @(posedge gclk) begin
          value <= arrive ? texel[l][t] : 32'd0;
        end

        assign operand[g][l][t] = value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_group <= 1'b0;
    end else begin
      op_valid <= select_valid && select_slot.last;
      op_group <= select_slot.group;
    end
  end

  // Each texel of a lane selects its operand set with its own copy of
  // op_group, and the fractions with a fifth, so that no copy drives more than
  // 32 selects. keep stops synthesis merging the copies.
  for (genvar l = 0; l < LANES; l++) begin : g_operand_select
    logic [3:0] texel_group;
    logic fraction_group;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        texel_group <= 4'b0000;
        fraction_group <= 1'b0;
      end else begin
        texel_group <= {4{select_slot.group}};
        fraction_group <= select_slot.group;
      end
    end

    for (genvar t = 0; t < 4; t++) begin : g_texel
      assign op_texel[l][t] = operand[texel_group[t]][l][t];
    end

    assign op_fu[l] = operand_fu[fraction_group][l];
    assign op_fv[l] = operand_fv[fraction_group][l];
  end

  assign op_plane = operand_plane[op_group];
  assign op_sof = operand_sof[op_group];
  assign op_eol = operand_eol[op_group];
  assign op_last_pair = operand_last_group[op_group];

endmodule
