Design review
=============

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. A second round of cases came later
from a reading of the plan and the requirements, and later rounds reviewed
changes to the design. Each finding below changed
the plan or the specification, and each names the test or run that covers
it. Test names are bench runs (``+test=NAME``), the FIFO-level test
(``make fifo-test``), the protocol models (``make model``) or flow runs
recorded under ``runs/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Whole-beat fill writes find their pair of banks free in only half of
       the gather cycles at unit scale, capping the rate near 0.6 pixel per
       cycle.
     - high
     - Beats are split into words with a four-word write queue per bank;
       a word is written whenever its own bank is idle.
     - ``workload`` (rate at least 820 pixels per 1,000 cycles, no
       underrun); ``slot_ring`` model
   * - R2
     - Homographies on every strip and whole-row windows cut the fill rate
       to 0.81 with no roll and 0.60 at 1 degree.
     - high
     - Homographies are sent only when they change; the fetch engine sends
       only the column groups that footprints touch; the envelope is
       bounded by the largest beat and replay counts that a strip can have
       inside it, with the period measured on strips that all hold them,
       and stated.
     - ``workload``, ``random``; ``envelope-test``; envelope tables in
       :doc:`plan`
   * - R3
     - A replay in the next cycle breaks the two-group interleave: A's
       plane meets B's accumulator and a split footprint's operand register
       is overwritten.
     - medium
     - Groups own alternate slots, a replay takes the group's next slot,
       operands capture word by word, incomplete slots are bubbles.
     - ``gather`` model; ``replays`` (roll 1.1 degrees, every pixel
       against the model)
   * - R4
     - The depth formula left out the credit loop and the strip_ready
       wait, giving 4 and 7 pairs where 10 and 14 were needed.
     - high
     - Depth covers the whole credit loop with the worst shortfall; see S1.
     - ``fifo-test`` (no underrun at DEPTH, the predicted count at
       DEPTH-1); ``workload``
   * - R5
     - One underrun shifted every later pair, pix_eol and pix_sof by one
       pop.
     - medium
     - Pairs are matched to pops by position; late pairs are dropped and
       counted.
     - ``underrun`` (pix_eol on the right pop of every later row, counts
       equal to the prediction)
   * - R6
     - A reset of one FIFO side moved a Gray pointer by many steps and sent
       stale pairs.
     - high
     - Every reset asserts in both FIFO sides at once through the reset
       synchronisers; pops during reset are blank.
     - ``reset_core``, ``reset_pix``, ``reset_mixed``
   * - R7
     - A third descriptor overwrote one-deep shadow registers at scale 0.5,
       so a strip was warped with a later homography.
     - high
     - Strip queue entries with their own homography sets (three
       entries); fill_tready low on a descriptor while the queue is full.
     - ``homography`` (scale 0.5, new sets on three strips in a row);
       ``slot_ring`` model
   * - R8
     - After a core reset alone the core ran on defaults while the ring read
       back programmed values.
     - medium
     - Ring reset resets the block; the core stays closed until the
       configuration is sent again; holding registers have no reset.
     - ``reset_core``, ``reset_ring``, ``reset_mixed``
   * - R9
     - A 50 ps bank clock advance from buffer delay shrinks to 30 ps at FF
       and leaves every bank input short of hold.
     - medium
     - The advance is sized at FF: the register tree is padded at its root
       until the banks' own branch leads by at least 48 ps there. Remaining
       hold buffers are budgeted under the banks, 14 a bank.
     - ``flow/bank_clock.tcl`` in run ``flow_d`` (52.6 ps at FF, 155.3 ps
       at SS); ``make targets`` counts the hold buffers on bank inputs
   * - R10
     - Asynchronously reset flops can't be scan flops on ASAP7.
     - medium
     - Only synchronisers and port handshake registers reset
       asynchronously.
     - ``check-floorplan`` (every flop outside them on a chain); ``make
       scan-shift`` on the final netlist
   * - R11
     - One reciprocal per five-pixel group at LANES 5 adds a third to the
       coordinate error.
     - low
     - One reciprocal per quad of four output pixels, with a second
       reciprocal pipeline at LANES 5.
     - worst coordinate error printed by ``random`` against the bound in
       :doc:`plan`

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A strip_ready wait followed by a replay stretch drains more than the
       longer of the two, and recovery at 0.09 pair per cycle takes longer
       than a strip.
     - high
     - ``S`` is the largest shortfall over any interval inside the
       envelope, with every row's source phase drawn at random: 38.5 ns
       measured, taken as 43.0, giving DEPTH 32.
     - ``fifo-test``; ``envelope-test``; ``workload``
   * - S2
     - During an underrun of more than 2*DEPTH pops the read pointer wraps
       past the write pointer and old entries look valid.
     - high
     - The read pointer stops at the write pointer; missed pops are
       settled by dropping late pairs by position.
     - ``underrun`` (fill held off for longer than 2*DEPTH pops)
   * - S3
     - A pixel reset alone cleared the FIFO but not the credit count, so
       credits leaked until issue stopped.
     - high
     - The credit count restarts at 2*DEPTH, and the pack counts the
       groups of each letter that started before the write side left
       reset and drops exactly those when they arrive, however long a
       credit wait holds their later planes.
     - ``reset_pix`` (repeated pixel resets, throughput afterwards),
       ``pix_reset_credits`` (resets during a credit wait), ``pack-test``
   * - S4
     - After a core reset alone the restarted frame's pix_sof landed in the
       middle of a display frame and stayed there.
     - medium
     - The pop position survives a core reset and a pix_sof pair waits for
       position 0.
     - ``reset_core`` (first frame after release at position 0)
   * - S5
     - Per-row column ranges in the descriptor need 384 bits and do not fit
       one 256-bit beat.
     - medium
     - Row ranges left out of the descriptor; the loader marks arriving
       column groups and unmarked groups read as transparent.
     - ``random`` (footprints in column groups that were not sent read as zero)
   * - S6
     - During a replay the other group's words overwrote the shared operand
       registers and its pixels reached pack first.
     - high
     - Each group has its own operand registers; pack restores pixel order
       within a pair.
     - ``replays``; ``gather`` model

Third round
-----------

This round reviewed the early bank clock branch with its pin buffers and the
counter snapshot handshake against the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Nothing shows that the unpadded register tree arrives 48 ps after
       the bank branch at FF, and the rule has no remedy for a branch that
       is too slow. The branch has at least six buffers (root, two
       repeaters, trunk, leaf, pin buffer) and about 310 um of wire from
       the south clock pin to the pockets, and run ``flow_d`` reached
       52.6 ps only with the register tree padded. At 30 ps the 1,104 bank
       inputs each miss hold by about 17 ps, about 2,200 hold buffers
       against the 112 budgeted.
     - high
     - Confirmed on run ``flow_k``: the branch alone gave 40.6 ps at FF.
       Upsizing its buffers or estimating its wires on M5 or M7 did not
       reach 48 ps. The clock tree stage now puts one clock buffer ahead of
       the registers that launch into the banks (58.0 ps at FF, 83.9 ps at
       SS), and fails if two such steps leave the advance short. Hold into
       those registers and setup from them into the banks stay with the
       stage's repair and the sign-off timing.
     - Clock tree stage report (advance at FF at each bank pin), hold at
       FF on bank inputs in sign-off, and the ``make targets`` count of
       hold buffers on bank inputs against 14 a bank
   * - T2
     - The 48 ps minimum is taken against the mean of all register clock
       pins. Hold at a bank input depends on the register that launches it
       in the band under the banks and on that bank's pin, and the outer
       leaves are about 45 um farther from the trunk than the inner ones.
       With the band 10 ps ahead of the mean at FF, a branch that meets
       48 ps on the mean gives 38 ps on these paths, and each of the 138
       inputs of a bank misses hold by about 9 ps against a budget of 14
       hold buffers a bank.
     - medium
     - The advance is measured at each bank pin against the mean clock
       arrival of the registers that launch into that bank, and the least
       over the eight banks must be at least 48 ps at FF. The earliest of
       those registers is left to hold repair and its budget of 14 buffers
       a bank.
     - Clock tree stage report (advance per bank at FF and SS) and hold at
       FF on bank inputs in sign-off
   * - T3
     - A branch that is too fast is slowed by whole buffers at its root
       until the advance at FF is within 4 ps of the minimum, but a clock
       buffer of the chosen set adds several picoseconds at FF. With the
       advance at 55 ps and a step of 8 ps, one more buffer gives 47 ps,
       below the minimum, and without it the advance stays outside the
       window.
     - low
     - Not changed: a trim step that would leave less than 48 ps is not
       taken, or is taken out again, so the advance stays at or above
       48 ps and within one step of it.
     - Clock tree stage report (advance at FF, cells and sizes at the
       branch root)
   * - T4
     - The specification expects about 80 ps at SS from a ratio of 0.6
       between buffer delays at FF and SS. Run ``flow_d`` gave 52.6 ps at
       FF and 155.3 ps at SS, a ratio of 0.34. A branch trimmed to 48 ps
       at FF then leads by about 140 ps at SS, and a setup budget into the
       banks built on 80 ps is about 60 ps optimistic.
     - low
     - With the pin buffers the branch is mostly cells, and run ``flow_k``
       read 83.9 ps at SS against 58.0 ps at FF, near the planned 80 ps.
       The clock tree stage reports both.
     - Clock tree stage report (advance at FF and SS) and setup at SS on
       bank input pins in sign-off
   * - T5
     - A pocket is four rows high (1.08 um) and as wide as the channel
       (12 um). Its M1 and M2 rails end at the banks on both sides and
       reach the M8/M9 mesh only where a strap happens to cross that area,
       which the floorplan does not provide for, so a pin buffer can sit on
       floating rails. The pockets are empty until the clock tree stage,
       so the supply check at global placement does not see this.
     - medium
     - The pocket rows are made at the floorplan, before the power grid, so
       they get their rails and taps from the grid and tap stages like any
       row. The grid stage's connectivity check reads every shape of VDD
       and VSS connected with the pockets in place.
     - Power grid and static IR drop checks in sign-off, and a supply
       check of the pin buffers in the clock tree stage report
   * - T6
     - The placement blockage is lifted when the clock tree stage places
       the pin buffers. The rest of the pocket is then the nearest free
       space to the upper bank pins, so hold repair and the ECO stage can
       legalise bank input hold buffers into it, and a later detailed
       placement can move a pin buffer that is not fixed out to the
       channel mouth, 84 um from its pin. The keep-out check in CI runs at
       global placement and sees neither.
     - medium
     - Pin buffers are fixed once they are legalised. The rest of a pocket
       stays open to later repair, whose cells there are legal. On the
       final layout the targets check that every bank clock pin is driven
       by a buffer of its own within 5 um.
     - ``make targets`` (``bank_clock_buffers``) on the final database
   * - T7
     - The 150 ps limit bounds the bank clock pins from above only. A pin
       buffer a few micrometres from its pin drives the lightest load of
       the tree, and at FF its edge can fall below 9 ps, the bottom of the
       range in the banks' timing view, where their clock to output and
       hold are extrapolated.
     - low
     - Run ``flow_k``'s clock tree stage read 38 ps at the bank pins at SS.
       The minimum at FF is not yet measured.
     - Clock slew measurement on the final layout, extended with the
       minimum at the bank pins at FF
   * - T8
     - The domain reset asserts asynchronously and reaches the holding
       register's load enable as data. If ``rst_core_n`` asserts inside
       the setup and hold window of the core edge on which the source
       answers, part of the holding register loads and part keeps its
       value (``REPLAYS`` held as 0x0000FFFF and counted as 0x00010002 can
       be captured as 0x0001FFFF). The acknowledge goes out regardless,
       and the ring node returns the torn value for the whole reset.
       ``rst_pix_n`` does the same on the pixel side.
     - medium
     - Adopted. The load decision and the counters' clear take the domain
       reset through one ``mpc_sync`` in the source domain, so both change
       on the same edge and the holding register loads whole or not at
       all. The counters clear two cycles after the assertion and restart
       two cycles after the release.
     - Crossings check in sign-off, which must find the load enable fed
       from a synchroniser and not from a reset synchroniser's output. An
       RTL bench cannot show the tear, and ``reset_core`` and
       ``reset_pix`` with the assertion in the answer cycle cover the
       changed logic.
   * - T9
     - A snapshot loaded just before a core reset is still crossing to the
       ring node when the reset begins. For the two or three ``clk_ring``
       cycles that its acknowledge takes, a read returns the snapshot
       before it, while the Registers section of :doc:`interface` promises
       the last one taken before the reset. A testbench held to that text
       fails on a correct design.
     - low
     - The Registers section of :doc:`interface` states that a read
       during the reset returns a snapshot taken before it and at most 16
       ``clk_ring`` cycles before it began, and from 16 ``clk_ring``
       cycles after it began always the last snapshot taken before it.
     - ``reset_core`` and ``reset_pix`` with the assertion in each cycle
       of the handshake and reads through the first ring cycles of the
       reset
   * - T10
     - The load condition names the source's domain without naming its
       reset. A core reset also resets the FIFO read side on ``clk_pix``,
       where pops still count as underruns, about 4,100 in a 10 us core
       reset. A pixel source that takes the read side's reset as its
       domain's freezes ``UNDERRUNS`` through the reset although the pixel
       domain is running. The core counters face the same choice while a
       pixel reset holds the FIFO write side.
     - low
     - As built: the core source loads unless ``rst_core_n`` or
       ``rst_ring_n`` holds the core domain, and the pixel source unless
       ``rst_pix_n`` or ``rst_ring_n`` holds the pixel domain. The FIFO
       side resets do not block a load. The Registers section names each
       counter's reset.
     - ``reset_core`` with reads of ``UNDERRUNS`` rising during a long
       core reset, and ``reset_pix`` with reads of ``ISSUED`` and ``BUSY``
       during a pixel reset
   * - T11
     - ``rst_ring_n`` reaches each source domain through two reset
       synchronisers, the domain's and the handshake's, whose outputs meet
       at the load decision. After a ring reset they can release one cycle
       apart. Either order still gives a correct first snapshot, but a
       crossings check reports one reset synchronised twice into a domain
       and reconverging.
     - low
     - Not adopted, since either order of release gives a correct first
       snapshot. The crossings check of the next sign-off run decides
       whether the structure needs the shared synchroniser.
     - Crossings check in sign-off, ``reset_ring`` and ``reset_mixed``

Also checked and found sound for the clock branch: skew between the two
banks of a pair (one leaf wire, pins 12 um apart) and across pairs (a few
picoseconds from the longer spine to the outer leaves), hold at the bank
inputs at SS, the read path at SS (it gains the advance), the transition at
the leaf and pin buffer inputs at SS (about 10 fF of wire on the longest
leg), routing through the channels beside the pockets, and shift mode (the
branch has no gate or multiplexer, and the banks are outside the chains).
Also sound for the snapshot handshake: a core or pixel reset with a request
or an acknowledge in flight, a ring capture on the first source edge of a
reset, resets at their minimum lengths and held long, a ring reset during a
core reset and the reverse, power-up with the core reset released after the
ring reset, reads within 16 ``clk_ring`` cycles of a release, and scan mode
with the reset synchronisers bypassed.

Fourth round
------------

This round reviewed the pixel reset's drop of the groups issued before it,
the configuration transfer after a domain reset, a new ``GEOMETRY`` while
the display runs, and the ``BUSY`` count, against the requirements, the
plan and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - With one count of stale groups for both letters, a pixel reset
       during a credit wait at a frame's first pair drops the wrong group.
       A(k) starts before the reset and B(k) after it. A3 replays on a bank
       conflict while B3 completes, so B(k) arrives first and is dropped,
       and A(k) is written with ``pix_sof``. The frame is shown 4 pixels
       early until the next ``pix_sof``.
     - medium
     - The pack counts and drops each letter on its own, since each letter
       arrives in start order. The gather gives the letter of each start.
     - ``pack-test`` (drop by letter, both orders, random cases at LANES 4
       and 5)
   * - U2
     - At LANES 5, after a pixel reset the first group on restored credits
       can start at an odd pixel, so the frame's last pixel is still held
       when the next frame's first group arrives. The pack discards it, and
       its credit never returns, so the loop runs at 2*DEPTH - 1 pixels
       until the next reset.
     - medium (LANES 5 only)
     - The pack signals each discarded pixel, and the FIFO returns its
       credit at once.
     - ``pack-test`` (pixel discard, credit loop at LANES 5)
   * - U3
     - A ``GEOMETRY`` field of 0 has no stated meaning. The RTL takes it as
       2048 pairs or 4096 rows.
     - low
     - The Registers table states it.
     - ``geometry_zero`` (``PAIRS_PER_ROW`` 0 with 2 rows, ``ROWS_PER_FRAME``
       0 with 2 pairs)

Also checked and found sound: a group started in the cycle the reset
asserts counts as stale and takes no restored credit, two pixel resets close
together, overlapping core and pixel resets in either release order,
minimum-length pixel resets released in any phase, the counter widths, the
configuration transfer's bounds of 5 and 7 ``clk_ring`` cycles with
metastable synchroniser flops, a value taken at least 9.7 ns after the pin
release, a ring reset, a smaller and a larger ``GEOMETRY``, and ``BUSY`` where
a credit wait overlaps replays.

Fifth round
-----------

This round reviewed the three-entry strip queue, the start of the next
strip's gather before the release of the one ahead, the FIFO depth of 32
and the restated warp envelope, against the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The envelope's argument that at most one strip in four crosses a
       texel row at a roll of 0.25 degree fails at row starts and
       homography changes: 64-pixel rows at scale 0.8 with a new set every
       fourth row put four crossing strips together (319.1 cycles against
       312.2).
     - medium
     - None yet. The Warp envelope section no longer claims the bound and
       rests on the measured shortfall, whose runs change homographies
       only at the starts of 256-pixel rows; a workload with crossings on
       both sides of a row start or a homography change, and 64-pixel
       rows, is not run.
     - open
   * - V2
     - The four-strip sum used the periods of repeated-strip streams as
       per-strip maxima, while one strip after a homography change took
       100 cycles.
     - medium
     - The sum is stated as bounding nothing.
     - ``envelope-test`` (random-phase rows with the core free of credit
       waits)
   * - V3
     - The two partial window rows of a crossing strip can share two
       column groups, not one, so they hold up to ``M + 3`` groups.
     - medium
     - The derivation says so; the total of ``2*M + 4`` beats stands.
     - ``bound.py check`` at nine corners
   * - V4
     - The data flow section still added 4 cycles to every strip.
     - medium
     - Strips follow each other without a gap while the next is ready.
     - ``busy_credits`` (no strip overhead)
   * - V5
     - A descriptor with more than 16 rows in a plane is not a fill error,
       and lets a later strip write slots of a strip being gathered once
       the room rule no longer applies.
     - low
     - None yet; the fetch engine must send 1 to 16 rows, as the
       specification states. The loader does not check it.
     - open
   * - V6
     - The footprints of 64-pixel strips fit the window up to scale 0.873,
       not 0.85, and 56-pixel strips at unit scale can leave it.
     - low
     - The table of warps that are not met says so.
     - scale 0.9 run of the envelope bench
   * - V7
     - With the exact loop terms ``S`` may reach only 45.29 ns at DEPTH 32.
     - low
     - The specification states 45.29 ns.
     - ``fifo-test``

Also checked and found sound: the room rule on rows of 8, 8 and 16 and of
10, 10 and 1, 15, 2; a release in the cycle a descriptor is accepted; the
write-queue tags modulo 4 with three live strips; the homography copy for a
strip without homography beats from each entry; the FIFO loop terms, DEPTH
32 and the Gray pointer bias of 0; and the envelope's count arithmetic.
