Design review
=============

The plan was reviewed before design work against the requirements alone,
by working concrete cases through it. A second round of cases came later
from a reading of the plan and the requirements. Each finding below changed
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
       derived and stated.
     - ``workload``, ``random``; envelope table in :doc:`plan`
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
     - Two-entry strip queue with its own homography sets; fill_tready low
       on a descriptor while the queue is full.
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
     - ``S`` is the largest shortfall over any interval: two strips'
       bubbles at the envelope edge, 28.1 cycles, giving DEPTH 25.
     - ``fifo-test``; ``workload``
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
     - The write side stays in reset until every group in flight has
       passed, and the credit count restarts at 2*DEPTH.
     - ``reset_pix`` (repeated pixel resets, throughput afterwards)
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
