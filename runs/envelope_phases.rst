Envelope phase sweeps
=====================

The sweeps behind the tables of the specification's Warp envelope section
and the ``S`` term of its FIFO depth. Most ran on the envelope test's bench
built from the RTL of 984f12a (``DEPTH = 32``) with the test package of the
commit that adds this record; the first grids ran on one built from the
RTL of cb80491 (``DEPTH = 27``). At scale 0.65, roll 1 degree and phase
(6.75, 0.85) both gave 76.51 cycles on seed 1: a supply run never waits
for credits. Each run has the core free of credit waits (a 0.9 ns
``clk_pix``) and takes 320 strips unless stated.

Commands
--------

The bench is the one that ``make envelope-test`` builds
(``build/tb/envelope/mpc_envelope_tb``). For LANES 5 it was built by hand
with ``-GLANES=5 +define+MPC_LANES=5`` and the same sources::

   tests/envelope/sweep.py grid SCALE ROLL [+slope_log2=-20] [+w_low=W]
   tests/envelope/sweep.py grid SCALE ROLL --ustep 0.5 --vstep 0.1
   tests/envelope/sweep.py seeds SCALE ROLL U V [plusargs]
   tests/envelope/sweep.py random SCALE ROLL [plusargs] --seeds 42 --frames 600
   tests/envelope/sweep.py grid SCALE ROLL --pairs 120 --strip 60   # LANES 5 bench

``grid`` starts every 256-pixel row at each phase of a grid (1/4 column by
1/20 row unless stated), ``seeds`` runs one phase on 14 seeds and
``random`` draws each row's phase afresh. The first sweeps used scratch
copies of the same loop; their figures are those below.

Slowest phase, LANES 4
----------------------

Full grid, seed 1 (strip period in cycles, against ``N/0.82 = 78.05``):

.. list-table::
   :header-rows: 1

   * - scale
     - roll (degree)
     - perspective, ``w'``
     - slowest phase (column, row)
     - period
   * - 0.5
     - 1, 0.5, 0.25, 0
     - none, 1
     - 2.0, 0.8 (roll 1)
     - 75.39, 73.25, 72.30, 70.10
   * - 0.55
     - 1, 0.5, 0.25
     - none, 1
     - 3.0, 0.9 (roll 1)
     - 74.94, 72.67, 71.20
   * - 0.6
     - 1, 0.5, 0.25
     - none, 1
     - 1.0, 0.35 (roll 1)
     - 74.76, 72.61, 70.92
   * - 0.65
     - 1, 0.5, 0.25, -1
     - none, 1
     - 6.75, 0.85 (roll 1)
     - 76.51, 73.68, 71.95, 76.52
   * - 0.65
     - 1
     - ``2^-20``, 0.75 and 1.5
     - 6.25, 0.95 and 7.5, 0.9
     - 76.93, 75.84
   * - 0.67, 0.69
     - 1
     - none, 1
     - 7.25, 0.8 and 4.5, 0.25
     - 76.11, 76.21
   * - 0.7
     - 1, 0.75, 0.5, 0.25, 0
     - none, 1
     - 6.25, 0.7 (roll 1)
     - 76.41, 75.83, 75.28, 72.77, 70.02
   * - 0.7
     - 1
     - ``2^-20``, 0.75
     - 6.75, 0.85
     - 76.40
   * - 0.72
     - 1
     - none, 1
     - 3.75, 0.0
     - 73.77
   * - 0.75
     - 0.25
     - none, 1
     - 7.75, 0.85
     - 73.58
   * - 0.8
     - 0.25, 0.1, -0.25
     - none, 1
     - 6.25, 0.9 (roll 0.25)
     - 75.57, 74.66, 75.62
   * - 0.8
     - 0.25
     - none, 0.75 and 1.5
     - 4.75, 0.75 and 6.25, 0.0
     - 76.14, 76.54
   * - 0.84
     - 0.25
     - none, 1
     - 7.5, 0.3
     - 75.24
   * - 0.85
     - 0.25, 0.1, 0
     - none, 1
     - 2.0, 0.8 (roll 0.25)
     - 75.14, 74.90, 72.51

Coarse grid (1/2 column by 1/10 row), seed 1, scales 0.50 to 0.70 in steps
of 0.01 at roll 1 degree and 0.70 to 0.85 at roll 0.25 degree, no
perspective: slowest 76.21 cycles (scale 0.70, roll 1 degree); at roll 0.25
degree 75.47 (scale 0.84).

Seeds 1 to 14 at the slowest phases (longest period):

.. list-table::
   :header-rows: 1

   * - corner, phase
     - period
   * - scale 0.5, roll 1, (2.0, 0.8)
     - 75.42
   * - scale 0.65, roll 1, (6.75, 0.85)
     - 76.64
   * - scale 0.65, roll 1, ``2^-20``, ``w' = 0.75``, (6.25, 0.95)
     - 76.99
   * - scale 0.7, roll 1, (6.25, 0.7)
     - 76.53
   * - scale 0.8, roll 0.25, (6.25, 0.9)
     - 75.74
   * - scale 0.8, roll 0.25, ``w' = 0.75``, (4.75, 0.75)
     - 76.20
   * - scale 0.85, roll 0.25, (2.0, 0.8)
     - 75.49

Outside the envelope, full grid, seed 1: scale 0.85 at roll 1, 0.5 and 0.3
degree, 79.12, 78.02 and 75.68; 0.8 at roll 1, 79.67; 0.75 at roll 1,
78.49. With ``2^-20`` and ``w' = 0.75``: scale 0.75 at roll 0.25, 77.01
(``S`` 39.2 ns); 0.8 at roll 0.25, 78.06 (78.14 on seed 3; ``S`` 46 to
66 ns over 14 seeds); 0.8 at roll 0.1, 77.15; 0.85 at roll 0.25 and 0.1,
75.61 and 75.89; 0.8 and 0.85 with no roll, 72.91 and 72.74. With
``w' = 1.5``: 0.8 at roll 0.25, 77.51 (``S`` 48.0 ns).

Shortfall, LANES 4
------------------

Every row's phase drawn at random, rows of 256 pixels:

.. list-table::
   :header-rows: 1

   * - corner
     - runs
     - largest ``S`` (ns)
     - lowest supply
   * - scale 0.8, roll 0.25
     - 42 of 9,600 strips
     - 42.2 (seed 18)
     - 0.884
   * - scale 0.7, roll 1, ``2^-20``, ``w'`` 0.75
     - 42 of 9,600 strips
     - 34.2
     - 0.866
   * - scale 0.85, roll 0.25, ``2^-20`` (outside)
     - 42 of 9,600 strips
     - 42.1
     - 0.874
   * - scales 0.5, 0.6, 0.65 and 0.7 at roll 1, 0.7 at 0.75 and -1, 0.75,
       0.8 and 0.85 at 0.25, 0.85 at -0.25, 0.7 at 1 with ``2^-20``
     - 14 of 3,200 strips each
     - 36.5 (scale 0.85, roll 0.25)
     - 0.866

LANES 5
-------

60-pixel strips in rows of 240 pixels (``N/0.82 = 73.17`` cycles), full
grid, seed 1: scale 0.85 at roll 1 and 0.5, 72.20 and 69.79 cycles, with
``S`` up to 48.8 and 47.5 ns; 0.8 at roll 1, 77.47 (supply 0.777); 0.75,
0.7 and 0.5 at roll 1, 66.34, 64.94 and 59.45. One run at the panel rate
(scale 0.85, roll 1, phase 4.0, 0.8, 40 frames) passed with 19,200 pairs
checked against the reference model.
