Envelope bound
==============

The measurements behind the specification's Warp envelope, on the
envelope bench built from a8aa52a (RTL of a5c9561, ``DEPTH = 32``), LANES
4, 64-pixel strips, each into a folder of its own, as ``make
envelope-test`` builds it.

Count bound against the lattice
-------------------------------

``python3 tests/envelope/bound.py check SCALE ROLL W`` (``make
envelope-test``)::

   check scale 0.6 roll 1.0 w 0.75: 296641 row starts, largest beats 14 and replays 1 per plane, bound 14 and 1
   check scale 0.6 roll -1.0 w 1.5: 1183105 row starts, largest beats 14 and replays 1 per plane, bound 14 and 1
   check scale 0.5 roll 1.0 w 0.75: 296641 row starts, largest beats 14 and replays 1 per plane, bound 14 and 1
   check scale 0.7 roll 1.0 w 0.75: 296641 row starts, largest beats 16 and replays 1 per plane, bound 16 and 1
   check scale 0.7 roll -1.0 w 1.5: 1183105 row starts, largest beats 16 and replays 1 per plane, bound 16 and 1
   check scale 0.85 roll 0.0 w 0.75: 296641 row starts, largest beats 16 and replays 0 per plane, bound 16 and 0
   check scale 0.85 roll 0.0 w 1.5: 1183105 row starts, largest beats 16 and replays 0 per plane, bound 16 and 0
   check scale 0.85 roll 0.25 w 0.75: 296641 row starts, largest beats 18 and replays 1 per plane, bound 18 and 1
   check scale 0.85 roll -0.25 w 1.5: 1183105 row starts, largest beats 18 and replays 1 per plane, bound 18 and 1
   check scale 0.7 roll 1.0 w 0.75: 296641 row starts, largest beats 16 and replays 1 per plane, bound 14 and 1 (taken at scale 0.6)
   check: a row start exceeds the count bound

The last run is the check on a bad input, a bound taken at a smaller
scale than the lattice's, which it reports and exits 1 on.

Period at the largest counts
----------------------------

``python3 tests/envelope/bound.py period SCALE ROLL W --phases 12 --seeds 3
--threads 3``: 12 row starts at the largest counts, 3 seeds each, 20
frames of 16 strips, the core free of credit waits::

   period scale 0.6 roll 1.0 w 0.75: beats 14 and replays 1 per plane at 6530 of 296641 row starts, 36 runs; longest strip period 72.25 cycles (supply 0.8887) at phase 3.84297, 0.66517 seed 1; largest shortfall 14.0 ns
   period scale 0.6 roll -1.0 w 0.75: beats 14 and replays 1 per plane at 6452 of 296641 row starts, 36 runs; longest strip period 72.25 cycles (supply 0.8887) at phase 3.21432, 0.21725 seed 1; largest shortfall 14.0 ns
   period scale 0.6 roll 1.0 w 1.5: beats 14 and replays 1 per plane at 25957 of 1183105 row starts, 36 runs; longest strip period 72.25 cycles (supply 0.8887) at phase 5.86381, 0.694 seed 1; largest shortfall 14.0 ns
   period scale 0.6 roll 0.5 w 0.75: beats 14 and replays 1 per plane at 3380 of 296641 row starts, 36 runs; longest strip period 72.25 cycles (supply 0.8889) at phase 5.05411, 0.7066 seed 1; largest shortfall 14.0 ns
   period scale 0.6 roll 0.25 w 0.75: beats 14 and replays 1 per plane at 2228 of 296641 row starts, 36 runs; longest strip period 70.24 cycles (supply 0.9141) at phase 5.95935, -0.0016 seed 1; largest shortfall 14.0 ns
   period scale 0.55 roll 1.0 w 0.75: beats 14 and replays 1 per plane at 3914 of 296641 row starts, 36 runs; longest strip period 72.25 cycles (supply 0.8887) at phase 5.09424, 0.96456 seed 1; largest shortfall 14.0 ns
   period scale 0.5 roll 1.0 w 0.75: beats 14 and replays 0 per plane at 576 of 296641 row starts, 36 runs; longest strip period 67.59 cycles (supply 0.9502) at phase 7.92364, 0.72711 seed 1; largest shortfall 18.0 ns
   period scale 0.5 roll 1.0 w 1.5: beats 14 and replays 0 per plane at 1910 of 1183105 row starts, 36 runs; longest strip period 67.75 cycles (supply 0.9480) at phase 7.76498, 0.5943 seed 2; largest shortfall 22.0 ns
   period scale 0.58 roll 1.0 w 1.0: beats 14 and replays 1 per plane at 9604 of 526593 row starts, 36 runs; longest strip period 72.25 cycles (supply 0.8887) at phase 5.72503, 0.82884 seed 1; largest shortfall 14.0 ns
   period scale 0.62 roll 1.0 w 0.75: beats 15 and replays 1 per plane at 1200 of 296641 row starts, 36 runs; longest strip period 72.25 cycles (supply 0.8887) at phase 0.00369, 0.701 seed 1; largest shortfall 14.0 ns
   period scale 0.65 roll 1.0 w 0.75: beats 16 and replays 1 per plane at 2272 of 296641 row starts, 36 runs; longest strip period 72.29 cycles (supply 0.8882) at phase 7.08649, 0.5797 seed 2; largest shortfall 23.0 ns
   period scale 0.7 roll 1.0 w 0.75: beats 16 and replays 1 per plane at 4374 of 296641 row starts, 36 runs; longest strip period 72.25 cycles (supply 0.8889) at phase 6.42859, 0.29631 seed 1; largest shortfall 14.0 ns
   period scale 0.7 roll -1.0 w 1.5: beats 16 and replays 1 per plane at 17320 of 1183105 row starts, 36 runs; longest strip period 72.25 cycles (supply 0.8887) at phase 4.52435, 0.47841 seed 1; largest shortfall 14.0 ns
   period scale 0.7 roll 0.25 w 0.75: beats 16 and replays 1 per plane at 1343 of 296641 row starts, 36 runs; longest strip period 72.25 cycles (supply 0.8887) at phase 4.15663, 0.85211 seed 1; largest shortfall 22.2 ns
   period scale 0.85 roll 0.0 w 0.75: beats 16 and replays 0 per plane at 242794 of 296641 row starts, 36 runs; longest strip period 71.17 cycles (supply 0.9024) at phase 6.54688, 0.40617 seed 3; largest shortfall 26.0 ns
   period scale 0.85 roll 0.0 w 1.5: beats 16 and replays 0 per plane at 968275 of 1183105 row starts, 36 runs; longest strip period 71.62 cycles (supply 0.8967) at phase 4.66927, 0.12492 seed 2; largest shortfall 24.0 ns
   period scale 0.8 roll 0.0 w 0.75: beats 16 and replays 0 per plane at 126029 of 296641 row starts, 36 runs; longest strip period 72.36 cycles (supply 0.8876) at phase 8.0, 0.88036 seed 2; largest shortfall 26.0 ns
   period scale 0.75 roll 0.0 w 0.75: beats 16 and replays 0 per plane at 9457 of 296641 row starts, 36 runs; longest strip period 71.83 cycles (supply 0.8941) at phase 7.81771, 0.60417 seed 2; largest shortfall 24.0 ns
   period scale 0.7 roll 0.0 w 0.75: beats 14 and replays 0 per plane at 189140 of 296641 row starts, 36 runs; longest strip period 64.22 cycles (supply 0.9998) at phase 3.1875, 0.56235 seed 1; largest shortfall 6.0 ns
   period scale 0.6 roll 0.0 w 0.75: beats 12 and replays 0 per plane at 252058 of 296641 row starts, 36 runs; longest strip period 64.22 cycles (supply 0.9998) at phase 6.53646, 0.66659 seed 1; largest shortfall 6.0 ns
   period scale 0.82 roll 0.0 w 1.1: beats 16 and replays 0 per plane at 371296 of 637882 row starts, 36 runs; longest strip period 71.91 cycles (supply 0.8932) at phase 5.34943, 0.18336 seed 2; largest shortfall 24.0 ns

At scale 0.746 to 0.85 with a roll, where the largest counts need a strip
that crosses a texel row, which a stream of the envelope does not repeat
on every strip::

   period scale 0.8 roll 0.25 w 0.75: beats 18 and replays 1 per plane at 618 of 296641 row starts, 36 runs; longest strip period 79.77 cycles (supply 0.8051) at phase 6.32787, 0.93016 seed 1; largest shortfall 426.8 ns
   period scale 0.85 roll 0.25 w 0.75: beats 18 and replays 1 per plane at 931 of 296641 row starts, 36 runs; longest strip period 78.24 cycles (supply 0.8208) at phase 2.81434, 0.81013 seed 2; largest shortfall 68.6 ns
   period scale 0.85 roll 0.1 w 1.5: beats 18 and replays 1 per plane at 1362 of 1183105 row starts, 36 runs; longest strip period 78.48 cycles (supply 0.8184) at phase 2.89095, 0.92663 seed 2; largest shortfall 92.6 ns
   period scale 0.75 roll 0.25 w 0.75: beats 17 and replays 1 per plane at 1519 of 296641 row starts, 36 runs; longest strip period 75.91 cycles (supply 0.8458) at phase 7.99206, 0.83104 seed 3; largest shortfall 35.8 ns

The supply that the bench prints counts the pixels of its measuring
window over the window's cycles; ``N`` over the strip period is the
figure that the specification quotes. The same corners on the RTL of
c765067 gave 76.43 to 76.53 cycles at scale 0.55 to 0.6 with a roll of 1
degree and 78.28 at scale 0.7.

Shortfall with random phases
----------------------------

The bench with ``+pairs_per_row=128 +rows_per_frame=4 +random_phase
+first_row=300 +row_start_derivatives +supply +pix_period_ns=0.9``, 16
strips a frame, 300 frames (4,767 strips in the measuring window) or 600
(9,567):

.. list-table::
   :header-rows: 1

   * - corner
     - seeds, frames
     - mean strip period (cycles)
     - ``S`` (ns)
   * - scale 0.85, roll 0.25 degree, ``w' = 0.75``
     - 31 of 300 (seeds 22, 31 to 36, 101 to 124), 40 of 600 (131 to 170)
     - 70.53 to 70.71
     - 38.5 at most (seed 113); 38.2, 36.7 and 36.5 next
   * - scale 0.85, roll 0.25 degree, ``w' = 1.5``
     - 9 of 300
     - 70.53 to 70.67
     - 34.2
   * - scale 0.85, roll 0.1 degree, ``w' = 1.0``
     - 4 of 600
     - 69.97 to 70.01
     - 30.5
   * - scale 0.8, roll 0.25 degree
     - 8 of 300
     - 68.15 to 68.28
     - 32.2
   * - scale 0.75, roll 0.25 degree
     - 4 of 600
     - 65.29 to 65.32
     - 22.5
   * - scale 0.7, roll 0.25 degree
     - 4 of 300
     - 65.14 to 65.22
     - 20.2
   * - scale 0.85, no roll
     - 1 of 300
     - 69.60
     - 26.0
   * - scale 0.7, roll 1 degree, ``h6 = h7 = +2^-20``, ``w' = 0.75``
       and 1.5
     - 14 of 300
     - 68.75 to 68.92
     - 20.2
   * - scale 0.6, roll 1 degree, ``h6 = h7 = +2^-20``, ``w' = 1.5``
     - 4 of 300
     - 68.04 to 68.21
     - 20.2
   * - scale 0.5, roll 1 degree, ``h6 = h7 = +2^-20``
     - 4 of 300
     - 67.32 to 67.44
     - 21.2

The same seed-22 run at scale 0.85 and roll 0.25 degree on the RTL of
c765067 took 73.20 cycles a strip and fell 34.5 ns behind. On seed 113
with ``+trace`` the worst shortfall follows strip 287, which carries a new
homography set and crosses a texel row (69 beats, 4 replays) and was
released 100 cycles after the strip before it; the strips around it took
64 to 81 cycles. In the traced run of seed 401 at scale 0.7 and roll 1
degree with perspective the longest strips took 80 cycles with 8 replays,
two in each plane (7 strips of 4,791).

Perspective along the row
-------------------------

``+row_start_derivatives +first_row=300``, rows of 256 pixels, ``h6 = h7 =
+2^-20``, ``w' = 0.75``, seed 1, the core free of credit waits, then at the
panel rate (``make envelope-test``, 40 frames):

.. list-table::
   :header-rows: 1

   * - row start
     - RTL
     - strip period (cycles)
     - ``S`` (ns)
     - blank pops at the panel rate
   * - scale 0.652, roll 0.94 degree, (302.0, 300.975)
     - c765067
     - 78.74
     - 142.6
     - 5,888
   * - 
     - a5c9561
     - 72.12
     - 20.2
     - 0
   * - scale 0.63, roll 0.95 degree, (303.375, 300.0)
     - c765067
     - 78.77
     - 150.6
     - 5,837
   * - 
     - a5c9561
     - 72.12
     - 20.2
     - 0
   * - scale 0.682, roll 0.90 degree, (301.875, 300.975)
     - c765067
     - 78.33
     - 45.1
     - 2,085
   * - 
     - a5c9561
     - 72.12
     - 20.2
     - 0
   * - scale 0.7, no roll, (298.0, 300.9995)
     - a5c9561
     - 73.75
     - 20.8
     - 0

The figures of c765067 with the core free of credit waits are those
recorded for it before. With ``+trace`` on a5c9561 the strips of each row
at the first row start take 72, 80, 72 and 64 cycles (4, 8, 4 and 0
replays), and at the level row 64 to 80 cycles (0 to 8 replays). At
phase_v from 0.9990 to 0.9999 and phase_u 0, 2, 4 and 6 the level row took
74.07 to 75.47 cycles a strip and ``S`` was at most 32.3 ns (10 frames
each). The same level row at scale 0.85, outside the envelope, took 100.07
cycles a strip and showed 6,209 blank pops in 20 frames.

Outside cases
-------------

``make envelope-test`` on a8aa52a catches every outside case: the strip
with the largest counts at scale 0.8 and roll 0.25 degree on every strip
(86.44 cycles a strip and 3,328 blank pops at the panel rate, 79.10
cycles with the core free of credit waits), the level row at scale 0.85
and a display popping every 2.0 ns (88,122 blank pops). Scale 0.85 with
roll 1 degree, unit scale in 56-pixel strips and a display popping every
2.3 ns were no longer caught on d61bf7b with the FIFO of 28 pairs and left
the list.

LANES 5
-------

``tests/envelope/sweep.py random SCALE ROLL --seeds 6 --frames 100 --pairs
120 --strip 60`` on the bench built with ``-GLANES=5
+define+MPC_LANES=5``:

.. list-table::
   :header-rows: 1

   * - corner
     - longest mean strip period (cycles)
     - ``S`` (ns)
   * - scale 0.6, roll 1 degree
     - 53.77
     - 29.8
   * - scale 0.7, roll 1 degree, with and without ``h6 = h7 = +2^-20``
     - 58.88
     - 35.8
   * - scale 0.8, roll 1 degree
     - 64.82
     - 65.8
   * - scale 0.85, roll 0.25 degree
     - 65.43
     - 47.8
   * - scale 0.85, roll 1 degree
     - 67.84
     - 44.6
