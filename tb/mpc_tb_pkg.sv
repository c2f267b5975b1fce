package mpc_tb_pkg;

  import mpc_model_pkg::*;

  localparam int SOURCE_SIZE = 1024;
  localparam int BRIGHT_IMAGE = 1 << 20;

  class random_c;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int n);
      return int'((next() >> 16) % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform(real low, real high);
      return low + (high - low) * real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // source images

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h;
    h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D ^ d * 32'h27D4_EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic bit [31:0] source_texel(int plane, int x, int y, int image);
    int unsigned texel_hash;
    int unsigned region_hash;
    int alpha;
    bit [7:0] channel[3];

    if (x < 0 || y < 0 || x >= SOURCE_SIZE || y >= SOURCE_SIZE)
      return '0;
    texel_hash = mix(plane, x, y, image);
    region_hash = mix(plane + 16, x >> 3, y >> 3, image);
    case (region_hash % 5)
      0: alpha = 0;
      1: alpha = 255;
      default: alpha = 1 + int'(texel_hash[7:0]) % 254;
    endcase
    channel[0] = 8'((int'(texel_hash[15:8]) * alpha) / 255);
    channel[1] = 8'((int'(texel_hash[23:16]) * alpha) / 255);
    channel[2] = 8'((int'(texel_hash[31:24]) * alpha) / 255);

    // Bright images keep colour above alpha, which is additive light in premultiplied form.
    // Four such planes push the colour accumulator into its 4095 clamp.
    if (image >= BRIGHT_IMAGE)
      channel = '{texel_hash[15:8] | 8'h80, texel_hash[23:16] | 8'h80, texel_hash[31:24] | 8'h80};
    return {8'(alpha), channel[2], channel[1], channel[0]};
  endfunction

  // warps

  typedef struct {
    real scale;
    real roll_degrees;
    real source_x;
    real source_y;
    real slope_x;
    real slope_y;
    real w_center;
  } warp_t;

  function automatic longint quantize(real value, real unit_bits);
    real scaled;
    longint limit;
    scaled = value * (2.0 ** unit_bits);
    limit = longint'(1) <<< 27;
    if (scaled >= real'(limit))
      return limit - 1;
    if (scaled < -real'(limit))
      return -limit;
    return longint'(scaled);
  endfunction

  function automatic void make_homography(warp_t warp, real center_x, real center_y, ref coefficients_t h);
    real angle;
    real a;
    real b;
    real c;
    real d;
    real e;
    real f;
    real i;

    angle = warp.roll_degrees * 3.14159265358979 / 180.0;
    a = warp.scale * $cos(angle) * warp.w_center;
    b = -warp.scale * $sin(angle) * warp.w_center;
    d = warp.scale * $sin(angle) * warp.w_center;
    e = warp.scale * $cos(angle) * warp.w_center;
    i = warp.w_center - warp.slope_x * center_x - warp.slope_y * center_y;
    c = warp.source_x * warp.w_center - a * center_x - b * center_y;
    f = warp.source_y * warp.w_center - d * center_x - e * center_y;

    h[0] = quantize(a, 20);
    h[1] = quantize(b, 20);
    h[2] = quantize(c, 8);
    h[3] = quantize(d, 20);
    h[4] = quantize(e, 20);
    h[5] = quantize(f, 8);
    h[6] = quantize(warp.slope_x, 36);
    h[7] = quantize(warp.slope_y, 36);
    h[8] = quantize(i, 24);
  endfunction

  // strips and beats

  typedef struct {
    bit [255:0] data;
    bit [11:0] user;
    bit last;
    int serial;
    bit descriptor;
    bit strip_end;
    int generation;
    int delay;
    bit kept_back;
  } beat_t;

  typedef enum int {
    FAULT_NONE,
    FAULT_DROP_GROUP,
    FAULT_SHIFT_LEFT,
    FAULT_SHIFT_UP,
    FAULT_SHORT_ROWS,
    FAULT_EMPTY,
    FAULT_DROP_FIRST_COLUMN,
    FAULT_DROP_LAST_COLUMN
  } window_fault_e;

  typedef enum int {
    ERROR_RESERVED_KIND,
    ERROR_PLANE_FULL,
    ERROR_ROW_RANGE,
    ERROR_HOMOGRAPHY,
    ERROR_EARLY_LAST,
    ERROR_MISSING_LAST,
    ERROR_NO_STRIP,
    ERROR_EARLY_DESCRIPTOR
  } fill_error_e;

  class strip_c;
    descriptor_t descriptor;
    coefficients_t homography[PLANES];
    window_c window[PLANES];
    strip_result_c result;
    beat_t beats[$];
    int serial;
    int fill_errors;
    bit window_faulted;
  endclass

  function automatic void plan_window(strip_c s, int plane, int image, window_fault_e fault, int margin,
                                     random_c rng);
    coordinate_t c;
    bit need[WINDOW_ROWS][COLUMN_GROUPS];
    bit any;
    int min_iu;
    int max_iu;
    int min_iv;
    int max_iv;
    int u0_group;
    int v0;
    int rows;
    int col;
    int row;
    int picked;
    int candidates;
    int column_low;
    int column_high;
    bit [255:0] data;
    beat_t beat;

    any = 1'b0;
    min_iu = 0;
    max_iu = 0;
    min_iv = 0;
    max_iv = 0;
    for (int n = 0; n < s.descriptor.count; n++) begin
      c = project(s.homography[plane], s.descriptor.x0, s.descriptor.y, n);
      if (!c.valid)
        continue;
      if (!any || c.iu < min_iu)
        min_iu = c.iu;
      if (!any || c.iu + 1 > max_iu)
        max_iu = c.iu + 1;
      if (!any || c.iv < min_iv)
        min_iv = c.iv;
      if (!any || c.iv + 1 > max_iv)
        max_iv = c.iv + 1;
      any = 1'b1;
    end

    if (!any || fault == FAULT_EMPTY) begin
      u0_group = 0;
      v0 = 0;
      rows = 1;
    end else begin
      u0_group = (min_iu >>> 3) - margin;
      v0 = min_iv;
      rows = max_iv - min_iv + 1;
      if (rows > WINDOW_ROWS)
        rows = WINDOW_ROWS;
      case (fault)
        FAULT_SHIFT_LEFT: u0_group += 1;
        FAULT_SHIFT_UP: v0 += 1;
        FAULT_SHORT_ROWS: if (rows > 1) rows -= 1;
        default: ;
      endcase
      if (u0_group < -1024 || u0_group > 1023 || v0 < -4096 || v0 > 4095) begin
        u0_group = 0;
        v0 = 0;
        rows = 1;
        any = 1'b0;
      end
    end

    s.window[plane] = new(8 * u0_group, v0, rows);
    s.descriptor.u0_group[plane] = u0_group;
    s.descriptor.v0[plane] = v0;
    s.descriptor.rows[plane] = rows;
    s.descriptor.beats[plane] = 0;

    foreach (need[r, g])
      need[r][g] = 1'b0;
    if (any && fault != FAULT_EMPTY)
      for (int n = 0; n < s.descriptor.count; n++) begin
        c = project(s.homography[plane], s.descriptor.x0, s.descriptor.y, n);
        if (!c.valid)
          continue;
        for (int t = 0; t < 4; t++) begin
          col = c.iu + (t & 1) - 8 * u0_group;
          row = c.iv + (t >> 1) - v0;
          if (col >= 0 && col < WINDOW_COLUMNS && row >= 0 && row < rows)
            need[row][col >> 3] = 1'b1;
        end
      end

    if (fault == FAULT_DROP_GROUP) begin
      candidates = 0;
      foreach (need[r, g])
        if (need[r][g])
          candidates++;
      if (candidates > 1) begin
        picked = rng.below(candidates);
        foreach (need[r, g])
          if (need[r][g]) begin
            if (picked == 0)
              need[r][g] = 1'b0;
            picked--;
          end
      end
    end

    if (fault == FAULT_DROP_FIRST_COLUMN || fault == FAULT_DROP_LAST_COLUMN) begin
      column_low = COLUMN_GROUPS;
      column_high = -1;
      foreach (need[r, g])
        if (need[r][g]) begin
          if (g < column_low)
            column_low = g;
          if (g > column_high)
            column_high = g;
        end
      if (column_high > column_low)
        for (int r = 0; r < WINDOW_ROWS; r++)
          need[r][fault == FAULT_DROP_FIRST_COLUMN ? column_low : column_high] = 1'b0;
    end

    foreach (need[r, g])
      if (need[r][g]) begin
        for (int t = 0; t < 8; t++)
          data[32 * t +: 32] = source_texel(plane, 8 * u0_group + 8 * g + t, v0 + r, image);
        s.window[plane].write_beat(r, g, data);
        beat.data = data;
        beat.user = texel_user(plane, r, g);
        beat.last = 1'b0;
        beat.serial = s.serial;
        beat.descriptor = 1'b0;
        beat.strip_end = 1'b0;
        beat.generation = 0;
        beat.delay = 0;
        beat.kept_back = 1'b0;
        s.beats.push_back(beat);
        s.descriptor.beats[plane]++;
      end
  endfunction

  function automatic strip_c plan_strip(int serial, descriptor_t d, coefficients_t h[PLANES], int image,
                                        window_fault_e fault[PLANES], int margin[PLANES], random_c rng);
    strip_c s;
    beat_t beat;
    beat_t texels[$];
    int order[PLANES];
    int held;
    int k;

    s = new();
    s.serial = serial;
    s.descriptor = d;
    s.homography = h;
    s.fill_errors = 0;
    s.window_faulted = 1'b0;
    for (int p = 0; p < PLANES; p++) begin
      plan_window(s, p, image, fault[p], margin[p], rng);
      if (fault[p] != FAULT_NONE)
        s.window_faulted = 1'b1;
    end
    texels = s.beats;
    s.beats.delete();
    for (int i = texels.size() - 1; i > 0; i--) begin
      k = rng.below(i + 1);
      beat = texels[i];
      texels[i] = texels[k];
      texels[k] = beat;
    end

    beat.serial = serial;
    beat.last = 1'b0;
    beat.strip_end = 1'b0;
    beat.generation = 0;
    beat.delay = 0;
    beat.kept_back = 1'b0;
    beat.descriptor = 1'b1;
    beat.data = descriptor_beat(s.descriptor);
    beat.user = descriptor_user();
    s.beats.push_back(beat);

    beat.descriptor = 1'b0;
    if (d.new_homography) begin
      for (int p = 0; p < PLANES; p++)
        order[p] = p;
      for (int i = PLANES - 1; i > 0; i--) begin
        k = rng.below(i + 1);
        held = order[i];
        order[i] = order[k];
        order[k] = held;
      end
      for (int i = 0; i < PLANES; i++) begin
        beat.data = homography_beat(h[order[i]]);
        beat.user = homography_user(order[i]);
        s.beats.push_back(beat);
      end
    end

    foreach (texels[i])
      s.beats.push_back(texels[i]);
    s.beats[s.beats.size() - 1].last = 1'b1;
    s.beats[s.beats.size() - 1].strip_end = 1'b1;

    s.result = evaluate_strip(s.descriptor, s.homography, s.window);
    return s;
  endfunction

  // stream rule violations

  function automatic beat_t garbage_beat(int serial, bit [11:0] user, random_c rng);
    beat_t beat;
    for (int i = 0; i < 4; i++)
      beat.data[64 * i +: 64] = rng.next();
    beat.user = user;
    beat.last = 1'b0;
    beat.serial = serial;
    beat.descriptor = 1'b0;
    beat.strip_end = 1'b0;
    beat.generation = 0;
    beat.delay = 0;
    beat.kept_back = 1'b0;
    return beat;
  endfunction

  function automatic int last_texel_plane(strip_c s);
    return int'(s.beats[s.beats.size() - 1].user[3:2]);
  endfunction

  function automatic bit add_fill_error(strip_c s, fill_error_e kind, random_c rng);
    beat_t beat;
    int body;
    int plane;
    int position;
    int first_texel;

    body = s.beats.size();
    first_texel = s.descriptor.new_homography ? 5 : 1;
    case (kind)
      ERROR_RESERVED_KIND: begin
        if (body < 2)
          return 1'b0;
        beat = garbage_beat(s.serial, {10'(rng.below(1024)), KIND_RESERVED}, rng);
        position = 1 + rng.below(body - 1);
        s.beats.insert(position, beat);
      end
      ERROR_PLANE_FULL: begin
        if (body == first_texel)
          return 1'b0;
        plane = (last_texel_plane(s) + 1 + rng.below(PLANES - 1)) % PLANES;
        position = first_texel;
        for (int i = first_texel; i < body; i++)
          if (s.beats[i].user[1:0] == KIND_TEXEL && s.beats[i].user[3:2] == 2'(plane))
            position = i + 1;
        beat = garbage_beat(s.serial, texel_user(plane, 0, rng.below(COLUMN_GROUPS)), rng);
        s.beats.insert(position, beat);
      end
      ERROR_ROW_RANGE: begin
        plane = rng.below(PLANES);
        if (body == first_texel || s.descriptor.rows[plane] >= WINDOW_ROWS)
          return 1'b0;
        beat = garbage_beat(s.serial,
                            texel_user(plane, rng.range(s.descriptor.rows[plane], WINDOW_ROWS - 1),
                                       rng.below(COLUMN_GROUPS)), rng);
        position = first_texel + rng.below(body - first_texel);
        s.beats.insert(position, beat);
      end
      ERROR_HOMOGRAPHY: begin
        if (s.descriptor.new_homography || body == 1)
          return 1'b0;
        beat = garbage_beat(s.serial, homography_user(rng.below(PLANES)), rng);
        beat.data[255:252] = '0;
        s.beats.insert(1, beat);
      end
      ERROR_EARLY_LAST: begin
        if (body - 1 - first_texel < 1)
          return 1'b0;
        position = first_texel + rng.below(body - 1 - first_texel);
        beat = s.beats[position];
        beat.last = 1'b1;
        s.beats.insert(position, beat);
      end
      ERROR_MISSING_LAST: begin
        if (body < 2)
          return 1'b0;
        beat = s.beats[body - 1];
        beat.last = 1'b0;
        beat.strip_end = 1'b0;
        s.beats.insert(body - 1, beat);
      end
      ERROR_EARLY_DESCRIPTOR: begin
        if (body < 2)
          return 1'b0;
        beat = s.beats[0];
        beat.descriptor = 1'b0;
        beat.data[23:0] = 24'(rng.next());
        position = 1 + rng.below(body - 1);
        s.beats.insert(position, beat);
      end
      ERROR_NO_STRIP: begin
        beat = garbage_beat(s.serial, texel_user(rng.below(PLANES), rng.below(4), rng.below(COLUMN_GROUPS)), rng);
        s.beats.push_front(beat);
      end
      default: return 1'b0;
    endcase
    s.fill_errors++;
    return 1'b1;
  endfunction

endpackage
