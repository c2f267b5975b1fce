module mpc_coord #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  input  logic [1:0] strip_valid,
  input  logic [1:0] strip_hom_valid,
  input  logic [1:0] strip_ready,
  input  logic [1:0][11:0] strip_x0,
  input  logic [1:0][11:0] strip_y,
  input  logic [1:0][6:0] strip_count,
  input  logic [1:0] strip_frame_start,
  input  logic [1:0] strip_row_end,
  input  logic [1:0][3:0][10:0] strip_u0_group,
  input  logic [1:0][3:0][12:0] strip_v0,
  input  logic [1:0][3:0][4:0] strip_rows,
  input  logic [1:0][3:0][4:0] strip_base,
  input  logic [1:0][3:0][8:0][27:0] strip_hom,
  input  logic [3:0][31:0][7:0] arrival,
  input  logic strip_release,

  input  logic [1:0] room,
  output logic load,
  output logic load_group,
  output logic [1:0] load_plane,
  output logic load_pair,
  output logic load_sof,
  output logic load_eol,
  output logic load_last_group,
  output logic load_last_pair,
  output logic load_has_b,
  output logic [4*LANES-1:0][2:0] load_bank,
  output logic [4*LANES-1:0][5:0] load_address,
  output logic [4*LANES-1:0] load_inside,
  output logic [2:0] load_outside,
  output logic [LANES-1:0][1:0][3:0] load_column,
  output logic [LANES-1:0] load_parity,
  output logic [LANES-1:0][7:0] load_fu,
  output logic [LANES-1:0][7:0] load_fv
);

  localparam int QUADS = (LANES > 4) ? 2 : 1;
  localparam int DELAY = mpc_pkg::RECIP_LATENCY;
  localparam logic [4:0] PAIR_STEP = 5'(2 * LANES);

  typedef struct packed {
    logic group;
    logic [1:0] plane;
    logic pair;
    logic first_pair;
    logic last_pair;
    logic has_b;
    logic plane_done;
    logic sof;
    logic eol;
    logic last_group;
    logic [1:0] lane_offset;
  } item_t;

  typedef struct packed {
    logic group;
    logic [1:0] plane;
    logic pair;
    logic last_pair;
    logic has_b;
    logic sof;
    logic eol;
    logic last_group;
  } group_plane_t;

  typedef enum logic [1:0] {
    ORIGIN_FREE,
    ORIGIN_BUSY,
    ORIGIN_FULL
  } origin_state_e;

  // power of two in a lane multiple of the step
  function automatic int multiple_shift(input int multiple);
    multiple_shift = 0;
    for (int i = 1; i < 4; i++) begin
      if (multiple % (1 << i) == 0) begin
        multiple_shift = i;
      end
    end
  endfunction

  // stage advance
  logic advance;
  logic advance_next;

  // launch bookkeeping
  logic [1:0] launched;
  logic sequence_active;
  logic sequence_start;
  logic sequence_emit;
  logic sequence_finish;
  logic [6:0] sequence_pair_pixel;
  logic [1:0] sequence_plane;
  logic sequence_b;
  logic sequence_toggle;

  // origin terms
  origin_state_e origin_state;
  logic origin_entry;
  logic [1:0] origin_next;
  logic origin_start;
  logic origin_consumed;
  logic [3:0][2:0][41:0] origin;

  logic [1:0] fetch_plane;
  logic [1:0] fetch_coord;
  logic fetch_second;
  logic fetch_running;
  logic fetch_last;

  logic [3:0] multiply_valid;
  logic [3:0][1:0] multiply_plane;
  logic [3:0][1:0] multiply_coord;
  logic [3:0] multiply_second;
  logic [2:0] multiply_last;
  logic [27:0] operand_coefficient;
  logic [11:0] operand_position;
  logic [27:0] operand_offset;
  logic [41:0] coefficient_triple;
  logic [5:0][41:0] position_row;
  logic [1:0][41:0] partial;
  logic [27:0] partial_offset;
  logic [1:0][41:0] accumulator;
  logic [1:0][41:0] total;
  logic [41:0] origin_sum;

  // carry-save adders
  function automatic logic [1:0][41:0] compress(
    input logic [41:0] a,
    input logic [41:0] b,
    input logic [41:0] c
  );
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [1:0][41:0] reduce6(
    input logic [5:0][41:0] rows
  );
    logic [1:0][41:0] first;
    logic [1:0][41:0] second;
    logic [1:0][41:0] third;

    first = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third = compress(first[0], first[1], second[0]);
    reduce6 = compress(third[0], third[1], second[1]);
  endfunction

  function automatic logic [1:0][41:0] reduce4(
    input logic [1:0][41:0] first,
    input logic [1:0][41:0] second
  );
    logic [1:0][41:0] partial_pair;

    partial_pair = compress(first[0], first[1], second[0]);
    reduce4 = compress(partial_pair[0], partial_pair[1], second[1]);
  endfunction

  function automatic logic [1:0][41:0] reduce9(
    input logic [8:0][41:0] rows
  );
    logic [5:0][41:0] level;

    for (int k = 0; k < 3; k++) begin
      level[2 * k +: 2] = compress(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
    end
    reduce9 = reduce6(level);
  endfunction

  // radix-4 multiplier row
  function automatic logic [41:0] radix4_row(
    input logic [41:0] value,
    input logic [41:0] triple,
    input logic [1:0] digit
  );
    case (digit)
      2'd0: radix4_row = 42'd0;
      2'd1: radix4_row = value;
      2'd2: radix4_row = value << 1;
      default: radix4_row = triple;
    endcase
  endfunction

  assign origin_next = launched + {1'b0, sequence_active};
  assign origin_start = origin_state == ORIGIN_FREE
                        && !origin_next[1]
                        && strip_valid[origin_next[0]]
                        && strip_hom_valid[origin_next[0]];
  assign fetch_last = fetch_plane == 2'd3 && fetch_coord == 2'd2 && fetch_second;

  assign coefficient_triple = 42'($signed(operand_coefficient)) * 3;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      position_row[k] = radix4_row(42'($signed(operand_coefficient)), coefficient_triple, operand_position[2 * k +: 2]) << (2 * k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_state <= ORIGIN_FREE;
      origin_entry <= 1'b0;
      fetch_running <= 1'b0;
      fetch_plane <= 2'd0;
      fetch_coord <= 2'd0;
      fetch_second <= 1'b0;
    end else begin
      case (origin_state)
        ORIGIN_FREE: begin
          if (origin_start) begin
            origin_state <= ORIGIN_BUSY;
            fetch_running <= 1'b1;
          end
        end
        ORIGIN_BUSY: begin
          if (multiply_valid[2] && multiply_last[2]) begin
            origin_state <= ORIGIN_FULL;
          end
        end
        ORIGIN_FULL: begin
          if (origin_consumed) begin
            origin_state <= ORIGIN_FREE;
          end
        end
        default: begin
          origin_state <= ORIGIN_FREE;
        end
      endcase

      // follow the queue shift
      if (origin_start) begin
        origin_entry <= origin_next[0] & !strip_release;
      end else if (strip_release) begin
        origin_entry <= 1'b0;
      end

      if (fetch_running) begin
        fetch_second <= !fetch_second;
        if (fetch_second) begin
          if (fetch_coord == 2'd2) begin
            fetch_coord <= 2'd0;
            fetch_plane <= fetch_plane + 2'd1;
          end else begin
            fetch_coord <= fetch_coord + 2'd1;
          end
        end
        if (fetch_last) begin
          fetch_running <= 1'b0;
        end
      end
    end
  end

  // shared origin multiplier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 4'b0000;
    end else begin
      multiply_valid <= {multiply_valid[2:0], fetch_running};
    end
  end

  always_ff @(posedge clk) begin
    multiply_plane <= {multiply_plane[2:0], fetch_plane};
    multiply_coord <= {multiply_coord[2:0], fetch_coord};
    multiply_second <= {multiply_second[2:0], fetch_second};
    multiply_last <= {multiply_last[1:0], fetch_last};

    operand_coefficient <= strip_hom[origin_entry][fetch_plane][3 * fetch_coord + {3'd0, fetch_second}];
    operand_position <= fetch_second ? strip_y[origin_entry] : strip_x0[origin_entry];
    operand_offset <= strip_hom[origin_entry][fetch_plane][3 * fetch_coord + 2];

    partial <= reduce6(position_row);
    partial_offset <= operand_offset;

    if (!multiply_second[1]) begin
      accumulator <= compress(partial[0], partial[1], 42'($signed(partial_offset)) << 12);
    end

    total <= reduce4(accumulator, partial);
    origin_sum <= total[0] + total[1];
  end

  // The origin values are written a cycle after the state turns full. The
  // last of them, w' of plane 3, is first read three cycles after that.
  for (genvar p = 0; p < 4; p++) begin : g_origin_plane
    for (genvar c = 0; c < 3; c++) begin : g_origin_coord
      logic write;
      logic gclk;

      assign write = multiply_valid[3]
                     && multiply_second[3]
                     && multiply_plane[3] == 2'(p)
                     && multiply_coord[3] == 2'(c);

      mpc_clock_gate gate (
        .clk(clk),
        .enable(write),
        .test_enable(scan_mode),
        .gclk(gclk)
      );

      logic [41:0] value;

      always_ff @(posedge gclk) begin
        value <= origin_sum;
      end

      assign origin[p][c] = value;
    end
  end

  // group sequencer
  logic [6:0] emit_pair_pixel;
  logic [1:0] emit_plane;
  logic emit_b;
  logic [6:0] emit_count;
  logic [6:0] group_pixel;
  logic emit_has_b;
  logic emit_last_pair;
  logic emit_last_group;
  logic emit_plane_done;
  item_t emit_item;

  assign emit_pair_pixel = sequence_active ? sequence_pair_pixel : 7'd0;
  assign emit_plane = sequence_active ? sequence_plane : 2'd0;
  assign emit_b = sequence_active & sequence_b;
  assign emit_count = strip_count[launched[0]];
  assign group_pixel = emit_pair_pixel + (emit_b ? 7'(LANES) : 7'd0);
  assign emit_has_b = {1'b0, emit_pair_pixel} + 8'(LANES) < {1'b0, emit_count};
  assign emit_last_pair = {1'b0, emit_pair_pixel} + 8'(2 * LANES) >= {1'b0, emit_count};
  assign emit_last_group = {1'b0, group_pixel} + 8'(LANES) >= {1'b0, emit_count};
  assign emit_plane_done = emit_b | !emit_has_b;

  assign sequence_start = !sequence_active
                     && !launched[1]
                     && origin_state == ORIGIN_FULL
                     && origin_entry == launched[0];
  assign sequence_emit = sequence_active | sequence_start;
  assign sequence_finish = advance && sequence_emit && emit_plane_done && emit_plane == 2'd3 && emit_last_pair;

  always_comb begin
    emit_item.group = emit_b;
    emit_item.plane = emit_plane;
    emit_item.pair = sequence_toggle;
    emit_item.first_pair = emit_pair_pixel == 7'd0;
    emit_item.last_pair = emit_last_pair;
    emit_item.has_b = emit_has_b;
    emit_item.plane_done = emit_plane_done;
    emit_item.sof = strip_frame_start[launched[0]] && group_pixel == 7'd0;
    emit_item.eol = strip_row_end[launched[0]] && emit_last_group;
    emit_item.last_group = emit_last_group;
    emit_item.lane_offset = group_pixel[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launched <= 2'd0;
      sequence_active <= 1'b0;
      sequence_pair_pixel <= 7'd0;
      sequence_plane <= 2'd0;
      sequence_b <= 1'b0;
      sequence_toggle <= 1'b0;
    end else begin
      launched <= launched + {1'b0, sequence_finish} - {1'b0, strip_release};

      if (advance && sequence_emit) begin
        if (!emit_plane_done) begin
          sequence_active <= 1'b1;
          sequence_pair_pixel <= emit_pair_pixel;
          sequence_plane <= emit_plane;
          sequence_b <= 1'b1;
        end else if (emit_plane != 2'd3) begin
          sequence_active <= 1'b1;
          sequence_pair_pixel <= emit_pair_pixel;
          sequence_plane <= emit_plane + 2'd1;
          sequence_b <= 1'b0;
        end else begin
          sequence_active <= !emit_last_pair;
          sequence_pair_pixel <= emit_pair_pixel + 7'(2 * LANES);
          sequence_plane <= 2'd0;
          sequence_b <= 1'b0;
          sequence_toggle <= !sequence_toggle;
        end
      end
    end
  end

  // A tag is 1 for the strip behind the head and clears with the queue shift
  // that strip_release causes, so each stage reads its own strip's fields.
  logic launch_valid;
  logic launch_tag;
  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_tag;
  logic coordinate_valid;
  logic coordinate_tag;
  logic scale_valid;
  logic scale_tag;
  logic product_valid;
  logic product_tag;
  logic position_valid;
  logic position_tag;
  logic window_valid;
  logic window_tag;
  logic request_valid;
  logic request_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      delay_valid <= '0;
      coordinate_valid <= 1'b0;
      scale_valid <= 1'b0;
      product_valid <= 1'b0;
      position_valid <= 1'b0;
      window_valid <= 1'b0;
      request_valid <= 1'b0;
      launch_tag <= 1'b0;
      delay_tag <= '0;
      coordinate_tag <= 1'b0;
      scale_tag <= 1'b0;
      product_tag <= 1'b0;
      position_tag <= 1'b0;
      window_tag <= 1'b0;
      request_tag <= 1'b0;
    end else begin
      if (advance) begin
        launch_valid <= sequence_emit;
        delay_valid <= {delay_valid[DELAY-2:0], launch_valid};
        coordinate_valid <= delay_valid[DELAY-1];
        scale_valid <= coordinate_valid;
        product_valid <= scale_valid;
        position_valid <= product_valid;
        window_valid <= position_valid;
        request_valid <= window_valid;
        launch_tag <= launched[0] & !strip_release;
        delay_tag <= {delay_tag[DELAY-2:0], launch_tag} & {DELAY{!strip_release}};
        coordinate_tag <= delay_tag[DELAY-1] & !strip_release;
        scale_tag <= coordinate_tag & !strip_release;
        product_tag <= scale_tag & !strip_release;
        position_tag <= product_tag & !strip_release;
        window_tag <= position_tag & !strip_release;
        request_tag <= window_tag & !strip_release;
      end else if (strip_release) begin
        launch_tag <= 1'b0;
        delay_tag <= '0;
        coordinate_tag <= 1'b0;
        scale_tag <= 1'b0;
        product_tag <= 1'b0;
        position_tag <= 1'b0;
        window_tag <= 1'b0;
        request_tag <= 1'b0;
      end
    end
  end

  // stage clock gates
  logic launch_gclk;
  logic coordinate_gclk;
  logic scale_gclk;
  logic product_gclk;
  logic position_gclk;
  logic window_gclk;
  logic request_gclk;

  mpc_clock_gate launch_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_mode),
    .gclk(launch_gclk)
  );

  mpc_clock_gate coordinate_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_mode),
    .gclk(coordinate_gclk)
  );

  mpc_clock_gate scale_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_mode),
    .gclk(scale_gclk)
  );

  mpc_clock_gate product_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_mode),
    .gclk(product_gclk)
  );

  mpc_clock_gate position_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_mode),
    .gclk(position_gclk)
  );

  mpc_clock_gate window_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_mode),
    .gclk(window_gclk)
  );

  mpc_clock_gate request_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_mode),
    .gclk(request_gclk)
  );

  // The pair base of a plane is selected a stage early and written back a
  // stage late. Both are safe because the same plane comes back no sooner
  // than four items later.
  item_t launch_item;
  item_t [DELAY-1:0] delay_item;
  logic [DELAY-1:0][QUADS-1:0] delay_quad_valid;
  logic [27:0] step_w;
  logic signed [41:0] pair_w;
  logic [3:0][41:0] base_w;

  always_ff @(posedge launch_gclk) begin
    launch_item <= emit_item;
    step_w <= strip_hom[launched[0]][emit_plane][6];
    pair_w <= emit_item.first_pair ? origin[emit_plane][2] : base_w[emit_plane];
  end

  // w' at quad starts
  logic signed [41:0] next_pair_w;
  logic [41:0] following_w;
  logic signed [QUADS-1:0][41:0] quad_w;
  logic [QUADS-1:0][15:0] quad_w16;
  logic [QUADS-1:0] quad_in_range;

  assign next_pair_w = pair_w + 42'($signed(PAIR_STEP) * $signed(step_w));

  // A quad starts 4*(group + q) pixels after the pair, less two when the
  // group's first pixel sits in the second half of a quad (LANES 5 only).
  logic signed [41:0] half_quad_w;

  assign half_quad_w = (LANES % 4 != 0 && launch_item.lane_offset[1]) ? 42'($signed(step_w)) <<< 1 : 42'd0;

  for (genvar q = 0; q < QUADS; q++) begin : g_quad_w
    logic signed [41:0] quad_step_w;

    assign quad_step_w = launch_item.group ? 42'($signed(step_w)) * (4 * q + 4) : 42'($signed(step_w)) * (4 * q);
    assign quad_w[q] = pair_w + quad_step_w - half_quad_w;
    assign quad_in_range[q] = quad_w[q][41:37] == 5'd0 && quad_w[q][36:35] != 2'd0;
  end

  for (genvar p = 0; p < 4; p++) begin : g_base_w
    logic write;
    logic gclk;

    assign write = advance && delay_valid[0] && delay_item[0].plane_done && delay_item[0].plane == 2'(p);

    mpc_clock_gate gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_mode),
      .gclk(gclk)
    );

    logic [41:0] value;

    always_ff @(posedge gclk) begin
      value <= following_w;
    end

    assign base_w[p] = value;
  end

  // reciprocals and item delay line
  always_ff @(posedge launch_gclk) begin
    for (int q = 0; q < QUADS; q++) begin
      quad_w16[q] <= quad_w[q][36:21];
    end
    delay_item <= {delay_item[DELAY-2:0], launch_item};
    delay_quad_valid <= {delay_quad_valid[DELAY-2:0], quad_in_range};
    following_w <= next_pair_w;
  end

  logic [QUADS-1:0][LANES-1:0][17:0] reciprocal;

  // The reciprocal pipeline's enable has several hundred loads, so each
  // pipeline takes its own copy of advance. keep on both registers stops
  // synthesis merging them.
  for (genvar q = 0; q < QUADS; q++) begin : g_recip
    logic recip_advance;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recip_advance <= 1'b0;
      end else begin
        recip_advance <= advance_next;
      end
    end

    mpc_recip #(
      .COPIES(LANES)
    ) recip (
      .clk(clk),
      .advance(recip_advance),
      .w16(quad_w16[q]),
      .r(reciprocal[q])
    );
  end

  // per-lane u8 and v8
  logic [27:0] hom_step_u;
  logic [27:0] hom_step_v;
  logic [27:0] item_step_u;
  logic [27:0] item_step_v;
  logic [41:0] pair_base_u;
  logic [41:0] pair_base_v;
  logic [31:0] pair_step_u;
  logic [31:0] pair_step_v;
  logic [LANES-1:0][31:0] odd_step_u;
  logic [LANES-1:0][31:0] odd_step_v;
  logic [LANES-1:0][1:0][31:0] lane_multiple_u;
  logic [LANES-1:0][1:0][31:0] lane_multiple_v;
  logic [LANES-1:0][31:0] lane_step_u;
  logic [LANES-1:0][31:0] lane_step_v;
  logic [41:0] following_u;
  logic [41:0] following_v;
  logic [LANES-1:0][29:0] lane_pair_u;
  logic [LANES-1:0][29:0] lane_pair_v;
  logic origin_last;
  logic [3:0][41:0] base_u;
  logic [3:0][41:0] base_v;
  logic [LANES-1:0][23:0] lane_u8;
  logic [LANES-1:0][23:0] lane_v8;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_quad;

  // The steps are selected four stages ahead and their odd multiples formed
  // three stages ahead, so the lane steps are a select and each lane's
  // coordinate a single add. A plane's u and v bases are written back two
  // stages after they are read; the same plane comes back no sooner than four
  // items later.
  assign hom_step_u = delay_tag[DELAY-5] ? strip_hom[1][delay_item[DELAY-5].plane][0] : strip_hom[0][delay_item[DELAY-5].plane][0];
  assign hom_step_v = delay_tag[DELAY-5] ? strip_hom[1][delay_item[DELAY-5].plane][3] : strip_hom[0][delay_item[DELAY-5].plane][3];

  always_ff @(posedge launch_gclk) begin
    item_step_u <= hom_step_u;
    item_step_v <= hom_step_v;
  end

  always_ff @(posedge launch_gclk) begin
    for (int k = 0; k < LANES; k++) begin
      odd_step_u[k] <= 32'($signed(item_step_u)) * (2 * k + 1);
      odd_step_v[k] <= 32'($signed(item_step_v)) * (2 * k + 1);
    end
  end

  // even multiples are shifted odd ones
  localparam int PAIR_SHIFT = multiple_shift(2 * LANES);
  localparam int PAIR_ODD = ((2 * LANES) >> PAIR_SHIFT) / 2;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_step
    localparam int A_SHIFT = multiple_shift(l);
    localparam int A_ODD = (l >> A_SHIFT) / 2;
    localparam int B_SHIFT = multiple_shift(LANES + l);
    localparam int B_ODD = ((LANES + l) >> B_SHIFT) / 2;

    assign lane_multiple_u[l][0] = l == 0 ? 32'd0 : odd_step_u[A_ODD] << A_SHIFT;
    assign lane_multiple_v[l][0] = l == 0 ? 32'd0 : odd_step_v[A_ODD] << A_SHIFT;
    assign lane_multiple_u[l][1] = odd_step_u[B_ODD] << B_SHIFT;
    assign lane_multiple_v[l][1] = odd_step_v[B_ODD] << B_SHIFT;
  end

  always_ff @(posedge launch_gclk) begin
    pair_base_u <= delay_item[DELAY-3].first_pair ? origin[delay_item[DELAY-3].plane][0] : base_u[delay_item[DELAY-3].plane];
    pair_base_v <= delay_item[DELAY-3].first_pair ? origin[delay_item[DELAY-3].plane][1] : base_v[delay_item[DELAY-3].plane];
    pair_step_u <= odd_step_u[PAIR_ODD] << PAIR_SHIFT;
    pair_step_v <= odd_step_v[PAIR_ODD] << PAIR_SHIFT;
    for (int l = 0; l < LANES; l++) begin
      lane_step_u[l] <= lane_multiple_u[l][delay_item[DELAY-3].group];
      lane_step_v[l] <= lane_multiple_v[l][delay_item[DELAY-3].group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_last <= 1'b0;
    end else if (advance) begin
      origin_last <= delay_valid[DELAY-3]
                     && delay_item[DELAY-3].first_pair
                     && delay_item[DELAY-3].plane_done
                     && delay_item[DELAY-3].plane == 2'd3;
    end
  end

  always_ff @(posedge launch_gclk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_pair_u[l] <= 30'((pair_base_u + 42'($signed(lane_step_u[l]))) >>> 12);
      lane_pair_v[l] <= 30'((pair_base_v + 42'($signed(lane_step_v[l]))) >>> 12);
    end
    following_u <= pair_base_u + 42'($signed(pair_step_u));
    following_v <= pair_base_v + 42'($signed(pair_step_v));
  end

  assign origin_consumed = advance && origin_last;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_uv
    logic u_fits;
    logic v_fits;

    assign u_fits = lane_pair_u[l][29:23] == {7{lane_pair_u[l][23]}};
    assign v_fits = lane_pair_v[l][29:23] == {7{lane_pair_v[l][23]}};

    assign lane_u8[l] = lane_pair_u[l][23:0];
    assign lane_v8[l] = lane_pair_v[l][23:0];
    assign lane_quad[l] = QUADS > 1 && {1'b0, delay_item[DELAY-1].lane_offset} + 3'(l) >= 3'd4;
    assign lane_valid[l] = u_fits && v_fits && delay_quad_valid[DELAY-1][lane_quad[l]];
  end

  for (genvar p = 0; p < 4; p++) begin : g_base_uv
    logic write;
    logic gclk;

    assign write = advance && delay_valid[DELAY-1] && delay_item[DELAY-1].plane_done && delay_item[DELAY-1].plane == 2'(p);

    mpc_clock_gate gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_mode),
      .gclk(gclk)
    );

    logic [41:0] value_u;
    logic [41:0] value_v;

    always_ff @(posedge gclk) begin
      value_u <= following_u;
      value_v <= following_v;
    end

    assign base_u[p] = value_u;
    assign base_v[p] = value_v;
  end

  group_plane_t coordinate_item;
  logic [LANES-1:0][23:0] coordinate_u8;
  logic [LANES-1:0][23:0] coordinate_v8;
  logic [LANES-1:0][25:0] coordinate_u8_triple;
  logic [LANES-1:0][25:0] coordinate_v8_triple;
  logic [LANES-1:0] coordinate_lane_valid;
  logic [LANES-1:0] coordinate_quad;

  always_ff @(posedge coordinate_gclk) begin
    coordinate_item.group <= delay_item[DELAY-1].group;
    coordinate_item.plane <= delay_item[DELAY-1].plane;
    coordinate_item.pair <= delay_item[DELAY-1].pair;
    coordinate_item.last_pair <= delay_item[DELAY-1].last_pair;
    coordinate_item.has_b <= delay_item[DELAY-1].has_b;
    coordinate_item.sof <= delay_item[DELAY-1].sof;
    coordinate_item.eol <= delay_item[DELAY-1].eol;
    coordinate_item.last_group <= delay_item[DELAY-1].last_group;
    coordinate_u8 <= lane_u8;
    coordinate_v8 <= lane_v8;
    for (int l = 0; l < LANES; l++) begin
      coordinate_u8_triple[l] <= 26'($signed(lane_u8[l]) * 3);
      coordinate_v8_triple[l] <= 26'($signed(lane_v8[l]) * 3);
    end
    coordinate_lane_valid <= lane_valid;
    coordinate_quad <= lane_quad;
  end

  // The projection multiply takes the reciprocal two bits at a time, with
  // the multiple three times u8 or v8 formed a stage ahead. Its nine rows are
  // reduced to carry-save form in the scale stage, the product stage takes the
  // carry out of the sixteen bits that the shift drops, and the position stage
  // adds the rest.
  function automatic logic [8:0][41:0] projection_rows(
    input logic [23:0] value,
    input logic [25:0] triple,
    input logic [17:0] factor
  );
    for (int k = 0; k < 9; k++) begin
      projection_rows[k] = radix4_row(42'($signed(value)), 42'($signed(triple)), factor[2 * k +: 2]) << (2 * k);
    end
  endfunction

  // u8 and v8 times the reciprocal, carry-save
  group_plane_t scale_item;
  logic [LANES-1:0] scale_lane_valid;
  logic [LANES-1:0][17:0] lane_reciprocal;
  logic [LANES-1:0][1:0][41:0] scale_u;
  logic [LANES-1:0][1:0][41:0] scale_v;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_reciprocal
    assign lane_reciprocal[l] = reciprocal[QUADS > 1 ? coordinate_quad[l] : 1'b0][l];
  end

  always_ff @(posedge scale_gclk) begin
    scale_item <= coordinate_item;
    scale_lane_valid <= coordinate_lane_valid;
    for (int l = 0; l < LANES; l++) begin
      scale_u[l] <= reduce9(projection_rows(coordinate_u8[l], coordinate_u8_triple[l], lane_reciprocal[l]));
      scale_v[l] <= reduce9(projection_rows(coordinate_v8[l], coordinate_v8_triple[l], lane_reciprocal[l]));
    end
  end

  // carry out of the dropped bits
  group_plane_t product_item;
  logic [LANES-1:0] product_lane_valid;
  logic [LANES-1:0][1:0][25:0] product_u;
  logic [LANES-1:0][1:0][25:0] product_v;
  logic [LANES-1:0] product_u_carry;
  logic [LANES-1:0] product_v_carry;
  logic [LANES-1:0][16:0] dropped_u;
  logic [LANES-1:0][16:0] dropped_v;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      dropped_u[l] = {1'b0, scale_u[l][0][15:0]} + {1'b0, scale_u[l][1][15:0]};
      dropped_v[l] = {1'b0, scale_v[l][0][15:0]} + {1'b0, scale_v[l][1][15:0]};
    end
  end

  always_ff @(posedge product_gclk) begin
    product_item <= scale_item;
    product_lane_valid <= scale_lane_valid;
    for (int l = 0; l < LANES; l++) begin
      product_u[l][0] <= scale_u[l][0][41:16];
      product_u[l][1] <= scale_u[l][1][41:16];
      product_v[l][0] <= scale_v[l][0][41:16];
      product_v[l][1] <= scale_v[l][1][41:16];
      product_u_carry[l] <= dropped_u[l][16];
      product_v_carry[l] <= dropped_v[l][16];
    end
  end

  // projection sum
  group_plane_t position_item;
  logic [LANES-1:0] position_lane_valid;
  logic [LANES-1:0][25:0] position_u;
  logic [LANES-1:0][25:0] position_v;
  logic [10:0] plane_u0_group;
  logic [12:0] plane_v0;
  logic [4:0] plane_rows;
  logic signed [5:0] plane_last_row;
  logic signed [14:0] plane_left;
  logic signed [14:0] plane_top;

  assign plane_u0_group = product_tag ? strip_u0_group[1][product_item.plane] : strip_u0_group[0][product_item.plane];
  assign plane_v0 = product_tag ? strip_v0[1][product_item.plane] : strip_v0[0][product_item.plane];
  assign plane_rows = product_tag ? strip_rows[1][product_item.plane] : strip_rows[0][product_item.plane];
  assign plane_left = 15'($signed({plane_u0_group, 3'b000}));
  assign plane_top = 15'($signed(plane_v0));
  assign plane_last_row = $signed({1'b0, plane_rows}) - 6'sd1;

  // The window edges are turned into bounds on the texel coordinate here, so
  // the window stage compares instead of subtracting. The second column and
  // row of the footprint use bounds one lower.
  logic signed [14:0] position_left;
  logic signed [14:0] position_left_next;
  logic [11:0] position_left_next_high;
  logic signed [14:0] position_right;
  logic signed [14:0] position_right_next;
  logic [11:0] position_right_next_high;
  logic signed [14:0] position_top;
  logic signed [14:0] position_top_next;
  logic signed [14:0] position_bottom;
  logic signed [14:0] position_bottom_next;
  logic [4:0] position_base;

  always_ff @(posedge position_gclk) begin
    position_item <= product_item;
    position_lane_valid <= product_lane_valid;
    position_left <= plane_left;
    position_left_next_high <= plane_left[14:3] - 12'd1;
    position_right <= plane_left + 15'sd64;
    position_right_next_high <= plane_left[14:3] + 12'd7;
    position_top <= plane_top;
    position_top_next <= plane_top - 15'sd1;
    position_bottom <= plane_top + 15'($signed({1'b0, plane_rows}));
    position_bottom_next <= plane_top + 15'(plane_last_row);
    position_base <= product_tag ? strip_base[1][product_item.plane] : strip_base[0][product_item.plane];
    for (int l = 0; l < LANES; l++) begin
      position_u[l] <= product_u[l][0] + product_u[l][1] + 26'(product_u_carry[l]);
      position_v[l] <= product_v[l][0] + product_v[l][1] + 26'(product_v_carry[l]);
    end
  end

  // plane_left is a multiple of 8, so the two next-column bounds above end in
  // 3'b111 and only their bits 14:3 are registered: a register that loads a
  // constant is tied off by synthesis, and the netlist then differs from the
  // RTL from any start state in which it holds another value
  assign position_left_next = {position_left_next_high, 3'b111};
  assign position_right_next = {position_right_next_high, 3'b111};

  // window column and row slot
  group_plane_t window_item;
  logic [LANES-1:0][5:0] window_column0;
  logic [LANES-1:0][5:0] window_column1;
  logic [LANES-1:0][4:0] window_slot0;
  logic [LANES-1:0][4:0] window_slot1;
  logic [LANES-1:0][3:0] window_in;
  logic [LANES-1:0][7:0] window_fu;
  logic [LANES-1:0][7:0] window_fv;

  logic [LANES-1:0][5:0] column0;
  logic [LANES-1:0][5:0] column1;
  logic [LANES-1:0][4:0] footprint_slot0;
  logic [LANES-1:0][4:0] footprint_slot1;
  logic [LANES-1:0][3:0] footprint_in;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_window
    logic signed [17:0] texel_u;
    logic signed [17:0] texel_v;
    logic [3:0] row0;
    logic [3:0] row1;
    logic column0_in;
    logic column1_in;
    logic row0_in;
    logic row1_in;

    assign texel_u = position_u[l][25:8];
    assign texel_v = position_v[l][25:8];

    assign column0_in = texel_u >= 18'(position_left) && texel_u < 18'(position_right);
    assign column1_in = texel_u >= 18'(position_left_next) && texel_u < 18'(position_right_next);
    assign row0_in = texel_v >= 18'(position_top) && texel_v < 18'(position_bottom);
    assign row1_in = texel_v >= 18'(position_top_next) && texel_v < 18'(position_bottom_next);

    assign column0[l] = position_u[l][13:8] - position_left[5:0];
    assign column1[l] = column0[l] + 6'd1;
    assign row0 = position_v[l][11:8] - position_top[3:0];
    assign row1 = row0 + 4'd1;
    assign footprint_slot0[l] = position_base + {1'b0, row0};
    assign footprint_slot1[l] = position_base + {1'b0, row1};

    // t00, t01, t10, t11
    assign footprint_in[l][0] = position_lane_valid[l] && column0_in && row0_in;
    assign footprint_in[l][1] = position_lane_valid[l] && column1_in && row0_in;
    assign footprint_in[l][2] = position_lane_valid[l] && column0_in && row1_in;
    assign footprint_in[l][3] = position_lane_valid[l] && column1_in && row1_in;
  end

  always_ff @(posedge window_gclk) begin
    window_item <= position_item;
    window_column0 <= column0;
    window_column1 <= column1;
    window_slot0 <= footprint_slot0;
    window_slot1 <= footprint_slot1;
    window_in <= footprint_in;
    for (int l = 0; l < LANES; l++) begin
      window_fu[l] <= position_u[l][7:0];
      window_fv[l] <= position_v[l][7:0];
    end
  end

  // footprint row slots
  group_plane_t request_item;
  logic [LANES-1:0][4:0] request_slot0;
  logic [LANES-1:0][4:0] request_slot1;
  logic [LANES-1:0][5:0] request_column0;
  logic [LANES-1:0][5:0] request_column1;
  logic [LANES-1:0][3:0] request_in;
  logic [LANES-1:0][7:0] request_fu;
  logic [LANES-1:0][7:0] request_fv;

  always_ff @(posedge request_gclk) begin
    request_item <= window_item;
    request_slot0 <= window_slot0;
    request_slot1 <= window_slot1;
    request_column0 <= window_column0;
    request_column1 <= window_column1;
    request_in <= window_in;
    request_fu <= window_fu;
    request_fv <= window_fv;
  end

  // The arrival marks are read a cycle ahead, for the group-plane that holds
  // the request stage in the next cycle, and read again every cycle. A load
  // needs its strip ready in the cycle before, and the marks are final then.
  logic [1:0] mark_plane;
  logic [LANES-1:0][3:0] arrived_next;
  logic [LANES-1:0][3:0] request_arrived;

  assign mark_plane = advance ? window_item.plane : request_item.plane;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_marks
    logic [4:0] slot0;
    logic [4:0] slot1;
    logic [2:0] column_group0;
    logic [2:0] column_group1;
    logic [7:0] marks0;
    logic [7:0] marks1;

    assign slot0 = advance ? window_slot0[l] : request_slot0[l];
    assign slot1 = advance ? window_slot1[l] : request_slot1[l];
    assign column_group0 = advance ? window_column0[l][5:3] : request_column0[l][5:3];
    assign column_group1 = advance ? window_column1[l][5:3] : request_column1[l][5:3];
    assign marks0 = arrival[mark_plane][slot0];
    assign marks1 = arrival[mark_plane][slot1];

    assign arrived_next[l][0] = marks0[column_group0];
    assign arrived_next[l][1] = marks0[column_group1];
    assign arrived_next[l][2] = marks1[column_group0];
    assign arrived_next[l][3] = marks1[column_group1];
  end

  always_ff @(posedge clk) begin
    request_arrived <= arrived_next;
  end

  // bank words
  for (genvar l = 0; l < LANES; l++) begin : g_lane_request
    logic [3:0][4:0] slot;
    logic [3:0][5:0] column;

    assign slot[0] = request_slot0[l];
    assign slot[1] = request_slot0[l];
    assign slot[2] = request_slot1[l];
    assign slot[3] = request_slot1[l];
    assign column[0] = request_column0[l];
    assign column[1] = request_column1[l];
    assign column[2] = request_column0[l];
    assign column[3] = request_column1[l];

    for (genvar t = 0; t < 4; t++) begin : g_texel
      assign load_inside[4 * l + t] = request_in[l][t] & request_arrived[l][t];
      assign load_bank[4 * l + t] = {column[t][3:2], slot[t][0]};
      assign load_address[4 * l + t] = {slot[t][4:1], column[t][5:4]};
    end

    assign load_column[l][0] = request_column0[l][3:0];
    assign load_column[l][1] = request_column1[l][3:0];
    assign load_parity[l] = request_slot0[l][0];
  end

  always_comb begin
    load_outside = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      load_outside = load_outside + {2'd0, !(&load_inside[4 * l +: 4])};
    end
  end

  assign load = advance & request_valid;
  assign load_group = request_item.group;
  assign load_plane = request_item.plane;
  assign load_pair = request_item.pair;
  assign load_sof = request_item.sof;
  assign load_eol = request_item.eol;
  assign load_last_group = request_item.last_group;
  assign load_last_pair = request_item.last_pair;
  assign load_has_b = request_item.has_b;
  assign load_fu = request_fu;
  assign load_fv = request_fv;

  // The stages advance when the group-plane in the last one can enter its
  // group's gather register at the next edge. A strip's group-planes enter only
  // once the strip is ready, so the arrival marks they read are final. The
  // strip behind the head enters as soon as it is ready, before the head's
  // release. In the release cycle strip_ready still describes the queue before
  // the shift, and every group-plane left in the stages is the strip behind
  // the head, so strip_ready[1] applies.
  logic next_valid;
  logic next_behind;
  logic next_group;
  logic ready_ok;

  assign next_valid = advance ? window_valid : request_valid;
  assign next_group = advance ? window_item.group : request_item.group;
  assign next_behind = (advance ? window_tag : request_tag) | strip_release;
  assign ready_ok = next_behind ? strip_ready[1] : strip_ready[0];

  assign advance_next = !next_valid || (ready_ok && room[next_group]);

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

endmodule
