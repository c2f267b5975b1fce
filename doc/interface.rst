Interface
=========

``mpc`` has three clock domains, each with its own port group and reset.
Everything seen at the ports and registers is specified here, fully enough
to verify from. Arithmetic and sizes are in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``clk_pix``
     - in
     - 1
     -
     - pixel clock, 410 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - pixel reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low; resets the whole block
   * - ``fill_tvalid``
     - in
     - 1
     - core
     - AXI4-Stream valid
   * - ``fill_tready``
     - out
     - 1
     - core
     - AXI4-Stream ready, registered
   * - ``fill_tdata``
     - in
     - 256
     - core
     - beat
   * - ``fill_tuser``
     - in
     - 12
     - core
     - beat kind and texel position
   * - ``fill_tlast``
     - in
     - 1
     - core
     - last beat of a strip
   * - ``pix_ready``
     - in
     - 1
     - pixel
     - pop request of the display timing controller
   * - ``pix_valid``
     - out
     - 1
     - pixel
     - the pair on ``pix_data`` is a delivered pair
   * - ``pix_data``
     - out
     - 60
     - pixel
     - two RGB10 pixels
   * - ``pix_sof``
     - out
     - 1
     - pixel
     - the pair starts a frame
   * - ``pix_eol``
     - out
     - 1
     - pixel
     - the pair ends a row
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - word valid from the previous node
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - word valid to the next node
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - word to the next node
   * - ``ring_node_id``
     - in
     - 4
     - static
     - this node's number on the ring, tied at the chip level
   * - ``scan_en``
     - in
     - 1
     - shift
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: reset synchronisers bypassed, clock gates open
   * - ``scan_in``
     - in
     - 16
     - shift
     - chain inputs; 0 to 13 on ``clk_core``, 14 on ``clk_pix``, 15 on
       ``clk_ring``
   * - ``scan_out``
     - out
     - 16
     - shift
     - chain outputs, numbered as ``scan_in``

In functional use ``scan_en`` and ``scan_mode`` are held low. Every output
is registered. No port accepts a transfer while the logic behind it is in
reset: ``fill_tready`` is low during a core or ring reset and until the core
is configured again, ``ring_out_valid`` is low during a ring reset, and a
pop during a pixel reset returns a blank pair.

Fill port
---------

A beat moves at a rising edge of ``clk_core`` with ``fill_tvalid`` and
``fill_tready`` both high. ``fill_tready`` may fall without a beat, and the
fill engine must hold ``fill_tvalid`` and the beat until it moves.
``fill_tready`` is low when the core is not enabled, on a descriptor beat
while the strip queue of three is full or the two queued strips hold more
than 16 rows of a plane, and on a texel beat while either of its two banks'
write queues is full.

.. list-table:: ``fill_tuser``
   :header-rows: 1

   * - bits
     - texel beat (kind 0)
     - descriptor (kind 1)
     - homography (kind 2)
   * - 1:0
     - 0
     - 1
     - 2
   * - 3:2
     - plane
     - 0
     - plane
   * - 7:4
     - window row ``r`` (0 to 15)
     - 0
     - 0
   * - 10:8
     - column group ``g`` (0 to 7)
     - 0
     - 0
   * - 11
     - 0
     - 0
     - 0

A texel beat carries window columns ``8g`` to ``8g+7`` of row ``r``, texel
``t`` in bits ``32t+31:32t``. A homography beat carries coefficient ``hi``
in bits ``28i+27:28i`` (``i`` = 0 to 8), and bits 255:252 are zero. The
descriptor:

.. list-table:: descriptor beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - ``x0``
     - output column of the strip's first pixel
   * - 23:12
     - ``y``
     - output row
   * - 30:24
     - ``count``
     - pixels in the strip, 1 to 64, a multiple of LANES
   * - 31
     - ``frame_start``
     - the strip's first pixel starts a frame
   * - 32
     - ``row_end``
     - the strip's last pixel ends a row
   * - 33
     - ``new_homography``
     - four homography beats follow, one per plane, in any order
   * - 63:34
     - reserved
     - zero
   * - 64+48p+10 : 64+48p
     - ``u0_group`` of plane p
     - signed, window source column ``u0 = 8*u0_group``
   * - 64+48p+23 : 64+48p+11
     - ``v0`` of plane p
     - signed, window source row
   * - 64+48p+28 : 64+48p+24
     - ``rows`` of plane p
     - 1 to 16
   * - 64+48p+36 : 64+48p+29
     - ``beats`` of plane p
     - texel beats of plane p in this strip, 0 to 128
   * - 64+48p+47 : 64+48p+37
     - reserved
     - zero

A strip's beats come in order: descriptor, its homography beats if any,
then its texel beats in any order, the last with ``fill_tlast`` high. The
next strip's descriptor may follow at once.

Pixel port
----------

A pop is a rising edge of ``clk_pix`` with ``pix_ready`` high. At that edge
``pix_valid``, ``pix_data``, ``pix_sof`` and ``pix_eol`` take the popped
pair, or a blank pair (``pix_valid`` low, all other outputs low). At an edge
without a pop, ``pix_valid`` goes low and the other outputs go low. The
display timing controller can't be stalled: a pop is never refused. Which
pair a pop gets follows the alignment rules of :doc:`plan` (display
alignment). ``pix_sof`` and ``pix_eol`` come from the strip flags
``frame_start`` and ``row_end``.

Register ring
-------------

Each node passes every word to ``ring_out`` one ``clk_ring`` cycle after it
arrived, changed only where this node serves it. Valid words alternate
between header and payload, counted from the ring reset. A packet is a
header and its payload, with any number of idle cycles between them.

.. list-table:: header word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - ``done``: set by the node that served the packet
   * - 30
     - ``write``: 1 write, 0 read
   * - 29:26
     - node number
   * - 25:8
     - zero
   * - 7:0
     - register byte address, a multiple of 4

A node serves a packet whose ``done`` is 0 and whose node number equals
``ring_node_id``. It sets ``done`` in the header. On a write it takes the
payload into the register and forwards the payload unchanged; on a read it
forwards the register's value in place of the payload. Other packets pass
unchanged. A write to a read-only or unmapped address changes nothing; a
read of an unmapped address returns 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 16 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D504301
     - block identity
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``CORE_EN``: opens the fill port. It gates the fill port
       alone, and strips already taken are gathered and shown.
   * - 0x08
     - ``GEOMETRY``
     - RW
     - 0x0A000500
     - bits 10:0 ``PAIRS_PER_ROW`` (1280), bits 27:16 ``ROWS_PER_FRAME``
       (2560). A 0 is taken as 2048 pairs or 4096 rows.
   * - 0x0C
     - ``STATUS``
     - RO
     -
     - bit 0 core configured, bit 1 pixel configured, bits 15:8 LANES,
       bits 23:16 DEPTH
   * - 0x10
     - ``UNDERRUNS``
     - RO
     - 0
     - blank pops (pixel)
   * - 0x14
     - ``DROPPED``
     - RO
     - 0
     - pairs dropped by the read side (pixel)
   * - 0x18
     - ``OUTSIDE``
     - RO
     - 0
     - pixel-planes with a texel outside the window (core)
   * - 0x1C
     - ``REPLAYS``
     - RO
     - 0
     - extra issue slots taken by bank conflicts (core)
   * - 0x20
     - ``FILL_ERRORS``
     - RO
     - 0
     - beats dropped for breaking the stream rules (core)
   * - 0x24
     - ``STRIPS``
     - RO
     - 0
     - strips completed by the gather (core)
   * - 0x28
     - ``ISSUED``
     - RO
     - 0
     - pixels issued (core)
   * - 0x2C
     - ``BUSY``
     - RO
     - 0
     - core cycles in which issue did not wait for credits alone (core).
       A cycle counts as a credit wait while a group waits for the credits
       of its start, and in the other group's slots that stay empty
       meanwhile.

Bits not listed read as 0 and ignore writes. Counters are 32 bits and
wrap. A core counter is cleared by a core or ring
reset, a pixel counter by a pixel or ring reset. The ring node refreshes
its copy of every counter through a snapshot handshake that runs without
pause, so a read returns a value taken at most 16 ``clk_ring`` cycles
before the payload passes. The holding register on the counting side
changes only when it answers a request, and never in reset. A core or pixel
reset leaves the handshake running, so while the domain is held in reset
the ring node's copy settles on the last snapshot taken before the reset.
A read of one of the domain's counters during its reset returns a
snapshot taken before the reset, and at most 16 ``clk_ring`` cycles before
it began when the domain had been out of reset for at least 16
``clk_ring`` cycles. From 16 ``clk_ring`` cycles after the reset begins until
the release, every such read returns the same value, the last snapshot
taken before the reset.
Each counter follows its own domain's reset, ``rst_core_n`` or
``rst_pix_n`` (and ``rst_ring_n`` for both). From 16 ``clk_ring`` cycles
after the release, reads follow the restarted count. After a ring reset
every copy reads 0 until the first snapshot of the restarted counters
arrives.
``ISSUED`` and
``BUSY`` give the throughput:
``1000 * dISSUED / dBUSY`` pixels per 1,000 core cycles over a window.

Configuration transfer
----------------------

``CTRL`` and ``GEOMETRY`` live in the ring domain. After every write to
either, and whenever a domain reports that it lost its configuration in a
reset, the ring node sends ``CTRL`` to the core and ``GEOMETRY`` to the
pixel side by request and acknowledge. A domain leaving reset takes ``CTRL``
and ``GEOMETRY`` as they stand at its release or later, never a value sent
before its release. The core keeps ``fill_tready`` low until it is
configured and ``CORE_EN`` is set. The pixel side returns uncounted blank
pairs, and holds its pop position at 0, until it is configured.

A transfer completes within 5 ``clk_ring`` cycles of the write's payload
passing the node, or within 7 ``clk_ring`` cycles of the domain's release,
whichever is later. The first bound allows for one transfer in flight, so a
second write during a transfer takes at most two transfers. The second
counts the reset synchroniser, four target cycles in which the domain
answers without taking a value (so that a request sent before the release
can clear the synchroniser) and the crossings both ways.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - fill write and gather read on one bank in one cycle
     - The gather reads; the word stays in its write queue. They never
       meet on one word.
   * - two lanes, or two texels of one lane, on one bank word
     - One read serves all of them.
   * - two words of one group-plane on one bank
     - The lowest-numbered request's word issues; the other replays in the
       group's next slot and counts in ``REPLAYS``.
   * - a descriptor beat while the strip queue is full, or while the two
       queued strips hold more than 16 rows of a plane
     - ``fill_tready`` is low until the gathered strip is released and the
       strips left hold at most 16 rows of every plane.
   * - a texel beat while a write queue it needs is full
     - ``fill_tready`` is low until both queues have room.
   * - a pop on an empty FIFO
     - Blank pair, counted in ``UNDERRUNS``.
   * - a pair that arrives after its pop
     - Dropped at the head, counted in ``DROPPED``.
   * - a ring read of a counter while the counter counts
     - The read returns the latest snapshot; the count is never torn.
   * - a ring write to ``CTRL`` or ``GEOMETRY`` during a transfer
     - The transfer in flight completes; another follows at once with the
       new values, so the last write always arrives.
   * - ``rst_core_n`` and ``rst_pix_n`` together
     - Both effects; the order of their release is free.
   * - a packet for this node while another packet passes
     - Packets are served in ring order, one word a cycle.
