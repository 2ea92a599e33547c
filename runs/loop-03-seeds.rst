======================================================
loop-03: loop acquisition criteria beyond five seeds
======================================================

1 Runs
======

The sweep of ``tests/unit/loop`` ran on commit f120dfb with the loop rule
and model of release 2.3, each run on twelve cores with one thread a
worker. The third run used a copy of the chain with the rotation of every
path set to 1 in ``receive`` of ``tests/unit/loop/chain.py`` (the random
number still drawn, so the data and noise are those of the committed chain).
That variant was not committed.

.. code-block:: text

   JOBS=12 tests/unit/loop/run.sh
   tests/unit/loop/sweep.py --jobs 12 --only settle --seeds 40
   tests/unit/loop/sweep.py --jobs 12 --only settle --seeds 10   (same phase at every hydrophone)

2 Results
=========

=================================================== ============== =======
Run                                                 Passed         Time
=================================================== ============== =======
All cases, seeds 1 to 5 (as in CI)                  230 of 230     27 s
Settle cases, seeds 1 to 40, random path phases     1,558 of 1,560 153 s
Settle cases, seeds 1 to 10, every path at phase 0  382 of 390     36 s
=================================================== ============== =======

The two misses with random phases lie outside seeds 1 to 5:

.. code-block:: text

   FAIL  settle   40 -3.00 s34        settle  -  worst  120  does not settle
   FAIL  settle  327 +1.00 s7         settle  1  worst  116  slips at 36

With every path at phase 0 at all eight hydrophones, eight runs at step 160
miss, three of them within seeds 1 to 5:

.. code-block:: text

   FAIL  settle  160 +1.50 s2         settle  -  worst  142  does not settle
   FAIL  settle  160 +1.50 s10        settle 10  worst  316  lock lost at 11 (10 symbols), slips at 11,13,16,19
   FAIL  settle  160 -1.50 s6         settle  2  worst  252  lock lost at 3 (16 symbols), slips at 3,5,8,11
   FAIL  settle  160 +2.00 s5         settle  -  worst  124  does not settle
   FAIL  settle  160 +2.00 s6         settle  -  worst  152  does not settle
   FAIL  settle  160 +2.00 s8         settle  -  worst  104  does not settle
   FAIL  settle  160 +2.00 s10        settle  -  worst  132  does not settle
   FAIL  settle  160 -2.00 s3         settle 16  worst  224  lock lost at 18 (2 symbols), slips at 18

3 Findings
==========

The outcome of a run depends on the phases of the three paths at each
hydrophone, so the conditions of the specification's section 3.13 give them:
a random phase for each path, drawn once a run for each hydrophone, as the
chain of the sweep and of the top testbench draws it. The criteria hold for
every run of seeds 1 to 5. At other seeds 2 of 1,560 runs missed; forty
seeds a point are too few to give the rate, which run loop-04 measures with
200 seeds a point.

4 Not run
=========

The special runs (fade, step rewrite, noise alone) were run at seeds 1 to 5
only in this record; run loop-02 gives one miss among them at 15 seeds (fade
327 +0.50 s12). The RTL was not run beyond the top testbench's cases.
