`ifndef MPC_LANES
`define MPC_LANES 4
`endif

package mpc_model_pkg;

  // the lane count of the block under test: a bench built for LANES 5 defines MPC_LANES 5
  localparam int LANES = `MPC_LANES;
  localparam int DEPTH = 32;
  localparam int PLANES = 4;
  localparam int WINDOW_COLUMNS = 64;
  localparam int WINDOW_ROWS = 16;
  localparam int COLUMN_GROUPS = 8;
  localparam int SLOTS = 32;
  localparam int MAX_STRIP = 64;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_GEOMETRY = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_UNDERRUNS = 8'h10;
  localparam logic [7:0] REG_DROPPED = 8'h14;
  localparam logic [7:0] REG_OUTSIDE = 8'h18;
  localparam logic [7:0] REG_REPLAYS = 8'h1C;
  localparam logic [7:0] REG_FILL_ERRORS = 8'h20;
  localparam logic [7:0] REG_STRIPS = 8'h24;
  localparam logic [7:0] REG_ISSUED = 8'h28;
  localparam logic [7:0] REG_BUSY = 8'h2C;

  localparam logic [31:0] ID_VALUE = 32'h4D50_4301;
  localparam logic [31:0] GEOMETRY_RESET = 32'h0A00_0500;

  localparam logic [1:0] KIND_TEXEL = 2'd0;
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd1;
  localparam logic [1:0] KIND_HOMOGRAPHY = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  typedef longint coefficients_t[9];

  typedef struct {
    bit valid;
    longint u8;
    longint v8;
    longint u;
    longint v;
    int iu;
    int iv;
    int fu;
    int fv;
    real exact_u;
    real exact_v;
  } coordinate_t;

  typedef struct {
    int x0;
    int y;
    int count;
    bit frame_start;
    bit row_end;
    bit new_homography;
    int u0_group[PLANES];
    int v0[PLANES];
    int rows[PLANES];
    int beats[PLANES];
  } descriptor_t;

  typedef struct {
    int color[3];
    int transmittance;
  } accumulator_t;

  // coordinate arithmetic

  function automatic longint reciprocal(longint w16);
    return (longint'(1) <<< 31) / w16;
  endfunction

  function automatic bit quad_valid(longint w16);
    return w16 >= (longint'(1) <<< 14) && w16 < (longint'(1) <<< 16);
  endfunction

  function automatic coordinate_t project(coefficients_t h, int x0, int y, int n);
    coordinate_t result;
    longint origin_u;
    longint origin_v;
    longint origin_w;
    longint big_u;
    longint big_v;
    longint big_w;
    longint quad_w;
    longint w16;
    longint r;
    longint limit;

    origin_u = h[0] * x0 + h[1] * y + (h[2] <<< 12);
    origin_v = h[3] * x0 + h[4] * y + (h[5] <<< 12);
    origin_w = h[6] * x0 + h[7] * y + (h[8] <<< 12);

    big_u = origin_u + n * h[0];
    big_v = origin_v + n * h[3];
    big_w = origin_w + n * h[6];

    quad_w = origin_w + 4 * (n >> 2) * h[6];
    w16 = quad_w >>> 21;

    result.u8 = big_u >>> 12;
    result.v8 = big_v >>> 12;
    limit = longint'(1) <<< 23;
    result.valid = quad_valid(w16)
                   && result.u8 >= -limit && result.u8 < limit
                   && result.v8 >= -limit && result.v8 < limit;

    r = result.valid ? reciprocal(w16) : 0;
    result.u = (result.u8 * r) >>> 16;
    result.v = (result.v8 * r) >>> 16;
    result.iu = int'(result.u >>> 8);
    result.iv = int'(result.v >>> 8);
    result.fu = int'(result.u & 255);
    result.fv = int'(result.v & 255);

    if (big_w != 0) begin
      result.exact_u = real'(big_u) / real'(big_w) * 65536.0;
      result.exact_v = real'(big_v) / real'(big_w) * 65536.0;
    end else begin
      result.exact_u = 0.0;
      result.exact_v = 0.0;
    end
    return result;
  endfunction

  function automatic real coordinate_error(coordinate_t c);
    real error_u;
    real error_v;
    error_u = real'(c.u) / 256.0 - c.exact_u;
    error_v = real'(c.v) / 256.0 - c.exact_v;
    if (error_u < 0.0)
      error_u = -error_u;
    if (error_v < 0.0)
      error_v = -error_v;
    return error_u > error_v ? error_u : error_v;
  endfunction

  // window addressing

  class window_c;
    int u0;
    int v0;
    int rows;
    bit [31:0] texel[WINDOW_ROWS][WINDOW_COLUMNS];
    bit arrived[WINDOW_ROWS][COLUMN_GROUPS];

    function new(int u0 = 0, int v0 = 0, int rows = 1);
      this.u0 = u0;
      this.v0 = v0;
      this.rows = rows;
      foreach (texel[r, c])
        texel[r][c] = '0;
      foreach (arrived[r, g])
        arrived[r][g] = 1'b0;
    endfunction

    function bit contains(int iu, int iv);
      int c;
      int r;
      c = iu - u0;
      r = iv - v0;
      if (c < 0 || c >= WINDOW_COLUMNS || r < 0 || r >= rows)
        return 1'b0;
      return arrived[r][c >> 3];
    endfunction

    function bit [31:0] read(int iu, int iv);
      if (!contains(iu, iv))
        return '0;
      return texel[iv - v0][iu - u0];
    endfunction

    function void write_beat(int r, int g, bit [255:0] data);
      for (int t = 0; t < 8; t++)
        texel[r][8 * g + t] = data[32 * t +: 32];
      arrived[r][g] = 1'b1;
    endfunction
  endclass

  function automatic int slot_of(int base, int r);
    return (base + r) % SLOTS;
  endfunction

  function automatic int bank_of(int slot, int c);
    int wordcol;
    wordcol = c >> 2;
    return ((wordcol & 3) << 1) | (slot & 1);
  endfunction

  function automatic int address_of(int plane, int slot, int c);
    int wordcol;
    wordcol = c >> 2;
    return (plane << 6) | ((slot >> 1) << 2) | (wordcol >> 2);
  endfunction

  // bilinear filter and over operator

  function automatic int filter_channel(int t00, int t01, int t10, int t11, int fu, int fv);
    int top;
    int bottom;
    top = t00 * (256 - fu) + t01 * fu;
    bottom = t10 * (256 - fu) + t11 * fu;
    return (top * (256 - fv) + bottom * fv + 32768) >> 16;
  endfunction

  function automatic bit [31:0] filter(bit [31:0] t00, bit [31:0] t01, bit [31:0] t10, bit [31:0] t11,
                                       int fu, int fv);
    bit [31:0] result;
    for (int ch = 0; ch < 4; ch++)
      result[8 * ch +: 8] = 8'(filter_channel(t00[8 * ch +: 8], t01[8 * ch +: 8],
                                              t10[8 * ch +: 8], t11[8 * ch +: 8], fu, fv));
    return result;
  endfunction

  function automatic accumulator_t over_start();
    accumulator_t a;
    a.color = '{0, 0, 0};
    a.transmittance = 4095;
    return a;
  endfunction

  function automatic accumulator_t over(accumulator_t a, bit [31:0] sample);
    int alpha;
    int sum;
    alpha = sample[31:24];
    for (int ch = 0; ch < 3; ch++) begin
      sum = a.color[ch] + ((int'(sample[8 * ch +: 8]) * a.transmittance) >> 8);
      a.color[ch] = sum > 4095 ? 4095 : sum;
    end
    a.transmittance = (a.transmittance * (256 - alpha - (alpha >> 7))) >> 8;
    return a;
  endfunction

  function automatic int round_rgb10(int color);
    int rounded;
    rounded = (color + 2) >> 2;
    return rounded > 1023 ? 1023 : rounded;
  endfunction

  function automatic bit [29:0] output_pixel(accumulator_t a);
    bit [9:0] r;
    bit [9:0] g;
    bit [9:0] b;
    r = 10'(round_rgb10(a.color[0]));
    g = 10'(round_rgb10(a.color[1]));
    b = 10'(round_rgb10(a.color[2]));
    return {r, g, b};
  endfunction

  // strip evaluation

  class strip_result_c;
    bit [29:0] pixel[MAX_STRIP];
    bit [59:0] pair[MAX_STRIP / 2];
    bit pair_sof[MAX_STRIP / 2];
    bit pair_eol[MAX_STRIP / 2];
    int pairs;
    int outside;
    int replays;
    real worst_error;
  endclass

  function automatic int group_plane_replays(window_c w, coordinate_t c[LANES], int plane, int base);
    int word_bank[$];
    int word_address[$];
    int count[8];
    int worst;
    bit seen;
    int iu;
    int iv;
    int slot;
    int bank;
    int address;

    for (int lane = 0; lane < LANES; lane++) begin
      if (!c[lane].valid)
        continue;
      for (int t = 0; t < 4; t++) begin
        iu = c[lane].iu + (t & 1);
        iv = c[lane].iv + (t >> 1);
        if (!w.contains(iu, iv))
          continue;
        slot = slot_of(base, iv - w.v0);
        bank = bank_of(slot, iu - w.u0);
        address = address_of(plane, slot, iu - w.u0);
        seen = 1'b0;
        foreach (word_bank[k])
          if (word_bank[k] == bank && word_address[k] == address)
            seen = 1'b1;
        if (!seen) begin
          word_bank.push_back(bank);
          word_address.push_back(address);
        end
      end
    end

    foreach (count[b])
      count[b] = 0;
    foreach (word_bank[k])
      count[word_bank[k]]++;
    worst = 0;
    foreach (count[b])
      if (count[b] > worst)
        worst = count[b];
    return worst > 0 ? worst - 1 : 0;
  endfunction

  function automatic strip_result_c evaluate_strip(descriptor_t d, coefficients_t h[PLANES],
                                                   window_c w[PLANES]);
    strip_result_c result;
    coordinate_t c[PLANES][MAX_STRIP];
    coordinate_t group[LANES];
    accumulator_t a;
    bit [31:0] sample;
    bit complete;
    real error;

    result = new();
    result.outside = 0;
    result.replays = 0;
    result.worst_error = 0.0;

    for (int p = 0; p < PLANES; p++)
      for (int n = 0; n < d.count; n++) begin
        c[p][n] = project(h[p], d.x0, d.y, n);
        if (c[p][n].valid) begin
          error = coordinate_error(c[p][n]);
          if (error > result.worst_error)
            result.worst_error = error;
        end
      end

    for (int n = 0; n < d.count; n++) begin
      a = over_start();
      for (int p = 0; p < PLANES; p++) begin
        if (c[p][n].valid) begin
          complete = w[p].contains(c[p][n].iu, c[p][n].iv)
                     && w[p].contains(c[p][n].iu + 1, c[p][n].iv)
                     && w[p].contains(c[p][n].iu, c[p][n].iv + 1)
                     && w[p].contains(c[p][n].iu + 1, c[p][n].iv + 1);
          sample = filter(w[p].read(c[p][n].iu, c[p][n].iv),
                          w[p].read(c[p][n].iu + 1, c[p][n].iv),
                          w[p].read(c[p][n].iu, c[p][n].iv + 1),
                          w[p].read(c[p][n].iu + 1, c[p][n].iv + 1),
                          c[p][n].fu, c[p][n].fv);
        end else begin
          complete = 1'b0;
          sample = '0;
        end
        if (!complete)
          result.outside++;
        a = over(a, sample);
      end
      result.pixel[n] = output_pixel(a);
    end

    // The loader picks the slot bases, but a base moves all rows of a plane together, so the
    // conflicts and the replay count are the same for any base.
    for (int g = 0; g < d.count / LANES; g++)
      for (int p = 0; p < PLANES; p++) begin
        for (int lane = 0; lane < LANES; lane++)
          group[lane] = c[p][LANES * g + lane];
        result.replays += group_plane_replays(w[p], group, p, 0);
      end

    result.pairs = d.count / 2;
    for (int k = 0; k < result.pairs; k++) begin
      result.pair[k] = {result.pixel[2 * k + 1], result.pixel[2 * k]};
      result.pair_sof[k] = d.frame_start && k == 0;
      result.pair_eol[k] = d.row_end && k == result.pairs - 1;
    end
    return result;
  endfunction

  // display alignment

  typedef enum int {POP_DELIVER, POP_BLANK} pop_action_e;

  function automatic pop_action_e display_rule(bit head_present, bit head_sof, int head_position, int p);
    if (!head_present)
      return POP_BLANK;
    if (head_sof)
      return p == 0 ? POP_DELIVER : POP_BLANK;
    return head_position == p ? POP_DELIVER : POP_BLANK;
  endfunction

  // fill beat formats

  function automatic bit [255:0] descriptor_beat(descriptor_t d);
    bit [255:0] beat;
    beat = '0;
    beat[11:0] = 12'(d.x0);
    beat[23:12] = 12'(d.y);
    beat[30:24] = 7'(d.count);
    beat[31] = d.frame_start;
    beat[32] = d.row_end;
    beat[33] = d.new_homography;
    for (int p = 0; p < PLANES; p++) begin
      beat[64 + 48 * p +: 11] = 11'(d.u0_group[p]);
      beat[64 + 48 * p + 11 +: 13] = 13'(d.v0[p]);
      beat[64 + 48 * p + 24 +: 5] = 5'(d.rows[p]);
      beat[64 + 48 * p + 29 +: 8] = 8'(d.beats[p]);
    end
    return beat;
  endfunction

  function automatic bit [255:0] homography_beat(coefficients_t h);
    bit [255:0] beat;
    beat = '0;
    for (int i = 0; i < 9; i++)
      beat[28 * i +: 28] = 28'(h[i]);
    return beat;
  endfunction

  function automatic bit [11:0] texel_user(int plane, int r, int g);
    return {1'b0, 3'(g), 4'(r), 2'(plane), KIND_TEXEL};
  endfunction

  function automatic bit [11:0] homography_user(int plane);
    return {8'd0, 2'(plane), KIND_HOMOGRAPHY};
  endfunction

  function automatic bit [11:0] descriptor_user();
    return {10'd0, KIND_DESCRIPTOR};
  endfunction

  // ring words

  function automatic bit [31:0] ring_header(bit write, int node, logic [7:0] address);
    return {1'b0, write, 4'(node), 18'd0, address};
  endfunction

endpackage
