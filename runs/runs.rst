Runs
====

Implementation runs. Setup slack is at SS, hold at SS and FF. Up to
placement the clocks are ideal and hold is not repaired; from the clock
tree on they are propagated. Parasitics are the stage's own: placement
estimates up to the clock tree, global routes at global route, OpenRCX
after detailed routing. Overflow is the final overflow of global placement,
or of global routing from that stage on. Area is standard-cell area without
the banks.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - stand-in netlist
     - placement
     - +28.7
     - 0
     - -11.7
     - 0.10
     - not routed
     - 2,317
   * - ``synth_lanes``, LANES 4
     - synthesis
     -
     -
     -
     -
     -
     - 23,482
   * - ``synth_lanes``, LANES 5
     - synthesis
     -
     -
     -
     -
     -
     - 27,857
   * - ``place_lanes4``
     - global placement, scratch copy, no repair
     - -968.9
     - -1,240,271
     - -4.8
     - 0.0997
     - not routed
     - 27,847
   * - ``flow_a``, 4e37a86
     - placement, setup repaired
     - -528.4
     - -381,742
     - -18.3
     - 0.1000
     - not routed
     - 25,514
   * - ``flow_b``, 4e37a86
     - placement, setup repaired
     - -468.7
     - -339,965
     - -13.1
     - 0.1000
     - not routed
     - 25,336
   * - ``flow_c``, 5526e2c
     - placement, setup repaired
     - -191.6
     - -60,154
     - -8.9
     - 0.0996
     - not routed
     - 25,195
   * - ``flow_d``, 37897d9
     - placement, setup repaired
     - -61.0
     - -1,211
     - -10.5
     - 0.0988
     - not routed
     - 25,195
   * - ``flow_d``
     - clock tree, setup and hold repaired
     - -39.8
     - -7,979
     - -24.9
     -
     - not routed
     - 27,131
   * - ``flow_d``
     - global route, setup and hold repaired
     - -92.9
     - -9,722
     - +4.5
     - 0
     - not routed
     - 27,228
   * - ``flow_e``, c530f16
     - placement, setup repaired
     - -41.4
     - -42
     - -16.6
     - 0.0993
     - not routed
     - 25,512
   * - ``flow_e``
     - clock tree, setup and hold repaired
     - +0.0
     - 0
     - -33.4
     -
     - not routed
     - 27,383
   * - ``flow_e``
     - global route, hold repaired with setup violations allowed
     - -92.4
     - -2,233
     - +3.8
     - 0
     - not routed
     - 27,448
   * - ``flow_d``
     - detailed route, stopped in fill before saving
     -
     -
     -
     -
     - 0 after iteration 6
     -
   * - ``flow_e``
     - global route, hold repair keeping setup, second setup pass
     - -2.8
     - -9
     - +3.8
     - 0
     - not routed
     - 27,448
   * - ``flow_e``
     - detailed route and fill, timed on OpenRCX parasitics
     - -6.3
     - -86
     - -18.8
     - 0
     - 0 after iteration 8
     - 27,448
   * - ``flow_e``
     - ECO stage, stopped in detailed routing on DRT-1231
     -
     -
     -
     -
     - 3,602 in iteration 0
     -
   * - ``flow_e``
     - final views and GDS from the routed database (no ECO), full sign-off run
     - -6.3
     - -86
     - -18.8 (func, FF); -110.7 (shift, SS)
     - 0
     - 0 (sign-off drc)
     - 27,448
   * - ``flow_f``, 9076f04 and 0a2f67b
     - placement, port buffers, setup repaired
     - -8.1
     - -8
     - -2.0
     - 0.0994
     - not routed
     - 25,581
   * - ``flow_f``
     - clock tree, setup and hold repaired
     - -39.2
     - -39
     - -19.1
     -
     - not routed
     - 27,416
   * - ``flow_f``, d1e660a
     - global route, hold margin 25 ps, stopped in hold repair
     - -24.4
     - -1,274
     -
     - 0
     - not routed
     -
   * - ``flow_f``, d1e660a
     - global route, hold margin 10 ps, second setup pass
     - -21.5
     - -27
     - +0.6
     - 0
     - not routed
     - 27,743
   * - ``flow_f``
     - detailed route and fill, timed on OpenRCX parasitics
     - -49.8
     - -563
     - -6.5
     - 0
     - 0 after iteration 7
     - 27,743
   * - ``flow_f``
     - ECO stage, second detailed route in the same session
     - -19.0 (estimate before routing)
     - -19
     - +5.0 (estimate before routing)
     -
     - 8,515 after iteration 64
     -
   * - ``flow_f``, 499a5d0
     - ECO stage in a new session, the DRT-1231 cell's nets cleared
     - -19.0 (estimate before routing)
     - -19
     - +5.0 (estimate before routing)
     -
     - 0 after iteration 4
     -
   * - ``flow_f``
     - final views and GDS after the ECO stage, timed on OpenRCX parasitics
     - -52.5
     - -111
     - -28.8
     - 0
     - 0 (router)
     - 27,780
   * - ``flow_f``
     - partial sign-off run (rtl, structure, slack, electrical) on the final views
     - -40.0
     - -40
     - -28.8 (func, FF); -54.4 (shift, SS)
     - 0
     - not run
     - 27,780
   * - ``flow_f``, cf0d4c6
     - full sign-off run on the final views
     - -40.0
     - -40
     - -28.8 (func, FF); -54.4 (shift, SS)
     - 0
     - pass (136 of 676 windows)
     - 27,573 (sign-off's figure)
   * - ``flow_g``, b84bfc8
     - placement, ``scan_mode`` repaired free of case analysis
     - -8.1
     - -8
     - -2.0
     - 0.0994
     - not routed
     - 25,582
   * - ``flow_g``
     - clock tree, hold repair keeping setup
     - -35.3
     - -35
     - -35.3
     -
     - not routed
     - 27,377
   * - ``flow_g``
     - global route, hold margin 10 ps, second setup pass
     - -22.4
     - -76
     - -0.6
     - 0
     - not routed
     - 27,747
   * - ``flow_g``
     - detailed route and fill, timed on OpenRCX parasitics
     - -44.7
     - -163
     - -8.2
     - 0
     - 0 after iteration 6
     - 27,747
   * - ``flow_g``, 89b4766
     - ECO stage, later capture clock on one register
     - -10.0 before the later clock, +11.0 after (estimates before routing)
     -
     -
     -
     - 0 after iteration 6
     -
   * - ``flow_g``
     - final views after the ECO stage, timed on OpenRCX parasitics
     - -49.4
     - -184
     - -4.7
     - 0
     - 0 (router)
     - 27,787
   * - ``flow_g``, eb94037
     - ECO stage with placement estimates for changed nets; four later-clock buffers; stopped by hand in its second route attempt
     - -53.1 after repair, +36.7 after the later clock (estimates before routing)
     -
     - -18.0 at ``fill_tready`` after hold repair (estimate)
     -
     - first attempt stopped on DRT-1231
     -
   * - ``flow_g``, 89b4766
     - full sign-off run on the final views of its first ECO stage, both modes, every corner
     - -36.8 (SS)
     - -37
     - -8.2 (FF, 7 endpoints)
     - 0
     - 0 (drc passes)
     - 27,580
   * - ``flow_g``, 59e29fd
     - ECO stage again (placement estimates, hold room before the later clock, slew margin), final views on OpenRCX parasitics
     - -24.7
     - -55
     - +3.9
     - 0
     - 0 after iteration 6
     - 27,803
   * - ``flow_g``, 59e29fd
     - full sign-off run on those final views, both modes, every corner
     - -12.9 (SS)
     - -13
     - -2.0 (FF, 3 endpoints; 4 in shift)
     - 0
     - 0 (drc passes)
     - 27,596
   * - ``flow_h``, b2a52d6
     - placement from an empty build folder, RTL of b2a52d6
     - -1.2
     - -2
     - -1.9
     - 0.0996
     - not routed
     - 25,628
   * - ``flow_h``
     - clock tree, hold repair keeping setup
     - +0.4
     - 0
     - -40.5
     -
     - not routed
     - 27,485
   * - ``flow_h``
     - global route, hold margin 10 ps, second setup pass
     - -3.0
     - -49
     - +3.9
     - 0
     - not routed
     - 27,917
   * - ``flow_h``
     - detailed route and fill, twelve threads (routed database, extracted, before the ECO stage)
     - -7.3
     - -27
     - -6.6 (17 endpoints)
     -
     - 0
     -
   * - ``flow_h``
     - ECO stage and final views on OpenRCX parasitics (the flow's view)
     - -3.6
     - -4
     - -7.1 (1 endpoint)
     -
     - 0
     -
   * - ``flow_h``
     - full sign-off run on those final views, both modes, every corner, ten threads
     - +0.17 (SS)
     - 0
     - -7.1 (FF, 1 endpoint)
     - 0
     - 0 (drc passes)
     - 27,801
   * - ``flow_hs``, 9a0b5ee
     - clock tree, on ``flow_h``'s floorplan, scan chains by clock net
     - +0.04
     - 0
     - -4.4
     -
     - not routed
     - 27,060
   * - ``flow_i``, 7c31921
     - placement from an empty build folder, scan chains by clock net, eight threads
     - -1.2
     - -2
     - -1.9
     - 0.0996
     - not routed
     - 25,635
   * - ``flow_i``
     - clock tree
     - +0.04
     - 0
     - -4.4
     -
     - not routed
     - 27,060
   * - ``flow_i``
     - global route
     - -2.3
     - -16
     - +7.2
     - 0
     - not routed
     - 27,270
   * - ``flow_i``
     - detailed route and fill; the ECO stage of 79bbff8 started on it; the folder was lost with the machine during the ECO stage's second round
     -
     -
     -
     -
     - 0
     -
   * - ``flow_j``, 591f9b8
     - placement from an empty build folder, twelve threads
     - -1.2
     - -2
     - -1.9
     - 0.0996
     - not routed
     - 25,635
   * - ``flow_j``
     - clock tree
     - +0.04
     - 0
     - -4.4
     -
     - not routed
     - 27,060
   * - ``flow_j``
     - global route
     - -2.3
     - -16
     - +7.2
     - 0
     - not routed
     - 27,270
   * - ``flow_j``
     - detailed route and fill, equal to ``flow_i``'s
     -
     -
     -
     -
     - 0
     -
   * - ``flow_j``
     - ECO stage in two rounds and final views on OpenRCX parasitics (the flow's view)
     - +0.78
     - 0
     - +4.8
     -
     - 0
     -
   * - ``flow_j``
     - full sign-off run on those final views, both modes, every corner, twelve threads
     - +0.78 (SS)
     - 0
     - +4.8 (FF)
     - 0
     - 0 (drc passes)
     - 27,143
   * - ``flow_j``
     - the sign-off command again on the same views at e6c8872, stale pending rows removed: open on size alone
     - +0.78 (SS)
     - 0
     - +4.8 (FF)
     - 0
     - 0 (drc passes)
     - 27,143
   * - ``flow_k``, 01cfc7a to 9d8fec8
     - placement of the snapshot RTL, pockets at the channel tops, setup closed to the table's 98 ps margin with the bank pins 80 ps early
     - +45.5
     - 0
     - not repaired
     - 0
     - not routed
     -
   * - ``flow_k``, 8b1a770
     - clock tree stage with a pin buffer at each bank clock pin and the launch registers' clock buffer: 58.1 ps of advance at FF; 152 clock tree pins over 150 ps at SS
     - +22.5
     - 0
     - -45.6
     -
     - not routed
     - 27,294
   * - ``flow_k``, ec21243
     - clock tree stage again, clock wires over 60 um repeated: 56.0 ps of advance at FF, 4,478 hold buffers
     - +22.0
     - 0
     - -7.1
     -
     - not routed
     -
   * - ``flow_k``, e29b9ca
     - global route: 3,338 hold buffers in 39 minutes of hold repair
     - +14.6
     - 0
     - +8.8
     - 0
     - not routed
     - 27,495
   * - ``flow_l``, ce0f6b3
     - placement
     - +21.2
     - 0
     - not repaired
     - 0
     - not routed
     - 25,885
   * - ``flow_l``, 17fd60a
     - clock tree stage, hold repair with the hold list's cells alone: 6,112 hold buffers
     - +21.1
     - 0
     - +1.7
     -
     - not routed
     - 27,572
   * - ``flow_l``, 17fd60a
     - global route: 1,399 hold buffers in 16 minutes
     - +12.7
     - 0
     - -1.2
     - 0
     - not routed
     - 27,679
   * - ``flow_l``, 17fd60a
     - detailed route in 41 minutes; OpenRCX ahead of the ECO stage
     - +9.9
     - 0
     - -0.3
     - 0
     - 0
     -
   * - ``flow_l``, 17fd60a
     - ECO stage, two rounds (426 cells), each routed clean on its first attempt; final report on OpenRCX
     - +11.0
     - 0
     - +2.9
     - 0
     - 0
     -
   * - ``flow_l``, 17fd60a
     - GDS and sign-off: ``SIGNOFF PASS``; RC fit and stage margins missed (``runs/flow_l_signoff.txt``)
     - +11.0
     - 0
     - +1.5 (FF)
     - 0
     - 0 (136 of 676 windows)
     - 27,521
   * - ``flow_m``, 984f12a
     - placement
     - +53.4
     - 0
     - not repaired
     - 0
     - not routed
     -
   * - ``flow_m``, 984f12a
     - clock tree stage
     - +12.0
     - 0
     - -10.3
     -
     - not routed
     -
   * - ``flow_m``, 984f12a
     - global route: 1,059 hold buffers
     - -4.8
     - -28.1
     - +7.4
     - 0
     - not routed
     -
   * - ``flow_m``, 984f12a
     - ECO stage, two rounds (462 cells added), each routed clean; final report on OpenRCX
     - +5.3
     - 0
     - +0.7
     - 0
     - 0
     -
   * - ``flow_m``, 984f12a
     - GDS and sign-off: ``SIGNOFF FAIL`` on slew (15 pins at SS); RC fit missed (``runs/flow_m.rst``)
     - +9.2
     - 0
     - +0.7 (FF)
     - 0
     - 0 (136 of 676 windows)
     - 27,671
   * - ``flow_n``, c765067
     - placement
     - +46.1
     - 0
     - not repaired
     - 0
     - not routed
     -
   * - ``flow_n``, c765067
     - clock tree stage
     - +21.3
     - 0
     - +3.3
     -
     - not routed
     -
   * - ``flow_n``, c765067
     - global route: 1,313 hold buffers
     - +17.8
     - 0
     - -3.9
     - 0
     - not routed
     -
   * - ``flow_n``, c765067
     - ECO stage, two rounds (319 cells added by the first; the second found nothing), routed clean; final report on OpenRCX
     - +16.2
     - 0
     - +3.7
     - 0
     - 0
     -
   * - ``flow_n``, c765067
     - GDS and sign-off: ``SIGNOFF PASS``; RC fit and stage margins missed (``runs/flow_n.rst``)
     - +16.2
     - 0
     - +3.7 (SS)
     - 0
     - 0 (136 of 676 windows)
     - 27,603
   * - ``flow_o``, a5c9561
     - placement
     - +2.3
     - 0
     - not repaired
     - 0
     - not routed
     -
   * - ``flow_o``, a5c9561
     - clock tree stage
     - -55.7
     - -50,940
     - +5.7
     -
     - not routed
     -
   * - ``flow_o``, a5c9561
     - global route
     - -121.9
     - -209,418
     - +9.3
     - 0
     - not routed
     -
   * - ``flow_o``, a5c9561
     - ECO stage, stopped on ``GRT-0703`` before setup repair (``runs/flow_o.rst``)
     - -97.9
     - -150,264
     - -4.2
     - 0
     - 0
     -

Records
-------

.. toctree::

   synth_lanes
   place_lanes4
   place_flow
   backend
   stage_margins
   rc_fit
   flow_k
   flow_l
   flow_m
   flow_n
   flow_o
   envelope_phases
   envelope_bound
