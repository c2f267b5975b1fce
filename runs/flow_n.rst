Run flow_n
==========

The layout run of the RTL of c765067, whose only change from ``flow_m``
is the output FIFO at 28 pairs (``SHORTFALL_PS = 34000``, from the warp
envelope bounded by the largest beat and replay counts). The flow is that
of 1d32b88, whose ECO stage repeats rounds until one finds nothing to
repair; every other stage is that of 17fd60a, as for ``flow_m``. It
started from an empty build folder with ``make signoff NUM_CORES=12
SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` and ran in that one make: the
stages from 17:29 to 20:31, the sign-off command and the own checks beside
it to 21:34, 4 hours 5 minutes in all.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup (ps)
     - hold (ps)
     - notes
   * - synthesis
     -
     -
     - 188,041 cells (``flow_m``: 189,161)
   * - placement
     - +46.1
     - +0.5 (ideal clocks)
     - 37,147 um2, 60% (``flow_m``: +53.4 ps)
   * - clock tree
     - +21.3
     - +3.3
     - bank clock advance 56.3 ps at FF, 105.9 ps at SS
   * - global route
     - +17.8
     - -3.9, 2 endpoints
     - no overflow (26.9% used); 1,313 hold buffers
   * - detailed route
     -
     -
     - 0 violations
   * - ECO round 1
     - +16.6 before
     - -2.3 before
     - 105 pins over their slew limit on its extraction, 1 endpoint fed
       from an input port below its margin; 237 buffers on 124 nets,
       8 cells resized, 82 hold buffers; the first route stopped on
       DRT-1231 at one pin, the second routed with 0 violations
   * - ECO round 2
     - +16.2 before
     - +3.7 before
     - 0 pins over their slew limit: nothing to repair, the stage ends
   * - final report
     - +16.2
     - +3.7
     -

The ECO stage took 62 minutes, 53 of them in round 1 and its second
route. Round 2 extracted round 1's routed database and read it, as no
round of ``flow_m`` did: the pins that round 1 repaired before its route
stayed within their limit after it.

Sign-off
--------

The sign-off command read ``SIGNOFF PASS mpc: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``
(``runs/flow_n_signoff.txt``). From its report:

.. list-table::
   :header-rows: 1

   * - check
     - ``flow_n``
     - ``flow_m``
   * - setup, func, SS
     - +16.2 ps (``u_gather/read_en[6]`` to ``u_loader/fill_tready``)
     - +9.21 ps
   * - setup, TT and FF
     - +165 ps, +229 ps
     - +141 ps, +211 ps
   * - hold, SS, TT and FF
     - +3.7 ps (bank 4 ``rd_out[73]`` to ``u_xbar``), +13.0 ps, +5.6 ps
       (``u_coord/lane_pair_u[1]`` to ``u_coord/coordinate_u8[1]``)
     - +10.1, +11.9, +0.71 ps
   * - slew, worst
     - 0.3154 ns at SS (``u_xbar/_18606_/A``), 0 pins over 0.32
     - 15 pins over, 0.4258 ns
   * - register clock pins at TT
     - 34.9 ps at worst, 0 of 23,428 over 60
     - 36.8 ps
   * - static drop
     - 1.78% VDD, 2.25% VSS
     - 1.74%, 1.94%
   * - power (workload, TT)
     - 136.5 mW
     - 136.8 mW
   * - cell area
     - 27,603 um2
     - 27,671 um2

DRC ran on 136 of the 676 windows, as in every run. LVS, equivalence,
gate-level simulation (24 of 24), crossings and the rest pass.

Own checks
----------

Scan shift (16 chains over 1,694 cycles), x-propagation, targets (core
chains of 1,621 or 1,622 flops, pixel 250, ring 351; no hold buffer on a
bank input; bank clock pins at most 2.7 um from their buffers; SLVT
55,220 of 214,410), hold cells (12,196 hold buffers, 12,183 BUFx2_R and
13 BUFx2_L) and the views' read-back checks passed. Two failed:

::

   FAIL  global_route_loads: 1 of the 1000 nets have a load that the estimate does not reach, such as u_xbar/net15975
   FAIL  global_route_median: 12.24% delay error (at most 10%), median bias +6.0%
   FAIL  global_route_p95: 46.22% delay error (at most 25%), median bias +6.0%
   FAIL  stage_place: worst excess +144.3 ps over the routed, extracted slack (margin 98 ps) at g_bank[5].u_bank/ram/addr_in[1], median +46.7 ps, 6 of 500 endpoints over
   pass  stage_cts: worst excess +19.7 ps over the routed, extracted slack (margin 26 ps) at g_lane[2].u_lane/bend[17]$_DFF_P_/D, median -0.7 ps, 0 of 500 endpoints over
   FAIL  stage_global_route: worst excess +15.7 ps over the routed, extracted slack (margin 15 ps) at g_bank[5].u_bank/ram/addr_in[1], median -0.2 ps, 1 of 500 endpoints over
   pass  stage_route: worst excess +15.7 ps over the routed, extracted slack (margin 17 ps) at g_bank[5].u_bank/ram/addr_in[1], median -0.0 ps, 0 of 500 endpoints over

The RC fit misses at global route as on every run. The stage margins miss
at placement and, by 0.7 ps, at global route, both at bank 5's
``addr_in[1]``, beside the endpoint at which ``flow_l`` missed
(``addr_in[0]``). On ``flow_l`` the cause was the bank clock advance that
placement assumes (80 ps at SS) against the built tree's; on this run the
path was not traced. Neither check's inputs changed for this run, and
both stand in ``signoff/pending``.
The layout picture (``runs/layout.png``) is this run's final database.
