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

The second ECO round, the final views, GDS, the sign-off command and the
own checks were still running when this record was written; nothing after
the second round's input is measured here.
