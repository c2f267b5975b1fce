module mpc_pack_unit #(
  parameter int LANES = 4,
  parameter int RANDOM_CASES = 1000,
  parameter int unsigned SEED = 32'h1234_5678
) (
  input  logic clk,
  output logic done,
  output int drop_errors,
  output int discard_errors,
  output int drop_pairs,
  output int discard_pulses,
  output int late_drops,
  output int split_pairs
);

  localparam int LATENCY = mpc_pkg::LANE_LATENCY;
  localparam logic GROUP_B = 1'b1;
  localparam int DROP = 0;
  localparam int DISCARD = 1;

  // A group reaches lane_valid 17 cycles after its start. Its later planes
  // queue behind its partner's start, so it also comes at least 16 cycles after
  // that. The next pair may start once both have issued plane 3.
  localparam int START_TO_ARRIVAL = 17;
  localparam int FOLLOW_TO_ARRIVAL = 16;
  localparam int PAIR_SPACING = 10;

  // A pair that was ready this close to a flush can be lost in the pack's
  // drain, so only pairs ready earlier must reach wr_valid.
  localparam int MARGIN = 10;
  localparam int MESSAGES = 6;

  logic rst_n;
  logic flush;
  logic group_start;
  logic start_group;
  logic op_valid;
  logic op_group;
  logic [1:0] op_plane;
  logic op_sof;
  logic op_eol;
  logic op_last_pair;
  logic lane_valid;
  logic lane_group;
  logic [LANES-1:0][35:0] lane_color;
  logic wr_valid;
  logic [61:0] wr_data;
  logic pixel_discard;

  mpc_pack #(.LANES(LANES)) pack (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .group_start(group_start),
    .start_group(start_group),
    .op_valid(op_valid),
    .op_group(op_group),
    .op_plane(op_plane),
    .op_sof(op_sof),
    .op_eol(op_eol),
    .op_last_pair(op_last_pair),
    .lane_valid(lane_valid),
    .lane_group(lane_group),
    .lane_color(lane_color),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .pixel_discard(pixel_discard)
  );

  typedef struct {
    bit letter;
    int pair;
    bit sof;
    bit eol;
    bit last;
    int wait_cycles;
    int replay;
    bit leads;
    int flush_gap;
    int flush_length;
    int start;
    int arrival;
    int id;
  } group_t;

  typedef struct {
    int epoch;
    bit discard;
    logic [61:0] data;
    int ready;
  } expect_t;

  group_t groups[$];
  int flush_from[$];
  int flush_to[$];
  expect_t expected[$];
  int start_at[int];
  int arrive_at[int];
  int flags_at[int];
  int last_cycle;
  int next_id;
  int pair_count;
  int errors[2];
  int pairs_checked[2];
  int pulses_seen[2];

  // random numbers
  int unsigned state = SEED;

  function automatic int unsigned random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic void fail(int test, string message);
    string title;
    title = (test == DROP) ? "drop by letter" : "pixel discard";
    if (errors[test] < MESSAGES) begin
      $display("ERROR: lanes %0d %s: %s", LANES, title, message);
    end
    errors[test]++;
  endfunction

  // pixels carry their group and lane, so every pair names its source
  function automatic logic [29:0] pixel(int id, int lane);
    return {10'(id), 10'(id >> 10), 10'(lane)};
  endfunction

  // each channel is the pixel's 10-bit value times four, which rounds back to it exactly
  function automatic logic [35:0] color(int id, int lane);
    logic [29:0] value;
    value = pixel(id, lane);
    return {value[29:20], 2'b00, value[19:10], 2'b00, value[9:0], 2'b00};
  endfunction

  function automatic string describe(logic [61:0] data);
    return $sformatf("group %0d lane %0d, group %0d lane %0d, eol %b sof %b",
                     int'(data[29:20]) + 1024 * int'(data[19:10]), int'(data[9:0]),
                     int'(data[59:50]) + 1024 * int'(data[49:40]), int'(data[39:30]), data[61], data[60]);
  endfunction

  // stream
  function automatic void clear();
    groups.delete();
    flush_from.delete();
    flush_to.delete();
    expected.delete();
    start_at.delete();
    arrive_at.delete();
    flags_at.delete();
    pair_count = 0;
  endfunction

  // a strip of count groups, with a lone A at the end of an odd strip
  function automatic void add_strip(int count, bit frame_start, bit row_end);
    group_t group;
    for (int i = 0; i < count; i++) begin
      group = '{default: 0};
      group.letter = i[0];
      group.pair = pair_count + i / 2;
      group.sof = frame_start && i == 0;
      group.eol = row_end && i == count - 1;
      group.last = i == count - 1;
      group.id = next_id++;
      groups.push_back(group);
    end
    pair_count += (count + 1) / 2;
  endfunction

  // a frame of one row of two groups ends every case with no pixel held
  function automatic void add_closing_frame();
    add_strip(2, 1'b1, 1'b1);
    groups[groups.size() - 2].wait_cycles = 60;
  endfunction

  // timing
  function automatic bit flushed(int cycle);
    foreach (flush_from[w]) begin
      if (cycle >= flush_from[w] && cycle <= flush_to[w]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A starts in even cycles and B in odd ones, and no group starts while the
  // flush is high, since credit_ok is low then.
  function automatic int slot(int from, bit letter);
    int cycle;
    cycle = from;
    while (cycle % 2 != int'(letter) || flushed(cycle)) begin
      cycle++;
    end
    return cycle;
  endfunction

  function automatic void place_flush(int from, int length);
    int first;
    first = from;
    if (flush_to.size() > 0 && first <= flush_to[flush_to.size() - 1] + 1) begin
      first = flush_to[flush_to.size() - 1] + 2;
    end
    flush_from.push_back(first);
    flush_to.push_back(first + length - 1);
  endfunction

  function automatic void schedule();
    int cursor;
    int index;
    int lead;
    int follow;
    bit has_b;
    cursor = 4;
    index = 0;
    while (index < groups.size()) begin
      has_b = index + 1 < groups.size() && groups[index + 1].pair == groups[index].pair;
      lead = (has_b && groups[index + 1].leads) ? index + 1 : index;
      follow = !has_b ? -1 : (lead == index) ? index + 1 : index;

      groups[lead].start = slot(cursor + groups[lead].wait_cycles, groups[lead].letter);
      if (groups[lead].flush_gap > 0) begin
        place_flush(groups[lead].start + groups[lead].flush_gap, groups[lead].flush_length);
      end
      groups[lead].arrival = groups[lead].start + START_TO_ARRIVAL + groups[lead].replay;
      cursor = groups[lead].arrival - PAIR_SPACING;

      if (follow >= 0) begin
        groups[follow].start = slot(groups[lead].start + 1 + groups[follow].wait_cycles, groups[follow].letter);
        if (groups[follow].flush_gap > 0) begin
          place_flush(groups[follow].start + groups[follow].flush_gap, groups[follow].flush_length);
        end
        if (groups[follow].start + FOLLOW_TO_ARRIVAL + groups[lead].replay > groups[lead].arrival) begin
          groups[lead].arrival = groups[follow].start + FOLLOW_TO_ARRIVAL + groups[lead].replay;
        end
        groups[follow].arrival = groups[follow].start + START_TO_ARRIVAL + groups[follow].replay;
        cursor = ((groups[lead].arrival > groups[follow].arrival) ? groups[lead].arrival : groups[follow].arrival)
                 - PAIR_SPACING;
      end

      index += has_b ? 2 : 1;
    end

    last_cycle = 0;
    foreach (groups[g]) begin
      if (start_at.exists(groups[g].start) || arrive_at.exists(groups[g].arrival)) begin
        fail(DROP, $sformatf("two groups share a start or arrival cycle at group %0d", g));
      end
      start_at[groups[g].start] = g;
      arrive_at[groups[g].arrival] = g;
      flags_at[groups[g].arrival - LATENCY] = g;
      if (groups[g].arrival > last_cycle) begin
        last_cycle = groups[g].arrival;
      end
    end
    foreach (flush_to[w]) begin
      if (flush_to[w] > last_cycle) begin
        last_cycle = flush_to[w];
      end
    end
  endfunction

  // reference
  function automatic bit dropped(int g);
    foreach (flush_from[w]) begin
      if (groups[g].start <= flush_to[w] && groups[g].arrival >= flush_from[w]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int epoch_of(int g);
    int epoch;
    epoch = 0;
    foreach (flush_from[w]) begin
      if (flush_from[w] <= groups[g].arrival) begin
        epoch++;
      end
    end
    return epoch;
  endfunction

  // Kept groups of one epoch form pairs in issue order, A before B. A frame's
  // first pixel starts a pair and discards a pixel left waiting.
  function automatic void predict();
    bit waiting;
    bit waiting_first;
    bit waiting_last;
    logic [29:0] waiting_pixel;
    bit first;
    bit row_last;
    int ready;
    expect_t entry;

    for (int epoch = 0; epoch <= flush_from.size(); epoch++) begin
      waiting = 1'b0;
      foreach (groups[g]) begin
        if (dropped(g) || epoch_of(g) != epoch) begin
          continue;
        end
        ready = groups[g].arrival;
        if (groups[g].letter == GROUP_B && groups[g - 1].arrival > ready) begin
          ready = groups[g - 1].arrival;
        end
        for (int l = 0; l < LANES; l++) begin
          first = groups[g].sof && l == 0;
          row_last = groups[g].eol && l == LANES - 1;
          entry = '{epoch: epoch, discard: 1'b0, data: '0, ready: ready};
          if (first && waiting) begin
            entry.discard = 1'b1;
            expected.push_back(entry);
            entry.discard = 1'b0;
            waiting = 1'b0;
          end
          if (waiting) begin
            entry.data = {waiting_last || row_last, waiting_first, pixel(groups[g].id, l), waiting_pixel};
            expected.push_back(entry);
            waiting = 1'b0;
          end else begin
            waiting = 1'b1;
            waiting_first = first;
            waiting_last = row_last;
            waiting_pixel = pixel(groups[g].id, l);
          end
        end
      end
    end
  endfunction

  // groups dropped after their flush ended, and pairs that kept one group of two
  function automatic void count_cases();
    foreach (groups[g]) begin
      if (dropped(g) && epoch_of(g) > 0 && groups[g].arrival > flush_to[epoch_of(g) - 1]) begin
        late_drops++;
      end
      if (groups[g].letter == GROUP_B && dropped(g) != dropped(g - 1)) begin
        split_pairs++;
      end
    end
  endfunction

  function automatic int expected_discards(int epoch);
    int count;
    count = 0;
    foreach (expected[i]) begin
      if (expected[i].epoch == epoch && expected[i].discard) begin
        count++;
      end
    end
    return count;
  endfunction

  // run
  task automatic idle();
    flush = 1'b0;
    group_start = 1'b0;
    start_group = 1'b0;
    op_valid = 1'b0;
    op_group = 1'b0;
    op_plane = 2'd0;
    op_sof = 1'b0;
    op_eol = 1'b0;
    op_last_pair = 1'b0;
    lane_valid = 1'b0;
    lane_group = 1'b0;
    lane_color = '0;
  endtask

  // Inputs change a tenth of a cycle after the edge. Outside their own cycle the
  // flags, group and colours carry noise, since the crossbar holds its flags
  // between planes and only the aligned tap counts.
  task automatic drive(int cycle);
    int g;
    flush = flushed(cycle);

    group_start = start_at.exists(cycle);
    start_group = start_at.exists(cycle) ? groups[start_at[cycle]].letter : 1'(below(2));

    if (flags_at.exists(cycle)) begin
      g = flags_at[cycle];
      op_valid = 1'b1;
      op_group = groups[g].letter;
      op_plane = 2'd3;
      op_sof = groups[g].sof;
      op_eol = groups[g].eol;
      op_last_pair = groups[g].last;
    end else begin
      op_valid = 1'(below(2));
      op_group = 1'(below(2));
      op_plane = 2'(below(4));
      op_sof = 1'(below(2));
      op_eol = 1'(below(2));
      op_last_pair = 1'(below(2));
    end

    if (arrive_at.exists(cycle)) begin
      g = arrive_at[cycle];
      lane_valid = 1'b1;
      lane_group = groups[g].letter;
      for (int l = 0; l < LANES; l++) begin
        lane_color[l] = color(groups[g].id, l);
      end
    end else begin
      lane_valid = 1'b0;
      lane_group = 1'(below(2));
      for (int l = 0; l < LANES; l++) begin
        lane_color[l] = 36'(random_word());
      end
    end
  endtask

  task automatic run_case(int test, string name, int discards_due);
    int epoch;
    bit flush_before;
    int started;
    int written;
    int discarded;
    int pulses;

    schedule();
    predict();
    count_cases();
    if (discards_due >= 0 && expected_discards(flush_from.size()) != discards_due) begin
      fail(test, $sformatf("%s: the stream holds %0d discards after the last flush, the case needs %0d", name,
                           expected_discards(flush_from.size()), discards_due));
    end

    @(posedge clk);
    #0.1;
    idle();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    epoch = 0;
    flush_before = 1'b0;
    started = 0;
    written = 0;
    discarded = 0;
    pulses = 0;
    for (int cycle = 0; cycle <= last_cycle + 3 * MARGIN; cycle++) begin
      drive(cycle);
      #0.3;

      if (flush && !flush_before) begin
        while (expected.size() > 0 && expected[0].epoch == epoch) begin
          if (expected[0].ready < cycle - MARGIN) begin
            fail(test, $sformatf("%s: %s ready at cycle %0d was not written before the flush at %0d", name,
                                 expected[0].discard ? "discard" : "pair", expected[0].ready, cycle));
          end
          void'(expected.pop_front());
        end
        epoch++;
      end
      flush_before = flush;

      if (flush) begin
        started = 0;
        written = 0;
        discarded = 0;
      end else if (group_start) begin
        started += LANES;
      end

      // the fifo takes no pair while the flush is high
      if (wr_valid && !flush) begin
        written++;
        pairs_checked[test]++;
        if (expected.size() > 0 && expected[0].epoch == epoch && expected[0].discard) begin
          fail(test, $sformatf("%s: cycle %0d: pair (%s) came with no pixel_discard ahead of it", name, cycle,
                               describe(wr_data)));
          void'(expected.pop_front());
        end
        if (expected.size() == 0 || expected[0].epoch != epoch || expected[0].discard) begin
          fail(test, $sformatf("%s: cycle %0d: pair (%s) not expected", name, cycle, describe(wr_data)));
        end else begin
          if (wr_data != expected[0].data) begin
            fail(test, $sformatf("%s: cycle %0d: pair (%s), expected (%s)", name, cycle, describe(wr_data),
                                 describe(expected[0].data)));
          end
          void'(expected.pop_front());
        end
      end

      if (pixel_discard) begin
        discarded++;
        pulses++;
        if (flush) begin
          fail(test, $sformatf("%s: cycle %0d: pixel_discard during the flush", name, cycle));
        end else if (expected.size() == 0 || expected[0].epoch != epoch || !expected[0].discard) begin
          fail(test, $sformatf("%s: cycle %0d: pixel_discard not expected", name, cycle));
        end else begin
          void'(expected.pop_front());
        end
      end

      @(posedge clk);
      #0.1;
    end

    if (expected.size() > 0) begin
      fail(test, $sformatf("%s: %0d pairs or discards never came, the first ready at cycle %0d", name, expected.size(),
                           expected[0].ready));
    end
    if (started != 2 * written + discarded) begin
      fail(test, $sformatf("%s: %0d pixels started after the last flush, %0d pairs written and %0d discarded", name,
                           started, written, discarded));
    end
    if (discards_due >= 0 && pulses != discards_due) begin
      fail(test, $sformatf("%s: pixel_discard pulsed %0d times, expected %0d", name, pulses, discards_due));
    end
    pulses_seen[test] += pulses;
  endtask

  // cases
  function automatic void check_setup(int test, string name, bit condition);
    if (!condition) begin
      fail(test, $sformatf("%s: the schedule does not give the intended order", name));
    end
  endfunction

  // pair 1 of a row of four pairs loses one group to a flush
  task automatic split_pair(string name, bit b_leads, int lead_replay);
    int lead;
    int follow;
    clear();
    add_strip(8, 1'b1, 1'b1);
    add_closing_frame();
    lead = b_leads ? 3 : 2;
    follow = b_leads ? 2 : 3;
    groups[3].leads = b_leads;
    groups[lead].flush_gap = 2;
    groups[lead].flush_length = 8;
    groups[lead].replay = lead_replay;
    groups[follow].wait_cycles = 3;
    run_case(DROP, name, -1);
    check_setup(DROP, name, flush_from.size() == 1 && dropped(lead) && !dropped(follow) && !dropped(4)
                && (groups[lead].arrival < groups[follow].arrival) == (lead_replay == 0));
  endtask

  task automatic directed_drops();
    string name;

    split_pair("A before the flush, B after and first to arrive", 1'b0, 6);
    split_pair("A before the flush, B after, A first to arrive", 1'b0, 0);
    split_pair("B before the flush, A after and first to arrive", 1'b1, 4);
    split_pair("B before the flush, A after, B first to arrive", 1'b1, 0);

    // B starts between two flushes and arrives after the second
    name = "two flushes with three cycles between them";
    clear();
    add_strip(8, 1'b1, 1'b1);
    add_closing_frame();
    groups[2].flush_gap = 2;
    groups[2].flush_length = 6;
    groups[2].replay = 6;
    groups[3].wait_cycles = 3;
    groups[3].flush_gap = 2;
    groups[3].flush_length = 5;
    run_case(DROP, name, -1);
    check_setup(DROP, name, flush_from.size() == 2 && flush_from[1] - flush_to[0] == 4
                && dropped(2) && dropped(3) && !dropped(4) && !dropped(5));

    // B arrives between two flushes, and the next pair straddles the second
    name = "two flushes with a pair kept between them";
    clear();
    add_strip(10, 1'b1, 1'b1);
    add_closing_frame();
    groups[2].flush_gap = 2;
    groups[2].flush_length = 6;
    groups[3].wait_cycles = 3;
    groups[3].flush_gap = 30;
    groups[3].flush_length = 4;
    run_case(DROP, name, -1);
    check_setup(DROP, name, flush_from.size() == 2 && dropped(2) && !dropped(3) && !dropped(4));
  endtask

  task automatic random_drops();
    int frames;
    int rows;
    int total;
    int first_strip;
    for (int n = 0; n < RANDOM_CASES; n++) begin
      clear();
      frames = 1 + below(3);
      for (int f = 0; f < frames; f++) begin
        rows = 1 + below(3);
        for (int r = 0; r < rows; r++) begin
          total = 1 + below(8);
          if (LANES % 2 == 1 && total % 2 == 1) begin
            total++;
          end
          first_strip = (total > 1 && below(3) == 0) ? 1 + below(total - 1) : total;
          add_strip(first_strip, r == 0 && (f > 0 || below(4) != 0), first_strip == total);
          if (first_strip < total) begin
            add_strip(total - first_strip, 1'b0, 1'b1);
          end
        end
      end
      foreach (groups[g]) begin
        groups[g].wait_cycles = below(10) < 7 ? 0 : below(4) == 0 ? 20 + below(20) : 1 + below(12);
        groups[g].replay = below(4) == 0 ? 2 * (1 + below(5)) : 0;
        groups[g].leads = groups[g].letter == GROUP_B && below(8) == 0;
        if (below(100) < 8) begin
          groups[g].flush_gap = 1 + below(24);
          groups[g].flush_length = 2 + below(15);
        end
      end
      add_closing_frame();
      run_case(DROP, $sformatf("random case %0d", n), -1);
    end
  endtask

  // Frame 0 has three rows of six groups. A flush drops groups 0 to 2 of row 1,
  // so the kept part starts at pixel 3*LANES of the row, and at LANES 5 the
  // frame ends with one pixel held for frame 1's first group.
  task automatic frame_discard(string name, int strip, int flush_group, bit late_sof);
    int first_kept;
    clear();
    for (int r = 0; r < 3; r++) begin
      for (int s = 0; s < 6 / strip; s++) begin
        add_strip(strip, r == 0 && s == 0, s == 6 / strip - 1);
      end
    end
    add_closing_frame();
    if (late_sof) begin
      groups[groups.size() - 2].replay = 6;
    end
    groups[flush_group].flush_gap = 2;
    groups[flush_group].flush_length = 8;
    groups[flush_group + 1].wait_cycles = 3;
    run_case(DISCARD, name, LANES % 2);
    first_kept = -1;
    foreach (groups[g]) begin
      if (first_kept < 0 && !dropped(g) && epoch_of(g) == 1) begin
        first_kept = g;
      end
    end
    check_setup(DISCARD, name, flush_from.size() == 1 && first_kept == 9);
  endtask

  task automatic directed_discards();
    frame_discard("first kept group at pixel 3*LANES of its row", 6, 8, 1'b0);
    frame_discard("next frame's A arrives after its B", 6, 8, 1'b1);
    frame_discard("strips of three groups, first kept group an A", 3, 8, 1'b0);
  endtask

  // +seed=N gives other random cases
  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      state = SEED ^ (seed * 32'h9E37_79B9);
    end
    done = 1'b0;
    next_id = 1;
    errors = '{0, 0};
    pairs_checked = '{0, 0};
    pulses_seen = '{0, 0};
    late_drops = 0;
    split_pairs = 0;
    idle();
    rst_n = 1'b0;

    directed_drops();
    random_drops();
    directed_discards();

    drop_errors = errors[DROP];
    discard_errors = errors[DISCARD];
    drop_pairs = pairs_checked[DROP];
    discard_pulses = pulses_seen[DISCARD];
    done = 1'b1;
  end

endmodule
