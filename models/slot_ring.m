const
  SLOTS : 4;
  MAX_ROWS : 2;
  WORDS : 2;
  BANKS : 4;
  QUEUE_DEPTH : 2;
  ENTRIES : 3;
  MAX_GROUPS : 2;
  TAGS : 4;
  VERSIONS : 3;

type
  slot_t : 0..SLOTS-1;
  row_t : 0..MAX_ROWS-1;
  rows_t : 1..MAX_ROWS;
  word_t : 0..WORDS-1;
  bank_t : 0..BANKS-1;
  depth_t : 0..QUEUE_DEPTH;
  entry_t : 0..ENTRIES-1;
  groups_t : 1..MAX_GROUPS;
  tag_t : 0..TAGS-1;
  version_t : 0..VERSIONS-1;
  row_mask_t : array[row_t] of boolean;

  kind_t : enum { DESCRIPTOR, HOMOGRAPHY, TEXEL };

  beat_t : record
    kind : kind_t;
    last : boolean;
    rows : rows_t;
    groups : groups_t;
    new_homography : boolean;
    beats : 0..MAX_ROWS;
    homography : version_t;
    row : row_t;
    strip : tag_t;
    sent : row_mask_t;
    in_force : version_t;
  end;

  fetch_phase_t : enum { SEND_DESCRIPTOR, SEND_HOMOGRAPHY, SEND_TEXELS };
  expect_t : enum { EXPECT_DESCRIPTOR, EXPECT_HOMOGRAPHY, EXPECT_TEXEL };
  entry_state_t : enum { FREE, FILLING, FILLED, READY };

  entry_rec_t : record
    state : entry_state_t;
    base : slot_t;
    rows : rows_t;
    groups : groups_t;
    homography : version_t;
    beats_left : 0..MAX_ROWS;
    queued : 0..MAX_ROWS*WORDS;
    strip : tag_t;
    sent : row_mask_t;
    in_force : version_t;
  end;

  queued_word_t : record
    slot : slot_t;
    word : word_t;
    data : tag_t;
    entry : entry_t;
  end;

  write_queue_t : record
    count : depth_t;
    item : array[0..QUEUE_DEPTH-1] of queued_word_t;
  end;

  group_t : enum { GROUP_A, GROUP_B };
  group_state_t : enum { NEED, READING, DONE };

  group_rec_t : record
    state : group_state_t;
    entry : entry_t;
  end;

var
  fetch_phase : fetch_phase_t;
  fetch_strip : tag_t;
  fetch_first : boolean;
  fetch_todo : row_mask_t;
  fill_valid : boolean;
  fill : beat_t;

  expect : expect_t;
  entries : array[entry_t] of entry_rec_t;
  tail : entry_t;
  filling : entry_t;
  head : entry_t;
  next_base : slot_t;
  arrived : array[slot_t] of boolean;
  memory : array[slot_t] of array[word_t] of tag_t;
  write_queue : array[bank_t] of write_queue_t;

  seen : array[entry_t] of boolean;
  handed : array[entry_t] of 0..MAX_GROUPS;
  finished : array[entry_t] of 0..MAX_GROUPS;
  cursor : entry_t;
  release_next : entry_t;
  pair : array[group_t] of group_rec_t;

function next_entry(e : entry_t) : entry_t;
begin
  return (e + 1) % ENTRIES;
end;

function previous_entry(e : entry_t) : entry_t;
begin
  return (e + ENTRIES - 1) % ENTRIES;
end;

function bank_of(slot : slot_t; word : word_t) : bank_t;
begin
  return word * 2 + slot % 2;
end;

function slot_of(base : slot_t; row : row_t) : slot_t;
begin
  return (base + row) % SLOTS;
end;

function owns(e : entry_t; slot : slot_t) : boolean;
begin
  if entries[e].state = FREE then
    return false;
  end;
  return (slot + SLOTS - entries[e].base) % SLOTS < entries[e].rows;
end;

function rows_sent(sent : row_mask_t) : 0..MAX_ROWS;
var
  n : 0..MAX_ROWS;
begin
  n := 0;
  for r : row_t do
    if sent[r] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure enqueue(b : bank_t; slot : slot_t; word : word_t; data : tag_t; e : entry_t);
var
  n : depth_t;
begin
  n := write_queue[b].count;
  assert n < QUEUE_DEPTH "write queue overflow";
  write_queue[b].item[n].slot := slot;
  write_queue[b].item[n].word := word;
  write_queue[b].item[n].data := data;
  write_queue[b].item[n].entry := e;
  write_queue[b].count := n + 1;
end;

procedure gather_receives_strip_ready(e : entry_t);
begin
  if seen[e] then
    error "strip_ready for a strip already being gathered";
  end;
  seen[e] := true;
end;

-- strip_ready covers the head and the strip behind it; the third entry is
-- reported once a release makes it the strip behind the head
procedure raise_ready_when_written(e : entry_t);
begin
  if entries[e].state = FILLED & entries[e].queued = 0
     & (e = head | e = next_entry(head)) then
    entries[e].state := READY;
    gather_receives_strip_ready(e);
  end;
end;

procedure end_of_beat(e : entry_t; last : boolean);
begin
  if entries[e].beats_left > 0 then
    expect := EXPECT_TEXEL;
  else
    expect := EXPECT_DESCRIPTOR;
    entries[e].state := FILLED;
  end;
  if last != (expect = EXPECT_DESCRIPTOR) then
    error "fill_tlast disagrees with the strip's last beat";
  end;
  raise_ready_when_written(e);
end;

-- Slots count from the oldest live strip's base, or from the next strip's
-- base while the queue is empty, so the ring turns at each release. Banks
-- of the two slot parities trade places when it turns by an odd count.
procedure turn_ring(k : slot_t);
var
  arrived_was : array[slot_t] of boolean;
  memory_was : array[slot_t] of array[word_t] of tag_t;
  queue_was : array[bank_t] of write_queue_t;
begin
  if k != 0 then
    arrived_was := arrived;
    memory_was := memory;
    queue_was := write_queue;
    for s : slot_t do
      arrived[s] := arrived_was[(s + k) % SLOTS];
      memory[s] := memory_was[(s + k) % SLOTS];
    end;
    for w : word_t do
      for p : 0..1 do
        write_queue[w * 2 + p] := queue_was[w * 2 + (p + k) % 2];
      end;
    end;
    for b : bank_t do
      for i : 0..QUEUE_DEPTH-1 do
        if i < write_queue[b].count then
          write_queue[b].item[i].slot := (write_queue[b].item[i].slot + SLOTS - k) % SLOTS;
        end;
      end;
    end;
    for e : entry_t do
      if entries[e].state != FREE then
        entries[e].base := (entries[e].base + SLOTS - k) % SLOTS;
      end;
    end;
    next_base := (next_base + SLOTS - k) % SLOTS;
  end;
end;

procedure loader_receives_release(e : entry_t);
var
  version : version_t;
begin
  if e != head | entries[e].state != READY then
    error "release of a strip that is not the oldest gathered one";
  end;

  for s : slot_t do
    if owns(e, s) then
      arrived[s] := false;
      undefine memory[s];
    end;
  end;

  -- the entry of the newest strip keeps its homographies, which the next
  -- descriptor without homography beats copies
  version := entries[e].homography;
  undefine entries[e];
  entries[e].state := FREE;
  if e = previous_entry(tail) then
    entries[e].homography := version;
  end;
  head := next_entry(e);
  if entries[head].state != FREE then
    turn_ring(entries[head].base);
  else
    turn_ring(next_base);
  end;
  raise_ready_when_written(next_entry(head));
end;

-- a strip that finishes ahead of an older one waits for it
procedure release_in_order();
begin
  for i : entry_t do
    if seen[release_next] & finished[release_next] = entries[release_next].groups then
      seen[release_next] := false;
      handed[release_next] := 0;
      finished[release_next] := 0;
      loader_receives_release(release_next);
      release_next := next_entry(release_next);
    end;
  end;
end;

-- a third strip is taken only while the two queued strips hold at most
-- half the ring; a strip holds at most half, so three never share a slot
function room_for_third_strip() : boolean;
var
  live : 0..ENTRIES;
  rows : 0..ENTRIES*MAX_ROWS;
begin
  live := 0;
  rows := 0;
  for e : entry_t do
    if entries[e].state != FREE then
      live := live + 1;
      rows := rows + entries[e].rows;
    end;
  end;
  return live < 2 | rows <= SLOTS / 2;
end;

-- Strip identities count from the strip the gather takes next, and
-- homography sets by age from the newest one the fetch engine announced,
-- both modulo. Only equality of two identities or two sets is checked, so
-- counting from there merges states that differ only in a common offset.
procedure renumber_strips();
begin
  fetch_strip := (fetch_strip + TAGS - 1) % TAGS;
  if fill_valid & fill.kind != HOMOGRAPHY then
    fill.strip := (fill.strip + TAGS - 1) % TAGS;
  end;
  for e : entry_t do
    if entries[e].state != FREE then
      entries[e].strip := (entries[e].strip + TAGS - 1) % TAGS;
    end;
  end;
  for s : slot_t do
    for w : word_t do
      if !isundefined(memory[s][w]) then
        memory[s][w] := (memory[s][w] + TAGS - 1) % TAGS;
      end;
    end;
  end;
  for b : bank_t do
    for i : 0..QUEUE_DEPTH-1 do
      if i < write_queue[b].count then
        write_queue[b].item[i].data := (write_queue[b].item[i].data + TAGS - 1) % TAGS;
      end;
    end;
  end;
end;

procedure age_homographies();
begin
  for e : entry_t do
    if !isundefined(entries[e].homography) then
      entries[e].homography := (entries[e].homography + 1) % VERSIONS;
    end;
    if !isundefined(entries[e].in_force) then
      entries[e].in_force := (entries[e].in_force + 1) % VERSIONS;
    end;
  end;
end;

startstate "reset"
begin
  fetch_phase := SEND_DESCRIPTOR;
  fetch_strip := 0;
  fetch_first := true;
  for r : row_t do
    fetch_todo[r] := false;
  end;
  fill_valid := false;
  undefine fill;

  expect := EXPECT_DESCRIPTOR;
  for e : entry_t do
    undefine entries[e];
    entries[e].state := FREE;
  end;
  tail := 0;
  filling := 0;
  head := 0;
  next_base := 0;
  for s : slot_t do
    arrived[s] := false;
    undefine memory[s];
  end;
  for b : bank_t do
    undefine write_queue[b];
    write_queue[b].count := 0;
  end;

  for e : entry_t do
    seen[e] := false;
    handed[e] := 0;
    finished[e] := 0;
  end;
  cursor := 0;
  release_next := 0;
  for g : group_t do
    undefine pair[g];
    pair[g].state := NEED;
  end;
end;

-- fetch engine

ruleset rows : rows_t; group_count : groups_t; new_homography : boolean; send0 : boolean; send1 : boolean do
  rule "fetch sends a descriptor"
    !fill_valid & fetch_phase = SEND_DESCRIPTOR
    & (rows = 1 -> !send1)
    & (fetch_first -> new_homography)
    & (rows = 2 -> send0 = send1)
  ==>
  var
    sent : row_mask_t;
  begin
    sent[0] := send0;
    sent[1] := send1;
    if new_homography then
      age_homographies();
    end;
    fetch_first := false;

    undefine fill;
    fill.kind := DESCRIPTOR;
    fill.rows := rows;
    fill.groups := group_count;
    fill.new_homography := new_homography;
    fill.beats := rows_sent(sent);
    fill.strip := fetch_strip;
    fill.sent := sent;
    fill.in_force := 0;
    fill.last := !new_homography & fill.beats = 0;
    fill_valid := true;

    fetch_todo := sent;
    if new_homography then
      fetch_phase := SEND_HOMOGRAPHY;
    elsif fill.beats > 0 then
      fetch_phase := SEND_TEXELS;
    else
      fetch_strip := (fetch_strip + 1) % TAGS;
    end;
  end;
end;

rule "fetch sends the homography"
  !fill_valid & fetch_phase = SEND_HOMOGRAPHY
==>
begin
  undefine fill;
  fill.kind := HOMOGRAPHY;
  fill.homography := 0;
  fill.last := rows_sent(fetch_todo) = 0;
  fill_valid := true;

  if fill.last then
    fetch_phase := SEND_DESCRIPTOR;
    fetch_strip := (fetch_strip + 1) % TAGS;
  else
    fetch_phase := SEND_TEXELS;
  end;
end;

ruleset r : row_t do
  rule "fetch sends a texel beat"
    !fill_valid & fetch_phase = SEND_TEXELS & fetch_todo[r]
  ==>
  begin
    fetch_todo[r] := false;

    undefine fill;
    fill.kind := TEXEL;
    fill.row := r;
    fill.strip := fetch_strip;
    fill.last := rows_sent(fetch_todo) = 0;
    fill_valid := true;

    if fill.last then
      fetch_phase := SEND_DESCRIPTOR;
      fetch_strip := (fetch_strip + 1) % TAGS;
    end;
  end;
end;

-- loader

rule "loader takes a descriptor"
  fill_valid & fill.kind = DESCRIPTOR & entries[tail].state = FREE
  & room_for_third_strip()
==>
var
  e : entry_t;
  previous : entry_t;
begin
  if expect != EXPECT_DESCRIPTOR then
    error "descriptor beat in the middle of a strip";
  end;

  e := tail;
  previous := previous_entry(e);
  for r : row_t do
    if r < fill.rows then
      for f : entry_t do
        assert !owns(f, slot_of(next_base, r)) "descriptor accepted onto a live strip's slots";
      end;
    end;
  end;
  entries[e].state := FILLING;
  entries[e].base := next_base;
  entries[e].rows := fill.rows;
  entries[e].groups := fill.groups;
  entries[e].beats_left := fill.beats;
  entries[e].queued := 0;
  entries[e].strip := fill.strip;
  entries[e].sent := fill.sent;
  entries[e].in_force := fill.in_force;

  -- copy at the descriptor: by the time this strip reaches the gather,
  -- the entry before it may already hold a later strip's homographies
  if !fill.new_homography then
    entries[e].homography := entries[previous].homography;
  end;
  if entries[previous].state = FREE then
    undefine entries[previous].homography;
  end;

  next_base := (next_base + fill.rows) % SLOTS;
  filling := e;
  tail := next_entry(e);

  if fill.new_homography then
    expect := EXPECT_HOMOGRAPHY;
    if fill.last then
      error "fill_tlast on a descriptor that announces homographies";
    end;
  else
    end_of_beat(e, fill.last);
  end;

  fill_valid := false;
  undefine fill;
end;

rule "loader takes a homography beat"
  fill_valid & fill.kind = HOMOGRAPHY
==>
begin
  if expect != EXPECT_HOMOGRAPHY then
    error "homography beat that no descriptor announced";
  end;

  entries[filling].homography := fill.homography;
  end_of_beat(filling, fill.last);

  fill_valid := false;
  undefine fill;
end;

rule "loader takes a texel beat"
  fill_valid & fill.kind = TEXEL
  & (expect != EXPECT_TEXEL
     | forall w : word_t do
         write_queue[bank_of(slot_of(entries[filling].base, fill.row), w)].count < QUEUE_DEPTH
       end)
==>
var
  slot : slot_t;
begin
  if expect != EXPECT_TEXEL then
    error "texel beat with no strip being filled";
  end;
  if fill.row >= entries[filling].rows then
    error "texel beat below the strip's row count";
  end;

  slot := slot_of(entries[filling].base, fill.row);
  assert !arrived[slot] "arrival bit already set";
  arrived[slot] := true;
  for w : word_t do
    enqueue(bank_of(slot, w), slot, w, fill.strip, filling);
  end;
  entries[filling].queued := entries[filling].queued + WORDS;
  entries[filling].beats_left := entries[filling].beats_left - 1;
  end_of_beat(filling, fill.last);

  fill_valid := false;
  undefine fill;
end;

ruleset b : bank_t do
  rule "loader writes a word into an idle bank"
    write_queue[b].count > 0
  ==>
  var
    item : queued_word_t;
  begin
    item := write_queue[b].item[0];
    for e : entry_t do
      if entries[e].state = READY & owns(e, item.slot) then
        error "loader writes a slot of a strip being gathered";
      end;
    end;
    assert owns(item.entry, item.slot) "queued word outside its strip";

    memory[item.slot][item.word] := item.data;
    entries[item.entry].queued := entries[item.entry].queued - 1;
    raise_ready_when_written(item.entry);

    write_queue[b].count := write_queue[b].count - 1;
    for i : 0..QUEUE_DEPTH-1 do
      if i < write_queue[b].count then
        write_queue[b].item[i] := write_queue[b].item[i + 1];
      end;
    end;
    undefine write_queue[b].item[write_queue[b].count];
  end;
end;

-- gather

ruleset g : group_t do
  rule "gather starts a group"
    pair[g].state = NEED
    & (g = GROUP_B -> pair[GROUP_A].state != NEED)
    & seen[cursor]
    & handed[cursor] < entries[cursor].groups
  ==>
  begin
    if handed[cursor] = 0 then
      if entries[cursor].strip != 0 then
        error "strips gathered out of arrival order";
      end;
      renumber_strips();
    end;

    pair[g].state := READING;
    pair[g].entry := cursor;
    handed[cursor] := handed[cursor] + 1;
    if handed[cursor] = entries[cursor].groups then
      cursor := next_entry(cursor);
    end;
  end;

  rule "gather reads the group's window"
    pair[g].state = READING
  ==>
  var
    e : entry_t;
    slot : slot_t;
  begin
    e := pair[g].entry;
    if !seen[e] | entries[e].state != READY then
      error "gather reads a strip that is not ready";
    end;
    if entries[e].homography != entries[e].in_force then
      error "strip sees a homography other than the one in force for it";
    end;

    for r : row_t do
      if r < entries[e].rows then
        slot := slot_of(entries[e].base, r);
        if arrived[slot] != entries[e].sent[r] then
          error "arrival mask differs from the beats sent";
        end;
        if arrived[slot] then
          for w : word_t do
            if isundefined(memory[slot][w]) then
              error "gather reads a word never written";
            elsif memory[slot][w] != entries[e].strip then
              error "gather reads another strip's word";
            end;
          end;
        end;
      end;
    end;

    finished[e] := finished[e] + 1;
    undefine pair[g];
    pair[g].state := DONE;

    -- pair advance
    if pair[GROUP_A].state = DONE & pair[GROUP_B].state = DONE then
      for h : group_t do
        pair[h].state := NEED;
      end;
    end;

    release_in_order();
  end;
end;

invariant "live strips own disjoint slots"
  forall e : entry_t do
    forall f : entry_t do
      e < f & entries[e].state != FREE & entries[f].state != FREE
      -> forall s : slot_t do
           !(owns(e, s) & owns(f, s))
         end
    end
  end;

invariant "arrival bits only in live slots"
  forall s : slot_t do
    arrived[s] -> exists e : entry_t do owns(e, s) end
  end;

-- release_next leaves 0 only when entry 0 releases and comes back to 0
-- only after entries 1 and 2 release, so two properties cover all three
liveness "strips keep being released from entry 0" release_next != 0;
liveness "strips keep being released from entries 1 and 2" release_next = 0;
