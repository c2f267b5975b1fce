Run flow_k
==========

The first run of the RTL with the counter snapshot handshake on its own
ring reset, the bank clock branch with a buffer beside each bank clock
pin, the fitted RC table loaded at every stage before routing, and stages
that close setup to the margins of the stage-margin table. It started from
an empty build folder with ``make place NUM_CORES=10`` and went on stage by
stage with ``make cts`` and ``make grt`` at ten threads. The commits named
below are those whose stage inputs each stage ran with.

Synthesis and floorplan
-----------------------

Synthesis of 01cfc7a gave 186,254 cells (185,923 on ``flow_j``), the
difference being the two reset synchronisers of the snapshot handshakes,
the two synchronisers of the domain resets and the reset of the ring
node's 256 copy bits. The floorplan adds a pocket of four rows at the top
of each channel, 7.9 um wide after the tap stage cut it back from the
banks, under a placement blockage. The power grid stage put the M1 and M2
rails on the pocket rows and read every VDD and VSS shape connected.

The first placement stopped in its final placement check on the 32 end
caps of the pocket rows, which lay under the blockage::

   [WARNING DPL-0004] Placed in rows check failed (32).
    PHY_EDGE_bank_clock_pocket_0_1_2_Left_7
   [ERROR DPL-0033] detailed placement checks failed.

The blockage now leaves the end caps out (d342a66), and the floorplan was
run again.

Placement
---------

Placement closes setup at SS to the stage's margin with the banks' clock
pins set 80 ps early as an ideal latency. With the margin at 60 ps
(60d83d0) repair left +43.1 ps; with the table's 98 ps (9d8fec8) it left
+45.5 ps, with 1,156 endpoints under the margin when its iteration cap
stopped it. Repair resized 1,759 cells, most of them to a faster
threshold. The floorplan check of the first placement passed every item,
with 27.6% of the cells SLVT against the 35% cap and 60.0% utilisation.

Bank clock branch
-----------------

With the pin buffers the branch reached the banks at SS and FF as follows
on its first build (placement estimate, fitted clock wire values), in ps:

.. list-table::
   :header-rows: 1

   * - point
     - SS
     - FF
   * - root buffer input, at the port
     - 17.6
     - 8.5
   * - trunk input, after four repeaters
     - 200.1
     - 136.9
   * - outer leaf input (pairs 0 and 3)
     - 260.3
     - 183.7
   * - inner leaf input (pairs 1 and 2)
     - 246.8
     - 170.1
   * - pin buffer input, outer pairs
     - 317.1
     - 225.5
   * - bank clock pin, outer pairs
     - 376.2
     - 259.9
   * - bank clock pin, inner pairs
     - 359.9
     - 244.7

The bank clock pins read 38 ps of transition at SS, against 291.4 ps on
``flow_j``, whose leaf drove 85 um of wire and two pins. The register tree,
with no padding, read 431.9 ps at SS and 300.5 ps at FF on the mean, so the
branch led by only 40.6 ps at FF and the stage stopped::

   bank clock at ff: registers 300.5 ps mean, latest bank 259.9 ps, advance 40.6 ps
   Error: cts.tcl, 27 bank clock: the branch leaves the banks 40.6 ps ahead of the registers at ff, 48 ps needed

The branch is wire-bound. On the same database, with the branch rebuilt
each time, the least advance at FF was:

.. list-table::
   :header-rows: 1

   * - change
     - least advance at FF (ps)
   * - as built, BUFx8 pin buffers
     - 40.6
   * - BUFx4 pin buffers
     - 35.0
   * - BUFx16f leaves, BUFx12f pin buffers
     - 38.8
   * - BUFx16f root, repeaters, trunk and leaves
     - 27.0
   * - clock wires estimated on M5 (registers 264.7, banks 220.3)
     - 44.4
   * - clock wires estimated on M7 (registers 243.6, banks 198.1)
     - 45.5

Estimating the clock wires on an upper layer speeds the register tree as
much as the branch. The registers that launch into the banks were no later
than the rest: against their own mean the least advance was 40.5 ps, at
the outer pairs. The stage now takes the advance of each bank against the
registers that launch into it, and puts one BUFx4 clock buffer ahead of
those registers on each of their leaf nets when the branch is short
(9d8fec8, a remedy that the third design review round names). One step on
234 leaf nets gave::

   bank clock: 1 launch register delay buffers on 234 clock nets, least advance at ff 58.0 ps
   bank clock at ss: least advance 83.9 ps at g_bank\[7\].u_bank/ram, launch registers 459.6 ps mean, bank 375.7 ps, register tree 433.8 ps mean
   bank clock at ff: least advance 58.0 ps at g_bank\[7\].u_bank/ram, launch registers 317.5 ps mean, bank 259.5 ps, register tree 301.6 ps mean

Against ``flow_j``, which padded the register tree with four buffers, the
register tree mean is 301.6 ps at FF against 338.4 ps, and 433.8 ps at SS
against 532.5 ps.

The first launch delay buffers were left where ``insert_buffer`` put them,
one of them 100 um from its registers. Each now goes at the centre of its
registers (8b1a770); the advance did not change (58.1 ps at FF, 84.0 ps at
SS).

Clock tree stage
----------------

The first tree took 18 minutes at ten threads (38 on ``flow_j`` at
twelve). Setup at SS closed to +22.5 ps against the stage's 26 ps margin.
Hold repair found 5,128 endpoints under its 5 ps margin and inserted 4,878
hold buffers (``flow_j``: 4,286 and 2,962)::

   [INFO RSZ-0046] Found 5128 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4878 hold buffers.
   clk_core setup: wns 22.454483 ps, tns 0.0 ps, 0 failing endpoints
   clk_core hold: wns -45.554367 ps, tns -1896.9 ps, 116 failing endpoints

The stage ends with 116 hold misses at FF, as far as -45.6 ps. The worst
run between loader queue slots in the strip of rows west of bank 0, whose
leaf buffer ``clkbuf_leaf_345_clk_core_regs`` sits 126 um from its parent
and reaches the capturing slot 139 ps after the launching one. That wire
is estimated with the fitted clock value of 40 ohm/um, which is about
twice the M5 value that the clock tree stage of ``flow_j`` used.

Timed on its own placement estimate with the fitted clock wire values, that
tree had 152 pin transitions over the 150 ps limit at SS (one
clock-slew count per pin and edge), the worst 302.3 ps at the input of that
leaf, and six on ``clk_pix`` up to 147.2 ps at SS and 156.4 ps at FF.
Clock wires longer than 60 um now get repeaters right after the tree is
built, ahead of the bank branch (ec21243). The stage again::

   [INFO RSZ-0047] Found 24 long wires.
   [INFO RSZ-0048] Inserted 39 buffers in 24 nets.
   bank clock: branch built, least advance at ff 38.4 ps
   bank clock: 1 launch register delay buffers on 235 clock nets, least advance at ff 56.0 ps
   bank clock at ss: least advance 101.3 ps at g_bank\[7\].u_bank/ram, launch registers 470.0 ps mean, bank 368.7 ps, register tree 443.3 ps mean
   bank clock at ff: least advance 56.0 ps at g_bank\[7\].u_bank/ram, launch registers 312.9 ps mean, bank 257.0 ps, register tree 295.1 ps mean
   [INFO RSZ-0046] Found 4644 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4478 hold buffers.
   clock tree: 10 pins over their transition limit at the end of the stage
   clk_core setup: wns 22.037594 ps, tns 0.0 ps, 0 failing endpoints
   clk_core hold: wns -7.092465 ps, tns -74.9 ps, 15 failing endpoints

The clock-slew target on that database, with the same estimate, read
``clk_pix`` and ``clk_ring`` within the limit and 35 pin transitions of
``clk_core`` over it, the worst 156.7 ps at SS and 166.7 ps at FF at the
input of a leaf under the coordinate unit's ``launch_gclk`` gate. The next
run shortens the longest clock wire to 50 um.

.. list-table::
   :header-rows: 1

   * - figure
     - ``flow_j``
     - ``flow_k``, first tree
     - ``flow_k``, repeated long wires
   * - register tree mean at SS, FF (ps)
     - 532.5, 338.4
     - 433.8, 301.6
     - 443.3, 295.1
   * - least bank advance at SS, FF (ps)
     - 160.0, 55.8 (against the register mean)
     - 84.0, 58.1
     - 101.3, 56.0
   * - hold buffers of the stage
     - 2,962
     - 4,878
     - 4,478
   * - setup WNS at SS after the stage (ps)
     - +0.04
     - +22.5
     - +22.0
   * - hold WNS at FF after the stage (ps)
     - -4.4
     - -45.6
     - -7.1
   * - stage time
     - 38 min, twelve threads
     - 18 min, ten threads
     - 19 min, ten threads

Global route
------------

Global route of that tree (e29b9ca's flow) had no overflow on any layer,
1,602,218 um of wire, and 47 s of routing. Setup closed to +15.2 ps
against the stage's 15 ps margin after 27 resizes. Hold repair, at 10 ps
against the clock tree stage's 5 ps, took most of the stage::

   21:16:11 [INFO GRT-0018] Total wirelength: 1602218 um
   21:19:34 [INFO RSZ-0046] Found 3613 endpoints with hold violations.
   21:58:52 [INFO RSZ-0032] Inserted 3338 hold buffers.
   21:59:59 clk_core setup: wns 14.591661 ps, tns 0.0 ps, 0 failing endpoints
   22:00:06 clk_core hold: wns 8.796020 ps, tns 0.0 ps, 0 failing endpoints

The stage took 48 minutes at ten threads (71 on ``flow_j``), 39 of them in
hold repair on global-route parasitics. The clock tree stage had repaired
4,644 endpoints in three minutes on placement estimates, so the flow now
repairs hold there to global route's 10 ps margin (324c365), and global
route is left with what its own estimate changes. That change and the
50 um limit on clock wires have not run yet. Detailed route, the ECO stage
and the final views of this run were started at 22:01 with ``make gds
NUM_CORES=12`` on e29b9ca's stage inputs.

The targets script on the global-route database, ahead of routing, read
every bank clock pin driven by its own buffer, at most 2.7 um away, and no
hold buffer on a bank input (1,636 buffers of synthesis and electrical
repair sit on those inputs). On a copy with ``g_bank[0]``'s clock pin moved
onto its neighbour's pin buffer, the same script failed::

   pass  bank_clock_buffers: every bank clock pin driven by its own buffer, at most 2.7 um away (limit 5 um)
   FAIL  bank_clock_buffers: 2 bank clock pins without a buffer of their own within 5 um: g_bank\[0\].u_bank/ram/clk (1 drivers, 2 sinks); g_bank\[1\].u_bank/ram/clk (1 drivers, 2 sinks)

Clock tree stage of 324c365 on the same placement
-------------------------------------------------

The clock tree stage as committed after this run (clock wires over 50 um
repeated, hold repaired to 10 ps) was run once by hand on ``flow_k``'s
placed database, into a folder of its own at three threads, beside the
detailed route. It took 27 minutes::

   [INFO RSZ-0047] Found 36 long wires.
   [INFO RSZ-0048] Inserted 62 buffers in 36 nets.
   bank clock: 1 launch register delay buffers on 235 clock nets, least advance at ff 60.2 ps
   bank clock at ss: least advance 111.5 ps at g_bank\[7\].u_bank/ram, launch registers 480.3 ps mean, bank 368.8 ps, register tree 449.8 ps mean
   [INFO RSZ-0046] Found 7077 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 53 hold buffers.
   clock tree: 1 pins over their transition limit at the end of the stage
   clk_core setup: wns 26.619595 ps, tns 0.0 ps, 0 failing endpoints
   clk_core hold: wns -7.834677 ps, tns -16.7 ps, 5 failing endpoints

Hold repair started from -129.6 ps at the scan input of a loader queue slot
and ended with one endpoint at -12.7 ps. It reports 53 hold buffers while
the cell area grew by 2.0%, against 4,478 buffers and 1.5% in the stage
with the 5 ps margin; the count is the tool's, and the difference is not
explained yet. The clock-slew target on it, with the stage's estimate,
read every clock tree pin within the limit at SS, TT and FF::

   pass  clock_slew_func_clk_core: within 150 ps; 29414 tree pins, worst 106.6 ps at ss (clkbuf_4_14_0_u_xbar/g_bank[7].gclk/A), 104.7 ps at tt (clkbuf_4_14_0_u_xbar/g_bank[7].gclk/A), 109.6 ps at ff (clkbuf_4_14_0_u_xbar/g_bank[7].gclk/A)
   pass  clock_slew_func_clk_pix: within 150 ps; 420 tree pins, worst 90.1 ps at ss (clkbuf_leaf_5_clk_pix/A), 90.1 ps at tt (clkbuf_leaf_5_clk_pix/A), 94.8 ps at ff (clkbuf_leaf_5_clk_pix/A)
   pass  clock_slew_func_clk_ring: within 150 ps; 449 tree pins, worst 42.9 ps at ss (clkbuf_leaf_18_clk_ring/A), 34.1 ps at tt (clkbuf_leaf_18_clk_ring/A), 30.7 ps at ff (clkbuf_leaf_18_clk_ring/A)

This database was not taken further.

Detailed route and the ECO stage's input
----------------------------------------

Detailed route of the global-route database took 51 minutes at twelve
threads (104 on ``flow_j``), the stage 61 minutes, and ended with no
violation and no antenna violation::

   23:01:25 [INFO DRT-0198] Complete detail routing.
   23:01:26 [INFO DRT-0267] cpu time = 08:57:19, elapsed time = 00:50:39, memory = 26160.19 (MB), peak
   23:01:57 [INFO ANT-0002] Found 0 net violations.

The ECO stage's first round read the routed database on its OpenRCX
extraction with setup at +10.3 ps at SS (``flow_j``'s final views: +0.78
ps) and hold at -1.1 ps on three endpoints::

   eco: setup 10.3 ps, hold -1.1 ps, 13 endpoints fed from input ports below their clock's hold margin, 139 pins over their slew limit, 7 register clock pins above 50 ps before repair

Its repair found 67 endpoints under the hold margin. The round's detailed
route was running when this record was written.
