Stage margins of flow_j
=======================

Each stage database of ``flow_j`` (591f9b8) was timed at SS as the stage
check times it, on the 500 endpoints with the least setup slack in the final
views. The check now writes, for the worst path to each endpoint, the launch
clock arrival, the capture clock arrival, the clock reconvergence pessimism
removal (CRPR), the setup time and the data arrival, with the wire delay in
each. An endpoint's excess (stage slack less final slack) then splits
exactly into a clock part and a data part. For an input port, the launch is
the clock arrival at the register that its input delay counts from, so the
400 ps budget of the fill port stays in the data part.

Two more views were timed on the same endpoints with the same script: the
routed database with the extraction that the ECO stage read
(``5_4_eco_before.spef``), and the first ECO round's database with its own
extraction. They separate what each stage's estimate misses from what the
ECO stage changes. All runs used four threads, one design at a time. The
check through make on the same databases gave::

   pass  stage_place: worst excess +126.8 ps over the routed, extracted slack (margin 136 ps) at u_loader/remaining[22]$_DFF_P_/D, median +16.2 ps, 0 of 500 endpoints over
         stage_place: clock part +67.8 / +74.9 / +128.3 ps, data part -52.1 / -21.4 / +59.4 ps (median / 95th percentile / largest); at u_loader/remaining[22]$_DFF_P_/D clock +67.4 ps and data +59.4 ps
   FAIL  stage_cts: worst excess +36.2 ps over the routed, extracted slack (margin 31 ps) at u_loader/remaining[23]$_DFF_P_/D, median +0.2 ps, 4 of 500 endpoints over
         stage_cts: clock part -5.9 / -4.0 / +20.5 ps, data part +5.9 / +18.6 / +44.5 ps (median / 95th percentile / largest); at u_loader/remaining[23]$_DFF_P_/D clock -4.4 ps and data +40.6 ps
   FAIL  stage_global_route: worst excess +14.6 ps over the routed, extracted slack (margin 11 ps) at u_loader/remaining[23]$_DFF_P_/D, median -3.5 ps, 4 of 500 endpoints over
         stage_global_route: clock part -12.7 / -10.8 / +12.0 ps, data part +9.5 / +18.9 / +50.0 ps (median / 95th percentile / largest); at u_loader/remaining[23]$_DFF_P_/D clock -12.2 ps and data +26.8 ps
   pass  stage_route: worst excess +13.9 ps over the routed, extracted slack (margin 14 ps) at u_loader/remaining[23]$_DFF_P_/D, median -3.6 ps, 0 of 500 endpoints over
         stage_route: clock part -12.9 / -10.9 / +12.0 ps, data part +9.5 / +18.9 / +50.1 ps (median / 95th percentile / largest); at u_loader/remaining[23]$_DFF_P_/D clock -12.9 ps and data +26.8 ps

The slacks are those of the check's own run on ``flow_j`` to 0.01 ps. Of the
500 endpoints, 483 start at a fill port input and 17 at a register.

Where remaining[23] loses its slack
-----------------------------------

The four endpoints over their margins (``u_loader/remaining[14]``, ``[15]``,
``[22]`` and ``[23]``) share one path from ``fill_tuser[5]``. For
``remaining[23]``, in ps at SS, with the data path taken from the port and
without its 400 ps input delay:

.. list-table::
   :header-rows: 1

   * - view
     - slack
     - launch clock
     - capture clock
     - data path
     - data wires
     - setup
   * - clock tree stage
     - +49.1
     - 572.6
     - 500.3
     - 430.2
     - 12.0
     - 18.4
   * - global route
     - +27.6
     - 597.3
     - 517.3
     - 444.3
     - 17.0
     - 18.0
   * - routed, on global routes
     - +26.8
     - 597.5
     - 516.7
     - 444.3
     - 17.0
     - 18.1
   * - routed, extracted ahead of the ECO stage
     - +47.5
     - 545.6
     - 476.9
     - 435.5
     - 17.5
     - 18.3
   * - first ECO round, extracted
     - +10.6
     - 546.9
     - 477.6
     - 471.8
     - 18.1
     - 18.3
   * - final views
     - +12.9
     - 545.5
     - 477.6
     - 470.9
     - 18.0
     - 18.3

From the clock tree stage to the final views the launch came 27.1 ps
earlier (+27.1 ps of slack), the capture 22.6 ps earlier (-22.6 ps) and the
data path grew by 40.7 ps (-40.7 ps), which with 0.1 ps of setup time makes
the 36.2 ps. The clock tree stage's estimate itself was close: against the
routed database extracted ahead of the ECO stage it was 1.6 ps optimistic
(clock -3.5 ps, data +5.1 ps). The ECO stage took the other 34.6 ps, all
in its first round, which took 36.9 ps and left 2.3 ps for the second to
give back.

It put a hold buffer, ``u_loader/hold12028`` (BUFx2_ASAP7_75t_R, 34.7 ps at
SS), on the ``fill_tuser[5]`` port net ahead of ``hold6003``, the clock tree
stage's hold buffer. Every path from that port passes through it. The
buffer and its input wire add 35.2 ps, the lighter port net gives back
3.6 ps, and the other cells and wires of the path grow by 9.2 ps in
extraction. The ECO stage repaired registers fed from input ports to
18.1 ps of hold at FF, its 5 ps hold margin plus the largest lead of any
clock's reference register over that clock's mean arrival::

   eco: clk_core counts from u_fifo/entries[1008]$_DFFE_PP_/CLK, 2.8 ps after the mean at FF
   eco: clk_pix counts from u_pix_reset/release_sync/first$_DFF_PN0_/CLK, 13.1 ps after the mean at FF
   eco: setup -5.9 ps, hold -1.0 ps, 294 endpoints fed from input ports below 18.1 ps of hold, 429 pins over their slew limit, 2 register clock pins above 50 ps before repair

So the fill port, on ``clk_core``, was held to the 13.1 ps lead of
``clk_pix``. Timed again on the routed database extracted ahead of the ECO
stage, the hold paths from ``fill_tuser[5]`` into ``u_loader/mark_slot[2]``
and ``mark_slot[1]`` read +12.2 and +16.9 ps at FF, above the 7.8 ps that
``clk_core``'s own lead asks for and below 18.1 ps. In the final views
``mark_slot[2]`` reads +27.1 ps. The register that the port budgets count
from is chosen afresh in each run of the constraints, so these hold figures
count from a different register than the ECO stage's did, and whether the
buffer would have stayed out at 7.8 ps was not run. The hold repair passes
a setup margin of 0, so it could take the long paths from 47.5 to 10.6 ps.
The sign-off setup check was never at risk, but the same buffer costs
``u_loader/count_fill_error`` 25.6 ps. No other endpoint of the 500 lost
more than 4.8 ps to the ECO stage (``u_loader/fill_tready``).

The clock moved because the extracted tree is faster than both estimates.
The clock tree stage estimates clock wires on M5, and puts 70.1 ps of
wire on the capture path of ``remaining[23]`` where extraction finds
62.1 ps. The trunk net from ``register_clock_pad_0`` to ``wire2488`` reads
23.6 fF against 16.7 fF extracted, and the cells along the tree are faster
on the lighter loads. Global route reads the tree slower still (capture
wire 80.3 ps). A port path launches from its reference register with the
late derate and captures with the early one, and gets no CRPR for the trunk
the two share. A tree read slow by d therefore makes a stage pessimistic on
a port path by about d/10. In addition, each run picks its own reference
register (``u_fifo/entries[1008]`` at the clock tree stage,
``u_loader/g_queue[1].queue/slot[2]`` in the final views). On
``remaining[23]`` the clock part is -4.4 ps at the clock tree stage and
-12.2 ps at global route, both pessimistic.

Clock and data parts
--------------------

Each stage against the routed database extracted ahead of the ECO stage,
and the ECO stage against the final views, over the 500 endpoints (median,
95th percentile and largest, in ps; positive where the earlier view saw
more slack):

.. list-table::
   :header-rows: 1

   * - stage
     - clock part
     - data part
     - data wires
     - excess
   * - placement
     - +68.6 / +75.5 / +128.0
     - -51.8 / -21.2 / +24.0
     - +11.8 / +29.7 / +45.9
     - +17.9 / +49.7 / +92.3
   * - clock tree
     - -5.2 / -3.3 / +20.1
     - +6.6 / +20.4 / +43.0
     - +16.9 / +31.8 / +65.1
     - +1.7 / +13.9 / +20.8
   * - global route
     - -12.2 / -10.1 / +11.6
     - +10.5 / +18.8 / +48.4
     - +9.4 / +24.3 / +58.9
     - -1.8 / +6.1 / +10.0
   * - routed, on global routes
     - -12.3 / -10.2 / +11.6
     - +10.6 / +18.9 / +48.5
     - +9.4 / +24.3 / +58.9
     - -1.8 / +6.1 / +11.7
   * - ECO stage, both rounds
     - -0.7 / -0.6 / +3.2
     - -0.7 / +0.4 / +35.5
     - -0.3 / +0.1 / +7.6
     - -1.3 / -0.2 / +34.6

The causes by stage:

- Placement. Ideal clocks miss the tree. On the port paths the reference
  register launches late and the capture registers capture early, with no
  CRPR, which is about a tenth of the 480 to 550 ps insertion delay at SS,
  and the loader's registers sit about 17 ps ahead of the reference. This
  gives a clock part of +68.5 ps (median) to +76.0 ps on the 483 port paths.
  Register paths keep only the skew, up to +128.0 ps on the coordinate
  unit's paths from ``product_item`` into ``position_*``. The placement
  estimate of the data wires is low (+11.8 ps median), but the later stages
  repair more than that back, so the data part is negative except on paths
  that later stages lengthen: the largest, +24.0 ps on ``remaining[14]``,
  carries the clock tree stage's ``hold6003`` (42.3 ps at SS).
- Clock tree. The tree is read slow by about 22 ps at the capture and 27 ps
  at the reference, which costs the port paths -5.2 ps (median) and at most
  -2.8 ps. The largest clock part, +20.1 ps at
  ``u_coord/position_bottom_next[12]``, compares two paths, since the worst
  path there starts at another register at this stage. The placement
  estimate of data wires is low by 16.9 ps (median) and 31.8 ps
  (95th percentile).
- Global route. The global-route estimate of the tree's wires is about 28%
  above extraction, so the tree reads about 40 ps slow at the capture and
  52 ps at the reference, and the port paths' clock part is -12.2 ps. The
  data wires are still low by 9.4 ps (median) and 24.3 ps (95th
  percentile).
- Route. The routed database on its global routes times within 1.7 ps of
  global route at the largest excess. Its global routes miss pins
  (EST-0026 on 503 distinct pins before the message reached its limit of
  1,000 lines).
- ECO stage. It takes nothing in the median. The five endpoints behind
  ``fill_tuser[5]`` lose 25.6 to 34.6 ps, and no other endpoint loses more
  than 4.8 ps.

Margins from the causes
-----------------------

A stage's margin is its largest estimate excess on the run, against the
routed database extracted ahead of the ECO stage, plus 5 ps for the ECO
stage, rounded up to the next picosecond. The 5 ps covers the largest that
the ECO stage took from any of the 500 endpoints outside the ``fill_tuser[5]``
paths. It holds only if the ECO stage keeps port hold buffers off those
paths, as it would with each clock's own lead or with hold repair at the
register's own input. ``scripts/stage_margins/margins.py`` writes that
table with ``--write --before-eco`` (the extracted view ahead of the ECO
stage) and ``--eco-allowance 5``.

.. list-table::
   :header-rows: 1

   * - stage
     - margin from ``flow_e``
     - ``flow_j``, check
     - ``flow_j``, largest estimate excess
     - proposed margin
   * - placement
     - 136
     - +126.8
     - +92.3
     - 98
   * - clock tree
     - 31
     - +36.2
     - +20.8
     - 26
   * - global route
     - 11
     - +14.6
     - +10.0
     - 15
   * - routed, on global routes
     - 14
     - +13.9
     - +11.7
     - 17

With these margins ``flow_j`` as built would still fail at placement
(+126.8 ps) and at the clock tree stage (+36.2 ps), on the four
``remaining`` endpoints and nowhere else. Global route (+14.6 ps) and
the routed database (+13.9 ps) would pass.

Today every stage repairs to zero slack, and the later stages repair what
it left. That repair makes up most of the negative data part at placement
(-51.8 ps median, against wires +11.8 ps low). Once each stage closes to
its margin, later stages will repair less, and the excess will move toward
the bare estimate error. At placement that is the clock part plus the wire
error, about +80 ps in the median and up to about 110 ps (76 ps of clock
and 34 ps of wire on the port paths), so 98 ps may not hold on the first
run that closes to it. At the clock tree stage and global route the data
part is mostly wire already, and the medians should rise by a few
picoseconds while the largest excesses, on paths that no later stage
repaired, stay near their values. The set of 500 endpoints will also
change, since the final slack will rise everywhere. The margins are to be
measured again on that run.

Run flow_l
----------

``flow_l`` was built with the margins above (98, 26, 15 and 17 ps) and
missed at every stage, on two endpoints::

   FAIL  stage_place: worst excess +192.8 ps over the routed, extracted slack (margin 98 ps) at u_coord/launch_gate/gate/ENA, median +31.0 ps, 2 of 500 endpoints over
   FAIL  stage_cts: worst excess +51.8 ps over the routed, extracted slack (margin 26 ps) at g_bank[5].u_bank/ram/addr_in[0], median -36.9 ps, 1 of 500 endpoints over

The enable of the coordinate unit's launch clock gate has 229.8 ps of
slack on the placed database and 36.9 ps at the end. All of the excess is
in the clock: with ideal clocks the gate's clock pin is at 0, while the
built tree reaches it 243.8 ps before the mean register at SS (199.8 ps
against a launch of 475.8 ps on this path). The placed database was timed
again with each of the 71 clock gates' pins set to its final lead over
the mean register (from ``u_coord/launch_gate`` at -243.8 ps to +4.4 ps,
read from the final database and not a plan value). The gate's enable then
drops out of the worst, and the placement excess becomes::

   FAIL  stage_place: worst excess +137.2 ps over the routed, extracted slack (margin 98 ps) at g_bank[5].u_bank/ram/addr_in[0], median +17.6 ps, 1 of 500 endpoints over
         stage_place: clock part +62.6 / +76.7 / +135.1 ps, data part -48.2 / -14.7 / +61.9 ps (median / 95th percentile / largest); at g_bank[5].u_bank/ram/addr_in[0] clock +135.1 ps and data +2.1 ps

This is the bank clock advance that ideal clocks don't see (see Not
checked below, on ``flow_f``). The placement stage sets the banks' pins 80 ps early, while
on the final database bank 5's pin is reached 215 ps before
``u_loader/mark_group[1]``, which launches into ``addr_in[0]`` (283.1 ps
against 498.2 ps at SS). From the clock tree stage on, the same endpoint's
excess (51.8, 22.7 and 19.9 ps) is mostly data: its wire delay grows from
141.7 ps on the placement estimate of the built tree to 165.5 ps on the
final extraction. It keeps 50.0 ps of slack.

Written again from ``flow_l`` by ``make stage-margins-table`` (in a
scratch copy of the tree, not committed), the table would allow 198 ps at
placement, 54 ps at the clock tree stage and 27 ps at global route and
detailed route. The clock gates' lead at placement and a bank advance
nearer to the one built would each lower the placement figure. No layout
run has tried either.

Not checked
-----------

- ``flow_h``'s clock tree stage also missed, at ``u_loader/remaining[15]``
  (+39.4 ps). Whether a port hold buffer of its ECO stage caused it was
  not checked.
- The margins come from one run. ``flow_e``'s clock tree stage exceeded by
  31 ps with no ECO stage, on older RTL and flow, which 26 ps would not
  cover. The parts of ``flow_e`` to ``flow_h`` were not measured.
- The bank clock branch runs about 160 ps ahead of the registers at SS.
  Ideal clocks don't see that advance, so a bank input among the worst
  endpoints would exceed the placement margin (``flow_f``: +270.7 ps at
  ``g_bank[5].u_bank/ram/addr_in[1]``). No bank input is among ``flow_j``'s
  500.
- A different reference register between two views moves every port path's
  launch together. That is counted in the clock part and not separated.
- Where the worst path to an endpoint starts elsewhere at a stage than in
  the final views (126 endpoints at placement, 180 at the clock tree
  stage, 69 at global route and 68 on the routed database), the parts
  compare two different paths.
- The new columns of ``stage_slack.tcl`` are tested on made-up slacks in
  ``tests/stage_margins`` and were read on ``flow_j``, where every row's
  parts add up to its slack within 0.03 ps. The Tcl itself has no test on a
  design.
