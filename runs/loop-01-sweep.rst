=========================================
loop-01: Doppler loop acquisition sweep
=========================================

1 Runs
======

The sweep of ``tests/unit/loop`` runs the top model through the transmit,
multipath, Doppler and noise chain of the top testbench and judges every run
by the criteria of the top specification (section 3.13). The present rule was
run at commit 1c2286c (the rule of 6d75da2, unchanged since), selected with
``--rule repeat``. The new rule is the model's own and was run on the same
commit with the changes of this record in the working tree. Both runs used two
cores.

.. code-block:: text

   tests/unit/loop/run.sh --rule repeat
   tests/unit/loop/run.sh
   tests/unit/loop/sweep.py --seeds 15

``run.sh`` also compares the first symbol of every 25th case, energies and
best windows, with the bit-accurate partition and top models. Every
comparison agreed.

2 Review findings against the present rule
==========================================

Each finding of the second review round was first checked on the model.

======= ======================================================================================
Finding Result
======= ======================================================================================
R16     Confirmed. The committed vectors at a step of 40 have the winners 1, 1, 5, 6, 4, 6,
        2, 4. At a step of 160 and a quarter or half step from lock, an offset was applied
        once in 13 symbols (63 of 820), with a mean size of 110 units, against once in nine
        and about 330 units in the finding, because most repeats are neighbours at half a
        step. 11 of these 20 runs lost lock.
R17     Reproduced exactly. True ratio 65436 from 65536, step 0, seed 3: the ratio swings
        from 65456 to 65712 in symbols 2 to 7 and wider later, and the decisions slip by one
        value every few symbols. The mirror case (65636) holds at an error of -4.
R18     Reproduced in two of three seeds (step 327, truth 1.005). The ratio is kicked by 163
        units from either neighbour and never stays within 128 units. In the first symbols
        hypothesis 4 wins rather than 5, for the reason given in section 3.
R19     Covered by the fade and rewrite runs: 6 of 15 fades and 4 of 15 rewrites pass.
R20     Confirmed in the committed pull-in vector: symbols 1 and 2 are won by hypothesis 6
        and feed drifts of -1 and -2 from hypothesis 4. The eightfold rise of false
        detections on noise was not observed, because at the sweep's ``THRESHOLD`` of 2^20
        no noise symbol is detected by either rule.
======= ======================================================================================

3 Cause
=======

The present rule failed 109 of 230 runs, most by lost lock with decision slips:

.. code-block:: text

   FAIL  settle  327 +1.50 s1         settle  8  worst  170  lock lost at 27 (2 symbols), slips at 9
   FAIL  fade    327 +0.50 s1         settle  2  worst  154  lock lost at 30 (3 symbols)
   FAIL  rewrite 327>160 +1.00 s2     settle  3  worst  394  lock lost at 4 (20 symbols), slips at 4,20,23,27
   sweep: rule repeat, 230 cases, 121 passed, 109 failed, 123 s

Besides the five findings, the sweep showed a sixth cause, which makes window
sums useless for comparing hypotheses near a ratio of 1. With two taps the
resampler's gain over the full-band chirp depends on the fractional position
mu as 1 - 2mu(1 - mu). At a ratio within about 128 units of 65536 mu hardly
changes across a frame, so the hypothesis at that ratio carries a gain from
0.5 to 1, while the others average 2/3. From reset (ratio 65536, phase 0)
hypothesis 4 has 1.5 times the sum it would otherwise have. Noise-free
frames over the three paths at a ratio of 65536 gave the best-window sums of
hypotheses 0 to 7 and the pass energy of hypothesis 4 below (units of 10^6).

.. code-block:: text

   phase 0     25.8  34.8  41.0  45.5  63.5  45.8  38.7  33.7   E(4) 64
   phase 0.5   27.1  34.9  38.0  35.0  34.2  34.1  36.7  32.9   E(4) 35

A first version of the new rule with the suggested fixes on window sums
(margin of one eighth over hypothesis 4, early-late sign of W(5) - W(3)) passed
only 34 of the 195 acquisition runs, because far hypotheses beat a hypothesis
4 near phase one half by a third. A residual of 2 read as a drift of 0 also
stalled the pull-in with the frame timing parked on the boundary.

4 Fix
=====

The new rule (specification, sections 3.5 and 3.6) has these parts:

- Hypotheses are compared by their concentration Q = W x 2^10 / E, with E the
  pass energy, which carries the same resampler gain as W.
- A jump to the most concentrated of hypotheses 0 to 6 is taken only beyond
  the drift's reach (256 units) and with a margin of one eighth over
  hypothesis 4. No winner is kept between symbols (R16, R19).
- An early-late term of s / 8 or s / 16 from Q(5) against Q(3) replaces the
  half step (R18).
- A residual of 2 takes the sign of the last tracked drift (R17).
- Drift terms need hypothesis 4's own window above the threshold and no jump
  (R20).
- A symbol without an update returns the ratio to the integrator, so a fade
  does not repeat the last timing correction.

5 Result
========

The pass counts of both rules are compared below, five seeds a point.

=============================== ============= ==========
Runs                            Present rule  New rule
=============================== ============= ==========
Acquisition, step 40            48 / 65       65 / 65
Acquisition, step 160           26 / 65       65 / 65
Acquisition, step 327           32 / 65       65 / 65
Fade of four symbols            6 / 15        15 / 15
Step rewritten mid-stream       4 / 15        15 / 15
Noise alone                     5 / 5         5 / 5
All runs                        121 / 230     230 / 230
Failing by lost lock and slips  81            0
Failing by lost lock alone      19            0
Failing to settle               9             0
Sweep wall time (two cores)     123 s         101 s
=============================== ============= ==========

.. code-block:: text

   PASS  settle  327 +1.50 s1         settle  2  worst   75  slip +127  (0.8 s)
   PASS  fade    327 +0.50 s1         settle  1  worst   72  no slip  (0.9 s)
   PASS  rewrite 327>160 +1.00 s2     settle  8  worst   72  slip +125  (1.0 s)
   sweep: rule model, 230 cases, 230 passed, 0 failed, 101 s

With fifteen seeds a point the new rule passed 688 of 690 runs. Both misses
are at a step of 327 near lock. Seed 7 at one step settles but slips one
symbol value at symbol 36, and seed 12 of the fade reaches an error of 132
units at symbol 28. In both an early-late term of 20 units leaves a small
frequency error, the peak of hypothesis 4 then moves by two bins or more
within two symbols, and the proportional and integral gains add 80 units a
bin. The peak's jitter over three
paths, not the frequency terms, sets this limit.

6 Open
======

The RTL of ``rx_profile`` and ``rx_doppler_loop`` does not yet follow the new
rule, so the unit benches of ``tests/unit/top`` and the committed top vectors
(``doppler_low``, ``doppler_high``, ``noise`` and ``pullin``, results and
scripts) must be regenerated with it. The added logic is estimated from its
registers (section 3.7 of the specification) and has not been synthesized.
The loop's latency stays at 12 cycles by construction and is not yet
measured on RTL.
