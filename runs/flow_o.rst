Run flow_o
==========

The layout run of the RTL of a5c9561: the strip behind the head is
gathered as soon as it is ready, a third queue entry takes the next
strip's fill, and the output FIFO holds 32 pairs (``SHORTFALL_PS =
43000``). The flow is that of ``flow_n``. It started from an empty build
folder at 22:28 with ``make signoff NUM_CORES=12 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` and stopped at 00:32 in the ECO stage, so the
run has no final database, no sign-off verdict and no record in
``runs/signoff.csv``.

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
     - 196,980 cells, 35,624 um2 (``flow_n``: 188,041)
   * - placement
     - +2.3 (ideal clocks)
     - -2.1, 3 endpoints
     - 38,356 um2, 62% (``flow_n``: +46.1 ps)
   * - clock tree
     - -55.7, 2,354 endpoints
     - +5.7
     - worst into ``u_loader/third_hom[466]``
   * - global route
     - -121.9, 3,111 endpoints
     - +9.3
     - no overflow (28.3% used); worst into ``u_loader/strip_hom[141]``
   * - detailed route
     -
     -
     - 0 violations, 0 antenna pins
   * - ECO round 1
     - -97.9 before
     - -4.2 before, 1 endpoint
     - 147 pins over their slew limit, 268 buffers on 144 nets; setup
       repair of 3,056 endpoints stopped at once on ``GRT-0703`` (no
       routing segment at a pin position), and make exited

Cause
-----

Every worst path that the reports list starts at the fill port::

   Startpoint: fill_tuser[3] (input port clocked by clk_core)
   Endpoint: u_loader/strip_hom[141]$_DFF_P_
                      400.0  903.5 v input external delay
   ...
                             -121.9   slack (VIOLATED)

The port's beat kind and plane select, in the cycle they arrive after
400 ps of input delay, decide which of the loader's three homography sets
a homography beat writes, and the enable fans out to the 1,008 flops of a
set. The third entry adds a set, and a promote now shifts two sets, so
each flop's input mux gains a leg. ``flow_n``, with two sets, left
+46.1 ps at placement on this path. The fix is to register the
homography beat at the port and write it into its entry a cycle later, so
that the input delay and the fan-out fall in different cycles. That fix
is not made, and no later run has been started.

Not done
--------

Only the five worst paths of each report were read; which of the 3,111
endpoints outside the homography sets fail was not read. The ECO stage's
``GRT-0703`` stop was not traced. The stage margins, RC fit, hold cell
and sign-off checks did not run.
