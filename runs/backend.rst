Clock trees, routing and final views
====================================

The first runs of the stages after placement: ``flow/cts.tcl`` with
``flow/bank_clock.tcl``, ``flow/global_route.tcl``, ``flow/route.tcl``,
``flow/eco.tcl`` and ``flow/finish.tcl``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - databases
   * - ``flow_c``
     - 5526e2c
     - the placed database of the placement record, used to bring up the
       clock tree and global route scripts
   * - ``flow_d``
     - 37897d9, the coordinate unit's first re-timing
     - ``make place`` from the sources, then the later stages

Both runs built their placed databases with ``make place``. The stages
after it were run with ``openroad`` directly on those databases, because
the stage stamps hash ``flow/setup.tcl`` and ``flow/settings.tcl`` and an
edit there would have restarted make from the floorplan. Each stage read
the scripts as committed at the time it started; the commits after a stage
name what it changed.

Placement of ``flow_d``
-----------------------

The re-timed coordinate unit took placed clk_core slack from -191.6 to
-61.0 ps and the failing endpoints from 1,438 to 80. The worst groups left
(``scripts/worst_paths.tcl``)::

   u_coord/g_recip[0].recip/r   u_coord/scale_u_part                    -61.0   19
   u_coord/g_recip[0].recip/r   u_coord/scale_v_part                    -58.3   23
   fill_tvalid                  u_loader/g_queue[5].queue/head_data     -39.5    2
   fill_tuser                   u_loader/g_queue[5].queue/slot          -14.6    1
   u_coord/launch_item          u_coord/delay_quad_valid                -11.7    1

The first two are the 30-bit add behind the reciprocal's fan-out, the next
ones decode the fill port's beat straight into the bank write queues. Both
were changed in the RTL after this run (f640b8d, then the staged fill
beats); ``flow_e`` places that RTL.

Placement of ``flow_e``
-----------------------

``flow_e`` places c530f16: the coordinate unit in carry-save form and the
fill beats staged ahead of the bank write queues. Synthesis gave 195,228
cells (187,257 in ``flow_d``). Repair found 48 failing endpoints and left
two::

   clk_core   setup  -41.437519        -41.9          2
   clk_pix    setup  580.401306          0.0          0
   clk_ring   setup  4378.523926          0.0          0

   fill_tuser    u_loader/fill_tready    -41.4    1
   u_coord/advance    u_coord/request_arrived    -0.4    1

The worst path runs from the fill port, with its 400 ps input delay, into
the register behind ``fill_tready``. Its first placement stopped in
detailed placement (DPL-0036) on one buffer that repair had put in the
channel between two banks, 311 rows from the nearest row. The legaliser
now reaches 400 rows.

Bank clock branch
-----------------

The banks' clock pins are taken off the register tree before the tree is
built and hung on a branch of their own. On ``flow_c`` the first version, a
root buffer at the port driving a trunk buffer under the bank row over
about 280 um of unbuffered wire, arrived 68 ps after the registers' mean at
FF::

   bank clock: 0 padding buffers, advance at ff -68.2 ps

Repeaters every 60 um brought that to -36.6 ps. The rest is the leaf nets:
the clock pins sit at the top of the banks, so each leaf drives about 85 um
of wire and two 25 fF pins, which took 117 ps at FF on its own::

   bank_clock_leaf_0            Y  ff 172.0
   g_bank[0].u_bank/ram/clk        ff 288.9

The stage now pads the register tree at its root instead, measuring the
step of one pad and then adding the rest together. On ``flow_d`` five BUFx4
gave::

   bank clock at ss: registers 529.1 ps mean, latest bank 373.7 ps, advance 155.3 ps
   bank clock at ff: registers 336.3 ps mean, latest bank 283.7 ps, advance 52.6 ps

The advance at SS is about three times that at FF, because the pads are
cell delay and the branch is mostly wire. The specification's "about 80 ps
at SS" assumed a branch of buffers, and now gives the measured figure.

Clock tree and hold repair
--------------------------

Register latency at SS on ``flow_c`` after the tree, with clock wires
estimated on M5, spread from 338 to 435 ps, 375 to 400 for 15,366 of the
20,773 registers. The gated crossbar registers were the latest.

The flow leaves ``scan_en`` free, so hold repair also covers the shift
paths. Of the 9,312 hold buffers on ``flow_c``, 4,585 drive an SI pin
straight and 3,696 drive another hold buffer, mostly in the same chains;
1,048 drive a D pin. None drives a bank input. Hold repair with setup
violations allowed took ``flow_c``'s setup TNS from -57 to -420 ns, so the
stage now runs a second bounded setup repair after hold.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ns)
     - failing
     - hold WNS (ps)
     - hold buffers
     - area (um2)
   * - ``flow_c`` after the tree
     - -237.1
     - -420.5
     - 5,175
     - -8.8
     - 9,928
     - 38,252
   * - ``flow_d`` after the tree
     - -39.8
     - -8.0
     - 527
     - -24.9
     - 11,002
     - 38,367

SS for setup, SS and FF for hold, propagated clocks, placement parasitics;
area includes the banks' 11,236 um2. The second setup pass in ``flow_d``
left 199 hold misses (-1.1 ns in total), which global route repairs again.

Global route
------------

``flow_d`` routed globally with no overflow; M2 and M3 carry the most, at
44% and 45% of their derated resources::

   M2             1350090        598959           44.36%             0 /  0 /  0
   M3             1820865        826980           45.42%             0 /  0 /  0
   Total          8102204       2186045           26.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1606056 um

The separate ``pin_access`` pass ahead of global routing took 45 minutes
on four threads in the ``flow_c`` trial, against 70 seconds for the global
route itself, so the stage no longer runs it.

On global-route parasitics, setup repair took clk_core from -77.8 to
-75.8 ps (TNS -9.7 to -6.4 ns), and 1,080 hold buffers cleared every hold
miss but took setup back to -92.9 ps, 617 endpoints. The worst endpoints
are the projection's ``scale_u_part`` and ``scale_v_part`` behind the
reciprocal, which the RTL after 37897d9 keeps in carry-save form.

Detailed route
--------------

``flow_d``'s detailed route (twelve threads, at most 64 iterations)
converged to no violations in seven iterations, 1 hour 37 minutes with
pin access, at up to 28.7 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed (min)
   * - 0
     - 64,138
     - 26.4
   * - 1
     - 10,523
     - 28.1
   * - 2
     - 8,411
     - 21.6
   * - 3
     - 216
     - 7.9
   * - 4
     - 4
     - 0.7
   * - 5, 6 (guides, stubborn tiles)
     - 0
     - 0.6

After iteration 2 most markers were end-of-line keep-outs and spacing on M2
and M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    157      0     75      0      8      0
   EOL                  0    658      0    154      0    103      0      9      0      1
   Metal Spacing       80    165      0   1214      0    107      0      7      0      1
   Recheck              5    353      0    251      0     28      0      1      0      0
   Short                0    388     14    294      2    126      1      9      0      2
   eolKeepOut           0   3108      0    552      0    496      0     36      0      6

The stage then stopped in fill, before it had saved the routed database::

   [INFO ANT-0001] Found 0 pin violations.
   detailed routing: 0 violations left
   [ERROR DPL-0050] No fillers found for SLVTN.

The fill list held only the LVT fillers and decaps, and a gap beside an
SLVT cell needs a filler of the same implant. The list now holds all three
flavours (a fill of ``flow_e``'s placed database then placed 230,672
fillers with a legal result), and the stage saves
``5_3_route_unfilled.odb`` before it fills. A second route with the fix,
on fifteen threads, was no faster (iteration 0 still took over 22 minutes)
and could not finish inside the session. Extraction, the ECO stage, the
final views and GDS follow a saved route.

Global routing saw M2 and M3 at 44% and 45% with a flat adjustment of 0.25,
while the detailed router's first iterations found most of their markers
there. Reserving more of M2 and M3 in global routing, so that wires move up
to M4 to M6 (22% used or less), should shorten the first iterations.

Global route of ``flow_e``
--------------------------

On global-route parasitics setup repair took ``flow_e`` from -29.4 to
-8.8 ps, and then 851 hold buffers, inserted with setup violations allowed,
took it to -92.4 ps (TNS -2.2 ns, 116 endpoints). Hold repair at global
route now keeps setup, and setup gets a second pass after it. Run again
that way, 563 hold buffers cleared every hold miss and setup ended at
-2.8 ps::

   clk_core setup: wns -2.799538 ps, tns -9.1 ps, 4 failing endpoints
   clk_pix setup: wns 528.265015 ps, tns 0.0 ps, 0 failing endpoints
   clk_ring setup: wns 4348.337402 ps, tns 0.0 ps, 0 failing endpoints
   clk_core hold: wns 3.828993 ps, tns 0.0 ps, 0 failing endpoints

Gate-level checks on ``flow_e``
-------------------------------

On the netlist written from ``flow_e``'s placed database, where the stitch
script had removed the tie and buffer left on each ``scan_out``, both own
gate-level checks passed in Icarus::

   15    351       odd      351  pass
   SCAN SHIFT PASS: 16 chains over 1679 cycles
   XPROP PASS: 6 control outputs known from reset recovery to 3995 ns

On ``flow_c``'s placed netlist, stitched before that change, every chain
had ended in X, because the old tie still drove ``scan_out`` beside the
chain.
