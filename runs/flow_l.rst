Run flow_l
==========

The layout run of the RTL of ce0f6b3: the pack's drop of the groups issued
before a pixel reset, the configuration transfer that a domain takes only
after its release, the pop position beyond a smaller geometry, the
``BUSY`` count, and the FIFO at 27 pairs. It is also the first run in
which every hold repair uses only the hold list's cells. It started from
an empty build folder on a new machine with ``make place NUM_CORES=8`` and
went on with ``make signoff NUM_CORES=12 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record``. The commits named below are those whose stage
inputs each stage ran with.

Synthesis and placement
-----------------------

Synthesis of ce0f6b3 gave 187,362 cells (186,254 on ``flow_k``); the FIFO's
two more entries and the pack's group counts make most of the difference.
Placement closed setup at SS to +21.2 ps against its 98 ps margin
(``flow_k``: +45.5 ps), at 60% utilisation, and the floorplan check passed
every item::

   clk_core setup: wns 21.190439 ps, tns 0.0 ps, 0 failing endpoints
   Design area 37121 um^2 60% utilization.
   check_floorplan: all passed

Clock tree stage, first build
-----------------------------

With hold repair held to the two BUFx2 cells of the hold list (577d351),
the stage inserted 6,112 hold buffers for 7,709 endpoints under its 10 ps
margin (``flow_k``: 4,478 of every size), in four minutes. The bank
advance was 56.7 ps at FF and 103.1 ps at SS. The stage ended at setup
+18.1 ps and hold +1.7 ps at SS and FF, with no failing endpoint, and locked
the hold buffers (dont_touch) so that later repairs could not resize
them::

   [INFO RSZ-0046] Found 7709 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6112 hold buffers.
   clk_core setup: wns 18.126944 ps, tns 0.0 ps, 0 failing endpoints
   clk_core hold: wns 1.732170 ps, tns 0.0 ps, 0 failing endpoints

Global route, first attempt
---------------------------

Global routing had no overflow (27.2% of the resources used), but the
stage stopped in its first setup repair, two minutes in::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'hold7894/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net load_bank[0]

The resizer can't buffer a net that a locked cell loads. The lock was
taken out (17fd60a): each stage now takes every hold buffer that a repair
resized back to the listed cell of its threshold, after the stage's last
repair, and the clock tree stage was run again.

Clock tree stage and global route
---------------------------------

The second build of the tree (17fd60a, 20 minutes at twelve threads) gave
the same 6,112 hold buffers, took 35 hold buffers that the second setup
pass had resized back to the list, and ended at setup +21.1 ps and hold
+1.7 ps. The bank clock branch led the launch registers by 56.4 ps at FF
and 102.9 ps at SS. On the stage's placement estimate four pins were over
their transition limit at the end of the stage; the clock-path transition
at the final layout is left to the sign-off run.

Global route had no overflow. Its hold repair found 1,423 endpoints under
the 10 ps margin and inserted 1,399 hold buffers in 16 minutes (``flow_k``:
3,338 in 39 minutes), and 19 hold buffers came back to the list after the
setup pass::

   [INFO RSZ-0046] Found 1423 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1399 hold buffers.
   hold cells: 19 hold buffers taken back to the hold list
   clk_core setup: wns 12.665757 ps, tns 0.0 ps, 0 failing endpoints
   clk_core hold: wns -1.185219 ps, tns -1.2 ps, 1 failing endpoints

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup at SS (ps)
     - hold (ps)
     - hold buffers added
     - standard-cell area (um2)
     - minutes
   * - placement
     - +21.2
     - not repaired
     - 0
     - 25,885
     - 5
   * - clock tree
     - +21.1
     - +1.7
     - 6,112
     - 27,572
     - 20
   * - global route
     - +12.7
     - -1.2 (1 endpoint)
     - 1,399
     - 27,679
     - 22

On the global-route database the 11,400 instances named as hold buffers
(more than the 7,511 that the two repairs report inserting; the names were
counted, not traced) are all of the hold list's cells: 11,349
BUFx2_ASAP7_75t_R and 51 BUFx2_ASAP7_75t_L.

Detailed route and the ECO stage's input
----------------------------------------

Detailed routing took 41 minutes at twelve threads (``flow_k``: 51) and
left no violation and no antenna violation; the stage took 50 minutes::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.
   detailed routing: 0 violations left

The ECO stage's first round read the routed database on its own OpenRCX
extraction (``build/mpc/5_4_eco_before.spef``) at setup +9.9 ps at SS
(``flow_k``: +10.3) and hold -0.3 ps on one endpoint (``flow_k``: -1.1 on
three), with 282 pins over the stage's slew margin and 9 register clock
pins over its 50 ps proxy at SS::

   clk_core setup: wns 9.897194 ps, tns 0.0 ps, 0 failing endpoints
   clk_core hold: wns -0.284106 ps, tns -0.3 ps, 1 failing endpoints
   eco: setup 9.9 ps, hold -0.3 ps, 2 endpoints fed from input ports below their clock's hold margin, 282 pins over their slew limit, 9 register clock pins above

The first round added 376 cells, took no hold buffer back to the list,
rerouted 623 nets and 1,914 beside them, and its detailed route ended
with no violation on its first attempt (``flow_k``'s rounds each stopped
once on DRT-1231). The second round read the first round's database on
its own extraction at setup +2.3 ps at SS and hold -2.5 ps on one
endpoint, with no pin over the slew margin and no register clock pin over
the proxy, so the first round's slew repair cost 7.6 ps of setup::

   eco: 376 cells more, 623 nets to route again, 1914 more on 1162 cells beside the 394 new or changed ones
   eco: 0 routing violations left
   eco: setup 2.3 ps, hold -2.5 ps, 0 endpoints fed from input ports below their clock's hold margin, 0 pins over their slew limit, 0 register clock pins above 50 ps before repair

The make that ran these stages was stopped with the session during the
second round's detailed route. The same command, started again from the
same build folder, found every stage up to detailed routing unchanged and
ran the ECO stage from its start. The first round gave the same 376 cells
and again routed clean on its first attempt. The second round repaired 14
slew misses at the repair's own margin with 26 buffers, found no setup
miss, and inserted 13 hold buffers for 25 endpoints, all of the list's
cells. Its detailed route ended with no violation on its first attempt::

   [INFO RSZ-0038] Inserted 26 buffers in 14 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco: 50 cells more, 88 nets to route again, 312 more on 168 cells beside the 50 new or changed ones
   eco: 0 routing violations left

Final views and sign-off
------------------------

The final report, on its own extraction, read setup +10.95 ps at SS and
hold +2.9 ps::

   clk_core setup: wns 10.951240 ps, tns 0.0 ps, 0 failing endpoints
   clk_core hold: wns 2.867873 ps, tns 0.0 ps, 0 failing endpoints

The sign-off command, run by the same make with ``--record``, passed
every check in both modes at every corner (``runs/flow_l_signoff.txt``,
``runs/signoff.csv``)::

   PASS  slack        45 of 45 items passed, 1446 s
   PASS  routing      6 of 6 items passed, 3322 s
   SIGNOFF PASS mpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its DRC deck ran on 136 of the die's 676 windows, as on every earlier
run. The worst items of the timing and electrical checks were:

.. list-table::
   :header-rows: 1

   * - item
     - ``flow_j``
     - ``flow_l``
   * - setup at SS, ``func``
     - +0.78 ps
     - +10.95 ps (``u_coord/advance`` to ``u_coord/request_arrived[1]``)
   * - hold at FF
     - +4.8 ps
     - +1.5 ps (``u_coord/lane_pair_v[99]`` to ``u_coord/coordinate_v8_triple[88]``)
   * - hold at SS
     - +10.9 ps
     - +4.1 ps (bank 5 ``rd_out[82]`` to its crossbar word register)
   * - slew at SS
     - 0.2934 ns
     - 0.3068 ns of 0.32 (``u_xbar/_19445_/A``)
   * - register clock pin slew at TT
     - 38.96 ps
     - 39.86 ps of 60
   * - port skew, ``clk_core`` at SS
     -
     - 19.2 ps of 50
   * - IR drop, VDD and VSS
     - 1.64%, 1.92%
     - 1.73%, 1.98%
   * - power at TT, workload
     - 136.7 mW
     - 136.4 mW
   * - standard-cell area
     - 27,143 um2
     - 27,521 um2

Own checks
----------

The own checks ran beside the command. ``scan-shift``, ``xprop``,
``targets``, ``hold-cells`` and ``views-check`` passed. Every clock tree
pin is within the 150 ps transition limit at every corner in both modes
(worst 106.5 ps at SS on ``bank_clock_leaf_0/A``), each bank clock pin has
its own buffer at most 2.7 um away, no hold buffer sits on a bank input,
and every one of the 11,489 hold buffers of the final netlist is a listed
cell::

   pass  clock_slew_func_clk_core: within 150 ps; 29164 tree pins, worst 106.5 ps at ss (bank_clock_leaf_0/A), 93.9 ps at tt (bank_clock_leaf_0/A), 89.2 ps at ff (bank_clock_leaf_0/A)
   pass  hold_cells: 0 of 11489 hold buffers in build/mpc/6_final.v on cells outside build/tech/hold_cells.txt (BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L); BUFx2_ASAP7_75t_R 11438, BUFx2_ASAP7_75t_L 51

The layer RC fit and the stage margins failed, so ``make signoff`` ended
with an error and the block is not signed off::

   FAIL  global_route_median: 11.41% delay error (at most 10%), median bias +5.7%
   FAIL  global_route_p95: 43.04% delay error (at most 25%), median bias +5.7%
   FAIL  global_route_loads: 2 of the 1000 nets have a load that the estimate does not reach, such as u_xbar/net15339, u_xbar/net15329
   FAIL  stage_place: worst excess +192.8 ps over the routed, extracted slack (margin 98 ps) at u_coord/launch_gate/gate/ENA, median +31.0 ps, 2 of 500 endpoints over
   FAIL  stage_cts: worst excess +51.8 ps over the routed, extracted slack (margin 26 ps) at g_bank[5].u_bank/ram/addr_in[0], median -36.9 ps, 1 of 500 endpoints over
   FAIL  stage_global_route: worst excess +22.7 ps over the routed, extracted slack (margin 15 ps) at g_bank[5].u_bank/ram/addr_in[0], median -31.9 ps, 1 of 500 endpoints over
   FAIL  stage_route: worst excess +19.9 ps over the routed, extracted slack (margin 17 ps) at g_bank[5].u_bank/ram/addr_in[0], median -32.0 ps, 1 of 500 endpoints over

The RC fit reads much as on ``flow_j`` (10.13% and 46.37%), now with the
table loaded by the stages. The stage margins miss on two endpoints:

- The enable of the coordinate unit's clock gate (``u_coord/launch_gate``)
  has 229.8 ps of slack at placement, where every clock is ideal, and
  36.9 ps at the end. The gate sits near the root, so its clock pin is
  reached 276 ps before the launching register's once the tree is built
  (capture 199.8 ps against launch 475.8 ps at SS). At the clock tree stage
  the same endpoint has 31.3 ps, within its margin. The placement stage
  sets an ideal latency on the bank clock pins but not on the clock gates'
  pins, which is the cause.
- Bank 5's ``addr_in[0]`` from ``u_loader/mark_group[1]`` loses 20 to
  52 ps from each stage to the end, most of it in the data path (data
  wire delay 141.7 ps at the clock tree stage, 145.9 ps at detailed route
  on the estimate, 165.5 ps on the final extraction). It keeps 50.0 ps of
  slack at the end.

Neither is a timing miss on the final layout. Both are fixes for the next
layout run (the clock gates' latency at placement, and the table written
again from this run), which was not started.

Release run
-----------

``signoff run signoff/mpc.toml --release -j 6`` on the same databases,
with the committed inputs of 798124b (the bench with ``geometry_zero``),
passed every check and matched every figure recorded in
``runs/signoff.csv`` (``runs/flow_l_release.txt``)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
