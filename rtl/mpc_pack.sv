module mpc_pack #(parameter int LANES = 4) (
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic group_start,
  input  logic start_group,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic op_valid,
  input  logic op_group,
  input  logic [1:0] op_plane,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic op_sof,
  input  logic op_eol,
  input  logic op_last_pair,
  input  logic lane_valid,
  input  logic lane_group,
  input  logic [LANES-1:0][35:0] lane_color,
  output logic wr_valid,
  output logic [61:0] wr_data,
  output logic pixel_discard
);

  localparam int INDEX_BITS = $clog2(LANES + 1);
  localparam logic GROUP_A = 1'b0;
  localparam logic GROUP_B = 1'b1;

  // the flags shift every cycle through the lane's latency, so the tail lines up with
  // lane_valid of the plane-3 entry and needs no qualifier of its own
  logic [mpc_pkg::LANE_LATENCY-1:0][2:0] flag_delay;

  always_ff @(posedge clk) begin
    flag_delay[0] <= {op_sof, op_eol, op_last_pair};
    for (int i = 1; i < mpc_pkg::LANE_LATENCY; i++) begin
      flag_delay[i] <= flag_delay[i-1];
    end
  end

  logic arrival_sof;
  logic arrival_eol;
  logic arrival_last;

  assign {arrival_sof, arrival_eol, arrival_last} = flag_delay[mpc_pkg::LANE_LATENCY-1];

  // round to rgb10
  function automatic logic [9:0] round10(input logic [11:0] value);
    return (value >= 12'd4094) ? 10'd1023 : 10'((value + 12'd2) >> 2);
  endfunction

  logic [LANES-1:0][29:0] arrival_pixels;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      arrival_pixels[l] = {round10(lane_color[l][35:24]), round10(lane_color[l][23:12]), round10(lane_color[l][11:0])};
    end
  end

  // pair tracking, kept through a flush so that the order stays in step with issue
  logic a_open;
  logic b_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_open <= 1'b0;
      b_open <= 1'b0;
    end else if (lane_valid) begin
      if (lane_group == GROUP_A) begin
        a_open <= !b_open && !arrival_last;
        b_open <= 1'b0;
      end else begin
        a_open <= 1'b0;
        b_open <= !a_open;
      end
    end
  end

  // Groups that started before the fifo write side left reset can arrive long
  // after it, because their later planes wait behind a group that waits for
  // credits. They are counted from their start and dropped on arrival, each
  // group letter on its own, since the two groups of a pair can finish in
  // either order but each letter arrives in start order.
  localparam int COUNT_BITS = 5;

  logic [1:0][COUNT_BITS-1:0] in_flight;
  logic [1:0][COUNT_BITS-1:0] in_flight_next;
  logic [1:0][COUNT_BITS-1:0] stale;
  logic drop;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      in_flight_next[g] = in_flight[g] + COUNT_BITS'(group_start && start_group == 1'(g)) - COUNT_BITS'(lane_valid && lane_group == 1'(g));
    end
  end

  assign drop = flush || (stale[lane_group] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      stale <= '0;
    end else begin
      in_flight <= in_flight_next;
      for (int g = 0; g < 2; g++) begin
        if (flush) begin
          stale[g] <= in_flight_next[g];
        end else if (lane_valid && lane_group == 1'(g) && stale[g] != '0) begin
          stale[g] <= stale[g] - COUNT_BITS'(1);
        end
      end
    end
  end

  // group buffers
  logic [1:0] full;
  logic [1:0] group_sof;
  logic [1:0] group_eol;
  logic [1:0][LANES-1:0][29:0] group_pixels;

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      group_pixels[lane_group] <= arrival_pixels;
      group_sof[lane_group] <= arrival_sof;
      group_eol[lane_group] <= arrival_eol;
    end
  end

  // drain in pixel order, a before b
  logic [INDEX_BITS-1:0] index;
  logic current;
  logic select;
  logic ready;
  logic done;
  logic pair_valid;
  logic [61:0] pair;

  assign select = (index == '0) ? !full[GROUP_A] : current;
  assign ready = (select == GROUP_A) ? full[GROUP_A] : full[GROUP_B] && !b_open;

  logic [INDEX_BITS-1:0] index_next;

  if (LANES % 2 == 0) begin : even_lanes

    assign pair_valid = ready;
    assign pixel_discard = 1'b0;
    assign index_next = index + INDEX_BITS'(2);
    assign done = ready && (index_next == INDEX_BITS'(LANES));
    assign pair = {group_eol[select] && (index_next == INDEX_BITS'(LANES)),
                   group_sof[select] && (index == '0),
                   group_pixels[select][index + INDEX_BITS'(1)],
                   group_pixels[select][index]};

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        index <= '0;
      end else if (ready) begin
        index <= done ? '0 : index_next;
      end
    end

  end else begin : odd_lanes

    // a group's last pixel waits here for the next group's first one
    logic hold_valid;
    logic hold_eol;
    logic [29:0] hold_pixel;
    logic hold_live;
    logic last_pixel;

    // a frame's first pixel starts a pair, so a pixel left from a broken frame is discarded
    assign hold_live = hold_valid && !(group_sof[select] && (index == '0));
    assign last_pixel = (index == INDEX_BITS'(LANES - 1));
    assign index_next = index + (hold_live ? INDEX_BITS'(1) : INDEX_BITS'(2));
    assign done = ready && (hold_live ? last_pixel : index_next >= INDEX_BITS'(LANES));
    assign pair_valid = ready && (hold_live || !last_pixel);

    // a discarded pixel never reaches the fifo, so its credit goes back from here
    assign pixel_discard = ready && hold_valid && !hold_live && !flush;

    always_comb begin
      if (hold_live) begin
        pair = {hold_eol || (group_eol[select] && last_pixel),
                1'b0,
                group_pixels[select][index],
                hold_pixel};
      end else begin
        pair = {group_eol[select] && (index_next == INDEX_BITS'(LANES)),
                group_sof[select] && (index == '0),
                group_pixels[select][index + INDEX_BITS'(1)],
                group_pixels[select][index]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        index <= '0;
        hold_valid <= 1'b0;
      end else if (ready) begin
        index <= done ? '0 : index_next;
        hold_valid <= !hold_live && last_pixel;
      end
    end

    always_ff @(posedge clk) begin
      if (ready && !hold_live && last_pixel) begin
        hold_pixel <= group_pixels[select][index];
        hold_eol <= group_eol[select];
      end
    end

  end

  always_ff @(posedge clk) begin
    if (ready && index == '0) begin
      current <= select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      full <= 2'b00;
    end else begin
      if (done) begin
        full[select] <= 1'b0;
      end
      if (lane_valid && !drop) begin
        full[lane_group] <= 1'b1;
      end
    end
  end

  // one pair a cycle to the fifo
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      wr_data <= pair;
    end
  end

endmodule
