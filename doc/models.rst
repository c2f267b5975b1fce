Protocol models
===============

Two Murphi models check the handshakes between fill and gather at a size
small enough to explore every state. ``models/slot_ring.m`` covers the fetch
engine, the loader and the gather as processes exchanging messages, at the
level of strips, slots and bank words. ``models/gather.m`` covers the gather
pipeline cycle by cycle, from the issue stage to pack. Both are checked with
rumur (the Debian package ``rumur``) by ``make model``, which runs outside CI,
writes its scratch files and logs to ``build/model/`` and fails if rumur is
missing, if a model reports an error or if a run takes more than 300 s.

In both models an ``error`` or ``assert`` statement marks a property, and a
state that no rule can leave is a deadlock. A ``liveness`` property holds
when, from every reachable state, some path reaches a state that satisfies
it. Fields that carry no meaning in a state are undefined, so the checker
does not tell apart states that differ only in dead values, and reading one
of them is an error.

Slot ring and strip queue
-------------------------

The fetch engine sends strips in the orders that :doc:`interface` allows: a
descriptor, its homography beat if it announces one, then its texel beats in
either order, the last with ``fill_tlast``. The fill port is a one-place
channel that holds a beat until the loader takes it, which models
``fill_tready``. The loader keeps the three-entry strip queue, the arrival
bits, the per-bank write queues and the bank contents, and drains a write
queue in any step, since in this model a read and a write never happen at
once. The gather hands out groups in pairs: group A takes the next group,
then group B the one after it, and either may finish first. A group reads
every word of its strip's window in one step. ``strip_ready`` and the strip
release are messages; a loader or gather state that does not expect the
message it receives is an error.

.. list-table:: size
   :header-rows: 1

   * - item
     - model
     - block
   * - planes
     - 1
     - 4
   * - slots per plane
     - 4, counted from the oldest live strip's base
     - 32
   * - strip queue entries
     - 3
     - 3
   * - rows per strip
     - 1 or 2
     - 1 to 16
   * - column groups per row
     - 1 (2 words)
     - 8 (16 words)
   * - banks
     - 4, ``{wordcol[0], slot[0]}``
     - 8, ``{wordcol[1:0], slot[0]}``
   * - write queue per bank
     - 2 words
     - 4 words
   * - groups per strip
     - 1 or 2
     - 1 to 16
   * - strip identities, homography sets
     - 4, 3 (modulo, counted from the strip the gather takes next and from
       the newest set)
     - unbounded

Rows and slots keep the block's ratio: two strips of the largest row count
fill the ring exactly, which is the smallest size at which a third strip
collides with the first.

.. list-table:: properties
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - ownership
     - A queued word is never written into a slot owned by a strip that has
       been reported ready and not released; the gather never reads a strip
       before its ``strip_ready``; no descriptor is accepted onto a slot of a
       live strip, and the three live strips never share a slot; an arrival
       bit is set only in a slot of a live strip.
   * - data
     - Every word the gather reads in a row with an arrival bit is the word
       the fetch engine sent for that strip and row, and the arrival bits
       match the beats sent.
   * - order
     - Strips reach the gather in arrival order, and every read sees the
       homography set in force for its strip, never a later one (R7).
   * - stream rules
     - Beat kinds, homography counts and ``fill_tlast`` agree with the
       loader's state; releases come for the oldest strip only.
   * - progress
     - No deadlock, and releases keep coming from all three queue entries
       (liveness).

The model leaves out more than one plane, and so the per-plane beat totals;
partial rows (a two-row strip sends texel beats for both rows or for
neither); more than one column group per row; every dropped beat of
``FILL_ERRORS``, since the fetch engine here never breaks the rules; cycle
timing, texel values and the coordinate arithmetic; and resets. A depth of
one word per write queue was also checked and passes with 2,340,171 states.

Decisions the specification leaves open:

* The loader gives slots out as a ring, per plane: a strip's base is the
  previous strip's base plus its row count, modulo the ring.
* The loader takes a descriptor only while fewer than three strips are
  queued, and a third one only while the two queued strips hold at most
  half the ring: 16 of 32 slots in every plane, 2 of 4 in the model. A
  strip holds at most 16 rows, so the three live strips never share a slot.
  Without this rule the checker reports strip 2, of two rows, accepted onto
  slots 3 and 0 while strip 0, of two rows, holds slots 0 and 1 and strip
  1, of one row, holds slot 2.
* The homographies of a strip without homography beats are copied from the
  entry of the strip before it when its descriptor is accepted. A released
  entry keeps its homographies for that copy.
* The first strip after reset carries homography beats.
* Words in the write queues carry a two-bit tag of their strip, so the three
  live strips have distinct tags. A strip is ready when every beat has
  arrived and no word with its tag is left in a write queue.
* ``strip_ready`` is reported for the oldest strip and for the strip behind
  it, and the gather may start the strip behind the oldest as soon as it is
  ready. The gather releases strips in stream order: a strip whose groups
  have all finished waits for every older strip to be released first. The
  gather may take a pair across two strips, which covers the block's pairs
  that stay inside one strip.

Gather pipeline
---------------

Each rule firing is one ``clk_core`` edge. Group A owns the even cycles and
group B the odd ones. In its own cycle a group decides its issue, which is
in the E0 registers in the next cycle, in E1 and E2 after that, and in the
group's operand registers at the end of the third cycle after the decision,
so a group-plane that issued in one slot enters the filter in the group's
next-but-one cycle. The issue stage takes the word of the lowest-numbered
waiting request in each bank and keeps the rest for the group's next slot.
A group-plane's first slot carries its not-inside mask and its last slot
carries its completion, both through E0 to E3. Operand registers capture
word by word, one set per group, and a complete group-plane enters the
filter in its own group's cycle. The lane has the three filter stages and
the two over stages, reading the group's accumulator in the first and
writing it at the end of the second. Pack holds one finished pixel group
of A and one of B and emits the next pixel group in order, at most one a
cycle. A fill
word waits in bank 0's write queue until a cycle in which the issue leaves
bank 0 idle.

.. list-table:: size
   :header-rows: 1

   * - item
     - model
     - block
   * - lanes
     - 2
     - 4 or 5
   * - planes
     - 2
     - 4
   * - banks
     - 4
     - 8
   * - operand words per lane
     - 2 (top row, bottom row)
     - 4 texels in up to 4 words
   * - issue slots per group-plane
     - 1 or 2
     - 1 to ``LANES``
   * - pixel group identities
     - 4 (modulo)
     - unbounded

A group-plane's footprints are chosen afresh for every plane. Lane 0's rows
sit in banks 0 and 1, and each row of lane 1 is outside, shares lane 0's
word, takes the other word of the same bank (a conflict and a replay) or
lies in the other bank of its slot parity. Only the relation of lane 1's
words to lane 0's decides merges and replays, so fixing lane 0 loses no
conflict case. A group may wait at the start
of any group for credits or ``strip_ready``; nothing else stalls.

.. list-table:: properties
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - accumulator (R3)
     - An accumulator read by the over operator belongs to the group whose
       operands arrive, and holds that pixel group's previous plane.
   * - operand registers
     - No operand word is written twice before its group-plane enters the
       filter; a group-plane enters with every word its own.
   * - exactly once, in order
     - Each group's group-planes enter the filter as plane 0, 1, then the
       next pixel group's plane 0, with none skipped or repeated.
   * - pack
     - Pack never receives a group while it holds the previous group of the
       same letter; pixel groups leave in order.
   * - progress
     - No deadlock; pack keeps emitting and bank 0's write queue keeps
       draining (liveness).

The model leaves out ``LANES`` 4 and 5 and the four planes; footprint rows
that straddle two words; strip boundaries and the strip queue, which the
first model covers; the write queues of banks 1 to 3, which behave as bank
0's; the credit count itself; and pair formation in pack, ``op_sof``,
``op_eol`` and ``op_last_pair``. The timing of the E stages follows
``mpc_gather`` and ``mpc_xbar``. A variant with the operands one cycle
earlier, waiting a cycle in the other group's slot before entering the
filter, also passes with 411,586 states.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - state bits
     - states
     - rules fired
     - time, 4 threads
     - result
   * - ``slot_ring``
     - 277
     - 3,209,691
     - 12,607,240
     - 76 to 109 s
     - no error
   * - ``gather``
     - 231
     - 234,652
     - 9,228,346
     - 87 to 128 s
     - no error

The times include the liveness pass, which runs on one thread. With the
decisions above the specification holds at these sizes. The counterexamples
below come from variants that each take another reading of the
specification, and each one is a bench case.

Counterexamples
---------------

Release out of order
~~~~~~~~~~~~~~~~~~~~

A release that frees the oldest entry whenever any strip finishes. The
checker's trace:

#. Strip 0: one row, one group, new homographies, one texel beat.
#. Strip 1: one row, one group, new homographies, no texel beats.
#. Strip 0's words are written; both strips are ready.
#. Group A takes strip 0's group and group B strip 1's.
#. B finishes first. Its release frees strip 0's entry while A still
   gathers strip 0.
#. The next descriptor is taken into that entry and overwrites strip 0's
   descriptor, slot base and homographies; its texels go to the slots after
   strip 1, which wrap onto strip 0's when the row counts fill the ring.

The specification does not say whether a pair may span two strips, nor
which strip a release frees. ``mpc_gather`` and ``mpc_coord`` keep a pair
inside one strip (the last pair of a strip with an odd number of groups
has no B group), and a pair starts only once both groups of the pair
before it have issued plane 3, so the RTL can't reach step 4. Bench case: strips of one group alternating with strips
of three, row counts of 16, and a replay in the last plane of each strip's
last group; every pixel against the reference model and ``STRIPS`` equal to
the strips sent.

Homography latched late
~~~~~~~~~~~~~~~~~~~~~~~

A loader that keeps one current homography set and copies it into the entry
when the strip becomes ready:

#. Strip 0: two rows, new homographies H1, texel beats for rows 0 and 1.
   Its four words wait in the write queues.
#. Strip 1: new homographies H2, no texel beats. Its descriptor and H2 are
   accepted while strip 0's words still wait.
#. Strip 0's words are written and strip 0 becomes ready with H2.

The specification says each entry holds the homographies in force for its
strip but not when they are captured. Bench case: strip k with new
homographies, its texel beats all in column groups 0, 2, 4 and 6 of rows
of one parity so that they queue on two banks while strip k-1's last
group-planes read those banks; strip k+1 with new homographies straight
after it; strip k's pixels against the model with strip k's homographies.

Slot base from the source row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A base derived from ``v0``: two consecutive strips of one output row start
at the same slot, and the checker reports two live strips sharing it before
any texel arrives. Bench case: consecutive strips with equal ``v0`` and 16
rows in a plane; every pixel against the model.

Ready before the words are written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A strip reported ready at its last beat: the loader then writes the strip's
queued words into slots the gather already owns. The specification rules
this out (ready waits until no word of the strip is left in a write queue).
Bench case: the last texel beat of a strip queued behind gather reads of
its banks; the gather must not start the strip before the words land.

Zeros written at issue
~~~~~~~~~~~~~~~~~~~~~~

Operand registers cleared for not-inside texels when a group-plane issues,
rather than at E3 of its first slot:

#. Cycle 0, group A: plane 0 issues one word, lane 1's bottom row.
#. Cycle 2, group A: plane 1, with every texel outside, clears A's operand
   registers at issue.
#. End of cycle 3: plane 0's word lands on lane 1's bottom row.
#. Cycle 4: plane 0 enters the filter correctly.
#. Cycle 6: plane 1 enters with plane 0's texel where it should have zero.

When plane p replays, plane p+1 issues while p's first-slot words wait in
the registers, and clearing at issue zeroes them as well. ``mpc_xbar``
clears in the first slot at E3. Bench case: plane p with
footprints inside its window and plane p+1 with the same footprints
outside, no replays; every pixel against the model.

Group-plane with no word
~~~~~~~~~~~~~~~~~~~~~~~~

A group-plane with every texel outside, treated as complete when it issues
because it has no word to wait for. With the block's timing the checker's
trace is:

#. Cycle 0, group A: plane 0 issues one word.
#. Cycle 1, group B: plane 0 issues with every texel outside and counts as
   complete at once.
#. Cycle 2, group A: plane 1 issues with every texel outside and is marked
   complete, before plane 0's word lands at the end of cycle 3.
#. Cycle 3: B's plane 0 enters the filter before the zeros for its texels
   reach E3, so it filters whatever its registers held.

A's plane 1 mark is then overwritten by plane 0's completion at the end of
cycle 3. With the operands one cycle early the checker instead reports a
group's plane 1 entering the filter ahead of its plane 0. The
specification says only that a group-plane enters once all its words have
arrived. ``mpc_gather`` and ``mpc_xbar`` carry the last slot's mark through
E0 to E3. Bench case: a plane whose window misses some groups entirely,
between planes that cover them, with alphas at which the order of the over
operator changes the result.

Entry as soon as complete
~~~~~~~~~~~~~~~~~~~~~~~~~

With the operands one cycle early, a group-plane that enters the filter in
the cycle its last word lands does so in the other group's cycle, and with
``op_group`` taken from the slot parity it reaches the other group's
accumulator (R3). The specification rules this out: a group-plane enters in
its own group's slot. With the block's timing both rules give the same
cycle. Bench case: the ``replay`` run with an assertion that ``op_group``
equals the parity of the slot and the group of the operands.

Shared operand registers
~~~~~~~~~~~~~~~~~~~~~~~~

One operand register set for both groups: B's words overwrite A's replayed
operands before A's group-plane enters the filter (S6). The specification
rules this out with one set per group; the ``replay`` run covers it.

Specification changes
---------------------

The models need these sentences in :doc:`plan`; none changes the RTL.

* Window addressing: "The loader gives each plane's slots out as a ring:
  a strip's base is the base of the strip before it plus that strip's row
  count, modulo 32."
* Fill stream: "A strip's entry takes its homographies when its descriptor
  is accepted, copied from the entry of the strip before it, which keeps
  them after its release; only the strip's own homography beats change
  them. The first strip after a core reset must carry homography beats."
* Fill stream: "``strip_ready`` refers to the oldest strip in the queue,
  and the gather releases strips in stream order."
* Gather and replay: "A pair never takes groups of two strips; the last
  pair of a strip with an odd number of groups has no B group."
* Gather and replay: "A group-plane's first slot carries its not-inside
  mask and its last slot its completion through E0 to E3. Operand
  registers are written only at E3: words as they arrive, and zero for
  texels that are not inside, in the first slot. A group-plane that reads
  no word still takes one slot and enters the filter two slots later, in
  plane order."
