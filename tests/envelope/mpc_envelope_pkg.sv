package mpc_envelope_pkg;

  import mpc_model_pkg::*;
  import mpc_tb_pkg::*;
  import mpc_bench_pkg::*;

  localparam real DRAIN_PAIRS_PER_NS = 0.41;
  localparam real ENVELOPE_WATCHDOG_NS = 2.0e6;
  localparam real SHORTFALL_NS = mpc_pkg::SHORTFALL_PS / 1000.0;
  // In a supply run the display is fast and only the first strip starts a frame, so pairs are
  // never held for position 0 and the core never waits for credits. The frame is made tall
  // enough that the position does not wrap within the run.
  localparam int SUPPLY_ROWS = 4000;

  typedef struct {
    real scale;
    real roll;
    real slope;
    real w_low;
    real w_high;
    int change_every;
    int strip_length;
    bit fixed_phase;
    bit random_phase;
    real phase_u;
    real phase_v;
    int first_row;
    bit row_start_derivatives;
    bit repeat_strip;
    bit no_row_perspective;
  } corner_t;

  class mpc_envelope_c extends mpc_bench_c;

    corner_t corner;
    int frames;
    int frame_rows;
    int lanes;
    bit supply_mode;
    real min_supply;
    int planned_strips;

    // alignment and blank pops

    bit aligned;
    longint underruns_at_alignment;
    longint late_blanks;
    real first_late_blank;
    int first_late_position;

    // beats

    longint strip_beats;
    longint strips_queued;
    int most_beats;

    // issue, sampled once a core cycle by the bench top

    longint cycles;
    longint strips_released;
    longint window_cycles;
    longint window_pixels;
    longint window_strips;
    longint window_credit_waits;
    longint credit_waits;
    real ahead;
    real ahead_peak;
    real worst_shortfall;
    longint worst_shortfall_cycle;
    bit window_open;
    bit window_closed;
    int strips_per_frame;
    longint frame_cycles;
    longint frame_pixels;
    longint frame_strips;
    real worst_frame_supply;
    longint worst_frame_cycle;
    bit trace;
    longint last_release;
    string strip_notes[$];

    function new(virtual mpc_if vif);
      super.new(vif);
    endfunction

    function void read_corner();
      corner.scale = 1.0;
      corner.roll = 0.0;
      corner.slope = 0.0;
      corner.w_low = 1.0;
      corner.w_high = 1.0;
      corner.change_every = 4;
      corner.strip_length = 64;
      frames = 8;
      supply_mode = 1'b0;
      min_supply = 0.0;
      void'($value$plusargs("min_supply=%f", min_supply));
      void'($value$plusargs("scale=%f", corner.scale));
      void'($value$plusargs("roll=%f", corner.roll));
      void'($value$plusargs("slope_log2=%f", corner.slope));
      void'($value$plusargs("w_low=%f", corner.w_low));
      void'($value$plusargs("w_high=%f", corner.w_high));
      void'($value$plusargs("change_every=%d", corner.change_every));
      void'($value$plusargs("strip=%d", corner.strip_length));
      corner.fixed_phase = $value$plusargs("phase_u=%f", corner.phase_u);
      corner.random_phase = $test$plusargs("random_phase");
      corner.fixed_phase |= corner.random_phase;
      corner.phase_v = 0.0;
      void'($value$plusargs("phase_v=%f", corner.phase_v));
      corner.first_row = 0;
      void'($value$plusargs("first_row=%d", corner.first_row));
      corner.row_start_derivatives = $test$plusargs("row_start_derivatives");
      corner.repeat_strip = $test$plusargs("repeat_strip");
      // +no_row_perspective keeps h7 at +-2^slope_log2 and sets h6 to 0, so w' changes from row to
      // row but not along one
      corner.no_row_perspective = $test$plusargs("no_row_perspective");
      void'($value$plusargs("frames=%d", frames));
      void'($value$plusargs("pairs_per_row=%d", geometry_pairs));
      void'($value$plusargs("rows_per_frame=%d", frame_rows));
      trace = $test$plusargs("trace");
      if ($test$plusargs("supply"))
        supply_mode = 1'b1;
      // slope_log2 gives |h6| and |h7| as a power of two, and 0 leaves perspective out
      corner.slope = corner.slope == 0.0 ? 0.0 : 2.0 ** corner.slope;
    endfunction

    function warp_t corner_warp(int plane);
      warp_t w;
      w.scale = corner.scale;
      w.roll_degrees = rng.chance(50) ? corner.roll : -corner.roll;
      w.source_x = rng.uniform(40.0, 980.0);
      w.source_y = rng.uniform(20.0, 1000.0);
      w.slope_x = corner.no_row_perspective ? 0.0 : rng.chance(50) ? corner.slope : -corner.slope;
      w.slope_y = rng.chance(50) ? corner.slope : -corner.slope;
      w.w_center = rng.uniform(corner.w_low, corner.w_high);
      return w;
    endfunction

    function void queue_counted(int x0, int y, int count, bit frame_start, bit row_end);
      int queued;
      int beats;
      longint replays;
      queued = fill_queue.size();
      replays = total_replays;
      queue_strip(x0, y, count, frame_start, row_end);
      beats = fill_queue.size() - queued;
      if (trace)
        strip_notes.push_back($sformatf("%0d beats %0d replays", beats, total_replays - replays));
      strip_beats += beats;
      strips_queued++;
      if (beats > most_beats)
        most_beats = beats;
    endfunction

    // A fixed phase starts every row at the same source phase in every plane: a new set of
    // homographies goes out with the row's first strip and maps its first pixel to column
    // 296 + phase_u and row 300 + phase_v, with the roll and the perspective slopes positive.
    // A random phase draws phase_u from [0, 8) and phase_v from [0, 1) afresh for each row.
    function warp_t phase_warp();
      warp_t w;
      if (corner.random_phase) begin
        corner.phase_u = rng.uniform(0.0, 8.0);
        corner.phase_v = rng.uniform(0.0, 1.0);
      end
      w.scale = corner.scale;
      w.roll_degrees = corner.roll;
      w.source_x = 296.0 + corner.phase_u;
      w.source_y = 300.0 + corner.phase_v;
      w.slope_x = corner.no_row_perspective ? 0.0 : corner.slope;
      w.slope_y = corner.slope;
      w.w_center = corner.w_low;
      return w;
    endfunction

    // With +row_start_derivatives the set is built so that at the row's first pixel (0, y) the
    // projected coordinates are the phase's source position, w' is w_low, and u and v change by
    // scale * (cos, sin) of the roll per pixel along the row and by scale * (-sin, cos) per row:
    // U = u * W gives h0 = w' * du/dx + u * h6, and likewise for h1, h3 and h4. The offsets h2,
    // h5 and h8 are taken from the quantized slopes, so rows y and y + 1 differ in them alone.
    // Without it the warp's linear part is scale * w' times the rotation, so that perspective
    // bends the projected derivatives away from the scale and roll.
    function void set_row_start_warps(warp_t w, int y);
      real angle;
      real du_dx;
      real du_dy;
      real dv_dx;
      real dv_dy;
      coefficients_t h;
      angle = w.roll_degrees * 3.14159265358979 / 180.0;
      du_dx = w.scale * $cos(angle);
      du_dy = -w.scale * $sin(angle);
      dv_dx = w.scale * $sin(angle);
      dv_dy = w.scale * $cos(angle);
      h[6] = quantize(w.slope_x, 36);
      h[7] = quantize(w.slope_y, 36);
      h[0] = quantize(w.w_center * du_dx + w.source_x * w.slope_x, 20);
      h[1] = quantize(w.w_center * du_dy + w.source_x * w.slope_y, 20);
      h[3] = quantize(w.w_center * dv_dx + w.source_y * w.slope_x, 20);
      h[4] = quantize(w.w_center * dv_dy + w.source_y * w.slope_y, 20);
      h[2] = quantize(w.source_x * w.w_center - real'(h[1]) * (2.0 ** -20) * y, 8);
      h[5] = quantize(w.source_y * w.w_center - real'(h[4]) * (2.0 ** -20) * y, 8);
      h[8] = quantize(w.w_center - real'(h[7]) * (2.0 ** -36) * y, 24);
      for (int p = 0; p < PLANES; p++)
        pending_homography[p] = h;
      pending_new = 1'b1;
      if (trace)
        $display("TRACE row %0d homography %0d %0d %0d %0d %0d %0d %0d %0d %0d", y, h[0], h[1], h[2], h[3], h[4], h[5],
                 h[6], h[7], h[8]);
    endfunction

    // A new set of homographies goes out on every change_every-th strip. Frame starts draw
    // fresh source positions, and the strips in between move each plane by under a texel.
    // With a fixed phase the set changes at each row's first strip instead. Rows are numbered from
    // first_row in the descriptors. With +repeat_strip every strip of a row is the row's first
    // strip again (x0 = 0), so that a run holds one strip's footprints, beats and replays on every
    // strip: the strip period at those counts.
    function void queue_corner_frame(ref warp_t warp[PLANES]);
      int width;
      int x;
      int count;
      int left;
      int y;
      width = 2 * geometry_pairs;
      for (int row = 0; row < frame_rows; row++) begin
        x = 0;
        left = width;
        y = corner.first_row + row;
        while (left > 0) begin
          count = corner.strip_length < left ? corner.strip_length : left;
          if (corner.fixed_phase) begin
            if (x == 0) begin
              warp[0] = phase_warp();
              for (int p = 1; p < PLANES; p++)
                warp[p] = warp[0];
              if (corner.row_start_derivatives)
                set_row_start_warps(warp[0], y);
              else
                set_warps(warp, 0.0, real'(y));
            end
          end else if (strips_queued % corner.change_every == 0) begin
            for (int p = 0; p < PLANES; p++)
              if (row == 0 && x == 0)
                warp[p] = corner_warp(p);
              else begin
                warp[p].source_x += rng.uniform(-0.6, 0.6);
                warp[p].source_y += rng.uniform(-0.6, 0.6);
              end
            set_warps(warp, geometry_pairs, frame_rows / 2.0);
          end
          queue_counted(corner.repeat_strip ? 0 : x, y, count, row == 0 && x == 0 && !(supply_mode && strips_queued > 0),
                        left == count);
          x += count;
          left -= count;
        end
      end
    endfunction

    // issue bookkeeping

    function void note_core_cycle(int pixels, bit released, bit credit_wait);
      real shortfall;
      cycles++;
      if (released) begin
        strips_released++;
        if (trace)
          $display("TRACE strip %0d released at cycle %0d, %0d after the last, shortfall %0.2f pairs, %s", strips_released,
                   cycles, cycles - last_release, ahead_peak - ahead, strip_notes.pop_front());
        last_release = cycles;
      end
      if (credit_wait)
        credit_waits++;
      if (!window_open && strips_released >= strips_per_frame && planned_strips > 2 * strips_per_frame) begin
        window_open = 1'b1;
        ahead = 0.0;
        ahead_peak = 0.0;
        return;
      end
      if (!window_open || window_closed)
        return;
      if (strips_released >= planned_strips - strips_per_frame) begin
        window_closed = 1'b1;
        return;
      end
      window_cycles++;
      window_pixels += pixels;
      if (released)
        window_strips++;
      if (credit_wait)
        window_credit_waits++;

      // every frame draws fresh source positions, so each frame's supply is that of one warp
      frame_cycles++;
      frame_pixels += pixels;
      if (released)
        frame_strips++;
      if (frame_strips == strips_per_frame) begin
        if (worst_frame_supply == 0.0 || real'(frame_pixels) / real'(frame_cycles) < worst_frame_supply) begin
          worst_frame_supply = real'(frame_pixels) / real'(frame_cycles);
          worst_frame_cycle = cycles;
        end
        frame_cycles = 0;
        frame_pixels = 0;
        frame_strips = 0;
      end

      ahead += 0.5 * pixels - DRAIN_PAIRS_PER_NS * core_period;
      if (ahead > ahead_peak)
        ahead_peak = ahead;
      shortfall = ahead_peak - ahead;
      if (shortfall > worst_shortfall) begin
        worst_shortfall = shortfall;
        worst_shortfall_cycle = cycles;
      end
    endfunction

    // blank pops after the first frame start delivered

    task watch_alignment();
      forever begin
        @(posedge vif.clk_pix);
        #0.2;
        if (!aligned && last_delivered_frame >= 0) begin
          aligned = 1'b1;
          underruns_at_alignment = total_underruns;
        end else if (aligned && total_underruns > underruns_at_alignment + late_blanks) begin
          if (late_blanks == 0) begin
            first_late_blank = last_pix_edge;
            first_late_position = display_position;
          end
          late_blanks = total_underruns - underruns_at_alignment;
        end
      end
    endtask

    task test_envelope();
      warp_t warp[PLANES];

      strips_per_frame = frame_rows * ((2 * geometry_pairs + corner.strip_length - 1) / corner.strip_length);
      planned_strips = frames * strips_per_frame;
      start_block(geometry_pairs, supply_mode ? SUPPLY_ROWS : frame_rows);
      for (int p = 0; p < PLANES; p++)
        warp[p] = corner_warp(p);
      for (int f = 0; f < frames; f++) begin
        queue_corner_frame(warp);
        if (f == 0)
          start_popping(0, POP_ALWAYS, 100);
        while (fill_queue.size() > 400)
          @(posedge vif.clk_core);
      end
      if (supply_mode)
        while (!window_closed)
          @(posedge vif.clk_core);
      else
        finish_run();
    endtask

    function void report();
      real period;
      real supply;
      real beats;
      real shortfall_ns;
      period = window_strips > 0 ? real'(window_cycles) / real'(window_strips) : 0.0;
      supply = window_cycles > 0 ? real'(window_pixels) / real'(window_cycles) : 0.0;
      beats = strips_queued > 0 ? real'(strip_beats) / real'(strips_queued) : 0.0;
      shortfall_ns = worst_shortfall / DRAIN_PAIRS_PER_NS;
      $display("CORNER lanes=%0d strip=%0d scale=%0.3f roll=%0.2f slope=%g%s w=%0.2f..%0.2f change_every=%0d frames=%0d pix_period=%0.3f",
               lanes, corner.strip_length, corner.scale, corner.roll, corner.slope,
               corner.no_row_perspective ? " (h7 only)" : "", corner.w_low, corner.w_high,
               corner.change_every, frames, pix_period);
      if (corner.random_phase)
        $display("PHASE every row starts at a phase drawn at random");
      else if (corner.fixed_phase)
        $display("PHASE every row starts at column %0.3f, row %0.3f%s%s", 296.0 + corner.phase_u, 300.0 + corner.phase_v,
                 corner.row_start_derivatives ? ", derivatives at the row start" : "",
                 corner.repeat_strip ? ", every strip the row's first" : "");
      $display("BEATS per_strip=%0.2f most=%0d strips=%0d", beats, most_beats, strips_queued);
      $display("SUPPLY strip_period=%0.2f cycles pixels_per_cycle=%0.4f window_strips=%0d window_cycles=%0d credit_waits=%0d",
               period, supply, window_strips, window_cycles, window_credit_waits);
      $display("FRAMES worst_supply=%0.4f pixels_per_cycle at core cycle %0d", worst_frame_supply, worst_frame_cycle);
      $display("SHORTFALL worst=%0.2f pairs (%0.1f ns) at core cycle %0d",
               worst_shortfall, shortfall_ns, worst_shortfall_cycle);
      $display("BLANKS after_alignment=%0d before_alignment=%0d pairs_checked=%0d", late_blanks,
               underruns_at_alignment, pairs_checked);
      if (!window_closed || window_strips == 0)
        fail($sformatf("measured window never closed: %0d of %0d strips released", strips_released, planned_strips));
      if (supply < min_supply)
        fail($sformatf("supply %0.4f pixel per core cycle (%0.2f cycles a strip) is below %0.4f", supply, period,
                       min_supply));
      if (shortfall_ns > SHORTFALL_NS)
        fail($sformatf("worst shortfall %0.1f ns exceeds the %0.1f ns that the FIFO depth allows for", shortfall_ns,
                       SHORTFALL_NS));
      if (!supply_mode) begin
        if (!aligned)
          fail("no frame start was ever delivered");
        if (pairs_checked < longint'(frames - 1) * frame_pairs)
          fail($sformatf("%0d pairs delivered, fewer than %0d frames", pairs_checked, frames - 1));
        if (late_blanks > 0)
          fail($sformatf("%0d blank pops after alignment, the first at %0.3f ns at position %0d", late_blanks,
                         first_late_blank, first_late_position));
      end
    endfunction

    task run_envelope(int pairs, int rows, int lanes);
      vif.rst_core_n = 1'b1;
      vif.rst_pix_n = 1'b1;
      vif.rst_ring_n = 1'b1;
      vif.fill_tvalid = 1'b0;
      vif.fill_tdata = '0;
      vif.fill_tuser = '0;
      vif.fill_tlast = 1'b0;
      vif.pix_ready = 1'b0;
      vif.ring_in_valid = 1'b0;
      vif.ring_in_data = '0;
      vif.scan_en = 1'b0;
      vif.scan_mode = 1'b0;
      vif.scan_in = '0;

      errors = 0;
      seed = 1;
      test_name = "envelope";
      void'($value$plusargs("seed=%d", seed));
      core_period = 1.0;
      void'($value$plusargs("period_ns=%f", core_period));
      pix_period = PIX_PERIOD;
      void'($value$plusargs("pix_period_ns=%f", pix_period));
      rng = new(longint'(seed) * 7919 + 104729 * 8);
      vif.ring_node_id = 4'(rng.range(1, 14));
      this.lanes = lanes;
      clear_state();
      geometry_pairs = pairs;
      frame_rows = rows;
      read_corner();

      fork
        run_fetch();
        run_display();
        run_ring();
        watch_alignment();
        begin
          #(ENVELOPE_WATCHDOG_NS);
          $display("BENCH FAIL watchdog expired");
          $finish;
        end
      join_none

      test_envelope();
      report();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL with %0d errors", errors);
      $finish;
    endtask

  endclass

endpackage
