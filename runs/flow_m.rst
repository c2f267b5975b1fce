Run flow_m
==========

The layout run of the RTL of 984f12a, whose only change from ``flow_l`` is
the output FIFO at 32 pairs (``SHORTFALL_PS = 43000``, from the warp
envelope restated at the slowest source phase). The flow is that of
17fd60a, as for ``flow_l``. It started from an empty build folder with
``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` and
ran in that one make: the stages from 04:32 to 07:44, the sign-off command
and the own checks beside it to 08:39, 4 hours 7 minutes in all.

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
     - 189,161 cells (``flow_l``: 187,362)
   * - placement
     - +53.4
     - -2.1 (ideal clocks)
     - 37,326 um2, 61% (``flow_l``: +21.2 ps)
   * - clock tree
     - +12.0
     - -10.3, 6 endpoints
     - bank clock advance 58.4 ps at FF, 109.5 ps at SS
   * - global route
     - -4.8, 8 endpoints
     - +7.4
     - no overflow (27.4% used); 1,059 hold buffers for 1,300 endpoints
   * - detailed route
     -
     -
     - 0 violations
   * - ECO round 1
     - +4.9 before
     - +1.3 before
     - 896 pins over their slew limit on its extraction; 428 buffers on
       283 nets, 106 cells resized, 7 hold buffers; 0 routing violations
   * - ECO round 2
     - +5.2 before
     - +0.7 before
     - 41 pins over; 27 buffers on 25 nets; 0 routing violations
   * - final report
     - +5.3
     - +0.7
     -

Sign-off
--------

The sign-off command read ``SIGNOFF FAIL mpc (not signed off): 27 passed;
failed: electrical`` (``runs/flow_m_signoff.txt``)::

   fail slew/func/SS: 15 pins over; worst u_xbar/_29813_/A1 0.4258 ns (at most 0.32), u_xbar/_21353_/A1 0.3798 ns (at most 0.32)
   fail slew/func/TT: 11 pins over; worst u_xbar/_29813_/A1 0.4165 ns (at most 0.32), u_xbar/_21009_/A1 0.3696 ns (at most 0.32)
   fail slew/func/FF: 8 pins over; worst u_xbar/_29813_/A1 0.4149 ns (at most 0.32), u_xbar/_21009_/A1 0.3675 ns (at most 0.32)

Every other check passed: setup +9.21 ps at SS (``u_coord/advance`` to
``u_coord/request_arrived[1]``), +141 ps at TT and +211 ps at FF; hold
+0.71 ps at FF (``u_coord/scale_item[8]`` to ``u_coord/product_item[8]``),
+10.1 ps at SS and +11.9 ps at TT; every clock tree pin within 150 ps
(worst 105.8 ps at SS); register clock pins at most 36.8 ps at TT; static
drop 1.74% on VDD and 1.94% on VSS; 136.8 mW; DRC on 136 of the 676
windows; LVS, equivalence, gate-level simulation (24 of 24) and the rest.

The flow's own timing of the final database on its own extraction shows
the same 15 pins (``report_check_types -max_slew -violators``: worst
425.81 ps at ``u_xbar/_29813_/A1``). They are loads of long crossbar nets,
such as ``u_xbar/net14302``, which a BUFx12f drives through 44.5 fF of
wire to eight OA211 inputs. The second ECO round repaired what it read
before its route (41 pins on 25 nets), but no round reads the result of
the last route, so what that route leaves is first seen at sign-off.
``flow_l``'s second round left nothing. A third round, or a round that
repeats until it finds nothing, would repair these pins; none was run,
since it and a new sign-off run would not have ended in this run's time.

Own checks
----------

Scan shift (16 chains over 1,711 cycles), x-propagation, targets (core
chains of 1,638 or 1,639 flops, pixel 249, ring 351; bank pin buffers at
most 2.7 um away; no hold buffer on a bank input; SLVT 55,121 of 213,895),
hold cells (10,284 hold buffers, 10,264 BUFx2_R and 20 BUFx2_L) and the
views' read-back checks passed. The layer RC fit failed at global route
(median 12.72%, 95th percentile 42.78%, 19 of the 1,000 nets with a load
that the estimate misses). The stage margins check stopped at the clock
tree stage: the path report named ``clkbuf_0_u_xbar/g_bank[0].gclk/A``, a
clock buffer whose instance name holds a divider, which the script could
not find by name. The script now escapes the divider, and the check ran
again on the same databases (``make stage-margins``)::

   FAIL  stage_place: worst excess +152.0 ps over the routed, extracted slack (margin 98 ps) at u_coord/launch_gate/gate/ENA, median +43.9 ps, 1 of 500 endpoints over
   FAIL  stage_cts: worst excess +38.4 ps over the routed, extracted slack (margin 26 ps) at u_loader/write_slot[3]$_SDFFE_PN0P_/D, median +8.6 ps, 22 of 500 endpoints over
   pass  stage_global_route: worst excess +8.5 ps over the routed, extracted slack (margin 15 ps) at u_coord/request_arrived[10]$_DFF_P_/D, median -7.5 ps, 0 of 500 endpoints over
   pass  stage_route: worst excess +8.8 ps over the routed, extracted slack (margin 17 ps) at u_loader/strip_count[10]$_DFFE_PP_/D, median -6.9 ps, 0 of 500 endpoints over

Placement misses for the cause named on ``flow_l``: the clock gate's
clock part is +274.7 ps. The clock tree stage's miss is data wire
(+43.5 ps at ``u_loader/write_slot[3]``). Global and detailed route are
within their margins, where ``flow_l`` missed both at bank 5's
``addr_in[0]``.
