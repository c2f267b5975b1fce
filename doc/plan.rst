Sandanskia-MPC specification
============================

Sandanskia-MPC warps four depth planes of premultiplied RGBA8, each by its
own homography, and composites them front to back (plane 0 nearest) into
RGB10 pixel pairs for one eye of a 2560x2560, 120 Hz varifocal panel. The
block is one hardened level, ``mpc``, on ASAP7, closed at 1.0 GHz at SS
(0.63 V, 100 C) with eight ``fakeram_256x128`` banks and about 190,000
cells. The chip carries two instances, one per eye.

Ports and registers are specified in :doc:`interface`. This document gives
the data formats, the arithmetic that the reference model follows bit for
bit, the pipeline, the sizes and margins, resets, crossings, scan and the
floorplan. The buffer sizing follows "Interfaces and handshakes" (section
"Flow control over latency") and "The design rules" (rules 3 and 5).

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - clock
     - job
   * - ``mpc_fill_loader``
     - core
     - Accepts fill beats, decodes descriptors and homographies into the
       strip queue, marks arrived column groups, splits texel beats into
       words and writes them through per-bank write queues in cycles that
       the gather leaves the bank idle. Raises ``strip_ready``.
   * - ``mpc_coord``, ``mpc_recip``
     - core
     - Evaluates the projective terms at the strip origin, steps them
       along the row, takes one reciprocal per quad and gives each lane
       its window texel address and bilinear fractions.
   * - ``mpc_gather``
     - core
     - Merges a group-plane's texel requests into bank words, detects bank
       conflicts, issues the conflict-free set through the bank address
       registers and replays the rest in the group's next slot. Holds the
       FIFO credits at issue.
   * - ``mpc_bank`` (x8)
     - core
     - Wrapper of one ``fakeram_256x128``.
   * - ``mpc_xbar``
     - core
     - Bank output registers, the 16:1 select of each lane operand and the
       per-group lane operand registers.
   * - ``mpc_lane`` (x LANES)
     - core
     - Bilinear filter of one footprint a cycle and the over operator with
       two accumulator sets.
   * - ``mpc_pack``
     - core
     - Rounds to RGB10, restores pixel order, forms pairs, marks start of
       frame and end of row.
   * - ``mpc_out_fifo``
     - core, pixel
     - Flop FIFO of pairs, Gray pointers, credit count, display alignment,
       underrun and drop counts.
   * - ``mpc_ring_node``
     - ring, core, pixel
     - Ring protocol, registers, configuration transfer to core and pixel
       domains, counter snapshots.
   * - ``mpc_sync``, ``mpc_reset_sync``, ``mpc_clock_gate``
     - any
     - Wrappers of the synchroniser, reset synchroniser and clock gate.

``LANES`` (4 or 5, default 4) is the one sizing parameter, and it is set
to 4.

The planned size is about 190,000 cells at LANES 4, the size that
synthesis of the full function gives. The first estimate was 50,000
instances, which left out most of the arithmetic that the function needs:
twelve multipliers in each lane's filter and over operator, and two
projection multiplies for every pixel in the coordinate unit. The
synthesised netlist of the current RTL holds 196,980 cells (run
``flow_o``), 8,939 more than that of ``flow_n``, with 27,294 in the fill
loader, which now holds a third strip queue entry. That of run ``flow_k``'s RTL held 186,254, made up as
follows (speed mapping, cells of each unit without those of the units
inside it; the run record "Synthesis size at LANES 4 and 5" gives the
first counts and the LANES 5 comparison).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - unit
     - instances
     - cells, all instances
   * - lane (``mpc_lane``)
     - 4
     - 50,147
   * - coordinate unit (``mpc_coord``) and its reciprocal (``mpc_recip``)
     - 1
     - 49,904
   * - write queues (``mpc_write_queue``)
     - 8
     - 25,376
   * - fill loader (``mpc_fill_loader``)
     - 1
     - 20,005
   * - crossbar (``mpc_xbar``)
     - 1
     - 18,043
   * - output FIFO (``mpc_out_fifo``)
     - 1
     - 9,513
   * - gather (``mpc_gather``)
     - 1
     - 5,924
   * - ring node with its snapshots and transfers
     - 1
     - 4,796
   * - pack (``mpc_pack``)
     - 1
     - 2,134
   * - bank wrappers, synchronisers, clock gates, top
     - various
     - 412

The limits allow twice the planned size, 380,000 cells, in the
synthesised netlist.

A pixel group is
``LANES`` horizontally adjacent output pixels, one per lane. A group-plane
is one plane of one group: it needs ``4*LANES`` texels. Two groups, A and B,
form a group pair and interleave: A owns the even issue slots and B the odd
ones, so each group advances one plane every two cycles. Peak throughput is
``LANES/4`` pixels per core cycle, and strips follow each other without a
gap while the next strip is ready (64 cycles for a 64-pixel strip at LANES
4, 48 for 60 pixels at LANES 5, with no replay).

Number formats
--------------

Texels are 32 bits, R in bits 7:0, G in 15:8, B in 23:16, A in 31:24, with
colour premultiplied by alpha. Output pixels are 30 bits, R in 29:20, G in
19:10, B in 9:0. A pair carries the earlier pixel of the row in bits 29:0
and the later one in 59:30.

Homography coefficients are 28-bit two's complement. For plane ``p`` the
homography maps output pixel ``(x, y)`` to source texel coordinates
``(u'/w', v'/w')``:

.. list-table::
   :header-rows: 1

   * - coefficient
     - role
     - least significant bit
   * - h0, h1
     - u' per x, u' per y
     - 2^-20
   * - h2
     - u' offset
     - 2^-8
   * - h3, h4
     - v' per x, v' per y
     - 2^-20
   * - h5
     - v' offset
     - 2^-8
   * - h6, h7
     - w' per x, w' per y
     - 2^-36
   * - h8
     - w' offset
     - 2^-24

Texel coordinates count from the source image's texel 0, whose centre is at
0.0, so a coordinate's integer part selects the top-left texel of the
footprint and its fraction the bilinear weight.

Coordinate arithmetic
---------------------

All products and sums below are exact two's complement integers; ``>>`` is
an arithmetic shift (floor).

Strip origin, for the strip's first pixel ``(x0, y)``, in 42-bit registers::

   U0 = h0*x0 + h1*y + (h2 << 12)          (2^-20 units)
   V0 = h3*x0 + h4*y + (h5 << 12)          (2^-20 units)
   W0 = h6*x0 + h7*y + (h8 << 12)          (2^-36 units)

Pixel ``n`` of the strip (``n = 0 .. count-1``)::

   U(n) = U0 + n*h0     V(n) = V0 + n*h3     W(n) = W0 + n*h6

The reciprocal is taken once per quad, the four pixels ``4q .. 4q+3`` of the
strip, from the quad's first pixel::

   w16(q) = W(4q) >> 21                      (2^-15 units)
   quad valid  iff  2^14 <= w16(q) < 2^16    (w' in [0.5, 2))
   r(q)   = floor(2^31 / w16(q))             (18 bits, 2^-16 units)

Pixel ``n`` in quad ``q = n >> 2``::

   u8 = U(n) >> 12,  v8 = V(n) >> 12         (2^-8 units)
   pixel valid iff quad valid and -2^23 <= u8, v8 < 2^23
   u  = (u8 * r(q)) >> 16,   v = (v8 * r(q)) >> 16     (2^-8 units)
   iu = u >> 8,  fu = u & 255,  iv = v >> 8,  fv = v & 255

At LANES 4 a group is exactly one quad, so one reciprocal pipeline serves a
group-plane. At LANES 5 a group's five pixels touch two quads, and a second
reciprocal pipeline gives the second one: five reciprocals for every four
cycles, one for every four output pixels of a plane.

Using one reciprocal across a quad leaves a coordinate error of at most
``|u| * 3*|h6| / w'^2`` texels against the exact projection. With
``|h6| <= 2^-20`` per pixel, ``|u| < 4096`` and ``w' >= 0.75``, the limits
of the bench's random workloads and of the warp envelope below, that is at
most 0.021 texel, at LANES 4 and LANES 5 alike, in exact arithmetic. The fixed-point steps add at most 0.27 texel: truncating
``w16`` and flooring ``r`` give relative errors below ``2^-15 / w'`` and
``2^-16 * w'`` (0.26 texel at ``|u| = 4096`` for ``w'`` in [0.75, 1.5]), and
the floors of ``u8`` and ``u`` add 0.01. The coordinate therefore lies
within 0.30 texel of the exact projection. The reference model
gives both the exact and the quad projection, and the bench prints the worst
error of each run.

Window addressing
-----------------

Each plane has a ring of 32 row slots, each 64 texels wide (16 words of 128
bits, 4 texels a word). The strip's descriptor gives, for each plane, the
window's source column ``u0`` (a multiple of 8), source row ``v0`` and row
count ``rows`` (1 to 16). The strip owns ``rows`` slots starting at its slot
base ``base``, which is the previous strip's base plus that strip's row
count, modulo 32, so bases run round the ring in stream order. A texel at source ``(iu, iv)`` is at window column
``c = iu - u0`` and window row ``r = iv - v0``. It is *inside* when::

   0 <= c <= 63,  0 <= r < rows,  and column group c >> 3 of row r arrived

and then lives at::

   slot    = (base + r) mod 32
   wordcol = c >> 2                         (0..15), texel c & 3 of the word
   bank    = {wordcol[1:0], slot[0]}        (0..7)
   address = {plane[1:0], slot[4:1], wordcol[3:2]}

A texel that is not inside reads as zero in all four channels (transparent).
An invalid pixel reads all four texels as transparent.
The footprint of pixel ``(iu, iv)`` is the four texels ``(iu, iv)``,
``(iu+1, iv)``, ``(iu, iv+1)`` and ``(iu+1, iv+1)``. Its two rows fall in
slots of opposite parity and its two columns in the same or adjacent words,
so no footprint touches one bank twice. A pixel-plane with at least one
texel not inside, or an invalid pixel, counts once in ``OUTSIDE``.

The loader keeps an arrival mask of eight column groups for each of the 128
(plane, slot) rows. A texel beat sets its bit; the slot's mask is cleared
when the slot is released. The fetch engine sends only the column groups
that the strip's footprints touch; every other texel of the window reads as
transparent. Texels outside the source image are sent as zero.

Bilinear filter and over operator
---------------------------------

For each channel, with ``t00 = (iu, iv)``, ``t01 = (iu+1, iv)``,
``t10 = (iu, iv+1)``, ``t11 = (iu+1, iv+1)``::

   top = t00*(256 - fu) + t01*fu
   bot = t10*(256 - fu) + t11*fu
   s   = (top*(256 - fv) + bot*fv + 32768) >> 16          (0..255)

The over operator runs front to back with a 12-bit colour accumulator per
channel and a 12-bit transmittance ``T``. Plane 0 starts from ``T = 4095``
and ``C = 0``. For each plane, with filtered colour ``s`` and alpha ``a``::

   C = min(4095, C + ((s * T) >> 8))         for R, G and B
   T = (T * (256 - a - (a >> 7))) >> 8

``a >> 7`` makes an opaque texel (255) clear ``T`` and a transparent one
keep it. With premultiplied input ``C`` never reaches the clamp. After plane
3 each channel is rounded to ten bits::

   out = min(1023, (C + 2) >> 2)

Fill stream
-----------

The fill port is an AXI4-Stream slave on ``clk_core``. ``fill_tuser[1:0]``
gives the beat kind (0 texel, 1 descriptor, 2 homography, 3 reserved). A
strip's beats arrive as one descriptor, then four homography beats if its
descriptor says so, then its texel beats in any order. ``fill_tlast`` marks
the strip's last beat. Field layouts are in :doc:`interface`.

A strip is at most 64 output pixels of one output row, a multiple of
``LANES``. The loader keeps a queue of three strips: the strip being
gathered, the strip behind it, which the gather takes up as soon as it is
ready, and the strip being filled. Each entry holds the descriptor, the
four homographies in force for it and the slot bases. An entry's homographies are
copied from the previous strip's entry when its descriptor is accepted, and
only the strip's own homography beats change them, so a new set takes effect
at the first pixel of its strip and never inside one. The first strip after
a core reset must carry homography beats; one without them is never
started. ``strip_ready`` has one bit for the oldest strip and one for the
strip behind it, and strips are released in stream order. A third strip is
taken only while the two queued strips hold at most 16 rows of every
plane's ring. A strip holds at most 16 rows, so the three strips never
share a slot. The loader holds ``fill_tready`` low on a descriptor beat
while the queue is full or that room is missing, so a descriptor never
overwrites an entry or a slot that a waiting strip still needs.

Each texel beat is split into its two words. Every bank has a write queue
of four words. A texel beat is accepted when both its banks' queues have
room; a word is written in any cycle in which the gather leaves its bank
idle. A repeated texel beat (the same plane, row and column group as an
earlier beat of the strip) counts against its plane's total, and its texels
replace the earlier ones. A strip is ready (``strip_ready``) when every plane has received its
beat total and no word of the strip is left in a write queue. Words carry
their strip's number modulo 4, so the three queued strips never share a
tag. The gather never reads a slot of a strip that is not ready, and the
loader writes only the slots of the strip being filled, so fill and gather
never meet on one word. When they meet on one bank, the gather has the bank and the write
waits.

Beats that break the stream's rules are dropped and counted once each in
``FILL_ERRORS``: a texel beat whose plane has reached its beat total, whose
row is not below the plane's row count, or that arrives with no strip being
filled; a homography beat that its descriptor did not announce; a descriptor that
arrives before the open strip's last beat; a kind of 3; and a beat whose
``fill_tlast`` disagrees with the strip's last beat. The strip itself goes
on. A dropped texel beat still counts against nothing, so a strip that loses
one of its announced beats never becomes ready and holds the gather until a
core reset; the fetch engine must send every beat that it announces.

Gather and replay
-----------------

The coordinate unit gives the gather one group-plane in each slot of the
group that owns it. Its ``4*LANES`` texel requests are merged into bank
words, skipping texels that are not inside. Words that share a bank but not
an address conflict. In each slot the gather issues, for every bank, the
word of the lowest-numbered request that still waits (lane, then texel in
the order t00, t01, t10, t11), and keeps the rest for the group's next slot,
two cycles later. The other group's slot, and so each lane's accumulator
order, are kept. A replay is counted once per extra slot in ``REPLAYS``.

Gather latency, from bank address register to lane operand register:

.. list-table::
   :header-rows: 1

   * - stage
     - register
   * - E0
     - bank address, chip enable and write enable (``mpc_gather``)
   * - E1
     - SRAM capture; read data 0.240 ns after the edge (derated)
   * - E2
     - bank output register, beside the macro pins (``mpc_xbar``)
   * - E3
     - lane operand register after the 16:1 select and its wire

That is three cycles of the four allowed, and the fourth is kept for the
crossbar wire. Each group owns its own operand registers, so a replay of one
group is never overwritten by the other group's words. The registers capture
word by word, and a group-plane enters the filter in its group's slot once
all its words have arrived. A slot with no complete group-plane is a bubble,
which leaves the accumulators unchanged.

A pair never takes groups from two strips: a strip with an odd number of
groups ends with a pair that has group A alone. A group-plane's first slot
carries its not-inside mask and its last slot its completion through E0 to
E3, and operand registers are written only at E3, so a texel that is not
inside never shows the previous plane's value. A group-plane that reads no
word still takes its slot and enters the filter in plane order.

A group advances to its next plane when its group-plane has issued all its
words. The pair advances to the next two groups when both groups have
issued plane 3, so a group that finishes first waits with bubbles. The
first pair of a strip follows the last pair of the strip before it in the
next slot once the strip is ready, without waiting for the release of the
strip before it. Replays
and waits for ``strip_ready`` hold only the coordinate and issue stages,
and the datapath behind the bank address registers never stalls. Groups
therefore finish plane 3 in either order within a pair, and ``mpc_pack``
restores pixel order.

Lane pipeline
-------------

A lane filters one footprint a cycle in four stages: the operand register
with the texel differences, the horizontal blend, the vertical blend and its
rounding. The over operator's 8x12
multiply-add is a two-stage pipeline whose result returns to the same
group's accumulator two cycles later, so it closes in two periods with no
multicycle exception. The lane keeps one accumulator set (three colour
channels and ``T``) for group A and one for group B.

Flow control and FIFO depth
---------------------------

The issue stage may start a group (issue its plane 0) only when the FIFO
credit count covers the group's ``LANES`` pixels. The credit count starts at
``2*DEPTH`` pixels, loses ``LANES`` at the start of each group and gains two
for each pair that leaves the FIFO, delivered or dropped. At LANES 5 a
pixel that the pack discards (the last pixel of a broken frame, which no
pair can take because a frame's first pixel starts a pair) returns its
credit at once. Pixels between
issue and FIFO write thus count against the depth, and the credit loop
bounds the FIFO occupancy so that the datapath never needs a stall.

Following "Interfaces and handshakes" (flow control over latency), the
depth covers the whole loop at the drain rate ``D = 0.41`` pairs per ns (a
pop in every ``clk_pix`` cycle)::

   DEPTH >= D * (S + L_write + L_wsync + L_credit)

.. list-table::
   :header-rows: 1

   * - term
     - ns
     - derivation
   * - ``S``
     - 43.0
     - Largest shortfall of supply against drain over any interval inside
       the envelope, measured on the RTL with the core free of credit waits
       (Warp envelope). The worst is 38.5 ns, at scale 0.85 and roll 0.25
       degree with every 256-pixel row started at a source phase drawn at
       random, in 71 runs of 4,767 and 9,567 strips. The mean strip period
       of every run inside the envelope was at most 73.75 cycles, below
       ``N/0.82 = 78.05``, so the shortfall comes from slow strips between
       fast ones, not from a run that falls further behind. At the
       panel rate the FIFO sees less, because the strip queue holds filled
       strips after a credit wait.
   * - ``L_write``
     - 18.0
     - Plane-0 issue to the FIFO write of the group's last pair: six
       cycles to plane 3, E0 to E3 (3), filter (4), over (2), pack (2),
       write (1), with no reserve left.
   * - ``L_wsync``
     - 8.3
     - Write pointer register (one ``clk_core`` cycle) and two
       synchroniser flops with phase (three ``clk_pix`` cycles).
   * - ``L_credit``
     - 6.4
     - Pop register (one ``clk_pix`` cycle), two synchroniser flops with
       phase (three ``clk_core`` cycles) and the credit register.

The sum is 75.7 ns, which needs 31.04 pairs, so ``DEPTH = 32``. The RTL
derives it from these terms as localparams in ``mpc_pkg``
(``SHORTFALL_PS = 43000``). A shortfall larger than ``S`` lies outside the
envelope, and the underrun counter then records it (rule 5 of "The design
rules").

The pointers count modulo ``2*DEPTH = 64`` and cross as a reflected Gray
code, which changes one bit at the wrap as well. The RTL biases the code by
``(64 - 2*DEPTH)/2``, which is 0 at this depth. ``DEPTH = 32`` is the
largest that the six-bit codes allow, so ``S`` must stay below 45.29 ns
without wider pointers.

Display alignment
-----------------

Every pop of the display is matched to a pair by position. The pixel side
counts pops from the start of the display frame: position ``p`` runs from 0
to ``PAIRS_PER_ROW * ROWS_PER_FRAME - 1`` and wraps. It restarts at 0 with
the first pop after the pixel domain leaves reset and has its geometry.
The pixel side counts ``p`` as a column and a row. A new ``GEOMETRY`` takes
effect at the pop after its transfer completes. A pop whose column already
lies at or beyond the new last column ends its row there, and one that ends a
row at or beyond the new last row ends the frame, so ``p`` is 0 again at the
next pop and the next ``pix_sof`` pair is shown within one new frame.
A pair's position ``h`` counts from the last pair that carried ``pix_sof``.
At each pop:

1. If the head pair carries ``pix_sof``, it is delivered only at ``p = 0``.
   Otherwise the pop is blank and counted as an underrun.
2. If the head pair's ``h`` equals ``p``, it is delivered.
3. Otherwise the pop is blank and counted as an underrun.

A head pair that is late (not a ``pix_sof`` pair and ``h != p``), or that
has no position because no ``pix_sof`` pair has been seen since the read
side's reset, is dropped and counted in ``DROPPED``. Up to two such pairs
are dropped in each ``clk_pix`` cycle, so a debt left by an underrun shrinks
by one pair a cycle while the display pops in every cycle. The read pointer
never passes the write pointer, so a long underrun can't expose stale
entries. Every later pair, ``pix_eol`` and ``pix_sof`` stays on its own pop.

Warp envelope
-------------

The envelope is the set of warps for which the block keeps the panel rate
of 0.82 pixel per core cycle with the display popping in every ``clk_pix``
cycle. At LANES 4 it is:

* scale (source texels per output pixel along the row) 0.5 to 0.7 with
  roll up to 1 degree and perspective ``|h6|, |h7| <= 2^-20``
* scale 0.7 to 0.85 with roll up to 0.25 degree and no perspective
  (``h6 = h7 = 0``)
* ``w'`` in [0.75, 1.5]
* any source phase
* homographies changing on at most one strip in four
* strips of 64 pixels, in rows that are a multiple of 64 pixels (a
  2560-pixel row is 40 strips)

Inside it no pop is blank once the first ``pix_sof`` pair has been
delivered, and ``UNDERRUNS`` stays at 0. Outside it ``UNDERRUNS`` records
the shortfall. LANES 5 has no envelope (see the end of this section).

Strip period
~~~~~~~~~~~~

A strip's period follows from two counts in each plane: its texel beats,
one for each column group of a window row that the strip's footprints
touch, and the replays of its group-planes. The gather takes ``4*N/LANES``
group-plane slots for a strip and two more cycles for each replay, the
group's next slot, since a pair advances only when both its groups have
issued plane 3. The first pair of the next strip follows in the next slot
once that strip is ready. The fill of a strip (one descriptor, four
homography beats when the homographies change, and the texel beats) can
start once the strip three places ahead has been released, so it runs
during the gathers of the two strips before it. It writes a word only in a
cycle in which the gather leaves the word's bank idle. A strip's gather
therefore starts at the later of the end of the previous gather and the
end of its own fill.

Largest counts
~~~~~~~~~~~~~~

With ``h6 = 0`` every quad of a strip has the same reciprocal, so ``u``
and ``v`` are monotone along it. For a strip of 64 pixels at scale ``s``
let::

   D = floor(63*s + 0.02) + 1      columns from the first to the last pixel's left texel
   M = floor((D + 8) / 8)          column groups that the whole strip touches in a row, less one

where 0.02 texel covers the fixed-point steps along the strip: the
rounding of ``h0`` and of ``r`` (a relative 2^-15 / ``w'``), ``r/2^16``
units of ``u8``'s floor (2^-8 / ``w'`` texel) and 2^-8 from the floor of
``u``. The window's column groups start at multiples of 8, and a row that
the footprints of pixels ``a`` to ``b`` touch spans ``iu(a)`` to
``iu(b) + 1``, which falls in at most ``floor((iu(b) + 1 - iu(a) + 7) / 8) + 1``
groups.

* With no roll ``v`` is constant along the row, the footprints touch two
  rows, and each holds at most ``M + 1`` groups: at most ``2*(M + 1)``
  beats per plane. The two rows lie in slots of opposite parity, and a
  quad's texels in one row lie within five columns, in words that differ
  in their bank, so no bank holds two words of a group-plane and no
  group-plane replays.
* With a roll, while ``63*s*sin(roll) + 0.02 < 1``, ``iv`` changes at most
  once along the strip, after pixel ``m``. The first row holds the
  footprints of pixels 0 to ``m``, the middle row all of them and the last
  row pixels ``m+1`` to 63. The middle row holds at most ``M + 1`` groups,
  and the two partial rows together at most ``M + 3``, since they overlap
  only in the columns of pixels ``m`` and ``m+1``, which can fall in two
  groups: at most ``2*M + 4`` beats per plane. Only the quad that holds the change touches three rows. The first
  and the third lie in slots of one parity, so that group-plane holds at
  most two words in a bank and replays once: at most one replay per plane.

At scale 0.6 this gives ``D = 38``, ``M = 5``: 14 beats and one replay per
plane, 56 texel beats and 4 replays a strip. At scale 0.85 with no roll,
``D = 54``, ``M = 7``: 16 beats and no replay. With a roll the bound rises
to 16 beats at scale 0.619 and to 18 at 0.746; with no roll to 18 at
0.873. ``tests/envelope/bound.py`` computes the bound and counts the beats
and replays of every row start of the block's quantized phase lattice
(``h2`` over eight columns and ``h5`` over one texel row, in the RTL's
arithmetic); at every corner checked the largest counts equal the bound.

With perspective along the row the quads of a strip have different
reciprocals, so ``v`` can fall back at the start of a quad. One crossing
of a texel row can then replay in two quads, and a row whose ``v`` stays
just below a texel row crosses it in one quad after another. The bound
does not cover these strips, and their periods are measured.

Measured periods
~~~~~~~~~~~~~~~~

The envelope bench's ``+repeat_strip`` sends each row's first strip again
in place of the row's other strips, so that every strip of a run has the
counts of one row start, with a new homography set on each row's first
strip (one strip in four). ``bound.py period`` runs it with the core free of
credit waits (a 0.9 ns ``clk_pix``) at 12 row starts that reach the largest
counts, on 3 seeds each, which change the order of the texel beats
(``runs/envelope_bound.rst``):

.. list-table::
   :header-rows: 1

   * - corners (LANES 4, ``N = 64``)
     - beats and replays per plane
     - longest strip period (cycles)
     - ``N`` / period (pixel per cycle)
   * - scale 0.55 to 0.7, roll 0.25 to 1 degree of either sign, ``w'``
       0.75 to 1.5 (11 corners)
     - 14 to 16, 1
     - 72.25 to 72.29
     - 0.885
   * - scale 0.6, roll 0.25 degree
     - 14, 1
     - 70.24
     - 0.911
   * - scale 0.5, roll 1 degree, ``w'`` 0.75 and 1.5
     - 14, 0
     - 67.59 to 67.75
     - 0.945
   * - scale 0.75 to 0.85, no roll, ``w'`` 0.75 to 1.5 (5 corners)
     - 16, 0
     - 71.17 to 72.36
     - 0.884
   * - scale 0.6 and 0.7, no roll
     - 12 and 14, 0
     - 64.22
     - 0.997
   * - scale 0.75 to 0.85, roll 0.1 to 0.25 degree (4 corners)
     - 17 and 18, 1
     - 75.91 to 79.77
     - 0.802 at scale 0.8 and roll 0.25 degree

Where strips with these counts can follow each other, the slowest takes
72.36 cycles, 0.884 pixel per core cycle, against ``N/0.82 = 78.05``. At
scale 0.746 to 0.85 with a roll, 18 beats need a strip that crosses a
texel row. At a roll of at most 0.25 degree ``v`` changes by at most
``64*0.85*sin(0.25 degree) = 0.24`` texel along a strip, so within one
homography at most one strip in four crosses a row. A row start or a new
homography sets a new phase, though, so two crossing strips can meet
across a row start of 256-pixel rows (``2*79.77 + 2*72.36 = 304.3``
cycles for four strips), three across a homography change in 2560-pixel
rows (311.7) and four in 64-pixel rows (319.1, against 312.2). These
sums take the periods of streams that repeat one strip, while a single
strip after a homography change took up to 100 cycles, so they bound
nothing. The envelope rests on the measured shortfall below, whose runs
change the homography only at the starts of 256-pixel rows.

With perspective along the row, ``h6 = h7 = +2^-20`` and the
homography given at each 256-pixel row's start, the core free of credit
waits:

.. list-table::
   :header-rows: 1

   * - workload
     - mean strip period (cycles)
     - longest strip (cycles)
     - ``S`` (ns)
   * - scale 0.652, roll 0.94 degree, row start (302.0, 300.975); scale
       0.63, roll 0.95 degree, (303.375, 300.0); scale 0.682, roll 0.90
       degree, (301.875, 300.975); ``w' = 0.75``
     - 72.12
     - 80
     - 20.2
   * - scale 0.7, no roll, ``v`` 0.0005 texel below a texel row,
       ``w' = 0.75``
     - 73.75
     - 80
     - 20.8
   * - scale 0.7, roll 1 degree, phase drawn for each row, ``w' = 0.75``
     - 68.78 to 68.92
     - 80
     - 20.2

The longest strips have two replays in every plane. In 2560-pixel rows at
scale 0.7 and roll 1 degree, with perspective along and across rows and
``w'`` drawn from [0.75, 1.5], the mean strip period is 68.63 cycles, and
at scale 0.85 and roll 0.25 degree with no perspective it is 67.71.

``S``, the largest shortfall of supply against the drain over any interval,
comes from the order of slow and fast strips. The slowest single strips
come at scale 0.85 with a roll, where a strip that carries a new
homography set and crosses a texel row has 69 beats, whose words wait for
banks behind the gathers before it. Such a strip took up to 100 cycles.
Runs with the core free of credit waits and each 256-pixel row started at
a source phase drawn at random gave:

.. list-table::
   :header-rows: 1

   * - workload
     - runs of strips
     - lowest supply of a run
     - ``S`` (ns)
   * - scale 0.85, roll 0.25 degree, ``w' = 0.75``
     - 31 of 4,767, 40 of 9,567
     - 0.906
     - 38.5
   * - scale 0.85, roll 0.25 degree, ``w' = 1.5``
     - 9 of 4,767
     - 0.906
     - 34.2
   * - scale 0.85, roll 0.1 degree, ``w' = 1.0``
     - 4 of 9,567
     - 0.914
     - 30.5
   * - scale 0.8, roll 0.25 degree
     - 8 of 4,767
     - 0.937
     - 32.2
   * - scale 0.85, no roll
     - 1 of 4,767
     - 0.920
     - 26.0
   * - scale 0.75 and 0.7, roll 0.25 degree
     - 4 of 9,567, 4 of 4,767
     - 0.980
     - 22.5
   * - scale 0.5 to 0.7, roll 1 degree, ``h6 = h7 = +2^-20``
     - 22 of 4,767
     - 0.929
     - 21.2
   * - the largest counts on every strip, at 21 corners inside the
       envelope (``bound.py period``)
     - 756 of 320
     - 0.888
     - 26.0

``S`` is measured, not bounded. It reached 38.5 ns, and ``DEPTH`` takes it
as 43.0 ns (Flow control and FIFO depth). The envelope test (``make
envelope-test``) checks the count bound at nine corners and that a bound
taken at a smaller scale than the lattice's is exceeded, runs the period
at the largest counts on a few row starts, and runs those counts, the
three row starts and the level ``v`` above, random-phase rows and
2560-pixel rows with the core free of credit waits, failing on a supply
below 0.82 or an ``S`` above the one that ``DEPTH`` is sized for. It runs
the same workloads at the panel rate and fails on any blank pop after the
first ``pix_sof`` pair.

The block does not keep the panel rate at the following warps.

.. list-table::
   :header-rows: 1

   * - warp
     - measured
   * - perspective along the row at scale above 0.7
     - The level ``v`` above at scale 0.85 takes 100.07 cycles a strip at
       the panel rate, and 20 frames show 6,209 blank pops.
   * - scale above 0.873, 64-pixel strips
     - The footprints no longer fit the 64-column window. At scale 0.9 and
       no roll, 1,600 pixel-planes in 1,280 strips read texels that are
       not inside.
   * - scale up to 1.03, 56-pixel strips
     - From unit scale on (``D = 56``) a strip's footprints can leave the
       window. At unit scale and no roll the supply is 0.828 (67.29 cycles a strip) and ``S``
       reaches 84.0 ns. With a roll of 1 degree the supply
       is 0.785.

LANES 5 has no envelope. With 60-pixel strips (``N/0.82 = 73.17`` cycles)
in rows of 240 pixels, each row started at a source phase drawn at random
and the core free of credit waits (6 seeds of 100 frames at each corner),
the mean strip period is at most 67.84 cycles, at scale 0.85 and roll 1
degree. ``S`` stays within 35.8 ns at scale 0.6 and 0.7 with roll 1 degree,
with and without perspective along the row, but reaches 65.8 ns at scale
0.8 and roll 1 degree and 47.8 ns at scale 0.85 and roll 0.25 degree, more
than the 45.29 ns that the six-bit pointer codes allow ``DEPTH`` to cover.

Resets
------

Each domain has its own active-low reset with asynchronous assertion and
release synchronised by ``mpc_reset_sync``. Only synchroniser flops and the
port handshake registers reset asynchronously. Every other flop takes its
domain's synchronised reset synchronously, so it maps onto a scan flop.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - reset
     - effect
     - minimum length
   * - ``rst_ring_n``
     - The whole block: ring node, configuration, core and pixel domains.
       The ring holds the configuration, so nothing survives it.
     - 4 ``clk_ring`` cycles (40 ns)
   * - ``rst_core_n``
     - The core domain and both sides of the output FIFO. The pop position
       ``p`` and the pixel counters survive. The core keeps
       ``fill_tready`` low until the ring node has sent the configuration
       again. The stream restarts with the next ``pix_sof`` pair, which
       waits for position 0, so the image stays aligned to the display.
     - 4 ``clk_pix`` cycles (9.8 ns)
   * - ``rst_pix_n``
     - The pixel domain (pop position, counters, geometry) and both sides
       of the output FIFO. The credit count is restored to ``2*DEPTH``.
       The pack counts the groups of each letter that were issued before
       the write side left reset and drops exactly those as they arrive,
       however long a credit wait holds their later planes, so only groups
       that took the restored credits reach the FIFO. The core goes on
       with its strips. Until a ``pix_sof`` pair arrives, the read side
       drops every pair.
     - 4 ``clk_pix`` cycles (9.8 ns)

The counter snapshot handshakes take neither the core nor the pixel
reset. Their source side is reset by ``rst_ring_n`` alone, through a reset
synchroniser of its own in each source domain, so a core or pixel reset
leaves the handshake running. While its domain is in reset the source side
answers every request without loading its holding register, and the ring
node keeps copying the last snapshot taken before the reset. The domain
reset asserts asynchronously, so the counters and the load decision follow
a copy of it taken through an ``mpc_sync`` in the domain: both change on
the same clock edges, and no reset can load part of a holding register. The holding
register has no reset and changes only when it answers, so a reset can
never change it under the ring node's capture. The first answer after a
ring reset loads it even while the domain is still held in reset, with the
cleared counters, so the ring node never copies an unset register. The
ring side resets its copy to 0 and starts with a request outstanding.

Every reset asserts in all the domains that it affects at once, through
the asynchronous assertion of each reset synchroniser, so the two FIFO
pointers are never seen out of step. Release takes three cycles of the
receiving clock. Pops while the read side is held in reset by a core reset
return blank pairs and count as underruns; pops while the pixel domain is
itself in reset, or before its geometry has arrived, return blank pairs and
are not counted.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - core write pointer to pixel side, pixel read pointer to core side
     - Gray code, two ``mpc_sync`` flops; FIFO data read only below the
       synchronised write pointer
   * - configuration, ring to core and ring to pixel
     - request and acknowledge handshake; holding registers on the ring
       side, captured when the synchronised request toggles
   * - counter snapshots, core and pixel to ring
     - request and acknowledge handshake; holding registers on the source
       side, loaded only when the source answers a request
   * - resets
     - ``mpc_reset_sync`` in each receiving domain

Scan
----

Sixteen chains: fourteen on ``clk_core`` balanced within one flop, one on
``clk_pix`` and one on ``clk_ring``. ``scan_mode`` makes each reset
synchroniser pass its input straight through and opens every clock gate
through its test pin. ``scan_en`` selects the shift path. Chains are
stitched after placement by location. The SRAMs are outside the chains, and
no chain ends on a synchroniser's first stage. In shift mode every clock is
10 ns.

Floorplan
---------

The die is near-square, aspect at most 1.3, sized from the synthesis for
56% utilisation of cells and macros. The plan's estimate of 6,000 um2 of
cells gave about 195 by 158 um. The first synthesis at LANES 4 gives
23,710 um2 of cells beside the 11,236 um2 of the banks, so the die is about
254 by 254 um. The outline is fixed at RTL freeze from the frozen RTL's
synthesis (run ``flow_e``): 23,255 um2 of cells and the banks give a core
of 248.18 by 248.40 um and a die of 252.50 by 252.72 um, aspect 1.00.

* North edge: the eight banks in one row, unrotated (R0 and MY), in mirrored
  pairs so that the pins of two banks face one shared vertical channel of
  about 12 um. The channel mouths face south.
* Under the row: bank address registers, bank output registers and the
  crossbar, close to the channel mouths.
* Middle: lanes from west to east under the crossbar; coordinate unit and
  gather west of centre, beside the loader.
* West: fill pins and the loader; the fill write bus runs east under the
  channel mouths.
* East: pack, output FIFO and pixel pins.
* South: ring node, reset synchronisers, and the clock, reset, ring and
  scan pins.
* Signal routing on M1 to M7, pins on M4 (west, east) and M5 (south).
  M1/M2 rails, an M8/M9 mesh with the supply pins on M9, and a macro grid
  reaching the banks' M4 supply pins. Static drop at most 3% per rail with
  3 mW per bank, fed at the chip's bumps: one a rail every 50 um along each
  M9 strap, the two rails offset by half a pitch.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - sinks
   * - ``clk_core``
     - 1.000 ns
     - 30 ps
     - core registers, banks
   * - ``clk_pix``
     - 2.439 ns
     - 80 ps
     - FIFO read side, pixel port
   * - ``clk_ring``
     - 10.000 ns
     - 300 ps
     - ring node

The three clocks are asynchronous to each other. Hold uncertainty is 10 ps,
checked at SS and FF. In shift mode every clock is 10 ns with 300 ps setup
uncertainty.

Each clock has one tree of chosen LVT buffers and inverters and the kit's
clock gates. The bank clock pins are a separate early branch of
``clk_core`` ahead of the register tree, to give the banks' 50 ps input hold
and the read path more room. The advance is sized at FF: at least 48 ps
there. A buffer delay at FF is about 0.6 of its SS value, so the same
branch gives about 80 ps at SS, and setup into the banks is checked at SS
with that advance.

The branch leaves the ``clk_core`` port through a root buffer, runs in
repeaters every 60 um to a trunk buffer under the middle of the bank row,
and feeds one leaf buffer at the mouth of each pair's channel. The bank
clock pins sit at the top of the banks, 84 um above the mouth, so each leaf
drives the wire up the channel to two pin buffers, one beside each pin in a
pocket of four rows at the top of the channel. A pin buffer drives its own
pin over a few micrometres. The pockets are cut into the channel's
keep-out at the floorplan and held under a placement blockage until the
clock tree stage places the pin buffers.

The advance of a bank is the lead of its clock pin on the mean clock
arrival of the registers that launch into its data, address and control
inputs, since those set the hold of its inputs. The least advance over the
eight banks must be at least 48 ps at FF. The register tree is never padded
at its root to make room for the branch, since that adds insertion delay to
every register. The branch is as fast as its wires allow: with the fitted
clock wire values it reaches the outer banks about 260 ps after the port at
FF, against a register tree mean of about 300 ps, and the outer pairs lag
the inner ones by 15 ps over the trunk's longer legs. Upsizing its buffers
or estimating its wires on M5 or M7 left the least advance between 27 and
45 ps (run ``flow_k``). A short advance is therefore made up at the
registers that launch into the banks (284 for each bank): each of their
leaf nets gets one clock buffer ahead of them, which delays them by about
17 ps at FF (234 leaf nets in run ``flow_k``). Where the branch is faster than needed,
buffers are added at its root until the advance at FF is within 4 ps of the
minimum.

Clock transition is limited to 150 ps on every clock path, at every corner
and in both modes (``set_max_transition -clock_path``). The banks' timing
view characterises the clock pin from 9 to 227 ps and gives 227 ps as its
default limit, so a bank clock pin above it is timed by extrapolation. The
register tree itself reaches about 117 ps at SS at the inputs of its leaf
buffers, where a long wire sets the transition (run ``flow_j``), and its
register clock pins stay under 40 ps at TT. The limit keeps the bank pins
77 ps inside the characterised range and leaves the register tree about
30 ps of room. The tree is built to meet it at SS: every clock wire longer
than 50 um gets repeaters right after the tree is built, since on the
fitted clock wire values a leaf 126 um from its parent read 302 ps. It is
measured on the final layout at every pin of every clock tree, at each
corner and in each mode.

Hold buffers on bank inputs are budgeted at 14 a bank, placed in a band of
20 um under the bank row. A bank has 138 data, address and control inputs,
and the advance should leave nearly all of them without a hold buffer.

Vt: LVT by default, SLVT on critical paths up to 35% of instances, RVT for
leakage recovery.

Layer RC
--------

The stages from placement on estimate wire parasitics from one table of
per-layer resistance and capacitance with a signal and a clock wire value
for the placement estimate, fitted to OpenRCX on a routed run of the block
(``flow/rc_fit.tcl``, written by ``make rc-fit-table``). The requirement
binds the global-route estimate, loaded from the global-route guides
without the detailed router's pin access points. It is the last estimate
before routing, the one on which global route repairs setup and hold, and
the only one that a per-layer table shapes. The placement estimate, with
one wire value for every layer, is reported only. On the 1,000 nets with
the most extracted wire delay, estimated and extracted wire delay must
agree within 10% at the median and 25% at the 95th percentile.

Stage margins
-------------

Each stage from placement on closes setup at SS to its margin, so that the
routed, extracted design meets timing without relying on later repair. On
the 500 endpoints with the least routed, extracted slack, no stage's slack
may exceed the routed, extracted slack by more than its margin. A stage's
margin is its largest excess on the previous full run, taken against the
routed database extracted ahead of the ECO stage, plus 5 ps for the ECO
stage, rounded up to 1 ps. The ECO stage may take at most 5 ps of setup
slack from any of these endpoints, so it repairs the hold of registers fed
from an input port only to the margin of that port's own clock.

The causes differ by stage. At placement the clocks are ideal. Nearly every
one of the 500 endpoints is a fill-port path whose input delay counts from
a reference register that launches with the late derate, while the
capturing register captures with the early one, and no pessimism is
removed between them. The tree therefore costs such a path about a tenth
of its 480 to 550 ps of insertion delay, plus the skew from the reference
register. The banks' early branch is set on their clock pins as an ideal
latency of 80 ps at placement, so that paths into the banks see it. The
placement estimate of data wires is low by 12 ps in the median and 30 ps at
the 95th percentile. The later stages read the tree slightly slow and the
data wires low, by 17 ps (clock tree stage) and 9 ps (global route) in the
median. The table below gives the split on run ``flow_j``, in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics, clocks
     - clock part (median, 95th, largest)
     - data part (median, 95th, largest)
     - largest excess ahead of the ECO stage
     - margin
   * - placement
     - placement estimate, ideal
     - +68.6, +75.5, +128.0
     - -51.8, -21.2, +24.0
     - +92.3
     - 98
   * - clock tree
     - placement estimate, propagated
     - -5.2, -3.3, +20.1
     - +6.6, +20.4, +43.0
     - +20.8
     - 26
   * - global route
     - global-route estimate, propagated
     - -12.2, -10.1, +11.6
     - +10.5, +18.8, +48.4
     - +10.0
     - 15
   * - routed, on its global routes
     - global-route estimate, propagated
     - -12.3, -10.2, +11.6
     - +10.6, +18.9, +48.5
     - +11.7
     - 17

The margins are measured again on the first run whose stages close to them.
Later stages then repair less, so the placement excess is expected to rise
toward its clock part plus its wire error, about 110 ps at most. The
record of the stage margins of ``flow_j`` gives the path behind the largest
excess on that run, a hold buffer that its ECO stage put on a fill port.

Unit boundaries
---------------

The signals between units, named as ``mpc`` connects them. All are on
``clk_core`` unless noted. ``L`` is ``LANES``.

Crossbar to lanes and pack, in the cycle that a group-plane enters the
filter:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``op_valid``
     - 1
     - a complete group-plane enters the filter
   * - ``op_group``
     - 1
     - 0 for A, 1 for B (equals the cycle's slot parity)
   * - ``op_plane``
     - 2
     - plane of the group-plane
   * - ``op_texel``
     - L x 4 x 32
     - per lane t00, t01, t10, t11, zero where not inside
   * - ``op_fu``, ``op_fv``
     - L x 8
     - per lane bilinear fractions
   * - ``op_sof``
     - 1
     - the group's first pixel starts a frame
   * - ``op_eol``
     - 1
     - the group's last pixel ends a row
   * - ``op_last_pair``
     - 1
     - the group is the last of its strip

Lane to pack: ``lane_valid``, ``lane_group`` and ``lane_color`` (36 bits,
R 35:24, G 23:12, B 11:0) for each lane, ``LANE_LATENCY`` cycles after
``op_valid`` with plane 3. ``mpc_pack`` takes ``op_sof``, ``op_eol`` and
``op_last_pair`` at ``op_valid`` and delays them itself.

Pack to FIFO: ``wr_valid`` and ``wr_data`` (62 bits: ``pix_eol`` in bit 61,
``pix_sof`` in bit 60, the pair in 59:0), at most one pair a cycle.

Issue and FIFO: ``group_start`` (a group issues its plane 0 and takes
``LANES`` pixel credits) and the registered ``credit_ok`` (at least
``LANES`` pixel credits are left after this cycle's take). ``credit_ok`` is
low while the write side is in reset.

Ring node to core: ``core_enable`` (the configuration has arrived since the
last core reset and enables the fill port). Core to ring node, one cycle
each: ``count_outside`` (0 to L), ``count_replay``, ``count_fill_error``,
``count_strip``, ``count_issued`` (pixels, 0 to L) and ``count_busy`` (a
cycle in which issue did not wait for credits alone). Ring node to pixel
side on ``clk_pix``: ``pairs_per_row`` (11 bits), ``rows_per_frame``
(12 bits), ``pix_configured``. Pixel side to ring node: ``count_underrun``
and ``count_dropped`` (0 to 2).
