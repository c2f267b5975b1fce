Integration
===========

``mpc`` is handed to the chip as one hardened block of 252.504 by 252.72 um
on ASAP7, and the chip carries two instances of it, one per eye. The views
are written by ``make views`` from the block's final database and read back
by ``make views-check``. The figures below come from run ``flow_n`` (RTL
of c765067, flow of 1d32b88) and its final database, except where another
stage or run is named. The sign-off command passed on that run. Of the
project's own checks, the layer RC fit at global route and the stage
margins at placement and global route failed. The README names the
released layout and lists the open items with their figures.

Views
-----

``make views`` writes the views into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``mpc.gds``
     - layout, streamed through the platform's KLayout technology and its
       LEF/DEF layer map, with the eight ``fakeram_256x128`` banks as empty
       cells to be merged at the chip
   * - ``mpc.lef``
     - abstract: outline, signal pins on M4 and M5, supply pins on M9,
       obstructions on M1 to M8
   * - ``mpc_ss.lib``, ``mpc_ff.lib``
     - timing models of the ``func`` mode at SS and FF
   * - ``mpc.v``
     - netlist with the scan chains
   * - ``mpc.spef``
     - OpenRCX parasitics from the kit's one rule set, read at SS and FF
       alike
   * - ``mpc_func.sdc``, ``mpc_shift.sdc``
     - the constraints of each mode, in plain SDC
   * - ``tech/``
     - the technology set-up as run (``dont_use.txt``, ``clock_cells.txt``
       with the kit's clock gates, ``hold_cells.txt``, ``slvt_cap.txt``)
       beside ``techsetup.tcl``, which generates them from the installed
       kit. Every hold repair of the flow uses only the cells of
       ``hold_cells.txt``, and each stage takes any hold buffer (an
       instance named ``hold`` and a number) that a later repair resized
       back to the listed cell of its threshold. The 12,196 hold buffers
       of the netlist are all of listed cells.
   * - ``rc_fit/``
     - the fitted layer RC table ``rc_fit.tcl`` beside its generator
       ``fit.tcl`` and ``wire_delay.tcl``
   * - ``stage_margins/``
     - the stage-margin table ``stage_margins.csv`` beside its generator
       ``margins.py`` and ``stage_slack.tcl``, which times each stage

The abstract is written by ``write_abstract_lef``, and its obstructions are
then drawn again, because the tool covers each occupied layer with one
rectangle over the pins. M1 to M8 are covered over the whole outline except
for a notch at each signal pin, as deep as the pin, that clears the pin by
72 nm on both sides. The router treats an obstruction as wide metal, which
needs 72 nm of spacing on M4 and M5, and a notch of one minimum spacing
left the pins without an access point (DRT-0073). M8 is covered because it
carries the block's supply mesh. M9 carries the supply pins and nothing
else, which the view generation checks on every M9 shape of the grid.

The timing models are written with ``write_timing_model`` from the routed,
extracted block, each corner in an OpenROAD session of its own, because a
fast model written with both corners loaded takes the slow clock-to-output
delays. They use the sign-off constraints of the ``func`` mode without
``set_driving_cell``, since the tool adds the clock port's driving cell into
every arc. Their arcs are taken from the block's clock pins and include the
block's clock insertion. ``VDD`` and ``VSS`` are ``pg_pin`` groups, and the
cell area is the outline.

The constraints are read with the sign-off command's helpers on the final
database and written again with ``write_sdc``. The port budgets then name
the register that they count from, instead of calling the helpers.

Instances and orientation
-------------------------

The abstract offers R0 and MY (``SYMMETRY Y``). In an MY instance the fill
pins are on the east side and the pixel pins on the west side. The south
pins stay on the south side in mirrored order, at 252.504 um less their R0
offset. The M9 straps mirror as well: in R0 ``VSS`` starts 3.36 um and
``VDD`` 5.36 um from the west edge, every 20 um, and in MY ``VDD`` starts
5.544 um and ``VSS`` 7.544 um from the instance's west edge. MX and R180 are
not offered, because they put the side pins half a track off the M4 grid and
turn the south pins to the north.

An instance keeps its pins on the platform's tracks and its rows on the
site grid in either orientation when its lower-left corner lies on a
multiple of 0.432 um in x and 2.16 um in y. The read-back check places the
left eye in R0 at (10.8, 10.8) and the right eye in MY at (283.392, 10.8).

Pins
----

Each signal pin is 24 nm wide and 84 nm deep at the edge, centred on a
track of its layer (0.012 um plus a multiple of 0.048 um).

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 10 20

   * - side
     - layer
     - pins
     - count
     - span (um)
   * - west
     - M4
     - ``fill_tvalid``, ``fill_tready``, ``fill_tdata[255:0]``,
       ``fill_tuser[11:0]``, ``fill_tlast``
     - 271
     - y 56.5 to 164.0
   * - east
     - M4
     - ``pix_ready``, ``pix_valid``, ``pix_data[59:0]``, ``pix_sof``,
       ``pix_eol``
     - 64
     - y 12.5 to 81.9
   * - south
     - M5
     - ``clk_core``, ``clk_pix``, ``clk_ring``, ``rst_core_n``,
       ``rst_pix_n``, ``rst_ring_n``, ``ring_in_valid``,
       ``ring_in_data[31:0]``, ``ring_out_valid``, ``ring_out_data[31:0]``,
       ``ring_node_id[3:0]``, ``scan_en``, ``scan_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 110
     - x 2.0 to 181.7
   * - top
     - M9
     - ``VDD``, ``VSS``
     - 13 straps each
     - y 2.151 to 250.569

Clocks
------

The three clocks come from the chip through their ports, and the block
generates none of its own. They are asynchronous to each other. Every
crossing inside the block is synchronised (see the Crossings section of the
specification), and the constraints bound each crossing by a maximum delay
of one period of the faster clock without a hold check, so the chip needs
no phase relation between them. In the ``shift`` mode every clock runs at
10 ns.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - insertion at SS
     - insertion at FF
   * - ``clk_core``
     - 1.000 ns
     - 30 ps
     - 270 to 548 ps
     - 176 to 339 ps
   * - ``clk_pix``
     - 2.439 ns
     - 80 ps
     - 112 to 150 ps
     - 70 to 102 ps
   * - ``clk_ring``
     - 10.000 ns
     - 300 ps
     - 78 to 95 ps
     - 50 to 60 ps

The insertion is the range of ``min_clock_tree_path`` and
``max_clock_tree_path`` in the models, over rise and fall. The port budgets
count from the clock's arrival at a register near the mean of its tree,
so the chip must clock the registers on the other side of a port about one
mean insertion after the clock reaches the block's pin. The models' arcs
count from the clock at that pin, so with propagated clocks they carry the
insertion themselves. With ideal clocks OpenSTA takes the insertion out of
each arc again (``macro clock tree delay``), the maximum at a launch and
the minimum at a capture, so slacks at ideal clocks are not the block's own
port slacks.

Resets
------

Each reset asserts asynchronously and is released through a synchroniser in
every domain that it reaches, three cycles of the receiving clock after the
port rises. The constraints bound only the skew into the synchronisers, at
1 ns in the ``func`` mode and 10 ns in the ``shift`` mode, with no hold
check. The Resets section of the specification gives the internal effects.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum length
     - at the ports
   * - ``rst_ring_n``
     - 4 ``clk_ring`` cycles (40 ns)
     - Resets the whole block. ``ring_out_valid`` is low during the reset,
       and ``fill_tready`` stays low until the ring node has sent the
       configuration again and ``CORE_EN`` is set.
   * - ``rst_core_n``
     - 4 ``clk_pix`` cycles (9.8 ns)
     - ``fill_tready`` is low during the reset and until the core is
       configured again. Pops while the read side is held return blank
       pairs and count as underruns. The stream restarts with the next
       ``pix_sof`` pair, at position 0. The ring keeps running.
   * - ``rst_pix_n``
     - 4 ``clk_pix`` cycles (9.8 ns)
     - Pops return blank pairs that are not counted, and the read side
       drops every pair until a ``pix_sof`` pair arrives. The fill port
       goes on with its strips. The ring keeps running.

A ring read of a counter during a core or pixel reset follows the Registers
section of the interface specification.

Port budgets
------------

Budgets are external delays, counted from the mean register arrival
described under Clocks. The ``func`` constraints drive every input with a
``BUFx4_ASAP7_75t_L`` and load the outputs as listed. The fill port abuts
the fetch engine, which gets 400 ps from its clock edge to a beat at the
block's pin and 400 ps from ``fill_tready`` at the pin to its own capture
edge.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input (max, min)
     - output (max, min)
     - output load
   * - fill port
     - ``clk_core``
     - 400 ps, 0
     - 400 ps, 0
     - 5 fF
   * - pixel port
     - ``clk_pix``
     - 1,100 ps, 0
     - 1,100 ps, 0
     - 10 fF
   * - register ring
     - ``clk_ring``
     - 5,000 ps, 0
     - 5,000 ps, 0
     - 10 fF
   * - ``scan_out``
     - chain's clock
     - 
     - 400, 1,100 or 5,000 ps, false path
     - 10 fF
   * - ``scan_in``
     - 
     - 1,000 ps maximum delay, no hold
     - 
     - 
   * - resets
     - 
     - 1,000 ps maximum delay, no hold
     - 
     - 
   * - ``ring_node_id``
     - 
     - 10,000 ps maximum delay, no hold
     - 
     - 

The models carry no driver, so the chip's own driver delay comes on top of
their input arcs. At the smallest load of the model (1.44 fF),
``clk_core`` to ``fill_tready`` is 606 ps at SS and 368 ps at FF, insertion
included.

The read-back check times the pair at ideal clocks with the budgets above
and no wire between the instances. Worst slack by interface:

.. list-table::
   :header-rows: 1

   * - paths
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - fill inputs
     - 235.4 ps
     - 179.3 ps
     - 363.2 ps
     - 104.3 ps
   * - ``fill_tready``
     - 458.9 ps
     - 328.2 ps
     - 519.6 ps
     - 187.6 ps
   * - ``pix_ready``
     - 632.8 ps
     - 99.4 ps
     - 918.6 ps
     - 49.3 ps
   * - pixel outputs
     - 1,066.5 ps
     - 147.6 ps
     - 1,170.8 ps
     - 79.3 ps
   * - ring inputs
     - 4,369.4 ps
     - 59.1 ps
     - 4,531.4 ps
     - 23.2 ps
   * - ring outputs
     - 4,523.0 ps
     - 141.4 ps
     - 4,614.0 ps
     - 71.1 ps
   * - ring, left eye to right eye
     - 9,235.5 ps
     - 189.3 ps
     - 9,466.3 ps
     - 93.2 ps
   * - resets
     - 1,009.7 ps
     - none
     - 1,007.7 ps
     - none

``fill_tuser[11]`` is reserved and never read, so it has no arc.

Register ring
-------------

The ring runs on ``clk_ring`` through every node, and each node passes a
word on one cycle after it arrived. ``ring_out`` of one node is wired to
``ring_in`` of the next, register to register. ``ring_node_id`` is a strap
tied at the chip (with tie cells), and the two instances must have
different numbers, since a node serves only packets that carry its own.
It must not change while the ring runs, so the constraints bound it by a
10 ns maximum delay with no hold check. The pair in the read-back check
chains the left eye (node 1) into the right eye (node 2).

Scan
----

``scan_mode`` high bypasses the reset synchronisers and opens every clock
gate. ``scan_en`` selects the shift path. Each chain runs from
``scan_in[i]`` to ``scan_out[i]`` within one clock domain. The chains
invert, since the scan flops have only an inverted output, and the banks
are outside them.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
   * - 0 to 13
     - ``clk_core``
     - 1,621 or 1,622
   * - 14
     - ``clk_pix``
     - 250
   * - 15
     - ``clk_ring``
     - 351

``mpc_shift.sdc`` sets ``scan_mode`` to 1 and runs every clock at 10 ns
with 300 ps setup and 10 ps hold uncertainty. ``scan_in`` and ``scan_out``
take 2,000 ps (min 0) against their chain's clock, and ``scan_en`` takes
2,000 ps (min 0) against every clock. The functional ports keep their
budgets, and the resets and ``ring_node_id`` are bounded at 10 ns. The
timing models cover the ``func`` mode only, in which ``scan_en`` and
``scan_mode`` are held at 0 and have no arcs, so shift timing at the chip
uses the netlist, the parasitics and ``mpc_shift.sdc``.

Supplies and power
------------------

``VDD`` and ``VSS`` are pins on the M9 straps, 1.6 um wide, every 20 um for
each rail, with each ``VSS`` strap centred 2 um west of a ``VDD`` strap. The block's static drop of at
most 3% a rail, with 3 mW a bank, is measured from one bump a rail every
50 um along each strap, the two rails offset by 25 um: ``VDD`` at x = 6.16
um and ``VSS`` at x = 4.16 um plus multiples of 20 um, from y = 14.651 um
and 39.651 um in steps of 50 um, 65 points a rail. The sign-off
configuration lists them (``signoff/mpc.sources.toml``), and ``make
sources`` compares that list with the built grid.

The sign-off command reads 1.78% on ``VDD`` and 2.25% on ``VSS``. The
chip's drop ahead of the bumps (package, bumps and any grid between them
and the block's straps) is not part of these figures, so the chip's supply
tolerance must cover it in addition to the block's 3%.

The block draws 136.5 mW at TT on the workload, 273.1 mW for both eyes.

Estimates
---------

The banks ship one typical timing view, which the flow and the sign-off
command use at SS and FF with a 10% derate on its cell delays. The
following figures rest on it and are estimates:

* setup and hold of the paths into and out of the banks, at both corners
* the bank clock advance (56.3 ps at FF and 105.9 ps at SS, as measured
  at the end of the clock tree stage, not on the final database)
* the banks' share of power and of the static drop, at 3 mW a bank

Read-back checks
----------------

``make views-check`` builds the views and reads each one back with the
tool that consumes it. Every check runs even when another fails, and a
check that stops before its verdict fails.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - check
     - tool
     - what it reads and requires
   * - ports
     - Python
     - The netlist's ports, the abstract's pins and both models' ports
       agree in names and directions. Each pin is on its side and layer,
       both models carry ``VDD`` and ``VSS`` as pg pins, and every
       clock-to-output and insertion arc is faster at FF than at SS.
   * - gds
     - KLayout
     - The layout has one top cell ``mpc`` of the abstract's outline, every
       abstract pin is labelled inside its shape on its layer, and no cell
       but the banks is empty.
   * - place
     - OpenROAD
     - The tech, cell and block LEFs are read and the two eyes linked with
       every port connected. They are placed R0 and MY in an empty die,
       legally, with every pin on the outline and on a track, and
       ``pin_access`` finds an access point for every pin.
   * - timing
     - OpenSTA in OpenROAD
     - At each corner the model is read with the abstract, and the pair is
       linked with the same pins in both views. It is constrained with no
       warning and no unclocked or unconstrained object, and every port
       path that the model times has a finite slack.
   * - netlist
     - OpenSTA in OpenROAD
     - The netlist is read with the SPEF, and every driver with a load is
       annotated. Both constraint files are plain SDC, read on the netlist
       alone without a warning and written again unchanged.

Every item passes (``views-check: all passed``). ``make test-views`` runs
the checks on views broken one at a time and passes only if each fails
where expected. On the views of ``flow_n`` the broken views failed these
items:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - broken view
     - failing items
   * - abstract without ``fill_tdata[5]``
     - ports ``lef_pins``, place ``connections``, timing ``pins`` at SS
       and FF
   * - abstract with ``clk_ring`` half a track along the edge
     - place ``macros`` (MPL-0005, the pin can't be put on a track)
   * - SS model with ``pix_sof`` renamed
     - ports ``lib_ports_slow``, timing ``pins`` and ``unconstrained``
   * - FF model carrying the SS delays
     - ports ``corner_order``
   * - layout without the label of ``pix_sof``
     - gds ``gds_labels``
   * - parasitics without their first net
     - netlist ``parasitics``
   * - ``func`` constraints that still call the sign-off helpers
     - netlist ``plain_mpc_func`` and ``round_trip_mpc_func``

Limits
------

* The constraints limit the clock-path transition to 150 ps. Every clock
  tree pin meets it at SS, TT and FF in both modes. The worst is 96.7 ps
  at SS on ``clkbuf_leaf_677_clk_core_regs/A``, so the bank clock pins also
  stay inside the 227 ps to which the banks' view is characterised. Each
  bank clock pin is driven by its own buffer at most 2.7 um away. On the
  views of ``flow_j``, OpenSTA's ``report_check_types -max_slew`` did not
  list the bank clock pins against that limit, so the chip's timing run
  must check the transition at the block's clock pins separately.
* The reference registers of the port budgets are chosen at SS. The
  sign-off command chooses one at each corner, and at FF the register named
  at SS can lie some picoseconds from that corner's mean (10.2 ps for
  ``clk_core`` on the final views of ``flow_g``, see "Clock trees, routing
  and final views", section Reference pins of the port budgets).
* The notches of the abstract leave 72 nm on each side of a pin open to
  the chip's router for the depth of the pin, where the block has only the
  pins themselves.
* The GDS holds no layout for the banks. DRC and LVS of the merged chip
  need the banks' layout from their own source.
* The pair check runs at ideal clocks with no wire between the instances,
  so its slacks are not the chip's.
* The checks do not time the block's netlist with its parasitics. The
  sign-off command does that on the final database.
