package mpc_bench_pkg;

  import mpc_model_pkg::*;
  import mpc_tb_pkg::*;

  localparam real PIX_PERIOD = 2.439;
  localparam real RING_HALF = 5.0;
  localparam real RING_PERIOD = 2.0 * RING_HALF;
  localparam real CORE_RESET_MIN = 9.8;
  localparam real PIX_RESET_MIN = 9.8;
  localparam real RING_RESET_MIN = 40.0;
  // the transfer of CTRL and GEOMETRY has no specified latency; the bench allows this much
  localparam real CONFIG_SETTLE = 200.0;
  localparam real SNAPSHOT_SETTLE = 400.0;
  localparam int SNAPSHOT_CYCLES = 16;
  localparam real HELD_RESET = 300.0;
  localparam real WATCHDOG_NS = 80000.0;
  localparam int ERROR_LIMIT = 20;
  localparam int HELD_EDGES = 24;
  localparam int COUNT_CARRY = 1 << 15;
  localparam int HELD_SWEEP = 8;
  // The interface gives no latency from an event to its counter. The bench allows a pop two pixel
  // cycles to reach UNDERRUNS, and a restarted BUSY the three release cycles and two more.
  localparam int POP_COUNT_LAG = 2;
  localparam int BUSY_RESTART_LAG = 5;
  localparam real EDGE_MARGIN = 0.01;
  localparam longint UNBOUNDED = 64'sd1 << 40;
  // Each strip adds this many core cycles to its issue slots: none, since the next strip's
  // group-planes follow the last ones of the strip before it. The window of busy_credits is read at
  // two stalls, which leaves each end within one pair's slots (0.6% of 20 us at a quarter of the
  // pops), and the tolerance allows three times that.
  localparam int STRIP_OVERHEAD = 0;
  localparam real BUSY_TOLERANCE = 0.02;

  typedef struct {
    bit [59:0] data;
    bit sof;
    bit eol;
    int position;
    int frame;
    int serial;
    bit no_position;
    bit uncertain;
    bit optional;
  } pair_entry_t;

  typedef enum int {POP_OFF, POP_ALWAYS, POP_RANDOM} pop_mode_e;

  typedef struct {
    bit valid;
    bit [31:0] data;
    int tag;
  } ring_word_t;

  typedef struct {
    bit valid;
    bit [31:0] data;
    bit [31:0] mask;
    int tag;
  } ring_expect_t;

  // BUSY counts every idle core cycle and UNDERRUNS every blank pop, so the bench knows them over time
  typedef enum int {TRACK_FIXED, TRACK_CYCLES, TRACK_POPS} track_e;

  typedef struct {
    string name;
    logic [7:0] address;
    track_e track;
    longint fixed;
    longint offset_low;
    longint offset_high;
  } counter_track_t;

  class mpc_bench_c;

    virtual mpc_if vif;

    string test_name;
    int seed;
    real core_period;
    real pix_period;
    random_c rng;
    int errors;
    bit checks_armed;

    // expected counters

    longint expect_outside;
    longint expect_replays;
    longint expect_fill_errors;
    longint expect_strips;
    longint expect_issued;
    longint expect_underruns;
    longint expect_dropped;
    longint dropped_uncertain;
    longint total_outside;
    longint total_replays;
    longint total_fill_errors;
    longint total_underruns;
    longint total_dropped;
    longint pairs_checked;
    real worst_error;
    real worst_error_beyond;
    bit beyond_envelope;

    // stream of expected pairs

    pair_entry_t stream[$];
    int display_position;
    int frame_pairs;
    bit pixel_counting;
    bit blank_since_delivery;
    int last_delivered_frame;
    bit frame_completed[int];
    longint delivered_since_start;
    longint display_pops;
    longint sof_pops[$];
    bit credit_check;

    // positions not known to the bench until the next pix_sof pair is shown

    bit geometry_change;
    int geometry_change_pops;
    int geometry_next_pairs;
    int geometry_next_rows;
    bit configure_unknown;
    longint underruns_unsure;
    int underruns_frame;

    // planner state

    int plan_serial;
    int plan_frame;
    int plan_position;
    coefficients_t plan_homography[PLANES];
    coefficients_t pending_homography[PLANES];
    bit pending_new;
    bit plan_homography_known;
    int image_id;
    int fault_percent;
    int error_percent;
    bit error_every_strip;
    int next_error_kind;
    int no_position_frame;
    window_fault_e strip_fault;
    int window_margin[PLANES];
    int homography_delay;
    longint cumulative_pixels[$];
    int geometry_pairs;
    int geometry_rows;
    warp_t busy_warp[PLANES];

    // fill port

    beat_t fill_queue[$];
    int fill_generation;
    int fill_gap_percent;
    bit fill_ctrl_closed;
    int core_release_edges;
    int strips_accepted;
    int descriptors_accepted;
    real last_fill_accept;
    beat_t offered;
    int offered_holds;
    int held_beats[4];
    longint beats_accepted;
    bit prompt_check;

    // display state

    pop_mode_e pop_mode;
    int pop_percent;
    bit pop_until_empty;
    bit pop_hold;
    bit pop_probe;
    real probe_time;
    real last_pix_edge;
    bit expect_delivery;

    // ring state

    ring_word_t ring_tx[$];
    ring_expect_t ring_expected;
    int ring_in_tag;
    bit ring_header_next;
    bit ring_served;
    bit ring_write;
    logic [7:0] ring_address;
    int ring_release_edges;
    int ring_done_tag;
    bit [31:0] ring_results[int];
    real ring_pass_times[int];
    real ring_last_pass;
    int ring_tag_counter;
    int ring_resets;
    int first_read_tag;
    bit [31:0] ctrl_value;
    bit [31:0] geometry_value;
    bit status_known;
    bit [1:0] status_configured;
    event ring_payload_taken;

    // reset times

    real reset_start;
    real reset_release;
    bit reset_held;
    bit keep_stream;
    real test_start;

    // counter watch

    longint core_edges;
    longint ring_edges;
    real last_core_edge;
    real last_ring_edge;
    real pop_time[$];
    longint pop_count[$];
    counter_track_t watched[3];
    counter_track_t restarted[3];
    int watch_count;
    bit watch_ring;
    bit watch_reading;
    real watch_open;
    longint watch_last[3];
    bit watch_settled[3];
    longint watch_held[3];
    bit watch_restarted[3];
    int watch_tags[$];
    int watch_index[$];
    int watch_next;
    int watch_reads[3];
    int watch_settled_reads[3];
    int watch_held_reads[3];
    int watch_restart_reads[3];
    bit aim_wanted;
    real aim_capture;
    longint aim_edge;
    int aim_tag;
    longint busy_offset_low;
    longint busy_offset_high;

    // reporting

    function real time_ns();
      return vif.now_ns();
    endfunction

    function string now();
      return $sformatf("%0.3f ns", time_ns());
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR at %s: %s", now(), message);
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    // fetch engine

    task run_fetch();
      forever begin
        @(posedge vif.clk_core);
        core_edges++;
        last_core_edge = time_ns();
        fetch_edge();
      end
    endtask

    task fetch_edge();
      bit accepted;

      if (!vif.rst_core_n || !vif.rst_ring_n)
        core_release_edges = 0;
      else if (core_release_edges < 1000)
        core_release_edges++;

      if (checks_armed && vif.fill_tready && (core_release_edges <= 3 || fill_ctrl_closed))
        fail("fill_tready high while the fill port must be closed");

      accepted = vif.fill_tvalid && vif.fill_tready;
      if (accepted && checks_armed)
        beat_accepted(offered);
      if (vif.fill_tvalid && !vif.fill_tready && checks_armed)
        beat_held(offered);

      if (accepted || !vif.fill_tvalid || offered.generation != fill_generation) begin
        offered_holds = 0;
        while (fill_queue.size() > 0 && fill_queue[0].generation != fill_generation)
          void'(fill_queue.pop_front());
        if (accepted && fill_queue.size() > 0 && fill_queue[0].generation == offered.generation
            && offered.generation == fill_generation)
          void'(fill_queue.pop_front());
        if (fill_queue.size() > 0 && fill_queue[0].delay > 0)
          fill_queue[0].delay--;
        if (fill_queue.size() > 0 && fill_queue[0].delay == 0 && !fill_queue[0].kept_back
            && !(fill_gap_percent > 0 && rng.chance(fill_gap_percent))) begin
          offered = fill_queue[0];
          vif.fill_tvalid <= 1'b1;
          vif.fill_tdata <= offered.data;
          vif.fill_tuser <= offered.user;
          vif.fill_tlast <= offered.last;
        end else begin
          offered.generation = -1;
          vif.fill_tvalid <= 1'b0;
          vif.fill_tdata <= '0;
          vif.fill_tuser <= '0;
          vif.fill_tlast <= 1'b0;
        end
      end
    endtask

    // A descriptor enters the queue of three strips only when the strip three places ahead has
    // been released, and that strip needed credits for all of its groups.
    function void beat_accepted(beat_t beat);
      longint allowed;
      beats_accepted++;
      last_fill_accept = time_ns();
      if (beat.descriptor) begin
        if (credit_check && descriptors_accepted >= 3) begin
          allowed = 2 * DEPTH + 2 * delivered_since_start;
          if (cumulative_pixels[descriptors_accepted - 3] > allowed)
            fail($sformatf("descriptor %0d accepted before its queue entry could be free: %0d pixels issued, %0d credits",
                           descriptors_accepted, cumulative_pixels[descriptors_accepted - 3], allowed));
        end
        descriptors_accepted++;
      end
      if (beat.strip_end)
        strips_accepted = beat.serial + 1;
    endfunction

    // the port may refuse a beat it has not seen yet, since fill_tready is decided a cycle
    // ahead; once a beat is held, only a descriptor or a texel beat may be refused again
    function void beat_held(beat_t beat);
      bit [1:0] kind;
      kind = beat.user[1:0];
      offered_holds++;
      if (offered_holds == 1)
        held_beats[kind]++;
      if (prompt_check && offered_holds == 2 && (kind == KIND_HOMOGRAPHY || kind == KIND_RESERVED))
        fail($sformatf("beat of kind %0d (fill_tuser %h) refused at a second edge while the port was open",
                       kind, beat.user));
    endfunction

    // display model

    task run_display();
      bit popped;
      forever begin
        @(posedge vif.clk_pix);
        popped = vif.pix_ready;
        last_pix_edge = time_ns();
        #0.1;
        if (checks_armed)
          observe_pop(popped);
        vif.pix_ready = decide_pop();
      end
    endtask

    // After a pixel or ring reset the display pops once in the first cycle after release, then
    // waits until the pixel side reports its geometry.
    function bit decide_pop();
      if (pop_probe) begin
        pop_probe = 1'b0;
        if (probe_time > last_pix_edge)
          return 1'b1;
      end
      if (pop_hold || pop_mode == POP_OFF)
        return 1'b0;
      if (pop_until_empty && stream.size() == 0 && fill_queue.size() == 0)
        return 1'b0;
      if (pop_mode == POP_RANDOM)
        return rng.chance(pop_percent);
      return 1'b1;
    endfunction

    function void observe_pop(bit popped);
      if (!vif.pix_valid && (vif.pix_data != '0 || vif.pix_sof || vif.pix_eol))
        fail($sformatf("blank pair with outputs set: data %h sof %b eol %b", vif.pix_data, vif.pix_sof, vif.pix_eol));
      if (!popped) begin
        if (vif.pix_valid)
          fail("pix_valid high without a pop");
        return;
      end
      if (!pixel_counting) begin
        if (vif.pix_valid)
          fail($sformatf("pair %h delivered while the pixel side is in reset or unconfigured", vif.pix_data));
        return;
      end
      if (expect_delivery && !vif.pix_valid)
        fail($sformatf("blank pop at position %0d, where the head pair had waited on time", display_position));
      expect_delivery = 1'b0;
      if (geometry_change)
        geometry_change_pops++;
      if (vif.pix_valid && vif.pix_sof)
        sof_pops.push_back(display_pops);
      display_pops++;
      if (vif.pix_valid)
        deliver(vif.pix_data, vif.pix_sof, vif.pix_eol);
      else if (configure_unknown) begin
        underruns_unsure++;
        blank_since_delivery = 1'b1;
        credit_check = 1'b0;
      end else begin
        expect_underruns++;
        total_underruns++;
        pop_time.push_back(last_pix_edge);
        pop_count.push_back(expect_underruns);
        blank_since_delivery = 1'b1;
        credit_check = 1'b0;
      end
      if (!configure_unknown)
        display_position = (display_position + 1) % frame_pairs;
    endfunction

    // The first pix_sof pair shown after a GEOMETRY change, or after a pixel configuration whose
    // time the bench does not know, marks position 0 of the frame that the pixel side now counts.
    function void restart_position();
      display_position = 0;
      if (geometry_change) begin
        frame_pairs = geometry_next_pairs * geometry_next_rows;
        geometry_change = 1'b0;
      end
      if (configure_unknown) begin
        configure_unknown = 1'b0;
        underruns_frame = frame_pairs;
      end
    endfunction

    function void keep_frame(int frame);
      foreach (stream[i])
        if (stream[i].frame == frame) begin
          stream[i].optional = 1'b0;
          stream[i].uncertain = 1'b0;
        end
    endfunction

    function void skip_entry(pair_entry_t e);
      if (e.uncertain)
        dropped_uncertain++;
      else begin
        expect_dropped++;
        total_dropped++;
      end
    endfunction

    function void deliver(bit [59:0] data, bit sof, bit eol);
      pair_entry_t e;
      forever begin
        if (stream.size() == 0) begin
          fail($sformatf("pair %h sof %b eol %b delivered at position %0d with no pair pending", data, sof, eol,
                         display_position));
          return;
        end
        e = stream[0];
        if (e.no_position) begin
          skip_entry(e);
          void'(stream.pop_front());
          continue;
        end
        if (e.optional) begin
          if (e.sof && sof && data === e.data && display_position == 0)
            keep_frame(e.frame);
          else begin
            skip_entry(e);
            void'(stream.pop_front());
            continue;
          end
        end
        if (e.sof && (geometry_change || configure_unknown))
          restart_position();
        if (display_rule(1'b1, e.sof, e.position, display_position) == POP_DELIVER)
          break;
        if (e.sof) begin
          fail($sformatf("pair %h delivered at position %0d while the frame %0d start waits for position 0", data,
                         display_position, e.frame));
          return;
        end
        if (!blank_since_delivery)
          fail($sformatf("pair of frame %0d position %0d passed over with no blank pop before it", e.frame,
                         e.position));
        skip_entry(e);
        void'(stream.pop_front());
      end

      void'(stream.pop_front());
      pairs_checked++;
      delivered_since_start++;
      blank_since_delivery = 1'b0;
      last_delivered_frame = e.frame;
      if (e.position == frame_pairs - 1)
        frame_completed[e.frame] = 1'b1;
      if (data !== e.data || sof !== e.sof || eol !== e.eol)
        fail($sformatf("frame %0d position %0d: expected %h sof %b eol %b, seen %h sof %b eol %b", e.frame,
                       e.position, e.data, e.sof, e.eol, data, sof, eol));
    endfunction

    // ring master and node model

    task run_ring();
      forever begin
        @(posedge vif.clk_ring);
        ring_edge();
      end
    endtask

    task ring_edge();
      bit observed_valid;
      bit [31:0] observed_data;
      bit node_ignores;
      ring_word_t word;

      observed_valid = vif.ring_out_valid;
      observed_data = vif.ring_out_data;
      ring_edges++;
      last_ring_edge = time_ns();

      if (!vif.rst_ring_n)
        ring_release_edges = 0;
      else if (ring_release_edges < 1000)
        ring_release_edges++;

      if (!vif.rst_ring_n)
        ring_expected = '{1'b0, 32'd0, 32'd0, 0};
      if (checks_armed) begin
        if (observed_valid !== ring_expected.valid)
          fail($sformatf("ring_out_valid %b, expected %b", observed_valid, ring_expected.valid));
        else if (ring_expected.valid && ((observed_data ^ ring_expected.data) & ring_expected.mask) != 0)
          fail($sformatf("ring word %h, expected %h under mask %h", observed_data, ring_expected.data,
                         ring_expected.mask));
      end
      if (ring_expected.valid && ring_expected.tag != 0) begin
        ring_results[ring_expected.tag] = observed_data;
        ring_done_tag = ring_expected.tag;
      end

      // scan_mode passes the reset pin straight through, so the node serves from the first edge
      node_ignores = ring_release_edges <= (vif.scan_mode ? 0 : 2);
      if (node_ignores) begin
        ring_header_next = 1'b1;
        ring_served = 1'b0;
      end
      ring_expected = node_model(vif.ring_in_valid && !node_ignores, vif.ring_in_data, ring_in_tag);
      if (ring_expected.valid && ring_expected.tag != 0)
        ring_pass_times[ring_expected.tag] = time_ns();

      if (ring_tx.size() > 0) begin
        word = ring_tx.pop_front();
        vif.ring_in_valid <= word.valid;
        vif.ring_in_data <= word.valid ? word.data : 32'(rng.next());
        ring_in_tag = word.tag;
      end else begin
        vif.ring_in_valid <= 1'b0;
        vif.ring_in_data <= 32'(rng.next());
        ring_in_tag = 0;
      end
    endtask

    function ring_expect_t node_model(bit valid, bit [31:0] data, int tag);
      ring_expect_t e;
      e.valid = valid;
      e.data = data;
      e.mask = '1;
      e.tag = tag;
      if (!valid)
        return e;
      if (ring_header_next) begin
        ring_header_next = 1'b0;
        ring_served = !data[31] && data[29:26] == vif.ring_node_id;
        ring_write = data[30];
        ring_address = data[7:0];
        if (ring_served)
          e.data[31] = 1'b1;
        return e;
      end
      ring_header_next = 1'b1;
      if (!ring_served)
        return e;
      if (ring_write) begin
        if (ring_address == REG_CTRL) begin
          ctrl_value = data & 32'h1;
          if (data[0])
            fill_ctrl_closed = 1'b0;
        end
        if (ring_address == REG_GEOMETRY)
          geometry_value = data & 32'h0FFF_07FF;
        -> ring_payload_taken;
        return e;
      end
      case (ring_address)
        REG_ID: e.data = ID_VALUE;
        REG_CTRL: e.data = ctrl_value;
        REG_GEOMETRY: e.data = geometry_value;
        REG_STATUS: begin
          e.data = {8'd0, 8'(DEPTH), 8'(LANES), 6'd0, status_configured};
          e.mask = status_known ? 32'hFFFF_FFFF : 32'hFFFF_FFFC;
        end
        REG_UNDERRUNS, REG_DROPPED, REG_OUTSIDE, REG_REPLAYS, REG_FILL_ERRORS, REG_STRIPS, REG_ISSUED, REG_BUSY:
          e.mask = '0;
        default: e.data = '0;
      endcase
      -> ring_payload_taken;
      return e;
    endfunction

    task ring_issue(bit write, int node, bit done, logic [7:0] address, bit [31:0] payload, int gap,
                    output int tag);
      bit [31:0] header;
      ring_tag_counter++;
      tag = ring_tag_counter;
      header = ring_header(write, node, address);
      header[31] = done;
      ring_tx.push_back('{1'b1, header, 0});
      repeat (gap)
        ring_tx.push_back('{1'b0, 32'd0, 0});
      ring_tx.push_back('{1'b1, payload, tag});
    endtask

    task ring_wait(int tag, output bit [31:0] result);
      int waited;
      int resets;
      waited = 0;
      resets = ring_resets;
      result = '0;
      while (ring_done_tag < tag) begin
        @(posedge vif.clk_ring);
        if (ring_resets != resets)
          return;
        waited++;
        if (waited > 60) begin
          fail("ring packet never came back");
          return;
        end
      end
      if (ring_results.exists(tag)) begin
        result = ring_results[tag];
        ring_results.delete(tag);
      end
      if (ring_pass_times.exists(tag)) begin
        ring_last_pass = ring_pass_times[tag];
        ring_pass_times.delete(tag);
      end
    endtask

    task ring_packet(bit write, int node, bit done, logic [7:0] address, bit [31:0] payload, int gap,
                     output bit [31:0] result);
      int tag;
      ring_issue(write, node, done, address, payload, gap, tag);
      ring_wait(tag, result);
    endtask

    task ring_read(logic [7:0] address, output bit [31:0] value);
      ring_packet(1'b0, vif.ring_node_id, 1'b0, address, 32'(rng.next()), rng.below(3) == 0 ? rng.below(3) : 0, value);
    endtask

    task ring_read_register(logic [7:0] address);
      bit [31:0] value;
      ring_read(address, value);
    endtask

    task ring_read_triple(logic [7:0] first, logic [7:0] second, logic [7:0] third,
                          output bit [31:0] value[3]);
      int tag[3];
      ring_issue(1'b0, vif.ring_node_id, 1'b0, first, 32'd0, 0, tag[0]);
      ring_issue(1'b0, vif.ring_node_id, 1'b0, second, 32'd0, 0, tag[1]);
      ring_issue(1'b0, vif.ring_node_id, 1'b0, third, 32'd0, 0, tag[2]);
      for (int k = 0; k < 3; k++)
        ring_wait(tag[k], value[k]);
    endtask

    task ring_read_pair(logic [7:0] first, logic [7:0] second, output bit [31:0] value[2]);
      int tag[2];
      ring_issue(1'b0, vif.ring_node_id, 1'b0, first, 32'd0, 0, tag[0]);
      ring_issue(1'b0, vif.ring_node_id, 1'b0, second, 32'd0, 0, tag[1]);
      for (int k = 0; k < 2; k++)
        ring_wait(tag[k], value[k]);
    endtask

    task ring_write_register(logic [7:0] address, bit [31:0] value);
      bit [31:0] echo;
      ring_packet(1'b1, vif.ring_node_id, 1'b0, address, value, 0, echo);
    endtask

    task ring_write_twice(logic [7:0] address, bit [31:0] first, bit [31:0] second);
      int tag[2];
      bit [31:0] echo;
      ring_issue(1'b1, vif.ring_node_id, 1'b0, address, first, 0, tag[0]);
      ring_issue(1'b1, vif.ring_node_id, 1'b0, address, second, 0, tag[1]);
      ring_wait(tag[0], echo);
      ring_wait(tag[1], echo);
    endtask

    task read_counter(logic [7:0] address, string name, longint expected);
      bit [31:0] value;
      ring_read(address, value);
      if (value != 32'(expected))
        fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    endtask

    task read_status(output bit [1:0] configured);
      bit [31:0] value;
      ring_read(REG_STATUS, value);
      configured = value[1:0];
    endtask

    task wait_configured(bit core, bit pixel);
      bit [1:0] configured;
      int polls;
      polls = 0;
      forever begin
        read_status(configured);
        if ((!core || configured[0]) && (!pixel || configured[1]))
          break;
        polls++;
        if (polls > 60) begin
          fail($sformatf("STATUS stays %b after a reset", configured));
          break;
        end
      end
    endtask

    // waits

    task wait_ns(real delay);
      #(delay);
    endtask

    task wait_until_fill_empty(real limit);
      real start;
      start = time_ns();
      while (fill_queue.size() > 0 || vif.fill_tvalid) begin
        @(posedge vif.clk_core);
        if (time_ns() - start > limit) begin
          fail($sformatf("fill stream stalled with %0d beats left", fill_queue.size()));
          return;
        end
      end
    endtask

    task wait_until_stream_empty(real limit);
      real start;
      start = time_ns();
      while (stream.size() > 0) begin
        @(posedge vif.clk_pix);
        if (time_ns() - start > limit) begin
          fail($sformatf("%0d expected pairs never delivered, next frame %0d position %0d", stream.size(),
                         stream[0].frame, stream[0].position));
          return;
        end
      end
    endtask

    task wait_strip_accepted(int serial, real limit);
      real start;
      start = time_ns();
      while (strips_accepted <= serial) begin
        @(posedge vif.clk_core);
        if (time_ns() - start > limit) begin
          fail($sformatf("strip %0d never accepted", serial));
          return;
        end
      end
    endtask

    task wait_frame_start_delivered(int frame, real limit);
      real start;
      start = time_ns();
      while (!(last_delivered_frame >= frame)) begin
        @(posedge vif.clk_pix);
        if (time_ns() - start > limit) begin
          fail($sformatf("frame %0d never started", frame));
          return;
        end
      end
    endtask

    // planner

    function void set_warps(warp_t warp[PLANES], real center_x, real center_y);
      for (int p = 0; p < PLANES; p++)
        make_homography(warp[p], center_x, center_y, pending_homography[p]);
      pending_new = 1'b1;
    endfunction

    function window_fault_e pick_fault();
      if (fault_percent == 0 || !rng.chance(fault_percent))
        return FAULT_NONE;
      if (rng.chance(50))
        return FAULT_DROP_GROUP;
      return window_fault_e'(rng.range(1, 5));
    endfunction

    function void queue_strip(int x0, int y, int count, bit frame_start, bit row_end);
      descriptor_t d;
      window_fault_e fault[PLANES];
      strip_c s;
      pair_entry_t e;

      d.x0 = x0;
      d.y = y;
      d.count = count;
      d.frame_start = frame_start;
      d.row_end = row_end;
      d.new_homography = pending_new || !plan_homography_known;
      if (pending_new)
        plan_homography = pending_homography;
      pending_new = 1'b0;
      plan_homography_known = 1'b1;
      for (int p = 0; p < PLANES; p++)
        fault[p] = strip_fault != FAULT_NONE ? strip_fault : pick_fault();

      s = plan_strip(plan_serial, d, plan_homography, image_id, fault, window_margin, rng);
      if (d.new_homography)
        s.beats[1].delay = homography_delay;
      if (error_every_strip) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          next_error_kind++;
          if (add_fill_error(s, fill_error_e'(next_error_kind % 8), rng))
            break;
        end
      end else if (error_percent > 0 && rng.chance(error_percent))
        void'(add_fill_error(s, fill_error_e'(rng.below(8)), rng));

      foreach (s.beats[i]) begin
        s.beats[i].generation = fill_generation;
        fill_queue.push_back(s.beats[i]);
      end

      expect_outside += s.result.outside;
      expect_replays += s.result.replays;
      expect_fill_errors += s.fill_errors;
      expect_strips++;
      expect_issued += count;
      total_outside += s.result.outside;
      total_replays += s.result.replays;
      total_fill_errors += s.fill_errors;
      if (beyond_envelope && s.result.worst_error > worst_error_beyond)
        worst_error_beyond = s.result.worst_error;
      if (!beyond_envelope && s.result.worst_error > worst_error)
        worst_error = s.result.worst_error;
      cumulative_pixels.push_back((cumulative_pixels.size() > 0 ? cumulative_pixels[$] : 0) + count);

      if (frame_start) begin
        plan_frame++;
        plan_position = 0;
      end
      for (int k = 0; k < s.result.pairs; k++) begin
        e.data = s.result.pair[k];
        e.sof = s.result.pair_sof[k];
        e.eol = s.result.pair_eol[k];
        e.position = plan_position;
        e.frame = plan_frame;
        e.serial = plan_serial;
        e.no_position = plan_frame == no_position_frame;
        e.uncertain = 1'b0;
        e.optional = 1'b0;
        stream.push_back(e);
        plan_position++;
      end
      plan_serial++;
    endfunction

    function void queue_frame(int x_base, int y_base, int strip_length, bit random_lengths,
                              int change_percent, warp_t warp[PLANES]);
      int width;
      int x;
      int count;
      int left;
      width = 2 * geometry_pairs;
      for (int row = 0; row < geometry_rows; row++) begin
        x = x_base;
        left = width;
        while (left > 0) begin
          if (random_lengths)
            count = LANES * (rng.chance(20) ? rng.range(1, 3) : rng.range(1, MAX_STRIP / LANES));
          else
            count = strip_length;
          if (count > left)
            count = left;
          if (!(row == 0 && x == x_base) && change_percent > 0 && rng.chance(change_percent)) begin
            for (int p = 0; p < PLANES; p++) begin
              warp[p].source_x += rng.uniform(-0.6, 0.6);
              warp[p].source_y += rng.uniform(-0.6, 0.6);
            end
            set_warps(warp, x_base + width / 2, y_base + geometry_rows / 2);
          end
          queue_strip(x, y_base + row, count, row == 0 && x == x_base, left == count);
          x += count;
          left -= count;
        end
      end
    endfunction

    function warp_t envelope_warp(int plane, real scale_low, real scale_high, real roll_limit,
                                  bit perspective);
      warp_t w;
      w.scale = rng.uniform(scale_low, scale_high);
      w.roll_degrees = rng.uniform(-roll_limit, roll_limit);
      w.source_x = rng.uniform(40.0, 980.0);
      w.source_y = rng.uniform(20.0, 1000.0);
      w.slope_x = perspective ? rng.uniform(-1.0, 1.0) * (2.0 ** -17) : 0.0;
      w.slope_y = perspective ? rng.uniform(-1.0, 1.0) * (2.0 ** -17) : 0.0;
      w.w_center = perspective ? rng.uniform(0.8, 1.45) : 1.0;
      if (plane == 3 && rng.chance(30))
        w.source_x = rng.chance(50) ? rng.uniform(-30.0, 10.0) : rng.uniform(1010.0, 1040.0);
      return w;
    endfunction

    // resets

    // Resets move half a picosecond off the clock grid and clear of the pixel sample point, so no
    // reset edge meets a clock edge and no pop result is read after a reset has cleared it.
    task reset_point();
      real since;
      real target;
      since = time_ns() - last_pix_edge;
      if (since < 0.2)
        #(0.25 - since);
      target = $ceil(time_ns() * 1000.0) / 1000.0 + 0.0005;
      #(target - time_ns());
    endtask

    function real whole_ps(real value);
      return real'(longint'(value * 1000.0)) / 1000.0;
    endfunction

    function void core_reset_bookkeeping();
      fill_generation++;
      stream.delete();
      expect_outside = 0;
      expect_replays = 0;
      expect_fill_errors = 0;
      expect_strips = 0;
      expect_issued = 0;
      plan_homography_known = 1'b0;
      credit_check = 1'b0;
      blank_since_delivery = 1'b1;
      no_position_frame = -1;
      status_known = 1'b0;
    endfunction

    // Pairs of the open frame lose their position. Those of strips already sent may have been
    // written before the reset and flushed, or issued after it and dropped; the credit loop holds
    // at most DEPTH pairs and one group in flight, which bounds how many of them vanish uncounted.
    function void pixel_reset_bookkeeping(bit exact);
      int frame;
      pixel_state_reset();
      frame = stream.size() > 0 ? stream[0].frame : plan_frame;
      if (stream.size() > 0 && stream[0].sof)
        fail("bench: pixel reset placed before the frame start was delivered");
      no_position_frame = frame;
      foreach (stream[i]) begin
        if (stream[i].frame != frame)
          fail("bench: pixel reset placed with two frames pending");
        stream[i].no_position = 1'b1;
        stream[i].uncertain = stream[i].serial < strips_accepted;
      end
      if (exact)
        while (stream.size() > 0 && stream[0].uncertain)
          void'(stream.pop_front());
    endfunction

    function void pixel_state_reset();
      pixel_counting = 1'b0;
      display_position = 0;
      expect_underruns = 0;
      underruns_unsure = 0;
      underruns_frame = 0;
      configure_unknown = 1'b0;
      geometry_change = 1'b0;
      pop_time.push_back(time_ns());
      pop_count.push_back(0);
      expect_dropped = 0;
      dropped_uncertain = 0;
      credit_check = 1'b0;
      blank_since_delivery = 1'b1;
      status_known = 1'b0;
    endfunction

    function void ring_reset_bookkeeping();
      core_reset_bookkeeping();
      pixel_reset_bookkeeping(1'b1);
      no_position_frame = -1;
      ctrl_value = '0;
      geometry_value = GEOMETRY_RESET;
      fill_ctrl_closed = 1'b1;
      ring_resets++;
    endfunction

    function bit pixel_side_idle();
      int pending;
      pending = 0;
      foreach (stream[i])
        if (stream[i].serial < strips_accepted)
          pending++;
      return time_ns() - last_fill_accept > 300.0 && pending <= DEPTH && fill_queue.size() == 0;
    endfunction

    task pulse_resets(bit core, bit pixel, bit ring, real core_length, real pixel_length,
                      real ring_length);
      real start;
      real release_core;
      real release_pixel;
      real release_ring;
      real next;
      real current;

      reset_point();
      start = time_ns();
      if (ring)
        ring_reset_bookkeeping();
      else begin
        if (core)
          core_reset_bookkeeping();
        if (pixel && keep_stream)
          pixel_state_reset();
        else if (pixel)
          pixel_reset_bookkeeping(core || pixel_side_idle());
      end
      if (core)
        vif.rst_core_n = 1'b0;
      if (pixel)
        vif.rst_pix_n = 1'b0;
      if (ring)
        vif.rst_ring_n = 1'b0;
      reset_start = start;
      reset_held = 1'b1;

      release_core = start + whole_ps(core_length);
      release_pixel = start + whole_ps(pixel_length);
      release_ring = start + whole_ps(ring_length);
      while (core || pixel || ring) begin
        next = 1.0e9;
        if (core && release_core < next)
          next = release_core;
        if (pixel && release_pixel < next)
          next = release_pixel;
        if (ring && release_ring < next)
          next = release_ring;
        #(next - time_ns());
        current = time_ns() + 0.00001;
        if (core && release_core <= current) begin
          vif.rst_core_n = 1'b1;
          core = 1'b0;
        end
        if ((pixel && release_pixel <= current) || (ring && release_ring <= current)) begin
          vif.pix_ready = 1'b1;
          pop_probe = 1'b1;
          probe_time = time_ns();
          pop_hold = 1'b1;
        end
        if (pixel && release_pixel <= current) begin
          vif.rst_pix_n = 1'b1;
          pixel = 1'b0;
        end
        if (ring && release_ring <= current) begin
          vif.rst_ring_n = 1'b1;
          ring = 1'b0;
          vif.ring_in_valid = 1'b1;
          vif.ring_in_data = ring_header(1'b0, vif.ring_node_id, REG_ID);
          ring_in_tag = 0;
          ring_tx.push_back('{1'b1, 32'(rng.next()), 0});
          // Outside scan mode the two words above meet the node's release cycles, so this read is the
          // first packet it serves. A counter copy that outlived the reset would show there alone.
          ring_issue(1'b0, vif.ring_node_id, 1'b0, REG_ISSUED, 32'(rng.next()), 0, first_read_tag);
        end
      end
      reset_release = time_ns();
      reset_held = 1'b0;
    endtask

    // configuration

    function bit [31:0] geometry_word(int pairs, int rows);
      return {4'd0, 12'(rows), 5'd0, 11'(pairs)};
    endfunction

    task program_block(int pairs, int rows);
      ring_write_register(REG_GEOMETRY, geometry_word(pairs, rows));
      geometry_pairs = pairs;
      geometry_rows = rows;
      wait_ns(CONFIG_SETTLE);
      ring_write_register(REG_CTRL, 32'd1);
      wait_configured(1'b1, 1'b1);
      frame_pairs = pairs * rows;
      display_position = 0;
      pixel_counting = 1'b1;
      status_configured = 2'b11;
      status_known = 1'b1;
    endtask

    task start_block(int pairs, int rows);
      bit [31:0] value;
      vif.rst_core_n = 1'b1;
      vif.rst_pix_n = 1'b1;
      vif.rst_ring_n = 1'b1;
      #1.0005;
      vif.rst_core_n = 1'b0;
      vif.rst_pix_n = 1'b0;
      vif.rst_ring_n = 1'b0;
      #(25.0);
      checks_armed = 1'b1;
      #(whole_ps(rng.uniform(25.0, 40.0)));
      vif.rst_ring_n = 1'b1;
      #(whole_ps(rng.uniform(0.0, 12.0)));
      vif.rst_core_n = 1'b1;
      #(whole_ps(rng.uniform(0.0, 12.0)));
      vif.rst_pix_n = 1'b1;
      repeat (6)
        @(posedge vif.clk_ring);

      ring_read(REG_ID, value);
      ring_read(REG_CTRL, value);
      ring_read(REG_GEOMETRY, value);
      ring_read(REG_STATUS, value);
      read_counter(REG_UNDERRUNS, "UNDERRUNS", 0);
      read_counter(REG_ISSUED, "ISSUED", 0);
      program_block(pairs, rows);
    endtask

    task start_popping(int first_serial, pop_mode_e mode, int percent);
      wait_strip_accepted(first_serial, 4000.0);
      wait_ns(150.0);
      pop_percent = percent;
      pop_hold = 1'b0;
      pop_mode = mode;
    endtask

    // end of run

    // Blank pops that came before a pixel configuration of unknown time may go uncounted. Those
    // counted start at position 0, so they fill whole frames ahead of the first pix_sof pair.
    task check_counters();
      bit [31:0] value;
      longint low;
      longint high;
      longint ahead;
      ring_read(REG_UNDERRUNS, value);
      ahead = longint'(value) - expect_underruns;
      if (underruns_unsure == 0 && ahead != 0)
        fail($sformatf("UNDERRUNS reads %0d, expected %0d", value, expect_underruns));
      else if (ahead < 0 || ahead > underruns_unsure || (underruns_frame > 0 && ahead % underruns_frame != 0))
        fail($sformatf("UNDERRUNS reads %0d, expected %0d and a whole number of %0d-pair frames of the %0d blank pops before the first pix_sof pair",
                       value, expect_underruns, underruns_frame, underruns_unsure));
      ring_read(REG_DROPPED, value);
      low = expect_dropped + (dropped_uncertain > DEPTH + 2 ? dropped_uncertain - (DEPTH + 2) : 0);
      high = expect_dropped + dropped_uncertain;
      if (value < low || value > high)
        fail($sformatf("DROPPED reads %0d, expected %0d to %0d", value, low, high));
      read_counter(REG_OUTSIDE, "OUTSIDE", expect_outside);
      read_counter(REG_REPLAYS, "REPLAYS", expect_replays);
      read_counter(REG_FILL_ERRORS, "FILL_ERRORS", expect_fill_errors);
      read_counter(REG_STRIPS, "STRIPS", expect_strips);
      read_counter(REG_ISSUED, "ISSUED", expect_issued);
    endtask

    task drain_stream(real limit);
      real start;
      start = time_ns();
      pop_until_empty = 1'b1;
      if (pop_mode == POP_OFF)
        pop_mode = POP_ALWAYS;
      pop_hold = 1'b0;
      while (stream.size() > 0 && time_ns() - start < limit)
        @(posedge vif.clk_pix);
      while (stream.size() > 0) begin
        if (stream[0].sof && !stream[0].optional)
          fail($sformatf("frame %0d never delivered", stream[0].frame));
        skip_entry(stream[0]);
        void'(stream.pop_front());
      end
      pop_mode = POP_OFF;
      pop_until_empty = 1'b0;
    endtask

    task finish_run();
      bit [31:0] busy;
      bit [31:0] issued;
      real limit;

      wait_until_fill_empty(20000.0);
      limit = 3.0 * frame_pairs * pix_period * 100.0 / (pop_mode == POP_RANDOM ? pop_percent : 100) + 3000.0;
      drain_stream(limit);
      wait_ns(SNAPSHOT_SETTLE);
      check_counters();
      ring_read(REG_ISSUED, issued);
      ring_read(REG_BUSY, busy);
      if (longint'(issued) > longint'(busy) + 8)
        fail($sformatf("ISSUED %0d exceeds BUSY %0d by more than a pair of groups", issued, busy));
      $display("SUMMARY test=%s seed=%0d pixels_checked=%0d underruns=%0d dropped=%0d outside=%0d replays=%0d fill_errors=%0d strips=%0d issued=%0d busy=%0d worst_coordinate_error=%0.4f",
               test_name, seed, 2 * pairs_checked, total_underruns, total_dropped, total_outside, total_replays,
               total_fill_errors, plan_serial, issued, busy, worst_error);
      if (worst_error_beyond > 0.0)
        $display("worst coordinate error of the frames beyond the envelope: %0.4f", worst_error_beyond);
    endtask

    // tests

    task test_workload();
      warp_t warp[PLANES];
      bit [31:0] counters_start[2];
      bit [31:0] counters_end[2];
      int frames;
      longint issued_delta;
      longint busy_delta;

      start_block(56, 4);
      credit_check = 1'b1;
      for (int p = 0; p < PLANES; p++) begin
        warp[p].scale = 1.0;
        warp[p].roll_degrees = 0.5 - 0.3 * p;
        warp[p].source_x = 200.0 + 150.0 * p + 0.37 * p;
        warp[p].source_y = 300.0 + 90.0 * p + 0.61;
        warp[p].slope_x = 0.0;
        warp[p].slope_y = 0.0;
        warp[p].w_center = 1.0;
      end
      frames = 11;
      for (int f = 0; f < frames; f++) begin
        for (int p = 0; p < PLANES; p++)
          warp[p].source_x += 3.25;
        set_warps(warp, 56.0, 2.0);
        queue_frame(0, 0, 56, 1'b0, 0, warp);
        if (f == 0)
          start_popping(0, POP_ALWAYS, 100);
        if (f == 3)
          ring_read_pair(REG_ISSUED, REG_BUSY, counters_start);
        if (f == frames - 1)
          ring_read_pair(REG_ISSUED, REG_BUSY, counters_end);
        while (fill_queue.size() > 150)
          @(posedge vif.clk_core);
      end
      issued_delta = longint'(counters_end[0]) - longint'(counters_start[0]);
      busy_delta = longint'(counters_end[1]) - longint'(counters_start[1]);
      if (busy_delta <= 0)
        fail("BUSY did not advance over the measured window");
      else
        $display("FIGURE pixels_per_kcycle %0d", 1000 * issued_delta / busy_delta);
      $display("workload window: %0d pixels issued over %0d busy cycles", issued_delta, busy_delta);
      finish_run();
      if (total_underruns != 0 || total_dropped != 0)
        fail($sformatf("workload saw %0d underruns and %0d drops", total_underruns, total_dropped));
    endtask

    task test_random();
      warp_t warp[PLANES];
      int pairs;
      int rows;
      int x_base;
      int y_base;

      pairs = 2 * rng.range(10, 40);
      rows = rng.range(2, 3);
      start_block(pairs, rows);
      credit_check = 1'b1;
      fault_percent = 20;
      error_percent = 12;
      for (int f = 0; f < 6; f++) begin
        x_base = rng.chance(50) ? 0 : rng.range(0, 4095 - 2 * pairs);
        y_base = rng.chance(50) ? 0 : rng.range(0, 4000);
        beyond_envelope = f == 4;
        for (int p = 0; p < PLANES; p++) begin
          warp[p] = envelope_warp(p, 0.5, 1.03, 1.0, f > 0);
          if (f == 4 && p == 2) begin
            warp[p].slope_x = 2.0 ** -9;
            warp[p].w_center = 0.52;
          end
          if (f == 5 && p == 1)
            warp[p].source_y = 40000.0;
        end
        image_id = rng.range(0, 1000);
        set_warps(warp, x_base + pairs, y_base + rows / 2);
        fill_gap_percent = rng.chance(50) ? 0 : rng.range(1, 25);
        queue_frame(x_base, y_base, 0, 1'b1, 25, warp);
        if (f == 0)
          start_popping(0, POP_RANDOM, 100);
        pop_percent = rng.range(55, 100);
        while (fill_queue.size() > 200)
          @(posedge vif.clk_core);
      end
      finish_run();
    endtask

    task test_replays();
      warp_t warp[PLANES];
      start_block(56, 3);
      credit_check = 1'b1;
      for (int f = 0; f < 4; f++) begin
        for (int p = 0; p < PLANES; p++) begin
          warp[p].scale = 1.0 - 0.01 * p;
          warp[p].roll_degrees = (p % 2 == 0 ? 1.1 : -1.1) + 0.02 * f;
          warp[p].source_x = 300.0 + 100.0 * p + 0.29 * f;
          warp[p].source_y = 400.0 + 50.0 * p + 0.43 * f;
          warp[p].slope_x = 0.0;
          warp[p].slope_y = 0.0;
          warp[p].w_center = 1.0;
        end
        set_warps(warp, 56.0, 1.0);
        queue_frame(0, 10 * f, 56, 1'b0, 0, warp);
        if (f == 0)
          start_popping(0, POP_RANDOM, 60);
        while (fill_queue.size() > 200)
          @(posedge vif.clk_core);
      end

      // steep rolls put lanes two rows apart on one bank
      for (int p = 0; p < PLANES; p++) begin
        warp[p].scale = rng.uniform(0.9, 1.6);
        warp[p].roll_degrees = (rng.chance(50) ? 90.0 : -90.0) + rng.uniform(-30.0, 30.0);
        warp[p].source_x = 300.0 + 150.0 * p + rng.uniform(0.0, 1.0);
        warp[p].source_y = 400.0 + 100.0 * p + rng.uniform(0.0, 1.0);
      end
      set_warps(warp, 56.0, 1.0);
      queue_frame(0, 40, 16, 1'b0, 0, warp);
      finish_run();
      if (total_replays == 0)
        fail("replay run produced no bank conflicts");
    endtask

    task test_homography();
      warp_t warp[PLANES];
      int step;
      start_block(64, 3);
      credit_check = 1'b1;
      for (int f = 0; f < 4; f++) begin
        for (int p = 0; p < PLANES; p++) begin
          warp[p].scale = 0.5;
          warp[p].roll_degrees = 0.3 * p - 0.4;
          warp[p].source_x = 250.0 + 120.0 * p + 1.7 * f;
          warp[p].source_y = 500.0 - 70.0 * p;
          warp[p].slope_x = (p - 1.5) * (2.0 ** -18);
          warp[p].slope_y = 0.0;
          warp[p].w_center = 1.0;
        end
        set_warps(warp, 64.0, 1.0);
        for (int row = 0; row < 3; row++)
          for (int half = 0; half < 2; half++) begin
            step = 2 * row + half;
            if (step >= 1 && step <= 3) begin
              for (int p = 0; p < PLANES; p++) begin
                warp[p].source_x += 9.5;
                warp[p].scale = 0.5 + 0.01 * step;
              end
              set_warps(warp, 64.0, 1.0);
            end
            // Hold these homography beats back until the strip before has been released, so that
            // the queue shifts while the new set is still incomplete.
            homography_delay = (f == 3 && step == 2) ? 400 : 0;
            queue_strip(64 * half, row, 64, step == 0, half == 1);
          end
        if (f == 0)
          start_popping(0, POP_ALWAYS, 100);
        while (fill_queue.size() > 120)
          @(posedge vif.clk_core);
      end
      homography_delay = 0;
      queue_column_frames();
      queue_limit_frames();
      finish_run();
    endtask

    // Every plane of the first frame sits at w' = 0.5, the lowest valid w', where the quad
    // reciprocal takes its largest value, 2^17. The second frame draws on a bright image.
    task queue_limit_frames();
      warp_t warp[PLANES];
      int image;
      image = image_id;
      for (int f = 0; f < 2; f++) begin
        standard_warps(warp, 20 + f);
        for (int p = 0; p < PLANES; p++)
          warp[p].w_center = f == 0 ? 0.5 : 1.0;
        image_id = f == 0 ? image : BRIGHT_IMAGE + image;
        set_warps(warp, 64.0, 1.0);
        queue_frame(0, 30 + f, 64, 1'b0, 0, warp);
        while (fill_queue.size() > 120)
          @(posedge vif.clk_core);
      end
      image_id = image;
    endtask

    // Every footprint straddles one column-group boundary, and strips two apart own the same
    // slots. Later strips leave out the right group, then the left one, which must read
    // transparent although the slot's previous strip sent it.
    task queue_column_frames();
      warp_t warp[PLANES];
      window_fault_e pattern[6];
      pattern = '{FAULT_NONE, FAULT_NONE, FAULT_DROP_LAST_COLUMN, FAULT_DROP_LAST_COLUMN,
                  FAULT_DROP_FIRST_COLUMN, FAULT_DROP_FIRST_COLUMN};
      for (int f = 0; f < 4; f++) begin
        for (int p = 0; p < PLANES; p++) begin
          warp[p].scale = 0.25;
          warp[p].roll_degrees = 90.0;
          warp[p].source_x = 8.0 * (40 + 25 * p + f) - 0.5;
          warp[p].source_y = 500.0 + 40.0 * p;
          warp[p].slope_x = 0.0;
          warp[p].slope_y = 0.0;
          warp[p].w_center = 1.0;
          window_margin[p] = (2 * f + p) % 7;
        end
        set_warps(warp, 64.0, 1.0);
        for (int step = 0; step < 6; step++) begin
          strip_fault = pattern[step];
          queue_strip(64 * (step % 2), step / 2, 64, step == 0, step % 2 == 1);
        end
        while (fill_queue.size() > 120)
          @(posedge vif.clk_core);
      end
      strip_fault = FAULT_NONE;
      window_margin = '{default: 0};
    endtask

    task standard_warps(output warp_t warp[PLANES], input int variant);
      for (int p = 0; p < PLANES; p++) begin
        warp[p].scale = 1.0;
        warp[p].roll_degrees = 0.2 * p;
        warp[p].source_x = 150.0 + 170.0 * p + 2.3 * variant;
        warp[p].source_y = 220.0 + 80.0 * p + 1.1 * variant;
        warp[p].slope_x = 0.0;
        warp[p].slope_y = 0.0;
        warp[p].w_center = 1.0;
      end
    endtask

    task queue_standard_frame(int variant);
      warp_t warp[PLANES];
      standard_warps(warp, variant);
      set_warps(warp, geometry_pairs, 1.0);
      queue_frame(0, variant % 7, 2 * geometry_pairs > MAX_STRIP ? 56 : 2 * geometry_pairs, 1'b0, 0, warp);
    endtask

    task recover_and_check(bit core, bit pixel, bit ring, int variant);
      int first;
      if (ring) begin
        wait_ns(5.0 * RING_PERIOD);
        check_registers_after_ring_reset();
        program_block(geometry_pairs, geometry_rows);
      end else begin
        if (pixel)
          wait_ns(CONFIG_SETTLE);
        wait_configured(core, pixel);
        if (pixel) begin
          frame_pairs = geometry_pairs * geometry_rows;
          display_position = 0;
          pixel_counting = 1'b1;
        end
        status_configured = 2'b11;
        status_known = 1'b1;
        ring_read_register(REG_CTRL);
        ring_read_register(REG_GEOMETRY);
      end
      first = plan_serial;
      queue_standard_frame(variant);
      start_popping(first, POP_ALWAYS, 100);
      pop_until_empty = 1'b1;
      wait_until_stream_empty(4.0 * frame_pairs * pix_period + 3000.0);
      pop_until_empty = 1'b0;
      pop_mode = POP_OFF;
      wait_ns(SNAPSHOT_SETTLE);
      check_counters();
    endtask

    task check_registers_after_ring_reset();
      bit [31:0] value;
      ring_wait(first_read_tag, value);
      if (value != 0)
        fail($sformatf("ISSUED reads %0d in the first packet served after a ring reset", value));
      ring_read_register(REG_ID);
      ring_read_register(REG_CTRL);
      ring_read_register(REG_GEOMETRY);
      read_counter(REG_UNDERRUNS, "UNDERRUNS", 0);
      read_counter(REG_DROPPED, "DROPPED", 0);
      read_counter(REG_OUTSIDE, "OUTSIDE", 0);
      read_counter(REG_STRIPS, "STRIPS", 0);
      read_counter(REG_ISSUED, "ISSUED", 0);
    endtask

    // counter watch

    function longint core_edges_by(real t);
      return core_edges + longint'($floor((t - last_core_edge) / core_period));
    endfunction

    function longint pops_by(real t);
      for (int i = pop_time.size() - 1; i >= 0; i--)
        if (pop_time[i] <= t)
          return pop_count[i];
      return 0;
    endfunction

    function longint count_low(counter_track_t counter, real t);
      longint n;
      case (counter.track)
        TRACK_FIXED: n = counter.fixed;
        TRACK_CYCLES: n = counter.offset_low + core_edges_by(t - EDGE_MARGIN);
        default: n = pops_by(t - POP_COUNT_LAG * pix_period);
      endcase
      return n < 0 ? 0 : n;
    endfunction

    function longint count_high(counter_track_t counter, real t);
      longint n;
      case (counter.track)
        TRACK_FIXED: n = counter.fixed;
        TRACK_CYCLES: n = counter.offset_high + core_edges_by(t + EDGE_MARGIN);
        default: n = pops_by(t);
      endcase
      return n < 0 ? 0 : n;
    endfunction

    // a read of a count of every core cycle narrows where that count stands against the core edges
    function void calibrate(int k, real passed, longint value);
      longint low;
      longint high;
      low = value - core_edges_by(passed + EDGE_MARGIN);
      high = value - core_edges_by(passed - SNAPSHOT_CYCLES * RING_PERIOD - EDGE_MARGIN);
      if (low > watched[k].offset_low)
        watched[k].offset_low = low;
      if (high < watched[k].offset_high)
        watched[k].offset_high = high;
    endfunction

    function void restart_from(real released);
      foreach (restarted[k])
        if (restarted[k].track == TRACK_CYCLES) begin
          restarted[k].offset_high = -core_edges_by(released);
          restarted[k].offset_low = restarted[k].offset_high - BUSY_RESTART_LAG;
        end
    endfunction

    function void judge_read(int k, real passed, longint value);
      real window;
      real cycles;
      longint low;
      longint high;
      string name;
      string domain;

      window = SNAPSHOT_CYCLES * RING_PERIOD;
      name = watched[k].name;
      domain = "core";
      if (watched[k].track == TRACK_POPS || watched[k].address == REG_DROPPED)
        domain = "pixel";
      cycles = (passed - reset_start) / RING_PERIOD;

      // the other domain's counter goes on through the reset
      if (k == 2) begin
        low = count_low(watched[k], passed - window);
        high = count_high(watched[k], passed);
        if (value < low || value > high || value < watch_last[k]) begin
          fail($sformatf("%s reads %0d %0.1f ring cycles from the start of a reset of the other domain, expected its running count, %0d to %0d, and at least the %0d read before",
                         name, value, cycles, low, high, watch_last[k]));
          return;
        end
        if (passed > reset_start && (reset_held || passed < reset_release))
          watch_held_reads[k]++;
        if (watched[k].track == TRACK_CYCLES)
          calibrate(k, passed, value);
        watch_last[k] = value;
        return;
      end

      // before the reset
      if (!(reset_start > watch_open) || passed < reset_start) begin
        low = count_low(watched[k], passed - window);
        high = count_high(watched[k], passed);
        if (value < low || value > high || value < watch_last[k]) begin
          fail($sformatf("%s reads %0d before a %s reset, expected %0d to %0d and at least the %0d read before",
                         name, value, domain, low, high, watch_last[k]));
          return;
        end
        if (watched[k].track == TRACK_CYCLES)
          calibrate(k, passed, value);
        watch_last[k] = value;
        return;
      end

      // held in reset
      if (reset_held || passed < reset_release) begin
        watch_held_reads[k]++;
        if (watch_ring) begin
          if (value != 0)
            fail($sformatf("%s reads %0d %0.1f ring cycles into a %s reset held past the ring reset, expected 0, the cleared count",
                           name, value, cycles, domain));
          return;
        end
        if (passed >= reset_start + window)
          watch_settled_reads[k]++;
        low = count_low(watched[k], reset_start - window);
        high = count_high(watched[k], reset_start - EDGE_MARGIN);
        if (value < low || value > high || value < watch_last[k]) begin
          fail($sformatf("%s reads %0d %0.1f ring cycles into a held %s reset, expected a snapshot from before the reset, %0d to %0d, and at least the %0d read before",
                         name, value, cycles, domain, low, high, watch_last[k]));
          return;
        end
        if (watch_settled[k]) begin
          if (value != watch_held[k]) begin
            fail($sformatf("%s reads %0d %0.1f ring cycles into a held %s reset, after it read %0d, the last snapshot before the reset",
                           name, value, cycles, domain, watch_held[k]));
            return;
          end
        end else if (passed >= reset_start + window || value < count_low(watched[k], passed - window)) begin
          // no snapshot is taken in reset, so only the last one before it may be older than the window
          watch_settled[k] = 1'b1;
          watch_held[k] = value;
        end
        watch_last[k] = value;
        return;
      end

      // released
      restart_from(reset_release);
      cycles = (passed - reset_release) / RING_PERIOD;
      if (passed >= reset_release + window)
        watch_restart_reads[k]++;
      low = passed >= reset_release + window ? count_low(restarted[k], passed - window) : 0;
      high = count_high(restarted[k], passed);
      if (value >= low && value <= high && !(watch_restarted[k] && value < watch_last[k])) begin
        watch_restarted[k] = 1'b1;
        watch_last[k] = value;
        return;
      end

      // the copy may keep the snapshot from before the reset until the window has passed
      if (!watch_ring && !watch_restarted[k] && passed < reset_release + window
          && (watch_settled[k] ? value == watch_held[k] : value >= watch_last[k]
              && value <= count_high(watched[k], reset_start - EDGE_MARGIN)))
        return;
      if (watch_ring)
        domain = {"ring and ", domain};
      fail($sformatf("%s reads %0d %0.1f ring cycles after the release of a %s reset, expected the restarted count, %0d to %0d",
                     name, value, cycles, domain, low, high));
    endfunction

    // keeps two read packets ahead of the node, so each counter is read every four or six ring cycles
    task watch_producer();
      int tag;
      int queued;
      while (watch_reading) begin
        @(posedge vif.clk_ring);
        #(RING_HALF / 2.0);
        if (!watch_reading || !vif.rst_ring_n || ring_release_edges == 0 || ring_tx.size() > 1)
          continue;
        if (watch_ring && !(reset_start > watch_open))
          continue;
        queued = ring_tx.size();
        ring_issue(1'b0, vif.ring_node_id, 1'b0, watched[watch_next].address, 32'(rng.next()), 0, tag);
        watch_tags.push_back(tag);
        watch_index.push_back(watch_next);
        if (aim_wanted) begin
          aim_wanted = 1'b0;
          aim_tag = tag;
          aim_capture = last_ring_edge + (queued + 3) * RING_PERIOD;
          aim_edge = ring_edges + queued + 3;
        end
        watch_next = (watch_next + 1) % watch_count;
      end
    endtask

    task watch_consumer();
      bit [31:0] value;
      int tag;
      int k;
      while (watch_reading || watch_tags.size() > 0) begin
        if (watch_tags.size() == 0) begin
          @(posedge vif.clk_ring);
          continue;
        end
        tag = watch_tags.pop_front();
        k = watch_index.pop_front();
        ring_wait(tag, value);
        if (tag == aim_tag && (ring_last_pass < aim_capture - EDGE_MARGIN || ring_last_pass > aim_capture + EDGE_MARGIN))
          fail($sformatf("bench: aimed read passed the node at %0.3f ns, predicted %0.3f ns", ring_last_pass,
                         aim_capture));
        watch_reads[k]++;
        judge_read(k, ring_last_pass, longint'(value));
      end
    endtask

    function void open_watch(bit ring, int count);
      watch_open = time_ns();
      watch_ring = ring;
      watch_count = count;
      watch_reading = 1'b1;
      watch_last = '{default: 0};
      watch_settled = '{default: 1'b0};
      watch_restarted = '{default: 1'b0};
      watch_reads = '{default: 0};
      watch_settled_reads = '{default: 0};
      watch_held_reads = '{default: 0};
      watch_restart_reads = '{default: 0};
      watch_next = 0;
      aim_tag = 0;
      aim_wanted = 1'b0;
    endfunction

    function void watch_core_counters(longint busy_low, longint busy_high);
      watched[0] = '{"ISSUED", REG_ISSUED, TRACK_FIXED, expect_issued, 0, 0};
      watched[1] = '{"BUSY", REG_BUSY, TRACK_CYCLES, 0, busy_low, busy_high};
      watched[2] = '{"UNDERRUNS", REG_UNDERRUNS, TRACK_POPS, 0, 0, 0};
      restarted[0] = '{"ISSUED", REG_ISSUED, TRACK_FIXED, 0, 0, 0};
      restarted[1] = watched[1];
      restarted[2] = watched[2];
    endfunction

    function void watch_pixel_counters(longint dropped);
      watched[0] = '{"UNDERRUNS", REG_UNDERRUNS, TRACK_POPS, 0, 0, 0};
      watched[1] = '{"DROPPED", REG_DROPPED, TRACK_FIXED, dropped, 0, 0};
      watched[2] = '{"BUSY", REG_BUSY, TRACK_CYCLES, 0, -UNBOUNDED, UNBOUNDED};
      restarted[0] = watched[0];
      restarted[1] = '{"DROPPED", REG_DROPPED, TRACK_FIXED, 0, 0, 0};
      restarted[2] = watched[2];
    endfunction

    // blank pops keep UNDERRUNS moving through the reset
    task resume_blank_pops();
      if (!pixel_counting) begin
        wait_ns(CONFIG_SETTLE);
        wait_configured(1'b0, 1'b1);
        frame_pairs = geometry_pairs * geometry_rows;
        display_position = 0;
        pixel_counting = 1'b1;
      end
      pop_hold = 1'b0;
      pop_mode = POP_ALWAYS;
      wait_ns(20.0 * pix_period);
    endtask

    // The reset's first source clock edge is placed at a chosen offset from the node's capture of
    // one read. Only a ring reset restarts the snapshot handshake, so its period of three ring
    // cycles keeps its place against the ring edges. The steps take every offset of the sweep, no
    // more than a source cycle apart, at each capture edge number modulo 3, so some reset meets
    // each source cycle of the handshake.
    // A chained step follows the previous release with no traffic, so BUSY is known from that
    // release to within the restart lag. Blank pops run throughout, and the other domain's counter
    // is read beside.
    task held_reset(bit core, int step, int sweep, bit chained);
      bit [31:0] dropped;
      string domain;
      string clock;
      real length;
      real offset;
      real period;
      real first_edge;
      real tolerance;
      int attempts;

      if (core) begin
        domain = "core";
        clock = "clk_core";
        period = core_period;
        watch_core_counters(chained ? busy_offset_low : -UNBOUNDED, chained ? busy_offset_high : UNBOUNDED);
      end else begin
        domain = "pixel";
        clock = "clk_pix";
        period = pix_period;
        ring_read(REG_DROPPED, dropped);
        watch_pixel_counters(longint'(dropped));
      end
      resume_blank_pops();
      length = HELD_RESET + rng.uniform(0.0, 60.0);
      offset = (step / 3 - sweep / 2) * RING_PERIOD / sweep;
      // clk_pix edges move by about 0.5 ns against the reads from one packet to the next, so a few
      // reads find one within 0.25 ns of the aim; clk_core keeps its offset
      tolerance = 0.25;

      open_watch(1'b0, 3);
      fork
        watch_producer();
        watch_consumer();
        begin
          wait_ns((SNAPSHOT_CYCLES + 4) * RING_PERIOD);
          attempts = 0;
          do begin
            aim_wanted = 1'b1;
            while (aim_wanted)
              @(posedge vif.clk_ring);
            first_edge = core ? last_core_edge : last_pix_edge;
            first_edge += $floor((aim_capture + offset - first_edge) / period + 0.5) * period;
            attempts++;
          end while (attempts < 20 && (aim_edge % 3 != step % 3 || attempts < 15
                     && (first_edge - aim_capture - offset > tolerance || aim_capture + offset - first_edge > tolerance)));
          if (aim_edge % 3 != step % 3)
            fail($sformatf("bench: no read to aim held %s reset %0d at", domain, step));
          wait_ns(first_edge - 0.5 * period - time_ns());
          fork
            pulse_resets(core, !core, 1'b0, length, length, 0.0);
            begin
              #(0.5 * period);
              if (!(reset_start > first_edge - period && reset_start < first_edge))
                fail($sformatf("bench: reset asserted at %0.4f ns, not in the %s cycle before %0.4f ns", reset_start,
                               clock, first_edge));
            end
          join
          $display("held %s reset %0d: first %s edge %0.3f ns after the capture at ring edge %0d (modulo 3: %0d), %0.1f ns long",
                   domain, step, clock, first_edge - aim_capture, aim_edge, aim_edge % 3, length);
          wait_ns(2 * SNAPSHOT_CYCLES * RING_PERIOD);
          watch_reading = 1'b0;
        end
      join

      for (int k = 0; k < 2; k++)
        if (watch_settled_reads[k] < 2 || watch_restart_reads[k] < 2)
          fail($sformatf("bench: %s read %0d times late in the held reset and %0d times on the restarted count, wanted 2 each",
                         watched[k].name, watch_settled_reads[k], watch_restart_reads[k]));
      if (watch_held_reads[2] < 4)
        fail($sformatf("bench: %s read %0d times in the held %s reset, wanted 4", watched[2].name, watch_held_reads[2],
                       domain));
      busy_offset_high = -core_edges_by(reset_release);
      busy_offset_low = busy_offset_high - BUSY_RESTART_LAG;
      pop_mode = POP_OFF;
    endtask

    // Reads start once the ring reset has released. A domain held past that release must read 0,
    // the cleared count that the first snapshot after the ring reset carries.
    task ring_reset_watched(bit core, bit pixel, real domain_length);
      if (pixel)
        watch_pixel_counters(0);
      else
        watch_core_counters(-UNBOUNDED, UNBOUNDED);
      open_watch(1'b1, 2);
      fork
        watch_producer();
        watch_consumer();
        begin
          pulse_resets(core, pixel, 1'b1, domain_length, domain_length, RING_RESET_MIN);
          wait_ns((SNAPSHOT_CYCLES + 8) * RING_PERIOD);
          watch_reading = 1'b0;
        end
      join
      for (int k = 0; k < 2; k++)
        if (watch_held_reads[k] < 2 || watch_restart_reads[k] < 2)
          fail($sformatf("bench: %s read %0d times in the held reset and %0d times on the restarted count, wanted 2 each",
                         watched[k].name, watch_held_reads[k], watch_restart_reads[k]));
    endtask

    // watches the core counters after a ring reset that other code applies
    task watch_after_ring_reset();
      watch_core_counters(-UNBOUNDED, UNBOUNDED);
      open_watch(1'b1, 2);
      fork
        watch_producer();
        watch_consumer();
        begin
          while (!(reset_start > watch_open && !reset_held))
            @(posedge vif.clk_ring);
          wait_ns((SNAPSHOT_CYCLES + 8) * RING_PERIOD);
          watch_reading = 1'b0;
        end
      join
      for (int k = 0; k < 2; k++)
        if (watch_reads[k] < 4)
          fail($sformatf("bench: %s read %0d times after the ring reset", watched[k].name, watch_reads[k]));
    endtask

    task start_traffic(int variant);
      int first;
      first = plan_serial;
      queue_standard_frame(variant);
      start_popping(first, POP_ALWAYS, 100);
    endtask

    task test_reset_core();
      real offset;
      int sweep;
      int accepted;
      start_block(28, 2);
      for (int i = 0; i < 12; i++) begin
        start_traffic(i);
        if (i % 3 == 2) begin
          wait_ns(rng.uniform(20.0, 200.0));
          pulse_resets(1'b1, 1'b0, 1'b0, CORE_RESET_MIN + (i > 8 ? rng.uniform(0.0, 30.0) : 0.0), 0.0, 0.0);
        end else begin
          wait_ns(rng.uniform(10.0, 120.0));
          offset = 2.7 * i + rng.uniform(0.0, 1.0);
          fork
            ring_write_register(REG_CTRL, (i % 4 == 1) ? 32'd0 : 32'd1);
            begin
              @(ring_payload_taken);
              #(offset);
              pulse_resets(1'b1, 1'b0, 1'b0, CORE_RESET_MIN, 0.0, 0.0);
            end
          join
          if (ctrl_value[0] == 1'b0) begin
            fill_ctrl_closed = 1'b1;
            accepted = descriptors_accepted;
            queue_standard_frame(100 + i);
            wait_ns(400.0);
            if (descriptors_accepted != accepted)
              fail("fill beats accepted after a core reset while CORE_EN is clear");
            ring_write_register(REG_CTRL, 32'd1);
            wait_until_fill_empty(4000.0);
          end
        end
        recover_and_check(1'b1, 1'b0, 1'b0, i);
      end
      sweep = core_period < RING_PERIOD / HELD_SWEEP ? int'($ceil(RING_PERIOD / core_period)) : HELD_SWEEP;
      for (int step = 0; step < 3 * sweep; step++) begin
        held_reset(1'b1, step, sweep, step % 6 != 0);
        if (step % 6 == 5)
          recover_and_check(1'b1, 1'b0, 1'b0, 12 + step);
      end
      finish_run();
    endtask

    task test_reset_pix();
      warp_t warp[PLANES];
      real offset;
      int sweep;
      int rows;
      start_block(20, 2);
      for (int i = 0; i < 12; i++) begin
        if (i % 3 == 2) begin
          standard_warps(warp, i);
          set_warps(warp, geometry_pairs, 1.0);
          queue_strip(0, 1, 2 * geometry_pairs, 1'b1, 1'b1);
          start_popping(plan_serial - 1, POP_ALWAYS, 100);
          wait_frame_start_delivered(plan_frame, 3000.0);
          wait_ns(4.0 * pix_period);
          pop_mode = POP_OFF;
          wait_ns(350.0);
          pulse_resets(1'b0, 1'b1, 1'b0, 0.0, PIX_RESET_MIN + (i > 8 ? rng.uniform(0.0, 20.0) : 0.0), 0.0);
          queue_strip(0, 2, 2 * geometry_pairs, 1'b0, 1'b1);
        end else begin
          start_traffic(i);
          wait_frame_start_delivered(plan_frame, 3000.0);
          rows = geometry_rows == 2 ? 3 : 2;
          offset = 1.9 * i + rng.uniform(0.0, 1.0);
          fork
            ring_write_register(REG_GEOMETRY, geometry_word(geometry_pairs, rows));
            begin
              @(ring_payload_taken);
              #(offset);
              pulse_resets(1'b0, 1'b1, 1'b0, 0.0, PIX_RESET_MIN, 0.0);
            end
          join
          geometry_rows = rows;
        end
        recover_and_check(1'b0, 1'b1, 1'b0, i);
      end
      sweep = pix_period < RING_PERIOD / HELD_SWEEP ? int'($ceil(RING_PERIOD / pix_period)) : HELD_SWEEP;
      for (int step = 0; step < 3 * sweep; step++) begin
        held_reset(1'b0, step, sweep, step % 6 != 0);
        if (step % 6 == 5)
          recover_and_check(1'b0, 1'b1, 1'b0, 12 + step);
      end
      finish_run();
    endtask

    task test_reset_ring();
      start_block(28, 2);
      for (int i = 0; i < 8; i++) begin
        if (i == 7) begin
          // blank pops for a nonzero UNDERRUNS
          pop_hold = 1'b0;
          pop_mode = POP_ALWAYS;
          wait_ns(40.0 * pix_period);
          pop_mode = POP_OFF;
          wait_ns(SNAPSHOT_SETTLE);
          read_counter(REG_UNDERRUNS, "UNDERRUNS", expect_underruns);
          if (expect_underruns == 0)
            fail("bench: no blank pops before the pixel reset held past the ring reset");
        end
        start_traffic(i);
        wait_ns(rng.uniform(10.0, 150.0));
        if (i >= 6)
          ring_reset_watched(i == 6, i == 7, RING_RESET_MIN + (SNAPSHOT_CYCLES + 8) * RING_PERIOD);
        else begin
          fork
            watch_after_ring_reset();
            if (i % 2 == 1) begin
              fork
                ring_write_register(REG_GEOMETRY, geometry_word(geometry_pairs, geometry_rows));
                begin
                  @(ring_payload_taken);
                  #(3.1 * i);
                  pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, RING_RESET_MIN + (i == 5 ? 25.0 : 0.0));
                end
              join
            end else if (i == 4)
              scan_mode_ring_reset();
            else
              pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, RING_RESET_MIN);
          join
        end
        recover_and_check(1'b1, 1'b1, 1'b1, i);
      end
      finish_run();
    endtask

    // Test mode is entered only while the ring reset holds the block, and left once every
    // reset synchroniser has released, so no domain sees a reset glitch.
    task scan_mode_ring_reset();
      fork
        pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, RING_RESET_MIN);
        begin
          @(negedge vif.rst_ring_n);
          #(5.0);
          vif.scan_mode = 1'b1;
        end
      join
      wait_ns(4.0 * RING_PERIOD);
      vif.scan_mode = 1'b0;
    endtask

    task test_reset_mixed();
      bit core;
      bit pixel;
      bit ring;
      start_block(28, 2);
      for (int i = 0; i < 8; i++) begin
        start_traffic(i);
        wait_frame_start_delivered(plan_frame, 3000.0);
        wait_ns(rng.uniform(0.0, 100.0));
        core = i % 4 != 3;
        pixel = i % 4 != 2;
        ring = i % 4 != 0;
        pulse_resets(core, pixel, ring, CORE_RESET_MIN + rng.uniform(0.0, 15.0), PIX_RESET_MIN + rng.uniform(0.0, 15.0),
                     RING_RESET_MIN + rng.uniform(0.0, 15.0));
        recover_and_check(core, pixel, ring, i);
      end
      finish_run();
    endtask

    task test_underrun();
      warp_t warp[PLANES];
      longint blanks;
      int catch_up_frame;
      start_block(56, 4);
      for (int f = 0; f < 6; f++) begin
        standard_warps(warp, f);
        set_warps(warp, 56.0, 2.0);
        fault_percent = f == 5 ? 25 : 0;
        error_every_strip = f >= 4;
        for (int row = 0; row < 4; row++)
          for (int half = 0; half < 2; half++) begin
            if ((f == 1 || f == 3) && row == 1 && half == 1) begin
              wait_until_fill_empty(4000.0);
              wait_ns(450.0);
              if (f == 3) begin
                pop_mode = POP_RANDOM;
                pop_percent = 45;
              end
            end
            if (f == 4 && row == 0 && half == 0)
              pop_mode = POP_ALWAYS;
            queue_strip(56 * half, row, 56, row == 0 && half == 0, half == 1);
          end
        if (f == 0)
          start_popping(0, POP_ALWAYS, 100);
        while (fill_queue.size() > 150)
          @(posedge vif.clk_core);
      end

      // With the display popping in every cycle, only the second late pair dropped in a cycle
      // shrinks the debt, and only while supply beats the drain. The run slows clk_pix so that it
      // does, and the tall frame leaves room to catch up before the frame ends.
      wait_until_fill_empty(8000.0);
      drain_stream(4000.0);
      fault_percent = 0;
      error_every_strip = 1'b0;
      for (int k = 0; k < 4; k++)
        paused_catch_up(7 + k, 5 + 3 * k);

      ring_write_register(REG_GEOMETRY, geometry_word(56, 12));
      geometry_rows = 12;
      wait_ns(CONFIG_SETTLE);
      frame_pairs = 56 * 12;
      standard_warps(warp, 6);
      for (int p = 0; p < PLANES; p++)
        warp[p].scale = 0.5;
      set_warps(warp, 56.0, 6.0);
      blanks = 0;
      for (int row = 0; row < 12; row++)
        for (int half = 0; half < 2; half++) begin
          if (row == 1 && half == 1) begin
            while (stream.size() > 12)
              @(posedge vif.clk_pix);
            blanks = total_underruns;
          end
          queue_strip(56 * half, row, 56, row == 0 && half == 0, half == 1);
          if (row == 0 && half == 1)
            start_popping(plan_serial - 2, POP_ALWAYS, 100);
        end
      catch_up_frame = plan_frame;
      finish_run();
      blanks = total_underruns - blanks;
      if (total_underruns == 0 || total_dropped == 0 || total_fill_errors == 0 || total_outside == 0)
        fail("underrun run left a counter at zero");
      if (blanks == 0 || !frame_completed.exists(catch_up_frame))
        fail($sformatf("frame %0d: %0d blank pops from a short underrun at full supply, then %s", catch_up_frame,
                       blanks, frame_completed.exists(catch_up_frame) ? "caught up" : "never caught up"));
    endtask

    // The display stops while the read side owes pairs, so the late ones are dropped at the read
    // side's own pace and the pair at the stopped position must be at the head when pops resume.
    task paused_catch_up(int variant, int blanks);
      warp_t warp[PLANES];
      longint underruns;
      real start;
      standard_warps(warp, variant);
      set_warps(warp, 56.0, 2.0);
      for (int row = 0; row < 4; row++)
        for (int half = 0; half < 2; half++) begin
          if (row == 2 && half == 0) begin
            wait_until_stream_empty(3000.0);
            underruns = total_underruns;
            start = time_ns();
            while (total_underruns < underruns + blanks) begin
              @(posedge vif.clk_pix);
              if (time_ns() - start > 1000.0) begin
                fail($sformatf("%0d blank pops seen of the %0d wanted before the pause", total_underruns - underruns,
                               blanks));
                break;
              end
            end
            pop_mode = POP_OFF;
          end
          queue_strip(56 * half, row, 56, row == 0 && half == 0, half == 1);
          if (row == 0 && half == 0)
            start_popping(plan_serial - 1, POP_ALWAYS, 100);
        end
      wait_ns(1500.0);
      expect_delivery = 1'b1;
      pop_mode = POP_ALWAYS;
      wait_until_stream_empty(3000.0);
      pop_mode = POP_OFF;
    endtask

    task test_ring();
      bit [31:0] value;
      bit [31:0] stalled[3];
      bit [31:0] later[3];
      longint predicted;

      start_block(56, 2);
      credit_check = 1'b1;

      ring_packet(1'b0, vif.ring_node_id ^ 4'h5, 1'b0, REG_ID, 32'h1234_5678, 0, value);
      if (value != 32'h1234_5678)
        fail("read for another node changed its payload");
      ring_packet(1'b1, vif.ring_node_id ^ 4'h1, 1'b0, REG_CTRL, 32'h0, 2, value);
      ring_packet(1'b0, vif.ring_node_id, 1'b1, REG_CTRL, 32'hCAFE_0000, 1, value);
      ring_packet(1'b1, vif.ring_node_id, 1'b1, REG_CTRL, 32'h0, 0, value);
      ring_packet(1'b1, vif.ring_node_id, 1'b0, REG_ID, 32'h0, 3, value);
      ring_packet(1'b1, vif.ring_node_id, 1'b0, REG_STATUS, 32'hFFFF_FFFF, 0, value);
      ring_packet(1'b1, vif.ring_node_id, 1'b0, REG_ISSUED, 32'h7777, 0, value);
      ring_packet(1'b1, vif.ring_node_id, 1'b0, 8'hF0, 32'h5555_AAAA, 0, value);
      for (int a = 'h30; a < 'h100; a += 'h14)
        ring_read_register(8'(a));
      ring_read_register(REG_ID);
      ring_read_register(REG_CTRL);
      read_counter(REG_ISSUED, "ISSUED", 0);

      ring_write_twice(REG_GEOMETRY, geometry_word(56, 3), geometry_word(56, 2));
      ring_read_register(REG_GEOMETRY);
      wait_ns(CONFIG_SETTLE);

      ring_write_register(REG_CTRL, 32'd0);
      wait_ns(CONFIG_SETTLE);
      fill_ctrl_closed = 1'b1;
      for (int f = 0; f < 3; f++)
        queue_standard_frame(f);
      wait_ns(500.0);
      if (descriptors_accepted != 0)
        fail("fill beats accepted while CORE_EN is clear");
      ring_write_register(REG_CTRL, 32'd1);

      wait_ns(1500.0);
      ring_read_triple(REG_ISSUED, REG_BUSY, REG_STRIPS, stalled);
      if (stalled[0] != 32'(2 * DEPTH / LANES * LANES))
        fail($sformatf("ISSUED %0d with no pops, expected the credit limit %0d", stalled[0],
                       2 * DEPTH / LANES * LANES));
      // the standard frame's strips are 56 pixels, so the credit limit completes this many of them
      if (stalled[2] != 32'(2 * DEPTH / LANES * LANES / 56))
        fail($sformatf("STRIPS %0d with no pops, expected the %0d strips that the credit limit completes", stalled[2],
                       2 * DEPTH / LANES * LANES / 56));
      wait_ns(800.0);
      ring_read_triple(REG_ISSUED, REG_BUSY, REG_STRIPS, later);
      if (later != stalled)
        fail($sformatf("counters moved while issue waited for credits alone: ISSUED %0d->%0d BUSY %0d->%0d STRIPS %0d->%0d",
                       stalled[0], later[0], stalled[1], later[1], stalled[2], later[2]));

      pop_mode = POP_ALWAYS;
      while (pairs_checked < 5)
        @(posedge vif.clk_pix);
      pop_mode = POP_OFF;
      wait_ns(SNAPSHOT_SETTLE);
      ring_read_triple(REG_ISSUED, REG_BUSY, REG_STRIPS, later);
      predicted = stalled[0] + LANES * ((2 * DEPTH % LANES + 2 * pairs_checked) / LANES);
      if (later[0] != 32'(predicted))
        fail($sformatf("ISSUED %0d after %0d pops, credits predict %0d", later[0], pairs_checked, predicted));

      // carry ISSUED past bit 15
      pop_mode = POP_ALWAYS;
      for (int variant = 3; expect_issued <= longint'(COUNT_CARRY); variant++) begin
        queue_standard_frame(variant);
        while (fill_queue.size() > 150)
          @(posedge vif.clk_core);
      end
      finish_run();
    endtask

    task test_held_beats();
      warp_t warp[PLANES];
      beat_t beat;
      int first;
      int taken;
      real start;

      start_block(56, 2);
      credit_check = 1'b1;
      prompt_check = 1'b1;

      // strays behind a full strip queue
      // without pops the strips that the 2*DEPTH credits cover complete, the next one stalls on
      // credits and the two after it fill the queue of three, so every beat after the last one's
      // last beat meets fill_tready low
      standard_warps(warp, 0);
      set_warps(warp, 56.0, 1.0);
      taken = 2 * DEPTH / LANES * LANES / 56 + 3;
      for (int k = 0; k < 5; k++) begin
        if (k == taken) begin
          fill_queue.push_back(stray_beat(KIND_RESERVED, 1'b0));
          fill_queue.push_back(stray_beat(KIND_HOMOGRAPHY, 1'b0));
          fill_queue.push_back(stray_beat(KIND_RESERVED, 1'b1));
        end
        queue_strip(56 * (k % 2), k / 2, 56, k == 0, k % 2 == 1);
      end

      start = time_ns();
      while (!(descriptors_accepted == taken && fill_queue.size() > 0 && fill_queue[0].descriptor)) begin
        @(posedge vif.clk_core);
        if (time_ns() - start > 3000.0) begin
          fail("strays behind the full strip queue never taken");
          break;
        end
      end
      repeat (4)
        @(posedge vif.clk_core);
      if (!(vif.fill_tvalid && !vif.fill_tready && offered.descriptor))
        fail("descriptor not held while the strip queue is full");
      if (held_beats[KIND_RESERVED] < 2 || held_beats[KIND_HOMOGRAPHY] < 1)
        fail($sformatf("bench: %0d reserved and %0d homography strays held behind the full strip queue, wanted 2 and 1",
                       held_beats[KIND_RESERVED], held_beats[KIND_HOMOGRAPHY]));
      wait_ns(SNAPSHOT_SETTLE);
      read_counter(REG_FILL_ERRORS, "FILL_ERRORS", expect_fill_errors);
      start_popping(0, POP_ALWAYS, 100);

      // announced homography beat
      for (int p = 0; p < PLANES; p++)
        warp[p].source_x += 5.5;
      set_warps(warp, 56.0, 1.0);
      first = fill_queue.size();
      queue_strip(0, 0, 56, 1'b1, 1'b0);
      fill_queue[first + 1].kept_back = 1'b1;
      hold_while_closed($sformatf("first homography beat of strip %0d", plan_serial - 1), expect_fill_errors);

      // last beat of a strip with empty windows
      // the strip after it inherits this set, so a lost coefficient shows in its pixels
      for (int p = 0; p < PLANES; p++)
        warp[p].source_y += 3.25;
      set_warps(warp, 56.0, 1.0);
      strip_fault = FAULT_EMPTY;
      queue_strip(56, 0, 56, 1'b0, 1'b1);
      strip_fault = FAULT_NONE;
      fill_queue[fill_queue.size() - 1].kept_back = 1'b1;
      hold_while_closed($sformatf("closing homography beat of strip %0d", plan_serial - 1), expect_fill_errors);

      // unannounced homography beat
      first = fill_queue.size();
      queue_strip(0, 1, 56, 1'b0, 1'b0);
      beat = stray_beat(KIND_HOMOGRAPHY, 1'b0);
      beat.kept_back = 1'b1;
      fill_queue.insert(first + 1, beat);
      hold_while_closed($sformatf("unannounced homography beat in strip %0d", plan_serial - 1),
                        expect_fill_errors - 1);

      // reserved kind among texel beats
      first = fill_queue.size();
      queue_strip(56, 1, 56, 1'b0, 1'b1);
      beat = stray_beat(KIND_RESERVED, 1'b0);
      beat.kept_back = 1'b1;
      fill_queue.insert(first + (fill_queue.size() - first) / 2, beat);
      hold_while_closed($sformatf("reserved beat in strip %0d", plan_serial - 1), expect_fill_errors - 1);

      // inherited set after the strays
      queue_frame(0, 2, 56, 1'b0, 0, warp);
      finish_run();
      if (held_beats[KIND_HOMOGRAPHY] < 4 || held_beats[KIND_RESERVED] < 3)
        fail($sformatf("bench: %0d homography and %0d reserved beats held, wanted 4 and 3",
                       held_beats[KIND_HOMOGRAPHY], held_beats[KIND_RESERVED]));
      $display("held beats: %0d texel, %0d descriptor, %0d homography, %0d reserved", held_beats[KIND_TEXEL],
               held_beats[KIND_DESCRIPTOR], held_beats[KIND_HOMOGRAPHY], held_beats[KIND_RESERVED]);
    endtask

    function beat_t stray_beat(bit [1:0] kind, bit last);
      beat_t beat;
      if (kind == KIND_HOMOGRAPHY) begin
        beat = garbage_beat(plan_serial, homography_user(rng.below(PLANES)), rng);
        beat.data[255:252] = '0;
      end else
        beat = garbage_beat(plan_serial, {1'b0, 9'(rng.below(512)), KIND_RESERVED}, rng);
      beat.last = last;
      beat.generation = fill_generation;
      expect_fill_errors++;
      total_fill_errors++;
      return beat;
    endfunction

    // the port closes before the kept-back beat is presented, so the beat is held for as long as
    // CORE_EN is clear; pops stop meanwhile, so the gap in supply leaves no underruns
    task hold_while_closed(string what, longint errors_before);
      beat_t beat;
      bit [1:0] kind;
      int holds;
      longint taken;
      real start;

      start = time_ns();
      while (!(fill_queue.size() > 0 && fill_queue[0].kept_back && !vif.fill_tvalid)) begin
        @(posedge vif.clk_core);
        if (time_ns() - start > 4000.0) begin
          fail($sformatf("%s never reached the head of the fill stream", what));
          return;
        end
      end

      // close
      pop_mode = POP_OFF;
      prompt_check = 1'b0;
      ring_write_register(REG_CTRL, 32'd0);
      wait_ns(CONFIG_SETTLE);
      fill_ctrl_closed = 1'b1;
      read_counter(REG_FILL_ERRORS, "FILL_ERRORS", errors_before);

      // present
      beat = fill_queue[0];
      kind = beat.user[1:0];
      holds = held_beats[kind];
      taken = beats_accepted;
      fill_queue[0].kept_back = 1'b0;
      repeat (HELD_EDGES)
        @(posedge vif.clk_core);
      if (!(vif.fill_tvalid && offered.user == beat.user && offered.data == beat.data) || beats_accepted != taken
          || held_beats[kind] != holds + 1 || offered_holds < HELD_EDGES - 2)
        fail($sformatf("%s not held behind the closed port: %0d edges held, %0d beats taken", what, offered_holds,
                       beats_accepted - taken));

      // reopen
      ring_write_register(REG_CTRL, 32'd1);
      start = time_ns();
      while (beats_accepted == taken) begin
        @(posedge vif.clk_core);
        if (time_ns() - start > 2.0 * CONFIG_SETTLE) begin
          fail($sformatf("%s still held %0.1f ns after the port reopened", what, time_ns() - start));
          return;
        end
      end
      prompt_check = 1'b1;
      pop_mode = POP_ALWAYS;
    endtask

    // pixel reset while the credits are spent

    // The first strip of a row holds 9 or 10 groups, whichever puts group 2*DEPTH/LANES of the
    // frame on B of its pair.
    function int split_pixels();
      return LANES * ((2 * DEPTH / LANES) % 2 == 0 ? 9 : 10);
    endfunction

    // half scale keeps the fill ahead of a display that pops in every cycle
    task queue_split_frame(int variant);
      warp_t warp[PLANES];
      int split;
      split = split_pixels();
      standard_warps(warp, variant);
      for (int p = 0; p < PLANES; p++) begin
        warp[p].scale = 0.5;
        warp[p].roll_degrees = 0.0;
      end
      set_warps(warp, geometry_pairs, 1.0);
      for (int row = 0; row < geometry_rows; row++) begin
        queue_strip(0, row, split, row == 0, 1'b0);
        queue_strip(split, row, 2 * geometry_pairs - split, 1'b0, 1'b1);
      end
    endtask

    // The groups of the open frame that took credits before the reset are lost uncounted. The read
    // side drops the rest of that frame, which has no position.
    function int lose_issued_groups(int groups);
      int frame;
      int unplaced;
      pixel_state_reset();
      if (stream.size() == 0 || !stream[0].sof)
        fail("bench: pixel reset placed away from the start of a frame");
      frame = stream[0].frame;
      repeat (groups * LANES / 2)
        void'(stream.pop_front());
      unplaced = 0;
      foreach (stream[i])
        if (stream[i].frame == frame) begin
          stream[i].no_position = 1'b1;
          unplaced++;
        end
      return unplaced;
    endfunction

    task await_pixel_geometry();
      wait_ns(CONFIG_SETTLE);
      wait_configured(1'b0, 1'b1);
      frame_pairs = geometry_pairs * geometry_rows;
      display_position = 0;
      pixel_counting = 1'b1;
      status_configured = 2'b11;
      status_known = 1'b1;
    endtask

    task pop_until_drained(int percent);
      pop_hold = 1'b0;
      pop_mode = POP_RANDOM;
      pop_percent = percent;
      pop_until_empty = 1'b1;
      wait_until_stream_empty(400.0 / percent * stream.size() * pix_period + 3000.0);
      pop_until_empty = 1'b0;
      pop_mode = POP_OFF;
    endtask

    task expect_credit_stall(longint issued_earlier, int groups, string when);
      bit [31:0] issued;
      wait_ns(2000.0);
      ring_read(REG_ISSUED, issued);
      if (longint'(issued) != issued_earlier + LANES * groups)
        fail($sformatf("ISSUED %0d with the display stopped %s, expected %0d: %0d groups on 2*DEPTH credits",
                       issued, when, issued_earlier + LANES * groups, groups));
    endtask

    // With the display stopped the credits run out at group 2*DEPTH/LANES of a frame, which is B of
    // its pair in the second strip, so A has taken its credits and its later planes wait behind B.
    // A strip with an odd number of groups ends on a lone group A, and such a row issues 64 pixels
    // in about 80 cycles, below the drain of a pop in every cycle. The display therefore pops in
    // 80% of its cycles after the reset, and no pair of a later frame may be dropped.
    task test_pix_reset_credits();
      longint issued_earlier;
      int groups;
      int unplaced;

      start_block(32, 2);
      credit_check = 1'b1;
      groups = 2 * DEPTH / LANES;
      if (groups < split_pixels() / LANES || (groups - split_pixels() / LANES) % 2 != 1)
        fail("bench: the credits do not run out inside a pair");

      // one frame, popped throughout
      queue_split_frame(0);
      start_popping(0, POP_ALWAYS, 100);
      pop_until_drained(100);

      // two frames with no pops
      issued_earlier = expect_issued;
      queue_split_frame(1);
      queue_split_frame(2);
      expect_credit_stall(issued_earlier, groups, "before the pixel reset");

      unplaced = lose_issued_groups(groups);
      keep_stream = 1'b1;
      pulse_resets(1'b0, 1'b1, 1'b0, 0.0, PIX_RESET_MIN, 0.0);
      keep_stream = 1'b0;
      await_pixel_geometry();
      pop_until_drained(80);

      // the restored count lets exactly DEPTH pairs into the FIFO
      issued_earlier = expect_issued;
      queue_split_frame(3);
      queue_split_frame(4);
      expect_credit_stall(issued_earlier, groups, "after the pixel reset");
      pop_until_drained(80);
      wait_ns(SNAPSHOT_SETTLE);
      check_counters();
      if (expect_dropped != unplaced || dropped_uncertain != 0)
        fail($sformatf("%0d pairs dropped after the pixel reset, expected the %0d of the open frame alone",
                       expect_dropped + dropped_uncertain, unplaced));
      for (int round = 0; round < 4; round++)
        random_pixel_reset(10 + 4 * round);
      finish_run();
    endtask

    // Which groups issued before the release is not known here. Every group of a frame whose first
    // strip had not been accepted by then issued after it. Any other frame is shown whole, when its
    // first group issued after the release, or not at all. Pairs of the frame on the display have
    // no position.
    function void mark_issued_frames();
      int first_serial[int];
      int shown_frame;
      shown_frame = stream.size() > 0 && !stream[0].sof ? stream[0].frame : -1;
      foreach (stream[i])
        if (stream[i].sof)
          first_serial[stream[i].frame] = stream[i].serial;
      foreach (stream[i])
        if (stream[i].frame == shown_frame) begin
          stream[i].no_position = 1'b1;
          stream[i].uncertain = 1'b1;
        end else if (first_serial.exists(stream[i].frame) && first_serial[stream[i].frame] < descriptors_accepted) begin
          stream[i].optional = 1'b1;
          stream[i].uncertain = 1'b1;
        end
    endfunction

    // a pixel reset at a random point of the traffic, with the display popping in 60% of its cycles
    task random_pixel_reset(int variant);
      queue_split_frame(variant);
      queue_split_frame(variant + 1);
      queue_split_frame(variant + 2);
      start_popping(plan_serial - 6 * geometry_rows, POP_RANDOM, 60);
      wait_ns(rng.uniform(0.0, 1500.0));

      keep_stream = 1'b1;
      pulse_resets(1'b0, 1'b1, 1'b0, 0.0, PIX_RESET_MIN, 0.0);
      keep_stream = 1'b0;
      mark_issued_frames();
      queue_split_frame(variant + 3);
      await_pixel_geometry();
      pop_until_drained(60);

      wait_ns(SNAPSHOT_SETTLE);
      check_counters();
      if (expect_dropped != 0)
        fail($sformatf("%0d pairs of frames made after a pixel reset were dropped", expect_dropped));
    endtask

    // smaller geometry while the display runs

    task test_geometry_shrink();
      shrink_geometry(256, 4, 224, 201, 32, 1);
      clear_state();
      shrink_geometry(32, 8, 192, 170, 32, 2);
    endtask

    // The stream of the first frame ends after sent pairs. The smaller GEOMETRY is written when
    // the display reaches position, and frames of it follow. The pix_sof pair of the first of them
    // must be shown within the transfer allowance and one new frame of the write.
    task shrink_geometry(int pairs, int rows, int sent, int position, int new_pairs, int new_rows);
      warp_t warp[PLANES];
      int per_row;
      int old_frame;
      int limit;
      real start;

      start_block(pairs, rows);
      credit_check = 1'b1;
      per_row = pairs / (MAX_STRIP / 2);
      standard_warps(warp, 0);
      set_warps(warp, pairs, 1.0);
      for (int k = 0; k < sent / (MAX_STRIP / 2); k++)
        queue_strip(MAX_STRIP * (k % per_row), k / per_row, MAX_STRIP, k == 0, (k + 1) % per_row == 0);
      old_frame = plan_frame;
      geometry_pairs = new_pairs;
      geometry_rows = new_rows;
      for (int f = 1; f <= 4; f++)
        queue_standard_frame(f);
      start_popping(0, POP_ALWAYS, 100);

      start = time_ns();
      while (!(last_delivered_frame == old_frame && display_position >= position)) begin
        @(posedge vif.clk_pix);
        if (time_ns() - start > 4000.0) begin
          fail($sformatf("bench: the display never reached position %0d of the first frame", position));
          return;
        end
      end

      // dropped pairs return credits that the descriptor check does not know of
      credit_check = 1'b0;
      limit = int'($ceil(CONFIG_SETTLE / pix_period)) + new_pairs * new_rows + 2;
      fork
        ring_write_register(REG_GEOMETRY, geometry_word(new_pairs, new_rows));
        begin
          @(ring_payload_taken);
          geometry_next_pairs = new_pairs;
          geometry_next_rows = new_rows;
          geometry_change_pops = 0;
          geometry_change = 1'b1;
        end
      join
      while (geometry_change && geometry_change_pops <= limit)
        @(posedge vif.clk_pix);
      if (geometry_change) begin
        fail($sformatf("GEOMETRY %0dx%0d written to %0dx%0d at position %0d: no pix_sof pair in the %0d pops since",
                       pairs, rows, new_pairs, new_rows, position, geometry_change_pops));
        geometry_change = 1'b0;
        pop_mode = POP_OFF;
        return;
      end
      $display("GEOMETRY %0dx%0d to %0dx%0d at position %0d: pix_sof pair shown at pop %0d of at most %0d",
               pairs, rows, new_pairs, new_rows, position, geometry_change_pops, limit);
      finish_run();
    endtask

    // GEOMETRY fields of 0

    task test_geometry_zero();
      zero_geometry(2048, 2, 3);
      clear_state();
      zero_geometry(2, 4096, 2);
    endtask

    // geometry_word keeps 11 and 12 bits, so 2048 pairs and 4096 rows go out as a field of 0. A frame
    // of 4096 rows is sent as its first 8, and the last frame as its first strip, because only the
    // pops from one pix_sof pair to the next are judged.
    task zero_geometry(int pairs, int rows, int frames);
      warp_t warp[PLANES];
      int width;
      int strip;
      int spacing;
      string pops;

      start_block(pairs, rows);
      ring_read_register(REG_GEOMETRY);
      credit_check = 1'b1;
      width = 2 * pairs;
      strip = width > MAX_STRIP ? MAX_STRIP : width;
      for (int f = 0; f < frames; f++) begin
        standard_warps(warp, f);

        // a quarter scale keeps a 4096-pixel row on the source image
        for (int p = 0; p < PLANES; p++) begin
          warp[p].scale = 0.25;
          warp[p].source_x = 512.0 + 0.37 * f;
        end
        set_warps(warp, pairs, 1.0);
        if (f == frames - 1)
          queue_strip(0, 0, strip, 1'b1, strip == width);
        else
          for (int row = 0; row < rows && row < 8; row++)
            for (int x = 0; x < width; x += strip)
              queue_strip(x, row, strip, row == 0 && x == 0, x + strip == width);

        // narrow strips issue slower than the display pops, so their first frame is let into the
        // FIFO whole before the display starts, to avoid drops
        if (f == 0)
          start_popping(strip < MAX_STRIP ? plan_serial - 1 : 0, POP_ALWAYS, 100);
        while (fill_queue.size() > 150)
          @(posedge vif.clk_core);
      end
      finish_run();

      spacing = pairs * rows;
      if (sof_pops.size() != frames)
        fail($sformatf("GEOMETRY %h: %0d pix_sof pairs shown, expected %0d", geometry_word(pairs, rows),
                       sof_pops.size(), frames));
      for (int i = 1; i < sof_pops.size(); i++)
        if (sof_pops[i] - sof_pops[i - 1] != spacing)
          fail($sformatf("GEOMETRY %h: pix_sof pair %0d shown %0d pops after the one before, expected %0d",
                         geometry_word(pairs, rows), i, sof_pops[i] - sof_pops[i - 1], spacing));
      pops = "";
      foreach (sof_pops[i])
        pops = {pops, $sformatf(" %0d", sof_pops[i])};
      $display("GEOMETRY %h (%0d pairs, %0d rows): pix_sof pairs at pops%s", geometry_word(pairs, rows), pairs, rows,
               pops);
    endtask

    // configuration after a held reset

    // CTRL is cleared 50 to 100 ns into a core reset that then holds for 1.0 to 1.5 us, so the core
    // leaves reset with the fill port closed. In half the rounds a GEOMETRY write ahead of the
    // reset flips the parity of the transfer's request toggle.
    task core_reset_closing(bit flip);
      bit [31:0] value;
      real offset;
      real start;

      ring_write_register(REG_CTRL, 32'd1);
      if (flip)
        ring_write_register(REG_GEOMETRY, geometry_word(geometry_pairs, geometry_rows));
      start = time_ns();
      while (!vif.fill_tready) begin
        @(posedge vif.clk_core);
        if (time_ns() - start > 2.0 * CONFIG_SETTLE) begin
          fail("fill_tready still low after CTRL.CORE_EN was set");
          break;
        end
      end
      wait_configured(1'b1, 1'b0);
      wait_ns(rng.uniform(300.0, 2000.0));

      offset = rng.uniform(50.0, 100.0);
      fork
        pulse_resets(1'b1, 1'b0, 1'b0, offset + rng.uniform(1000.0, 1500.0), 0.0, 0.0);
        begin
          wait_ns(offset);
          ring_write_register(REG_CTRL, 32'd0);
          ring_read(REG_CTRL, value);
          if (value != 0)
            fail($sformatf("CTRL reads %h after it was cleared", value));
          fill_ctrl_closed = 1'b1;
        end
      join

      // fetch_edge checks the closed port at every core edge
      wait_ns(1000.0);
      wait_configured(1'b1, 1'b0);
      status_configured = 2'b11;
      status_known = 1'b1;
    endtask

    // GEOMETRY goes from one pair to a 32-pair frame 50 to 100 ns into a held pixel reset, and
    // the display pops through the release. A pixel side that took the old single-pair frame for a
    // while would count blank pops that make no whole frame, or show the frame's pairs out of place.
    task pixel_reset_regeometry(bit flip);
      real offset;

      ring_write_register(REG_GEOMETRY, geometry_word(1, 1));
      if (flip)
        ring_write_register(REG_CTRL, 32'd1);
      wait_ns(CONFIG_SETTLE);

      offset = rng.uniform(50.0, 100.0);
      fork
        pulse_resets(1'b0, 1'b1, 1'b0, 0.0, offset + rng.uniform(1000.0, 1500.0), 0.0);
        begin
          wait_ns(offset);
          ring_write_register(REG_GEOMETRY, geometry_word(32, 1));
          geometry_pairs = 32;
          geometry_rows = 1;
          for (int f = 0; f < 3; f++)
            queue_standard_frame(f);
        end
      join

      frame_pairs = geometry_pairs * geometry_rows;
      display_position = 0;
      pixel_counting = 1'b1;
      configure_unknown = 1'b1;
      pop_until_drained(100);
      wait_ns(SNAPSHOT_SETTLE);
      check_counters();
      status_configured = 2'b11;
      status_known = 1'b1;
    endtask

    task test_ctrl_after_reset();
      start_block(32, 1);
      for (int round = 0; round < 8; round++)
        core_reset_closing(round % 2 == 1);
      ring_write_register(REG_CTRL, 32'd1);
      wait_ns(CONFIG_SETTLE);
      for (int round = 0; round < 4; round++)
        pixel_reset_regeometry(round % 2 == 1);
      finish_run();
    endtask

    // BUSY while credits hold issue

    // Each end of the window is read with the display stopped, where issue waits for credits alone
    // and both counters must stand still.
    task read_stalled(string when, output bit [31:0] value[2]);
      bit [31:0] again[2];
      pop_mode = POP_OFF;
      wait_ns(SNAPSHOT_SETTLE + 200.0);
      ring_read_pair(REG_ISSUED, REG_BUSY, value);
      wait_ns(300.0);
      ring_read_pair(REG_ISSUED, REG_BUSY, again);
      if (again != value)
        fail($sformatf("counters moved %s while issue waited for credits alone: ISSUED %0d->%0d BUSY %0d->%0d", when,
                       value[0], again[0], value[1], again[1]));
    endtask

    task feed_empty_frames(real length);
      real start;
      start = time_ns();
      while (time_ns() - start < length) begin
        if (fill_queue.size() < 2 * geometry_rows * geometry_pairs / (MAX_STRIP / 2))
          queue_frame(0, 0, MAX_STRIP, 1'b0, 0, busy_warp);
        wait_ns(250.0);
      end
    endtask

    // Strips with empty windows issue at the rate that the strip overhead leaves. With a quarter of
    // the pops the credits hold issue most of the time, and BUSY must leave those cycles out, so
    // the rate over the window stays within BUSY_TOLERANCE of the credit-unlimited one.
    task test_busy_credits();
      bit [31:0] first[2];
      bit [31:0] last[2];
      longint issued;
      longint busy;
      real expected;
      real rate;
      int cycles;

      start_block(128, 4);
      credit_check = 1'b1;
      standard_warps(busy_warp, 0);
      set_warps(busy_warp, 128.0, 2.0);
      strip_fault = FAULT_EMPTY;
      queue_frame(0, 0, MAX_STRIP, 1'b0, 0, busy_warp);
      queue_frame(0, 0, MAX_STRIP, 1'b0, 0, busy_warp);
      start_popping(0, POP_ALWAYS, 100);
      wait_frame_start_delivered(1, 8000.0);

      pop_mode = POP_RANDOM;
      pop_percent = 25;
      feed_empty_frames(3000.0);
      read_stalled("at the start of the window", first);
      pop_mode = POP_RANDOM;
      feed_empty_frames(20000.0);
      read_stalled("at the end of the window", last);

      issued = longint'(last[0]) - longint'(first[0]);
      busy = longint'(last[1]) - longint'(first[1]);
      cycles = 2 * PLANES * ((MAX_STRIP / LANES + 1) / 2) + STRIP_OVERHEAD;
      expected = 1000.0 * MAX_STRIP / cycles;
      rate = busy > 0 ? 1000.0 * issued / busy : 0.0;
      $display("busy_credits: %0d pixels over %0d busy cycles, %0.1f pixels per 1000, credit-unlimited %0.1f",
               issued, busy, rate, expected);
      if (rate < expected * (1.0 - BUSY_TOLERANCE) || rate > expected * (1.0 + BUSY_TOLERANCE))
        fail($sformatf("ISSUED/BUSY %0d/%0d gives %0.1f pixels per 1000 busy cycles while credits hold issue, expected %0.1f within %0.0f%%",
                       issued, busy, rate, expected, 100.0 * BUSY_TOLERANCE));
      strip_fault = FAULT_NONE;
      pop_mode = POP_ALWAYS;
      finish_run();
    endtask

    function void check_model();
      coefficients_t h;
      coordinate_t c;
      accumulator_t a;

      h = '{1 << 20, 0, 128, 0, 1 << 20, 0, 0, 0, 1 << 24};
      c = project(h, 10, 5, 3);
      if (!(c.valid && c.iu == 13 && c.fu == 128 && c.iv == 5 && c.fv == 0))
        fail("model: unit homography with a half-texel offset");
      h = '{1 << 20, 0, 0, 0, 1 << 20, 0, 0, 0, 3 << 23};
      c = project(h, 30, 0, 0);
      if (!(c.valid && c.iu == 19 && c.fu == 255))
        fail("model: quad reciprocal at w' = 1.5");
      h[8] = (1 << 23) - 1;
      c = project(h, 0, 0, 0);
      if (c.valid)
        fail("model: w' just below 0.5 must be invalid");
      if (filter_channel(100, 200, 0, 255, 64, 128) != 94)
        fail("model: bilinear filter");
      a = over(over_start(), {8'd200, 8'd0, 8'd50, 8'd100});
      a = over(a, {8'd255, 8'd0, 8'd0, 8'd255});
      if (output_pixel(a) != {10'd619, 10'd200, 10'd0} || a.transmittance != 0)
        fail("model: over operator and RGB10 rounding");
    endfunction

    // a run may chain tests, each on a block that it resets itself, so everything a test leaves
    // behind is cleared here
    function void clear_state();
      checks_armed = 1'b0;
      fill_queue.delete();
      stream.delete();
      cumulative_pixels.delete();
      frame_completed.delete();
      ring_tx.delete();
      ring_results.delete();
      ring_pass_times.delete();
      expect_outside = 0;
      expect_replays = 0;
      expect_fill_errors = 0;
      expect_strips = 0;
      expect_issued = 0;
      expect_underruns = 0;
      expect_dropped = 0;
      dropped_uncertain = 0;
      total_outside = 0;
      total_replays = 0;
      total_fill_errors = 0;
      total_underruns = 0;
      total_dropped = 0;
      pairs_checked = 0;
      worst_error = 0.0;
      worst_error_beyond = 0.0;
      beyond_envelope = 1'b0;
      display_position = 0;
      frame_pairs = 1;
      pixel_counting = 1'b0;
      blank_since_delivery = 1'b0;
      last_delivered_frame = -1;
      delivered_since_start = 0;
      display_pops = 0;
      sof_pops.delete();
      credit_check = 1'b0;
      geometry_change = 1'b0;
      geometry_change_pops = 0;
      configure_unknown = 1'b0;
      underruns_unsure = 0;
      underruns_frame = 0;
      keep_stream = 1'b0;
      plan_serial = 0;
      plan_frame = -1;
      plan_position = 0;
      pending_new = 1'b0;
      plan_homography_known = 1'b0;
      image_id = rng.range(0, 1000);
      fault_percent = 0;
      error_percent = 0;
      error_every_strip = 1'b0;
      next_error_kind = 0;
      no_position_frame = -1;
      strip_fault = FAULT_NONE;
      window_margin = '{default: 0};
      homography_delay = 0;
      expect_delivery = 1'b0;
      fill_generation = 0;
      fill_gap_percent = 0;
      fill_ctrl_closed = 1'b1;
      core_release_edges = 0;
      strips_accepted = 0;
      descriptors_accepted = 0;
      last_fill_accept = 0.0;
      offered.generation = -1;
      offered_holds = 0;
      held_beats = '{default: 0};
      beats_accepted = 0;
      prompt_check = 1'b0;
      pop_mode = POP_OFF;
      pop_percent = 100;
      pop_until_empty = 1'b0;
      pop_hold = 1'b0;
      pop_probe = 1'b0;
      probe_time = 0.0;
      last_pix_edge = 0.0;
      ring_expected = '{1'b0, 32'd0, 32'd0, 0};
      ring_in_tag = 0;
      ring_header_next = 1'b1;
      ring_served = 1'b0;
      ring_release_edges = 0;
      ring_done_tag = 0;
      ring_tag_counter = 0;
      ring_last_pass = 0.0;
      ring_resets = 0;
      reset_start = 0.0;
      reset_release = 0.0;
      reset_held = 1'b0;
      pop_time.delete();
      pop_count.delete();
      watch_reading = 1'b0;
      watch_tags.delete();
      watch_index.delete();
      aim_wanted = 1'b0;
      busy_offset_low = -UNBOUNDED;
      busy_offset_high = UNBOUNDED;
      first_read_tag = 0;
      ctrl_value = '0;
      geometry_value = GEOMETRY_RESET;
      status_known = 1'b0;
      status_configured = 2'b00;
    endfunction

    function void split_names(string list, ref string names[$]);
      int from;
      names.delete();
      from = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          names.push_back(list.substr(from, i - 1));
          from = i + 1;
        end
    endfunction

    task run();
      string tests[$];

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
      checks_armed = 1'b0;
      seed = 1;
      test_name = "workload";
      void'($value$plusargs("seed=%d", seed));
      core_period = 1.0;
      void'($value$plusargs("period_ns=%f", core_period));
      pix_period = PIX_PERIOD;
      void'($value$plusargs("pix_period_ns=%f", pix_period));
      void'($value$plusargs("test=%s", test_name));
      split_names(test_name, tests);
      test_name = tests[0];
      rng = new(longint'(seed) * 7919 + longint'(test_name.len()) * 104729 + longint'(test_name.getc(0)));
      vif.ring_node_id = 4'(rng.range(1, 14));

      clear_state();

      fork
        run_fetch();
        run_display();
        run_ring();
        forever begin
          #(1000.0);
          if (time_ns() - test_start > WATCHDOG_NS) begin
            $display("BENCH FAIL watchdog expired in test %s", test_name);
            $finish;
          end
        end
      join_none

      check_model();
      foreach (tests[i]) begin
        if (i > 0)
          clear_state();
        test_name = tests[i];
        test_start = time_ns();
        case (test_name)
          "workload": test_workload();
          "random": test_random();
          "replays": test_replays();
          "homography": test_homography();
          "reset_core": test_reset_core();
          "reset_pix": test_reset_pix();
          "reset_ring": test_reset_ring();
          "reset_mixed": test_reset_mixed();
          "underrun": test_underrun();
          "ring": test_ring();
          "held_beats": test_held_beats();
          "pix_reset_credits": test_pix_reset_credits();
          "geometry_shrink": test_geometry_shrink();
          "geometry_zero": test_geometry_zero();
          "ctrl_after_reset": test_ctrl_after_reset();
          "busy_credits": test_busy_credits();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
      end

      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL with %0d errors", errors);
      $finish;
    endtask

    function new(virtual mpc_if vif);
      this.vif = vif;
    endfunction

  endclass

endpackage
