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

Detailed route of ``flow_e``
----------------------------

``flow_e``'s global-routed database (RTL c530f16) was routed in detail on
twelve threads with ``flow/route.tcl`` as committed: no violations after nine
iterations, 1 hour 12 minutes (pin access and iteration 0 about 25
minutes), at up to 28.4 GB. No antenna violation was found, and fill placed
219,385 fillers with a legal result::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   detailed routing: 0 violations left
   [INFO DPL-0001] Placed 219385 filler instances.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed (min)
   * - 0
     - 47,230
     - 22.4
   * - 1
     - 9,629
     - 22.7
   * - 2
     - 7,850
     - 18.0
   * - 3
     - 224
     - 6.4
   * - 4 to 8
     - 7, 4, 3, 3, 0
     - 1.5

Total wire length 1,290,475 um, 2,216,857 vias.

First ECO of ``flow_e``
-----------------------

OpenRCX parasitics of the routed database (2 minutes 40 seconds) gave, at
SS for setup and SS and FF for hold::

   clk_core   setup   -6.282752        -85.8         53
   clk_pix    setup  548.943787          0.0          0
   clk_ring   setup  4353.783203          0.0          0
   clk_core   hold   -18.762880       -605.8        154
   clk_pix    hold     3.528483          0.0          0
   clk_ring   hold     5.847711          0.0          0

The hold misses are scan paths into SI pins at FF, between flops whose
extracted clock arrivals differ by up to 84 ps (``window_item[2]`` at 295.9
ps, ``delay_item[61]`` at 379.8 ps); global route had estimated them with
5 ps to spare. The setup misses are the coordinate unit's
``request_arrived`` and the loader's strip registers behind ``fill_tuser``,
at most 6.3 ps.

The ECO stage then ran repair on the extracted parasitics: 158 buffers on
92 nets with slew misses, 11 resized cells for setup, and 785 hold buffers
for 713 endpoints within the 5 ps hold margin; 944 cells more and 1,833
nets to route again. Detailed routing of the whole block then took 17
minutes for pin access, and its iteration 0 went from no violations to
3,602 (at 35 GB on eight threads) and stopped, 50 minutes into the stage::

   [ERROR DRT-1231] Pin u_coord/g_origin_plane\[3\].g_origin_coord\[1\].value\[22\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_loader/g_queue\[2\].queue/slot\[61\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 92 DRT-1231

Both pins belong to flops that the repair had not touched, whose nets
therefore kept their wires. Cells placed beside them in legalisation had
taken the access points that those wires used. The stage now also strips
the wires of every net on a cell within 0.5 um of a new or changed cell in
its row; it has not run with that change yet. Each ECO route costs a whole
pass of the detailed router over the block (about 20 minutes an iteration
here), so the larger remedy lies before routing: hold estimated within a
few picoseconds of the extracted clock tree at global route (the layer RC
fit, or a larger hold margin there) would leave the ECO little to do.

Because the ECO stage failed, ``flow_e``'s final views, GDS and first full
sign-off run were made from the routed database as it stood before the ECO
(``5_3_route.odb`` copied as ``5_4_eco.odb`` by hand), with
``flow/finish.tcl`` and the same KLayout command as ``make gds``.

Sign-off run of ``flow_e``
--------------------------

``signoff run signoff/mpc.toml -j 8`` on ``flow_e``'s final database, GDS
and netlist (configuration of commit 9db0722, before the ``fill_tuser[11]``
entry), in both modes at SS, TT and FF. The checks that had reported after
55 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 145 s
   OPEN  size         1 of 2 items passed, 146 s
   PASS  bench        17 of 17 items passed, 153 s
   FAIL  structure    5 of 6 items passed, 177 s
   PASS  coverage     4 of 4 items passed, 181 s
   PASS  grid         7 of 7 items passed, 385 s
   PASS  equiv        6 of 6 items passed, 460 s
   PASS  mutants      2 of 2 items passed, 483 s
   PASS  placement    4 of 4 items passed, 589 s
   PASS  crossings    11 of 11 items passed, 669 s
   PASS  macros       7 of 7 items passed, 1293 s
   PASS  lvs          7 of 7 items passed, 1428 s
   FAIL  rtl          5 of 6 items passed, 1789 s
   PASS  gatesim      24 of 24 items passed, 1865 s
   PASS  power        5 of 5 items passed, 2385 s
   FAIL  electrical   6 of 13 items passed, 3021 s
   PASS  parasitics   3 of 3 items passed, 3043 s
   FAIL  slack        38 of 45 items passed, 3062 s
   PASS  ir           2 of 2 items passed, 3076 s
   PASS  corners      11 of 11 items passed, 3078 s
   PASS  drc          3 of 3 items passed, 3266 s

The drc check ran its deck on 136 of the die's 676 windows. The misses and
their causes:

- structure: ``fill_tuser[11]`` is unread. The interface reserves it as zero
  on every beat kind, so it is now listed under ``[[allow]]``.
- rtl: seven ``u_coord.window_in`` bits, the footprint's second column,
  differ from the RTL. They compare the texel column with
  ``position_left_next`` and ``position_right_next``, whose three low bits
  load a constant 1 (``plane_left`` is a multiple of 8); synthesis tied those
  bits off, so from a free start state the netlist and the RTL disagree. A
  trial with the six bits under ``[[retimed]]`` (``--only rtl``, a separate
  output folder) ended in an error, since nothing behind them changes in the
  random cycles::

     error run: nothing behind [[retimed]] changed in the random cycles (u_coord.window_in[11], ...)

  The fix is in the RTL: register only bits 14:3 of those bounds.
- electrical, slew: 369 pins over 0.32 ns at SS. 71 are clock-gate SE pins
  on the ``scan_mode`` port net (up to 2.0 ns): the port drives 80 pins with
  no buffer, since the flow never buffers ports and ``repair_design`` does
  not repair a net driven by a port. The rest are long register outputs
  and their loads, up to 0.40 ns on extracted parasitics, which the ECO
  stage's ``repair_design`` would have taken (it found 92 nets).
- electrical, port_buffers: 54 ports meet logic directly, for the same
  reason. The flow needs ``buffer_ports`` in placement, with ``scan_mode``
  freed from case analysis for it, since ``buffer_ports`` skips such inputs.
- slack::

     setup/func/SS: -0.006283 ns, u_coord/advance$_DFF_P_/QN to u_coord/request_arrived[14]$_DFF_P_/D; 3 of 47460 endpoints miss
     hold/func/SS:  -0.004881 ns, g_bank[4].u_bank/ram/rd_out[90] to u_xbar/g_bank[4].word[90]$_DFF_P_/D; 9 of 47417 endpoints miss
     hold/func/FF:  -0.018763 ns, u_coord/window_item[2]$_DFF_P_/QN to u_coord/delay_item[61]$_DFF_P_/SI; 148 of 47417 endpoints miss
     hold/shift/SS: -0.11067 ns, scan_in[0] to u_coord/partial[34]$_DFF_P_/SI; 90 of 70516 endpoints miss

  The functional-mode hold misses on SI pins are the scan paths that the
  ECO was to repair. The shift-mode misses start at ``scan_in`` ports: the
  functional SDC that the flow reads bounds ``scan_in`` by a maximum delay
  only, so no stage saw their hold budget from the shift mode's SDC.

The rest reported after 1 hour 55 minutes in all (the constraint audit of
exceptions, constrained and clocks took about 35 minutes a mode on one
thread, routing about 25 minutes more)::

   PASS  exceptions   3 of 3 items passed, 5318 s
   PASS  constrained  19 of 19 items passed, 5320 s
   PASS  clocks       22 of 22 items passed, 5320 s
   PASS  sdc          22 of 22 items passed, 5321 s
   PASS  routing      6 of 6 items passed, 6872 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mpc: run once with --record, and commit it
   figures: bench_pixels_per_kcycle=832 synth_cells=1.8612e+05 die_area_um2=63813 core_area_um2=61649 cell_area_um2=27241 wire_length_um=1.2905e+06 power_mw=136.33 period_ns=1 setup_slack_ns=-0.006283 hold_slack_ns=-0.11067 ...
   SIGNOFF FAIL mpc (not signed off): 23 passed; failed: rtl, structure, slack, electrical, record; open: size; not applicable: frozen, antenna, rebuilt, levels, faults

No ``runs/signoff.csv`` is recorded yet: the figures of a run without the
ECO stage are not the ones to hold later runs to.

Own checks on the same database and netlist (``make ... REPORT_DB=`` the
run's folder, ``NETLIST=`` its netlist)::

   SCAN SHIFT PASS: 16 chains over 1679 cycles
   XPROP PASS: 6 control outputs known from reset recovery to 3995 ns
   targets: all passed (SLVT 52220 of 210877 cells; utilisation 62.7% final)
   FAIL  global_route_p95: 38.2% delay error (at most 25%), median bias -0.3%
   FAIL  placement_median: 18.7% delay error (at most 10%), median bias +0.0%
   FAIL  placement_p95: 75.9% delay error (at most 25%), median bias +0.0%

The RC fit meets the median at global route (10.0%). One set of per-layer
values cannot follow net-to-net spread from coupling and via counts, and the
placement estimate has no layer assignment, so the 95th percentiles stay
far from 25%. The stage-margin table came from this run
(``flow/stage_margins.csv``): placement 136 ps, clock tree 31 ps, global
route 11 ps, routed on global-route parasitics 14 ps.

A replay of commit 6329c1e by ``make`` in an empty build folder
(synthesis, floorplan, grid and placement on three threads, the clock tree
on three, global route on six) gave reports byte for byte equal to
``flow_e``'s at placement, clock tree and global route. Its detailed route
was stopped after seven minutes to leave memory for the ECO (35 GB on
eight threads, against 28 GB for the first route on twelve).

Changes from the sign-off run of ``flow_e``
-------------------------------------------

- RTL (9076f04, after the freeze, for the rtl check): only bits 14:3 of
  ``position_left_next`` and ``position_right_next`` are registered. Lock,
  design, bench (832 pixels per 1,000 cycles), coverage and mutants pass on
  it (``signoff run --only lock,design,bench,coverage,mutants``).
- Flow constraints (c958055): ``scan_in`` takes the shift mode's hold
  budget (input delay 0 from the clock's mean arrival) and loses the
  functional maximum-delay exception, under which OpenSTA reported no hold
  path from the port at all. On ``flow_e``'s global-route database the
  flow then reports the sign-off's worst shift path::

     u_coord/partial[34]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  616.1  502.1 -113.9 (VIOLATED)

  against -110.7 ps at SS in the sign-off run; 13 of the 14 core chains'
  first flops miss, the pixel and ring chains pass.

Placement with port buffers (``flow_f``)
----------------------------------------

``make place`` on four threads, in the replay's build folder, with the RTL
of 9076f04 and the placement stage of 0a2f67b (synthesis, floorplan, grid
and global placement rerun by their hashes). ``buffer_ports`` put a buffer
on every port but the clocks::

   [INFO RSZ-0027] Inserted 326 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 113 BUFx2_ASAP7_75t_L output buffers.

and after placement repair every port's net reaches only buffers, but for
the unread ``fill_tuser[11]`` (441 of 442 signal ports, by a script over
the placed database). Placed timing at SS with ideal clocks::

   clk_core   setup   -8.051782         -8.1          1
   clk_pix    setup  528.650452          0.0          0
   clk_ring   setup  4375.497559          0.0          0

against -41.4 ps (2 endpoints) for ``flow_e``. Design area 36,817 um2
(``flow_e`` 36,748), utilisation 59.7%, SLVT 54,876 of 196,123 cells
(28.0%). The run stops at placement; the clock tree and the later stages
follow in the next run.

Layer RC fit on ``flow_e``
--------------------------

``make rc-fit`` on ``flow_e``'s final database and sign-off SPEF (the 1,000
nets with the most extracted wire delay, 22.6 to 719.6 ps at SS)::

   pass  global_route_median: 9.96% delay error (at most 10%), median bias -0.3%
   FAIL  global_route_p95: 38.20% delay error (at most 25%), median bias -0.3%
   FAIL  placement_median: 18.74% delay error (at most 10%), median bias +0.0%
   FAIL  placement_p95: 75.85% delay error (at most 25%), median bias +0.0%

The global routes are not the cause. Their length on M2 to M7 is within
1% of the detailed route's at the median and 3% at the 95th percentile, and
958 of the nets have most of their length on the same layer in both. Nor is
it a group of nets: the 12 clock nets, the 20 scan-enable nets with a load
that the estimate reaches with almost no wire (EST-0026 names the missing
routes to such pins) and the 21 port nets make up 18 of the 141 nets beyond
25%, and without them the 95th percentile is still 37.1%.

The misses are net by net. Of the 141 nets, 90 are estimated high. Their
estimated wire capacitance is 27% above the extracted one at the median,
which points to fewer neighbouring wires than their layers' average. Many
are bank address and clock nets, which run in the channels between the
banks, scan port nets and long buffered loader nets. Coupling is most of a wire's capacitance in this kit
(42.0 of the 47.5 fF of ``scan_in[10]``), so the extracted capacitance per
micron on one layer spreads widely. Among the 4,000 nets with the most wire
delay, for those with nine tenths of their length on one layer:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - fF/um, 5th percentile
     - median
     - 95th percentile
   * - M3
     - 95
     - 0.115
     - 0.166
     - 0.207
   * - M4
     - 35
     - 0.140
     - 0.198
     - 0.238
   * - M5
     - 82
     - 0.121
     - 0.182
     - 0.240
   * - M6
     - 30
     - 0.173
     - 0.219
     - 0.260

``bank_clock_leaf_net_0``, 86 um on M3 between two banks, extracts to
7.7 fF against 16.4 fF estimated, and its delay is estimated 41% high.

The other 51 are estimated low, most of them where the extraction lumps
capacitance. OpenRCX keeps a straight wire as one resistor (``max_merge_res`` only
merges) and puts the wire's coupling capacitance on one of its two nodes.
On ``scan_in[10]`` one 1,973 ohm M6 resistor carries 41.9 fF at its far
node, so the extracted delay (101.7 ps) is close to twice that of the same
wire with its capacitance spread along it. Over the single-load nets the
extracted wire delay is 1.20 times R (C/2 + C pin) of the net at the median
(0.95 to 1.44 from the 5th to the 95th percentile), the estimate 0.97 times
(0.77 to 1.15). Sharing each node's capacitance out to the ends of its
resistors lowers the Elmore delay by more than 15% on 278 of the 1,000
nets and on 37 of the 51.

Neither depends on the layer, so no layer table follows them. OpenRCX's
resistance itself is exact per layer (within 0.1% at the 95th percentile
over the 1,000 nets, as layer resistance over the routed length plus a
resistance per via close to the kit's). The fitted resistances (M2 69.8,
M3 41.2, M4 25.8, M5 22.5, M6 13.3, M7 14.6 ohm/um) lie above OpenRCX's
(29.7, 31.3, 18.0, 19.0, 11.9 and 12.5 ohm/um), because they also carry the
pin wiring and vias that the global routes leave out and the lumped
coupling. OpenRCX's own values leave the estimate 26% low. The fit takes
the resistance of V2 to V6 off before fitting. Taking off V1 as well, which
the estimate also adds, lowers M2 to 59.5 ohm/um and made both figures a
little worse, so the table was kept. A search over the twelve values of
the table (R and C of M2 to M7), on the 1,000 nets themselves and to the
95th percentile, gave a table that measured 36.1% at a median of 10.7%.

.. list-table::
   :header-rows: 1

   * - table
     - global route median
     - global route 95th
     - placement median
     - placement 95th
   * - ``flow/rc_fit.tcl`` as fitted
     - 9.96%
     - 38.2%
     - 18.7%
     - 75.9%
   * - fit with V1 taken off too
     - 10.03%
     - 38.6%
     - 18.7%
     - 75.9%
   * - OpenRCX's layer resistance, fitted capacitance
     - 26.3%
     - 43.5%
     - 18.7%
     - 75.9%
   * - best of the search on the 1,000 nets
     - 10.7%
     - 36.1%
     - 18.7%
     - 75.9%

The placement estimate has one resistance and capacitance for every layer,
while OpenRCX's resistance runs from 11.9 ohm/um on M6 to 31.3 ohm/um on
M3 and long nets go up, so its spread is larger still. Its figures did not
move with any of the tables, since ``set_wire_rc`` was the same in each.

The check stays failing, since the 95th percentile at 25% cannot be met on
this block with a layer table. Its figures now carry two decimals, because
the fit with V1 printed a failing median as 10.0%. Its report gives each
net's type, fanout and the extracted and estimated wire capacitance in
``nets.csv``, and the log the count of nets estimated high and low beyond
the limit::

   global_route: 90 nets estimated more than 25% high, 51 more than 25% low
   placement: 228 nets estimated more than 25% high, 131 more than 25% low

Not checked: the estimate from the router's own routes at global route,
which has the pins that the saved guides miss, and the clock nets with
their own layer values.

Clock tree and global route of ``flow_f``
-----------------------------------------

``make grt`` on eight threads continued from ``flow_f``'s placement. The
clock tree stage repaired hold on 7,622 endpoints with 11,439 buffers
(10,224 for ``flow_e``), nearly all on scan SI pins. Its hold repair still
allows setup misses, and one of its buffers went on the port net of
``fill_tuser[2]``, which then carried the worst setup path::

   clk_core setup: wns -39.191319 ps, tns -39.2 ps, 1 failing endpoints
   clk_core hold: wns -19.118513 ps, tns -132.0 ps, 19 failing endpoints

The global-route stage first ran with a hold margin of 25 ps, from the
change that ``flow_e`` saw between global route and extraction (+3.8 ps to
-18.8 ps at FF). That margin put 25,656 endpoints under it, against 764 at
5 ps for ``flow_e``, and the run was stopped in its hold repair. On
``flow_e``'s own databases, the 155 endpoints that miss hold on extracted
parasitics had 5.0 to 25.0 ps at global route, and lost a median of 12.0 ps
(worst 32.8 ps). Repair to 10 ps there would have left about 118 of them
to the ECO stage, and to 15 ps about 31. The margin was set to 10 ps, so
that the ECO stage takes the rest.

With 10 ps, 4,513 endpoints were under the margin, and the repair, which
keeps setup, took 55 minutes and placed 36 buffers::

   [INFO RSZ-0046] Found 4513 endpoints with hold violations.
       final |       0 |      36 |            0 |    +0.8% |   2.760 |   0.000 | u_loader/fill_tready$_DFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The stage ended with no overflow (26.8% of the M2 to M7 resources in use)
and::

   clk_core setup: wns -21.524672 ps, tns -27.4 ps, 7 failing endpoints
   clk_core hold: wns 0.593053 ps, tns 0.0 ps, 0 failing endpoints

All seven setup misses start at ``fill_tuser[2]``. The port's only load is
the clock-tree stage's hold buffer ``hold13418`` (BUFx12f, 19.5 ps at SS),
which feeds both a chain of hold buffers to ``u_loader/mark_plane[0]`` and,
through a second buffer from synthesis (``u_loader/_17662_``, 24.0 ps), the
loader's ready logic. The capture flop ``u_loader/fill_tready`` sits on a
clock leaf 79 ps earlier than the mean register arrival that the port's
input delay counts from. Setup repair left the path at -21.5 ps. The cause
is the clock-tree stage's hold repair, which allows setup misses, and the
change that it calls for (hold repair there keeping setup, as at global
route) reruns the flow from the clock tree, so it was left to the next
run. Detailed routing started from this database.

Detailed route of ``flow_f``
----------------------------

``make route`` on twelve threads took 1 h 16 min at a peak of 28.5 GB and
ended clean, with more work in its first iterations than ``flow_e``
(47,230 and 9,629)::

   violations by iteration: 66,064  10,121  7,862  219  8  3  3  0
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 217633 filler instances.

Wire length 1,285,839 um, 2,235,876 vias. On OpenRCX parasitics, at the
start of the ECO stage::

   clk_core setup: wns -49.787395 ps, tns -563.2 ps, 204 failing endpoints
   clk_core hold: wns -6.512957 ps, tns -132.2 ps, 54 failing endpoints

Setup lost 28 ps against global route (-21.5 ps). The worst path again runs
from a ``fill_tuser`` port (bit 8) to ``u_loader/fill_tready``, through the
clock-tree stage's hold buffer ``hold11651`` (BUFx2, 35.3 ps into 10.2 fF),
and a bank write path (``g_bank[6]``, -13.7 ps) and ``u_loader/strip_ready``
(-18.0 ps) follow. Hold, at -6.5 ps on 54 endpoints, is a third of
``flow_e``'s -18.8 ps on 148, after the wider margin at global route.

ECO stage of ``flow_f``
-----------------------

The ECO stage of commit 2a8ffdc read the routed database with its OpenRCX
parasitics and repaired slew, setup and hold in place::

   [INFO RSZ-0038] Inserted 236 buffers in 129 nets.
       final |       0 |      43 |        0 |      2 |    11 |    +0.0% |  -18.961 |    -1061.1 |      -19.0 |      1 | u_loader/fill_tready$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 248 hold buffers.
   eco: 486 cells more, 946 nets to route again, 2795 more on 1645 cells beside the 522 new or changed ones

Setup repair took the extracted -49.8 ps to -19.0 ps on one endpoint, the
``fill_tready`` path from the ``fill_tuser`` ports, and hold went to
+5.0 ps. Clearing the neighbours' nets did not prevent DRT-1231: eight
minutes into the first iteration, the router stopped on one pin of an
untouched flop::

   [ERROR DRT-1231] Pin u_loader/g_queue\[7\].queue/slot\[24\]$_DFFE_PP_/SE does not have access point

The stage cleared that cell's five nets and called ``detailed_route``
again in the same session. That route began with the aborted one's 8,515
violations already counted and never cleared them::

   first attempt:   Completing 60% with 8515 violations.
   second attempt:  Completing 10% with 8515 violations.
   violations by iteration: 24,644  9,390  9,144  8,521  8,515 ... 8,515 (iteration 64)
   eco: 8515 routing violations left

They lie all over the block (shorts 3,838, end-of-line keep-out 3,177,
metal spacing 619, end-of-line spacing 450, cut spacing 309, cut shorts
122), not around the changes, so they are the first route's partial state
rather than the repair's. The route took 30 min 40 s at a peak of 36.7 GB
on twelve threads. The stage now exits with status 3 after naming the
cells, and make runs it again in a new session with their nets cleared,
up to four times (commit 499a5d0). That has not run yet.

The ECO stage of commit 499a5d0 then ran on the same routed database, by
hand with make's commands, its list of cells to clear holding the one cell
that the first attempt named, in place of the attempt that make would have
run first to find it. Repair gave the same cells and nets as before, plus
that cell's, and the route, in its own session, converged::

   eco: 486 cells more, 946 nets to route again, 2800 more on 1646 cells beside the 522 new or changed ones
   violations by iteration: 16,126  871  630  6  0
   eco: 0 routing violations left

It took 26 minutes at a peak of 36.5 GB on twelve threads, and the whole
stage about 50 minutes. No other pin lost its access point.

``make gds`` then wrote the final views and GDS from the ECO database in
eight minutes. On its OpenRCX parasitics::

   clk_core setup: wns -52.522762 ps, tns -110.9 ps, 25 failing endpoints
   clk_core hold: wns -28.777121 ps, tns -57.8 ps, 3 failing endpoints

The ECO's estimate before routing (setup -19.0 ps, hold +5.0 ps) did not
hold. The setup misses are the ``fill_tuser[2]`` paths into the loader
(``fill_tready`` at -52.5 ps, 24 ``strip_hom`` registers at -7.6 ps and
less). The three hold misses are scan SI paths from crossbar words into
loader queue slots (``u_xbar/g_bank[1].word[112]`` to
``u_loader/g_queue[1].queue/slot[270]``, -28.8 ps at FF), where the
capture clock arrives 62 ps after the launch clock. Between the routed and
the final database, 120 of the 2,077 clock nets had new wiring: the stage
had cleared the nets of every cell beside a change, clock nets included.
The stage now leaves clock nets' wires in place (commit 9661f97), which
has not run yet. Cell area 27,780 um2 without the banks, utilisation 63%.

Partial sign-off run of ``flow_f``
----------------------------------

A full sign-off run takes about two hours, so ``flow_f``'s final views had
``signoff run signoff/mpc.toml --only rtl,structure,slack,electrical`` on
twelve threads (28 minutes)::

   PASS  structure    7 of 7 items passed, 97 s
   FAIL  rtl          7 of 8 items passed, 949 s
           fail pending/registers: nothing fails under the pending row mpc:rtl:registers: remove the row
   FAIL  electrical   7 of 14 items passed, 1571 s
           fail pending/port_buffers: nothing fails under the pending row mpc:electrical:port_buffers: remove the row
           fail slew/func/SS: 90 pins over; worst u_xbar/g_bank[7].gate/gate/SE 2.5 ns (at most 0.32)
   OPEN  slack        38 of 45 items passed, 1577 s
           fail setup/func/SS: -0.039965 ns (at least 0), fill_tuser[2] to u_loader/fill_tready$_DFF_PN0_/D; 1 of 47460 endpoints miss
           fail hold/func/FF: -0.028777 ns (at least 0), u_xbar/g_bank[1].word[112]$_DFF_P_/QN to u_loader/g_queue[1].queue/slot[270]$_DFFE_PP_/SI; 13 of 47417 endpoints miss
           fail hold/shift/SS: -0.054433 ns (at least 0), scan_en to u_coord/accumulator[25]$_DFFE_PN_/SE; 47 of 70516 endpoints miss

The RTL change of 9076f04 and the port buffers did what they were for, and
their pending rows were removed. The shift hold misses from ``scan_in``
(-110.7 ps in ``flow_e``) are gone; the flow now misses ``scan_en`` the
same way, since its constraints give that port no hold budget either. The
slew misses are the ``scan_mode`` net: ``buffer_ports`` put one buffer on
the port, but repair ran with ``scan_mode`` under case analysis, so that
buffer drives all 80 clock-gate SE pins. The remaining checks (DRC, LVS,
routing, power, IR drop, crossings, gate-level simulation, the constraint
audits, record) did not run on ``flow_f``.

The own checks on the same views: scan shift passes (16 chains over 1,679
cycles), the four-state reset check passes (6 control outputs known from
reset recovery), and the RC fit, with the table fitted on ``flow_e``,
misses::

   pass  global_route_median: 9.87% delay error (at most 10%), median bias +0.3%
   FAIL  global_route_p95: 47.67% delay error (at most 25%), median bias +0.3%
   FAIL  placement_median: 32.08% delay error (at most 10%), median bias -17.4%
   FAIL  placement_p95: 67.64% delay error (at most 25%), median bias -17.4%

.. list-table::
   :header-rows: 1

   * - sign-off item
     - ``flow_e`` (full run)
     - ``flow_f`` (partial run)
   * - setup, func, SS
     - -6.3 ps, 3 endpoints
     - -40.0 ps, 1 endpoint
   * - hold, func, FF
     - -18.8 ps, 148 endpoints
     - -28.8 ps, 13 endpoints
   * - hold, shift, SS
     - -110.7 ps, 90 endpoints (``scan_in``)
     - -54.4 ps, 47 endpoints (``scan_en``)
   * - slew, SS
     - 369 pins, worst 2.0 ns
     - 90 pins, worst 2.5 ns
   * - port buffers
     - 54 ports without
     - pass
   * - rtl registers
     - 7 differ
     - pass

The stage-margin check on ``flow_f``'s databases, against its final views
and with the margins of ``flow_e``, fails at every stage::

   FAIL  stage_place: worst excess +270.7 ps over the routed, extracted slack (margin 136 ps) at g_bank[5].u_bank/ram/addr_in[1], median +26.5 ps, 1 of 500 endpoints over
   FAIL  stage_cts: worst excess +36.4 ps over the routed, extracted slack (margin 31 ps) at u_loader/strip_hom[1782]$_DFF_P_/D, median -9.2 ps, 10 of 500 endpoints over
   FAIL  stage_global_route: worst excess +43.5 ps over the routed, extracted slack (margin 11 ps) at g_bank[5].u_bank/ram/addr_in[1], median -9.1 ps, 6 of 500 endpoints over
   FAIL  stage_route: worst excess +43.3 ps over the routed, extracted slack (margin 14 ps) at g_bank[5].u_bank/ram/addr_in[1], median -9.0 ps, 5 of 500 endpoints over

The medians are below zero, so most endpoints end better than their stage
predicted. The few over the margins, a bank address input among them, lost
their slack between the routed database, timed on its global routes, and
the final views. That span holds both the extraction and the ECO stage,
whose neighbour clearing rerouted 120 clock nets, and the two were not
separated. The margins came from ``flow_e``, which had no ECO stage.

Full sign-off run of ``flow_f``
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran at commit cf0d4c6, whose stage
scripts are those that made ``flow_f``'s views, so make rebuilt nothing and
went straight to the command (eight threads, 2 hours 1 minute) and the own
checks beside it. It is the first full verdict on views that went through
the ECO stage::

   SIGNOFF FAIL mpc (not signed off): 24 passed; failed: rtl, electrical, record; open: size, slack; not applicable: frozen, antenna, rebuilt, levels, faults

DRC (136 of 676 windows, as the command draws them), LVS, IR drop, power
(137.0 mW), grid, routing, equivalence, crossings, gate-level simulation
and the constraint audits pass. The three failed items fail partly or
wholly on pending rows with nothing left under them: ``mpc:rtl:registers``
and ``mpc:electrical:port_buffers``, already removed after the partial run
(ca80c8e) but still present at cf0d4c6, and ``mpc:record``, which this run
answered by writing ``runs/signoff.csv``; that row is now removed too. The
misses that remain are those of the partial run, now at every corner::

   fail setup/func/SS: -0.039965 ns (at least 0), fill_tuser[2] to u_loader/fill_tready$_DFF_PN0_/D; 1 of 47460 endpoints miss
   fail hold/func/SS: -0.011559 ns, 1 of 47417 endpoints miss
   fail hold/func/TT: -0.02267 ns, 2 of 47417 endpoints miss
   fail hold/func/FF: -0.028777 ns, u_xbar/g_bank[1].word[112]$_DFF_P_/QN to u_loader/g_queue[1].queue/slot[270]$_DFFE_PP_/SI; 13 of 47417 endpoints miss
   fail hold/shift/SS: -0.054433 ns, scan_en to u_coord/accumulator[25]$_DFFE_PN_/SE; 47 of 70516 endpoints miss
   fail hold/shift/TT: -0.050529 ns, 50 of 70516 endpoints miss
   fail hold/shift/FF: -0.045958 ns, 64 of 70516 endpoints miss
   fail slew/func/SS: 90 pins over; worst u_xbar/g_bank[7].gate/gate/SE 2.5 ns (at most 0.32)

Slew misses by the same pins in the shift mode, 82 pins at TT and 81 at
FF. The own checks gave the same results as on the partial run: scan shift,
the four-state reset check and the targets pass; the RC fit and the stage
margins fail with the figures above.

The setup miss is not the hold buffer that the records above blamed.
``flow_g`` (below) builds the tree with hold repair that keeps setup, and
the same path misses by 35.3 ps after it with no hold buffer on it. The
capture register ``u_loader/fill_tready`` is clocked at 509 ps at SS, 71 ps
ahead of the register near the tree's mean (580 ps) from which the port's
400 ps input delay counts,
and its 510 ps of logic from ``fill_tuser[2]`` leave no room for that.

Run ``flow_g``
--------------

``flow_g`` is the RTL of 9076f04 with the stage scripts of b84bfc8, which
carry three changes, each from a miss of ``flow_f``'s sign-off run. Its
build folder began with ``flow_f``'s synthesis and technology set-up, whose
inputs those changes leave alone; make ran every stage from the floorplan
(six threads to the clock tree, eight for global route).

``scan_en`` now gets the shift mode's hold budget against each clock in
the flow's constraints, as ``scan_in`` does. On ``flow_f``'s global-route
database the flow then sees the sign-off's shift hold miss::

   u_coord/accumulator[24]$_DFFE_PN_/SE (SDFHx1_ASAP7_75t_L)  634.6  589.0  -45.7 (VIOLATED)

against -54.4 ps at sign-off on the final views.

Placement's ``repair_design`` runs with ``scan_mode`` free of case
analysis. It found 940 slew violations where ``flow_f`` found 939, and put
2,286 buffers where ``flow_f`` put 2,282; the four new ones are on the
``scan_mode`` net. Placed timing is otherwise the same (setup -8.1 ps,
hold -2.0 ps).

The clock tree's hold repair keeps setup. It inserted 3,262 hold buffers
where ``flow_f``'s inserted 11,439, and left::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The second setup pass then found 4 failing endpoints, against 1,879 in
``flow_f``. The stage took 44 minutes.

.. list-table::
   :header-rows: 1

   * - after the clock tree
     - ``flow_f``
     - ``flow_g``
   * - clk_core setup WNS, SS
     - -39.2 ps, 1 endpoint
     - -35.3 ps, 1 endpoint
   * - clk_core hold WNS
     - -19.1 ps, 19 endpoints
     - -35.3 ps, 272 endpoints
   * - hold buffers
     - 11,439
     - 3,262

The hold misses left are mostly functional D paths in the loader and scan
SI paths, for global route's repair, which keeps setup too.

Global route (eight threads, 1 hour 39 minutes, most of it hold repair)
left no overflow. The hold misses that the clock tree left were all taken
here::

   [INFO RSZ-0046] Found 4830 endpoints with hold violations.
       final |       0 |    3292 |            0 |    +0.9% |  10.003 |   0.000 | u_loader/strip_hom[988]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 3292 hold buffers.

The second setup pass ended at -21.0 ps, and the stage's report, after
legalisation, at -22.4 ps on 46 endpoints (TNS -75.6 ps) with hold at
-0.6 ps on one. ``flow_f`` stood at -21.5 ps on 7 endpoints and +0.6 ps
there. Its worst path is the one from ``fill_tuser[2]`` into
``u_loader/fill_tready``; the others are the same port into
``u_loader/strip_hom`` registers, at -2.6 ps.

Later capture clock in the ECO stage
------------------------------------

The fill port's setup miss lies in ``u_loader/fill_tready``'s clock. In a
timing session on ``flow_f``'s final views and parasitics, with the flow's
constraints, one BUFx4 on that register's clock pin took the path from
-52.5 to -31.5 ps, and three took it to +13.7 ps, at about 22 ps each. The
register's own paths kept +120.2 ps. Its hold fell to -52.1 ps, on short
paths from ``fill_tuser[0]`` and ``fill_tuser[1]`` that have setup slack to
give::

   fill_tuser[0] (in)                     505.9
   u_loader/hold8316/Y (BUFx2_ASAP7_75t_SL)   523.2
   u_loader/_17775_/Y (BUFx3_ASAP7_75t_SL)    556.3
   u_loader/_32261_/Y (NAND2x1_ASAP7_75t_SL)  579.2
   u_loader/_32264_/Y (AO21x1_ASAP7_75t_SL)   599.8
   u_loader/_32265_/Y (OA211x2_ASAP7_75t_SL)  630.7
   data required time                     682.9   slack -52.1

Hold repair keeping setup then mended every hold miss of the session with
39 buffers (worst +5.0 ps), and left the register's setup at +10.4 ps. The
new nets had no parasitics in that session, so these are estimates. The
ECO stage now does the same after its setup repair, for any register whose
setup miss survives it and whose own paths keep the slack, with at most
four buffers each (commit 89b4766).

Hand-off views of ``flow_f``
----------------------------

``make -j2 views NUM_CORES=1`` at commit ef21169, with ``flow_f``'s final
database and GDS taken as they were (``-o``), wrote every view in 10
minutes. The SS model gives ``clk_core`` to ``fill_tready`` 883 ps at the
smallest load, the FF model 524 ps, so each model carries its own corner's
clock insertion. The written constraints name their reference registers
(``g_lane[1].u_lane/bend[23]$_DFF_P_/CLK`` for the fill port) and need no
sign-off helpers to be read.

Detailed route of ``flow_g``
----------------------------

``make route`` on twelve threads took 1 h 20 min of routing at a peak of
29.0 GB, beside a CI run, and ended clean::

   violations by iteration: 47,738  9,206  7,649  197  1  1  0
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 217518 filler instances.

Wire length 1,286,095 um, 2,235,543 vias. On OpenRCX parasitics, at the
start of the ECO stage::

   clk_core setup: wns -44.677372 ps, tns -162.6 ps, 75 failing endpoints
   clk_core hold: wns -8.198831 ps, tns -174.5 ps, 62 failing endpoints

Against ``flow_f`` at the same point (-49.8 ps on 204 endpoints, TNS
-563.2 ps; hold -6.5 ps on 54), setup TNS is under a third. The worst path
is again a fill port bit (``fill_tuser[8]``) into ``u_loader/fill_tready``;
the next is ``u_loader/strip_ready`` at -11.2 ps. Its ECO stage, with the
later capture clock of 89b4766, followed in the same ``make gds``.

ECO stage of ``flow_g``
-----------------------

Repair on the extracted routed database took setup from -44.5 ps on 75
endpoints to -10.0 ps on one, ``u_loader/fill_tready``, and the later
capture clock then took that one::

   [INFO RSZ-0038] Inserted 219 buffers in 125 nets.
       final |       0 |      18 |        0 |      1 |    11 |    +0.0% |  -10.021 |     -999.3 |      -10.0 |      1 | u_loader/fill_tready$_DFF_PN0_/D
   eco: u_loader/fill_tready$_DFF_PN0_ clocked later through 1 buffers, setup slack 11.0 ps, launch 91.4 ps, hold 12.2 ps
   [INFO RSZ-0046] Found 292 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 299 hold buffers.
   eco: 520 cells more, 1000 nets to route again, 2780 more on 1695 cells beside the 539 new or changed ones

These are estimates before routing, on the routed parasitics for the nets
that kept their wires.

The stage's detailed route, on its first attempt in make's loop, stopped
on no pin access and ended clean after 7 iterations in 32 minutes at a
peak of 37.0 GB::

   violations by iteration: 12,968  846  464  54  6  6  0
   eco: 0 routing violations left

The final views, extracted again, read::

   clk_core   setup  -49.404037       -184.3         66
   clk_core   hold    -4.675482         -9.1          2

Setup is back to -49.4 ps, worst again ``fill_tuser[2]`` into
``u_loader/fill_tready`` through the one later-clock buffer
(``skew_0_0``). The estimate before routing (+11.0 ps) held none of it,
and why was not read before this record was written. Hold improved from
-8.2 to -4.7 ps on two endpoints. ``make gds`` was still running when this
was written, and no sign-off run has been made on these views.
