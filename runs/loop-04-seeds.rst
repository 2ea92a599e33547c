========================================================
loop-04: miss rate of the loop acquisition criteria
========================================================

1 Runs
======

The sweep of ``tests/unit/loop`` ran unchanged on commit d01bd1f, whose loop
rule, model, chain and sweep are those of release 2.3 (no file under
``model``, ``rtl`` or ``tests`` differs from 8a97516). Each run used
fourteen workers with one thread a worker
(``OMP_NUM_THREADS=OPENBLAS_NUM_THREADS=MKL_NUM_THREADS=1``).

.. code-block:: text

   tests/unit/loop/sweep.py --jobs 14 --only settle --seeds 200
   tests/unit/loop/sweep.py --jobs 14 --only "settle  160 +2.00" --seeds 400
   tests/unit/loop/sweep.py --jobs 14 --only "settle  160 -2.00" --seeds 400
   tests/unit/loop/sweep.py --jobs 14 --only "settle  160 +2.00" --seeds 149 --trace

Run loop-03 found 2 misses in 1,560 runs with 40 seeds a point and gave the
rate as about one run in 800. Forty seeds a point are too few for that: the
worst point misses about one run in 24, so most of its 40 runs pass by
chance. These runs give the rate with 200 seeds a point, and 400 at the
worst points.

2 Results
=========

=================================================== ============== =======
Run                                                 Passed         Time
=================================================== ============== =======
Settle cases, seeds 1 to 200 (39 points)            7,782 of 7,800 558 s
``STEP`` 160, two steps up, seeds 1 to 400          383 of 400     32 s
``STEP`` 160, two steps down, seeds 1 to 400        395 of 400     35 s
=================================================== ============== =======

Overall, one run in 433 misses (18 of 7,800); no miss is among seeds 1 to 5.
Misses by point, 200 seeds each (the other 32 points have none):

=================== ======= ==========================
Point               Missed  Seeds
=================== ======= ==========================
``STEP`` 40 +3.00   1       43
``STEP`` 40 -3.00   3       34, 59, 109
``STEP`` 160 +2.00  8       61, 68, 70, 139, 149, 178, 193, 200
``STEP`` 160 -2.00  2       78, 81
``STEP`` 160 +3.00  1       187
``STEP`` 327 +1.00  2       7, 80
``STEP`` 327 +1.50  1       100
=================== ======= ==========================

At the worst point, ``STEP`` 160 two steps up, 17 of 400 runs miss (one in
24); two steps down, 5 of 400 (one in 80). The first 200 seeds of each
400-seed run miss at the same seeds as the 200-seed sweep. The sweep's lines
for the worst point:

.. code-block:: text

   FAIL  settle  160 +2.00 s61        settle  1  worst  100  slips at 2,15
   FAIL  settle  160 +2.00 s68        settle  1  worst  116  slips at 16
   FAIL  settle  160 +2.00 s70        settle 15  worst  208  lock lost at 16 (1 symbols), slips at 16
   FAIL  settle  160 +2.00 s139       settle  1  worst  100  slips at 2,16
   FAIL  settle  160 +2.00 s149       settle  1  worst  100  slips at 17
   FAIL  settle  160 +2.00 s178       settle  8  worst  304  lock lost at 9 (8 symbols), slips at 9,11,13,15
   FAIL  settle  160 +2.00 s193       settle  -  worst  124  does not settle
   FAIL  settle  160 +2.00 s200       settle  8  worst  236  lock lost at 9 (5 symbols), slips at 9,12,15

3 How the worst point misses
============================

Four of the eight misses at two steps up (seeds 61, 68, 139 and 149) go the
same way; in the others symbol 1 does not jump, and the run slips or loses
lock during the pull-in. The trace of seed 149 (columns: symbol, data,
decision, residual ``h``, peak bin ``P``, drift ``e``, update, early-late
term, ratio, ratio error, integrator):

.. code-block:: text

      0 data  102 dec 101 h 4 P 405 e +1 upd 0 off    +0 ratio 65536 err  -320 int  -320
      1 data   30 dec  30 h 4 P 118 e +0 upd 1 off  +320 ratio 65856 err    +0 int    +0
      2 data   54 dec  54 h 2 P 214 e +0 upd 1 off    +0 ratio 65856 err    +0 int    +0
     ...
     14 data  121 dec 121 h 2 P 482 e +0 upd 1 off    +0 ratio 65856 err    +0 int    +0
     15 data   72 dec  72 h 3 P 286 e +0 upd 1 off   -20 ratio 65836 err   -20 int   -20
     16 data  100 dec 100 h 2 P 398 e +0 upd 1 off    +0 ratio 65836 err   -20 int   -20
     17 data   88 dec  87 h 1 P 349 e +1 upd 1 off    +0 ratio 65756 err  -100 int   -36
     18 data   28 dec  27 h 2 P 109 e +1 upd 1 off   +20 ratio 65760 err   -96 int   -32

- Symbol 1 jumps by 320 units to the true ratio; the ratio error stays 0
  to symbol 14.
- Symbols 2 to 16 peak at a residual of 2 (peak bin modulo 4) with e' = 0,
  so the drift reads 0 and the decision rounds up to the data. Nothing moves
  the frame timing back to a residual of 0.
- Symbol 15 carries an early-late term of -20, and the ratio error becomes
  -20.
- Symbol 17 peaks at a residual of 1, the drift reads +1 and the decision
  rounds down (87 for the data 88): a slip after symbol 16, so no settling
  symbol exists. The drift then moves the ratio error to -100.

This is the case of design review finding R21 (a residual of 2 with e' = 0
reads no drift). Whether a run misses depends on when an early-late step
comes and which way it moves the timing.

4 Findings
==========

Every run of seeds 1 to 5 passes. Other seeds miss the criteria in about one
run in 430, and at ``STEP`` 160 two steps up in about one run in 24. The
specification's section 3.13 gives these figures. The loop does what
sections 3.5 and 3.6 specify, and no requirement sets an acquisition
figure, so the loop, RTL and tests are unchanged.

5 Not run
=========

- The RTL at the top's pins beyond the top testbench's cases: the rates
  above are the model's, through the testbench's signal chain.
- The special runs (fade, step rewrite, noise alone) beyond seeds 1 to 5;
  run loop-02 gives one miss among them at 15 seeds (fade 327 +0.50 s12).
