=====================================================
loop-02: Doppler loop rule after the second reading
=====================================================

1 Runs
======

The fixes of findings R23 to R25, R27 and R28 and of interface rule 5.1.3
were run on the model and the RTL at commit 1781faa. The sweep of
``tests/unit/loop`` ran with five seeds (as in CI) and with 15 seeds, each
on four cores, and the top's unit tests and testbench ran on the same
commit.

.. code-block:: text

   JOBS=4 tests/unit/loop/run.sh
   tests/unit/loop/sweep.py --jobs 4 --seeds 15
   tests/unit/top/run.sh

2 Results
=========

The results before and after the change are given below. The figures
before it come from the same runs on commit 61150bc.

==================================== ============ ============
Run                                  Before       After
==================================== ============ ============
Sweep, 5 seeds                       230 of 230   230 of 230
Sweep, 15 seeds                      688 of 690   688 of 690
Top unit tests                       8 of 8       10 of 10
Top unit cases rule and decision     fail         pass
Top testbench, 12 runs               pass         pass
Loop latency                         12 cycles    12 cycles
==================================== ============ ============

The two misses at 15 seeds are the same before and after:

.. code-block:: text

   FAIL  settle  327 +1.00 s7         settle  1  worst  116  slips at 36  (0.6 s)
   FAIL  fade    327 +0.50 s12        settle  1  worst  132  lock lost at 28 (1 symbols), slips at 27  (0.7 s)

3 Changes and findings
======================

A ``RATIO`` write that the core took in the cycle of the start decision was
applied to the symbol without the first-symbol mark, because the mark was
formed from the pending bit one cycle before the load. The mark is now taken
in the cycle of the load, together with the value it applies. The unit case
decision writes in exactly that cycle and failed before (flag 2 low, ratio
65780 against 65700).

A jump and the early-late term now need a concentration Q(t) of at least
64. Faded symbols in the sweep give 11 to 16, noise on eight hydrophones at
most 25, and detected symbols at least 756. Ties in Q go to hypothesis 4
first, then outwards, lower side first, and the model clamps a written ratio
as the RTL always did. The unit case rule covers both and failed before.

Three findings were tried on the model with 15 seeds and left open, because
each variant broke a run of the CI sweep or lost runs:

======================================= ============ ==========================================
Variant                                 15 seeds     Result
======================================= ============ ==========================================
R21, e' updated only by a nonzero drift 688 of 690   cures fade 327 s12, breaks settle 327 -1 s3
R22, F only after two quiet symbols     683 of 690   worse
R22, F at s / 32                        688 of 690   cures fade 327 s12, breaks settle 327 -1 s3
R26, neighbour jump margin of 1/16      687 of 690   worse
======================================= ============ ==========================================

4 Not run
=========

A cap of the step at 255 units (the other proposal of R26) was not tried,
because it changes the partition's step limit and the pull-in criterion.
