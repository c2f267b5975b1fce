Envelope bound
==============

The measurements behind the specification's Warp envelope as bounded by
the largest counts, on the envelope bench of this commit's tree with the
RTL of c765067 (``DEPTH = 28``), LANES 4, 64-pixel strips. The bench was
built as ``make envelope-test`` builds it, into a folder of its own.

Count bound against the lattice
-------------------------------

``python3 tests/envelope/bound.py check SCALE ROLL W``, every row start of
the quantized lattice (``h2`` over eight columns, ``h5`` over one texel
row), beats and replays of the row's first strip per plane::

   check scale 0.6 roll 1.0 w 0.75: 296641 row starts, largest beats 14 and replays 1 per plane, bound 14 and 1
   check scale 0.6 roll -1.0 w 1.5: 1183105 row starts, largest beats 14 and replays 1 per plane, bound 14 and 1
   check scale 0.5 roll 1.0 w 0.75: 296641 row starts, largest beats 14 and replays 1 per plane, bound 14 and 1
   check scale 0.85 roll 0.0 w 0.75: 296641 row starts, largest beats 16 and replays 0 per plane, bound 16 and 0
   check scale 0.85 roll 0.0 w 1.5: 1183105 row starts, largest beats 16 and replays 0 per plane, bound 16 and 0
   check scale 0.7 roll 1.0 w 0.75: 296641 row starts, largest beats 16 and replays 1 per plane, bound 16 and 1
   check scale 0.74 roll 1.0 w 0.75: 296641 row starts, largest beats 16 and replays 1 per plane, bound 16 and 1
   check scale 0.7 roll 1.0 w 0.75: 296641 row starts, largest beats 16 and replays 1 per plane, bound 14 and 1 (taken at scale 0.6)
   check: a row start exceeds the count bound

The last run is the check on a bad input: a bound taken at a smaller
scale than the lattice's, which it reports and exits 1 on. A numpy copy
of the same count, written first, gave the same largest counts at scales
0.5 to 0.85 and rolls 0 to 1 degree, and at the first row start of the last section
the beats and replays that the bench's trace reports strip by strip.

Period at the largest counts
----------------------------

``python3 tests/envelope/bound.py period SCALE ROLL W --phases 12 --seeds 3
--threads 3``: 12 row starts at the largest counts, 3 seeds each, 20
frames of 16 strips, the core free of credit waits::

   period scale 0.6 roll 1.0 w 0.75: beats 14 and replays 1 per plane at 6530 of 296641 row starts, 36 runs; longest strip period 76.48 cycles (supply 0.8398) at phase 6.13985, 0.97767 seed 1; largest shortfall 22.5 ns
   period scale 0.6 roll -1.0 w 0.75: beats 14 and replays 1 per plane at 6452 of 296641 row starts, 36 runs; longest strip period 76.48 cycles (supply 0.8398) at phase 6.38099, 0.30579 seed 1; largest shortfall 22.2 ns
   period scale 0.6 roll 1.0 w 1.5: beats 14 and replays 1 per plane at 25957 of 1183105 row starts, 36 runs; longest strip period 76.53 cycles (supply 0.8392) at phase 2.11901, 0.77213 seed 2; largest shortfall 22.2 ns
   period scale 0.6 roll 0.5 w 0.75: beats 14 and replays 1 per plane at 3380 of 296641 row starts, 36 runs; longest strip period 76.43 cycles (supply 0.8403) at phase 3.62182, 0.97222 seed 3; largest shortfall 24.0 ns
   period scale 0.6 roll 0.25 w 0.75: beats 14 and replays 1 per plane at 2228 of 296641 row starts, 36 runs; longest strip period 74.73 cycles (supply 0.8594) at phase 6.96976, 0.96715 seed 1; largest shortfall 24.2 ns
   period scale 0.55 roll 1.0 w 0.75: beats 14 and replays 1 per plane at 3914 of 296641 row starts, 36 runs; longest strip period 76.53 cycles (supply 0.8392) at phase 5.09424, 0.96456 seed 3; largest shortfall 24.0 ns
   period scale 0.5 roll 1.0 w 0.75: beats 14 and replays 0 per plane at 576 of 296641 row starts, 36 runs; longest strip period 72.71 cycles (supply 0.8833) at phase 7.78301, 0.58649 seed 1; largest shortfall 26.0 ns
   period scale 0.5 roll 1.0 w 1.5: beats 14 and replays 0 per plane at 1910 of 1183105 row starts, 36 runs; longest strip period 71.40 cycles (supply 0.8994) at phase 7.55925, 0.87034 seed 2; largest shortfall 26.0 ns
   period scale 0.58 roll 1.0 w 1.0: beats 14 and replays 1 per plane at 9604 of 526593 row starts, 36 runs; longest strip period 76.47 cycles (supply 0.8398) at phase 7.12737, 0.71165 seed 3; largest shortfall 22.2 ns
   period scale 0.85 roll 0.0 w 0.75: beats 16 and replays 0 per plane at 242794 of 296641 row starts, 36 runs; longest strip period 72.73 cycles (supply 0.8831) at phase 4.625, 0.21867 seed 2; largest shortfall 28.0 ns
   period scale 0.85 roll 0.0 w 1.5: beats 16 and replays 0 per plane at 968275 of 1183105 row starts, 36 runs; longest strip period 72.87 cycles (supply 0.8814) at phase 4.66927, 0.12492 seed 1; largest shortfall 28.0 ns
   period scale 0.8 roll 0.0 w 0.75: beats 16 and replays 0 per plane at 126029 of 296641 row starts, 36 runs; longest strip period 73.47 cycles (supply 0.8742) at phase 8.0, 0.88036 seed 2; largest shortfall 28.0 ns
   period scale 0.75 roll 0.0 w 0.75: beats 16 and replays 0 per plane at 9457 of 296641 row starts, 36 runs; longest strip period 72.85 cycles (supply 0.8816) at phase 7.81771, 0.60417 seed 3; largest shortfall 28.0 ns
   period scale 0.7 roll 0.0 w 0.75: beats 14 and replays 0 per plane at 189140 of 296641 row starts, 36 runs; longest strip period 70.33 cycles (supply 0.9132) at phase 5.11458, 0.12485 seed 3; largest shortfall 22.0 ns
   period scale 0.6 roll 0.0 w 0.75: beats 12 and replays 0 per plane at 252058 of 296641 row starts, 36 runs; longest strip period 68.53 cycles (supply 0.9372) at phase 3.95833, 0.27597 seed 2; largest shortfall 16.0 ns
   period scale 0.82 roll 0.0 w 1.1: beats 16 and replays 0 per plane at 371296 of 637882 row starts, 36 runs; longest strip period 73.00 cycles (supply 0.8798) at phase 5.34943, 0.18336 seed 2; largest shortfall 28.0 ns

Outside the envelope, at the same settings::

   period scale 0.7 roll 1.0 w 0.75: beats 16 and replays 1 per plane at 4374 of 296641 row starts, 36 runs; longest strip period 78.28 cycles (supply 0.8205) at phase 5.88692, 0.56194 seed 1; largest shortfall 38.3 ns
   period scale 0.65 roll 1.0 w 0.75: beats 16 and replays 1 per plane at 2272 of 296641 row starts, 36 runs; longest strip period 77.99 cycles (supply 0.8235) at phase 7.50316, 0.86615 seed 2; largest shortfall 29.4 ns
   period scale 0.7 roll 0.25 w 0.75: beats 16 and replays 1 per plane at 1343 of 296641 row starts, 36 runs; longest strip period 78.01 cycles (supply 0.8233) at phase 5.79204, -0.00206 seed 2; largest shortfall 30.2 ns
   period scale 0.8 roll 0.25 w 0.75: beats 18 and replays 1 per plane at 618 of 296641 row starts, 36 runs; longest strip period 81.10 cycles (supply 0.7919) at phase 7.94766, 0.97182 seed 2; largest shortfall 810.5 ns
   period scale 0.85 roll 0.25 w 0.75: beats 18 and replays 1 per plane at 931 of 296641 row starts, 36 runs; longest strip period 80.07 cycles (supply 0.8021) at phase 1.78309, 0.90909 seed 2; largest shortfall 518.1 ns
   period scale 0.85 roll 0.1 w 1.5: beats 18 and replays 1 per plane at 1362 of 1183105 row starts, 36 runs; longest strip period 80.18 cycles (supply 0.8009) at phase 3.19564, 0.98392 seed 3; largest shortfall 550.9 ns
   period scale 0.62 roll 1.0 w 0.75: beats 15 and replays 1 per plane at 1200 of 296641 row starts, 36 runs; longest strip period 76.78 cycles (supply 0.8365) at phase -0.00152, 0.86246 seed 1; largest shortfall 22.5 ns

The supply that the bench prints counts the pixels of its measuring
window over the window's cycles; ``N`` over the strip period is the
figure that the specification quotes (0.836 at 76.53 cycles, 0.818 at
78.28).

Shortfall with random phases
----------------------------

The bench with ``+pairs_per_row=128 +rows_per_frame=4 +random_phase
+supply +pix_period_ns=0.9``, 16 strips a frame:

.. list-table::
   :header-rows: 1

   * - corner
     - seeds, frames
     - strip period (cycles)
     - ``S`` (ns)
   * - scale 0.85, no roll
     - 13, 200
     - 71.70
     - 26.0
   * - scale 0.85, no roll
     - 21 to 23, 600
     - 71.68 to 71.71
     - 28.0, 30.0, 26.0
   * - scale 0.85, no roll
     - 31 to 34, 1,600
     - 71.68 to 71.69
     - 28.0, 30.0, 28.0, 28.0
   * - scale 0.8, no roll
     - 31, 1,600
     - 70.84
     - 28.0
   * - scale 0.6, roll 1 degree
     - 15, 200; 21 to 23, 600; 31 and 32, 1,600
     - 72.24 to 72.33
     - 24.2 to 24.5
   * - scale 0.55, roll -1 degree
     - 21 to 23, 600
     - 71.80 to 71.94
     - 24.2, 26.2, 24.2
   * - scale 0.5, roll 1 degree
     - 16, 200
     - 71.78
     - 24.2

Runs of 2,400 frames stopped on the bench's 2 ms watchdog and were run
again at 1,600. Beside them, 2560-pixel rows with source positions drawn
at random (12 frames of four rows): scale 0.85 with no roll, 70.04 cycles
and 24.0 ns; scale 0.6 and roll 1 degree, 71.93 cycles and 16.5 ns.

Three row starts with perspective along the row
-----------------------------------------------

``+row_start_derivatives +first_row=300``, rows of 256 pixels, ``h6 = h7 =
+2^-20``, ``w' = 0.75``, seed 1, 20 frames, the core free of credit
waits. The bench's trace gives row 300's homography as 512987, -8110,
58578, 8713, 512986, 20215, 65536, 65536, 12578112 and rows 301 to 303
with h2 58580, 58582, 58584, h5 20090, 19965, 19839 and h8 12578096,
12578080, 12578064. Per strip of a row the
beats (with the descriptor and the homography beats) and replays are 69
and 4, 61 and 8, 53 and 4, 49 and 0:

.. list-table::
   :header-rows: 1

   * - row start
     - strip period (cycles)
     - supply
     - ``S`` (ns)
   * - scale 0.652, roll 0.94 degree, (302.0, 300.975)
     - 78.74
     - 0.8157
     - 142.6
   * - scale 0.63, roll 0.95 degree, (303.375, 300.0)
     - 78.77
     - 0.8153
     - 150.6
   * - scale 0.682, roll 0.90 degree, (301.875, 300.975)
     - 78.33
     - 0.8199
     - 45.1

At the first row start without perspective the period is 74.78 cycles.
At the panel rate (``make envelope-test``, 40 frames) the three show
5,888, 5,837 and 2,085 blank pops after alignment.

The period check on a bad input: ``bound.py period 0.8 0.25 0.75 --phases 2
--seeds 1 --min-supply 0.82``, a corner outside the envelope, printed
``period: supply 0.7937 is below 0.82`` and exited 1.
