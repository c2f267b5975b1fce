Layer RC fit on ``flow_j``
==========================

The RC fit compares the STA wire delay at SS of the 1,000 nets with the
most extracted wire delay, once on OpenRCX parasitics and once on the
estimates at global route and placement. ``flow_j``'s sign-off run at
591f9b8 read, with the table fitted on ``flow_e``::

   FAIL  global_route_median: 10.13% delay error (at most 10%), median bias +0.6%
   FAIL  global_route_p95: 46.37% delay error (at most 25%), median bias +0.6%
         global_route: 108 nets estimated more than 25% high, 54 more than 25% low
   FAIL  placement_median: 35.03% delay error (at most 10%), median bias -19.7%
   FAIL  placement_p95: 70.56% delay error (at most 25%), median bias -19.7%

The same check on ``flow_j``'s final database and SPEF gave these lines
again, to the digit. Every figure below comes from ``flow_j``'s databases
on four threads. Unless a section says otherwise, the inputs are the final
database with the flow's SPEF, where the 1,000 nets carry 24.6 to 121.7 ps
of wire delay. The global-route database was also read, against the
OpenRCX extraction of the routed database that the ECO stage's first round
reads (26.1 to 121.7 ps). The detailed RC networks of both sides were
written out (``estimate_parasitics -spef_file``) and their Elmore delays
recomputed outside the tool. They agree with OpenSTA's within 0.1% on
extracted parasitics and within 2% on estimated ones (95th percentile).

Global routes
-------------

The check estimates from the guides saved in the final database. On the
nets other than scan enable, the guides follow the detailed route. Their
length on M2 to M7 is within 2% of the routed length at the 95th
percentile, and 922 of the 1,000 nets have their largest share on the same
layer in both. The 413 scan-enable nets of the 1,000 (most loads on SE
pins, driven by BUFx16f and BUFx24) have guides 1.64 times their routed
length at the median.

The guides do not all load as routes, though. The detailed router leaves
its pin access points in the database, and the global router then places
each pin at its access point, on gcells that the guides, made before any
access point existed, do not always cover::

   [WARNING EST-0026] Missing route to pin u_loader/stage_data\[194\]$_DFF_P_/SE in net net2538.
   [WARNING EST-0026] message limit (1000) reached. This message will no longer print.

In the estimated networks, 406 of the 1,000 nets had loads that their
driver did not reach, 405 of them scan-enable nets. On the
global-route database, which has no access points, the same guides gave
no EST-0026 and a connected network for every net. Routing the
global-route database again with the stage's settings gave different
routes from those the detailed router followed
(``g_bank[4].u_bank/address[0]`` runs 25 um on M2 and 97 um on M5 in its
guides and its detailed route, but 29 um on M6 and 97 um on M5 in the new
route), and ``pin_access`` ahead of the router brought back the
EST-0026 warnings on more than 1,000 pins.

.. list-table::
   :header-rows: 1

   * - global routes, ``flow_e`` table
     - nets with a load the estimate misses
     - median
     - 95th percentile
     - high, low
   * - final database, saved guides (the check as committed)
     - 406
     - 10.13%
     - 46.37%
     - 108, 54
   * - final database, saved guides, access points dropped
     - 4
     - 11.85%
     - 46.13%
     - 191, 17
   * - global-route database, saved guides
     - 0
     - 12.23%
     - 44.57%
     - 161, 42
   * - global-route database, routed again
     - 0
     - 15.10%
     - 50.55%
     - 181, 112
   * - global-route database, ``pin_access``, routed again
     - not counted
     - 17.05%
     - 51.12%
     - 214, 132

The broken estimates moved nets from high to low without changing the 95th
percentile much, so they are not its cause. They did bias the fit. Its
calibration centres the median of the 1,000 worst nets, and with the broken
nets among them the committed generator scaled the layer resistance by
1.154 on ``flow_j``, against 1.086 with complete estimates. The committed
table, from ``flow_e``, carries 1.147.

Clock nets
----------

The figures of this section come from the global-route database. The clock
tree stage applies no non-default rule (``-apply_ndr none``), and
``set_routing_layers -clock M4-M7`` still leaves 38 of the 57 mm of clock
guides on M2 and M3. On nets with four fifths of their length on M5, the
extracted capacitance is 0.135 fF/um on clock nets and 0.179 fF/um on
signal nets (median). A layer table fitted to the 2,097 clock nets alone,
with the same least squares as the fit, gave M2 61.3, M3 32.0, M4 17.4, M5
20.4, M6 7.1 and M7 15.6 ohm/um, and 0.154, 0.115, 0.173, 0.121, 0.181 and
0.055 fF/um.

.. list-table::
   :header-rows: 1

   * - nets
     - table
     - median
     - 95th percentile
     - bias
   * - 2,097 clock nets
     - ``flow_e`` table
     - 46.97%
     - 128.46%
     - +46.7%
   * - 2,097 clock nets
     - clock table
     - 25.22%
     - 98.69%
     - +22.9%
   * - 10 clock nets among the 1,000
     - ``flow_e`` table
     - 36.17%
     - 74.81%
     - +36.2%
   * - 10 clock nets among the 1,000
     - clock table
     - 9.35%
     - 33.62%
     - +4.8%

With the clock nets on their own table, the 1,000 nets read 44.22% at the
95th percentile instead of 44.57% (154 nets high instead of 161). The flow
cannot use such a table, because ``set_layer_rc`` has no clock form and
only the placement estimate's ``set_wire_rc`` separates clock wires.

Driver and delay calculator
---------------------------

Both sides were timed in one OpenSTA run with the same delay calculator.
The slews at the input pins of the 1,000 drivers (1,332 pins) were
annotated with their values on extracted parasitics
(``set_assigned_transition``), the estimates were made, and the SPEF was
read back. The extracted wire delays with and without the annotation
matched those of the first read to 0.00%.

.. list-table::
   :header-rows: 1

   * - comparison
     - global route median
     - global route 95th
     - placement median
     - placement 95th
   * - wire delay, slews as timed
     - 10.14%
     - 46.37%
     - 35.03%
     - 70.56%
   * - wire delay, extracted driver input slews
     - 10.10%
     - 46.41%
     - 35.12%
     - 70.50%
   * - Elmore delay of the reduced networks
     - 10.51%
     - 42.30%
     - 37.78%
     - 76.54%

Neither the upstream slews nor the driver model cause the 95th
percentile. The Elmore delay alone, with no driver at all, misses by
nearly as much.

OpenRCX settings
----------------

The flow extracts in ``flow/extract.tcl`` (the ECO stage's rounds) and
``flow/finish.tcl`` (the final views), and the sign-off command extracts
on its own.
The fit and the check read the flow's SPEF, and the check extracts with
the flow's commands only when it is given none.

.. list-table::
   :header-rows: 1

   * - setting
     - flow and check
     - sign-off
   * - rule set, corner
     - ``rcx_patterns.rules``, ``-ext_model_index 0``
     - the same
   * - merge resistance, coupling threshold
     - defaults, 50 ohm and 0.1 fF
     - the same
   * - wire resistance
     - the rule set (M2 29.7, M3 31.3, M4 18.0, M5 19.0, M6 11.9, M7 12.5 ohm/um)
     - the same
   * - via resistance
     - the platform's ``setRC.tcl`` (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm)
     - set on the cut layers, the same values and V9 6.3 ohm

Both extraction logs read::

   [INFO RCX-0436] RC segment generation mpc (max_merge_res 50.0) ...
   [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.

The flow's final SPEF and the sign-off's SS SPEF differ only in the
escaped divider of 1,634 names, and every net of the 1,000 has the same
resistance, capacitance and Elmore delay in both. The via resistance is
read from the database, where ``set_layer_rc -via`` would change it. The
fitted table therefore carries no via lines, and the check sources
``setRC.tcl`` again before it extracts on its own.

The lumping of coupling does not depend on these settings. OpenRCX splits
a wire's ground capacitance between its two nodes but puts its coupling on
one of them. On ``bank_clock_leaf_net_0``::

   2 *191723:6 *191723:8 2684.52
   5 *191723:8 0.00222009
   6 *191723:6 0.00222009
   9 *1057:9 *191723:8 0.00299535
   10 *1058:9 *191723:8 0.000912963

Of the 819 resistors above 300 ohm in the 1,000 nets, 815 have most of
their capacitance on the node away from the driver.

The nets that miss
------------------

On the global-route database with a complete estimate for every net,
161 nets were estimated more than 25% high and 42 more than 25% low.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - fanout
     - coupling share
     - pin capacitance share
     - extracted fF/um
     - estimated over extracted C
     - estimated over extracted R
   * - high
     - 161
     - 48
     - 0.48
     - 0.86
     - 0.103
     - 1.32
     - 1.63
   * - low
     - 42
     - 2
     - 0.75
     - 0.07
     - 0.229
     - 0.77
     - 1.18
   * - within 25%
     - 797
     - 10
     - 0.60
     - 0.28
     - 0.175
     - 0.98
     - 1.30

Figures are medians. The high nets are mostly scan-enable nets (94 of
161) and clock nets (8 of the 10), with fewer neighbours than their
layer's average, so their estimated capacitance is too high, and with
delays set by the wire resistance into the pin capacitance, so the
resistance that the fit raises for other nets counts fully against them.
The low nets are single loads on long, heavily coupled wires (35 of 42 on
M5 and M6, 18 of them scan links from an SDFHx1 to the next SI pin).
Their coupling sits at the far end of long resistors, and spreading it
along the wire would lower the extracted Elmore delay of 38 of them by
more than 15%. Length matters little (a median of 91 um for the high nets
and 103 um for the low ones, against 90 um for the rest).

The two groups pull the resistance in opposite directions, so no one
value per layer serves both. Given each net's own extracted capacitance,
the estimate would still miss by 34.4% at the 95th percentile, and given
each net's own total resistance and capacitance, by 48.3%, because the
estimate places its resistance and capacitance along the tree differently
from the detailed route.

Changes
-------

The check and the fit now drop the access points before they load the
global routes, and the check fails a source whose estimate misses a load
of any of the nets, naming the first five. The fit leaves such nets out of
its calibration. ``make test-rc-fit`` also times two made-up nets and
requires the one whose parasitics leave a load unconnected to be named,
and the other not. It failed when the test was given a search that finds
nothing. On ``flow_j``'s final database with the access points kept, the
new item read::

   FAIL  global_route_loads: 406 of the 1000 nets have a load that the estimate does not reach, such as net2861, net2620, net2797, net2588, net2678

With the access points dropped, four nets that the ECO stage routed again
still miss a load, because their guides were made while the access points
were in place (``u_xbar/net11592``, ``u_xbar/net11594``,
``u_loader/net11607``, ``u_xbar/net11655``). Over the whole block, 169
pins on 155 nets still have no route to them, among them port buffer
outputs such as ``input193/Y``. Their cause was not traced.

.. list-table::
   :header-rows: 1

   * - check
     - table
     - global route median
     - global route 95th
     - placement median
     - placement 95th
   * - as committed
     - fitted on ``flow_e`` (committed)
     - 10.13%
     - 46.37%
     - 35.03%
     - 70.56%
   * - as committed
     - committed generator on ``flow_j``
     - 10.13%
     - 48.25%
     - 31.96%
     - 103.40%
   * - access points dropped
     - fitted on ``flow_e`` (committed)
     - 11.85%
     - 46.13%
     - 35.03%
     - 70.56%
   * - access points dropped
     - committed generator on ``flow_j``
     - 11.32%
     - 43.73%
     - 31.96%
     - 103.40%
   * - access points dropped
     - changed generator on ``flow_j``
     - 10.73%
     - 35.66%
     - 31.98%
     - 102.77%

The changed generator on ``flow_j``'s final database wrote the table
below (resistance scaled by 1.086 on the layers and 1.191 on Steiner
trees, calibrated on 996 of the 1,000 nets). The check then reads::

   FAIL  global_route_loads: 4 of the 1000 nets have a load that the estimate does not reach, such as u_xbar/net11592, u_xbar/net11594, u_loader/net11607, u_xbar/net11655
   FAIL  global_route_median: 10.73% delay error (at most 10%), median bias -0.3%
   FAIL  global_route_p95: 35.66% delay error (at most 25%), median bias -0.3%
         global_route: 102 nets estimated more than 25% high, 40 more than 25% low
   pass  placement_loads: the estimate reaches every load of the 1000 nets
   FAIL  placement_median: 31.98% delay error (at most 10%), median bias -0.3%
   FAIL  placement_p95: 102.77% delay error (at most 25%), median bias -0.3%

.. list-table::
   :header-rows: 1

   * - layer
     - ohm/um
     - fF/um
   * - M2
     - 62.49
     - 0.1562
   * - M3
     - 38.40
     - 0.1521
   * - M4
     - 25.48
     - 0.2134
   * - M5
     - 21.20
     - 0.1637
   * - M6
     - 13.16
     - 0.1847
   * - M7
     - 13.88
     - 0.1622
   * - Steiner trees, signal
     - 45.74
     - 0.1869
   * - Steiner trees, clock
     - 49.30
     - 0.1458

``flow/rc_fit.tcl`` still holds the table fitted on ``flow_e``. The table
is an input of the placement, clock tree, global route and ECO stages, so
writing it (``make rc-fit-table`` on ``flow_j``'s folder) reruns the flow
from placement. The nets that still miss with it are alike. The 102 high
nets have a coupling share of 0.45 and an estimated capacitance 1.50
times the extracted one at the median, and include 46 scan-enable nets,
8 of the 11 clock nets and 20 nets on bank pins. The 40 low nets have a
fanout of 1 and a coupling share of 0.74, and spreading their coupling
along the wire would lower the extracted Elmore delay of 22 of them by
more than 15%.

Run flow_l
----------

``flow_l`` loaded ``flow_e``'s table at every stage from placement on.
Its sign-off run read 11.41% and 43.04% at global route, with 2 of the
1,000 nets (both in the crossbar) having a load that the estimate misses.
A table written by the current generator from ``flow_l``'s final database
(``make rc-fit-table``, in a scratch copy of the tree, not committed) and
checked on the same database read::

   FAIL  global_route_median: 10.92% delay error (at most 10%), median bias -0.3%
   FAIL  global_route_p95: 35.06% delay error (at most 25%), median bias -0.3%
         global_route: 93 nets estimated more than 25% high, 46 more than 25% low
   note  placement_p95: 83.32% delay error (at most 25%), median bias -0.4%

This is within half a point of the same test on ``flow_j`` (10.73% and
35.66%), so the miss comes from the nets and not from the run.

Open
----

- The 95th percentile at global route stays above 25% with every table
  tried, and the placement figures are far from both limits.
- The 35.66% comes from a table fitted and checked on the same database.
  ``flow_e``'s table read 38.2% on ``flow_e`` and 46.37% on ``flow_j``, so
  the next run may read more.
- The changed generator trades the placement 95th percentile (70.56% with
  ``flow_e``'s table) for a centred median. ``flow_j``'s 1,000 nets hold
  413 scan-enable nets, on which the Steiner estimate with ``flow_e``'s
  table reads 0.54 of the extracted delay at the median (1.02 on the other
  nets). Centring all 1,000 takes the other nets to 1.27.
- The check cannot pass on ``flow_j``'s final database while four nets of
  the ECO stage have guides made with access points in place.
- The global-route stage's estimate from the routes in its memory was not
  reproduced. The saved guides of its database stand in for it. Only the
  final database and the global-route database were read, so neither the
  placement estimate on the placed database nor the clock tree stage's
  estimates were compared.
