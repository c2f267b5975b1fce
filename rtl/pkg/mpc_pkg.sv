package mpc_pkg;

  // fifo credit loop, in ps at the drain rate of 0.41 pairs per ns
  localparam int SHORTFALL_PS = 43000;
  localparam int WRITE_LATENCY_PS = 18000;
  localparam int WPTR_SYNC_PS = 8300;
  localparam int CREDIT_RETURN_PS = 6400;
  localparam int LOOP_PS = SHORTFALL_PS + WRITE_LATENCY_PS + WPTR_SYNC_PS + CREDIT_RETURN_PS;
  localparam int DEPTH = (LOOP_PS * 41 + 99999) / 100000;

  // pixel geometry defaults
  localparam int PAIRS_PER_ROW_RESET = 1280;
  localparam int ROWS_PER_FRAME_RESET = 2560;

  // pipeline latencies, set by the units that own them
  localparam int RECIP_LATENCY = 9;
  localparam int LANE_LATENCY = 6;

  localparam logic [31:0] BLOCK_ID = 32'h4D50_4301;

  // fill beat kinds
  localparam logic [1:0] KIND_TEXEL = 2'd0;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd1;
  localparam logic [1:0] KIND_HOMOGRAPHY = 2'd2;

endpackage
