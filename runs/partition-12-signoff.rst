.. ----------------------------------------------------------------------------
.. partition-12-signoff.rst : whole partition sign-off with the reset runs
.. ----------------------------------------------------------------------------

=========================================================
partition-12: whole sign-off run with the reset runs
=========================================================

The run repeated partition-11 on the same layout after the partition bench
gained the runs ``reset_points`` (160 ns resets at 23 points of a symbol,
back to back, and a start in the first cycle after each) and
``reset_random`` (resets at random points of random traffic), and after the
committed hand-off views were listed under ``rebuilt``. It ran at commit
71fbcc8 and took 13 minutes on six cores. The verdict was ``SIGNOFF OPEN``,
with 30 groups passed and only the mutant bar open:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  bench        13 of 13 items passed
   OPEN  mutants      1 of 2 items passed, 789 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
   SIGNOFF OPEN rx_partition (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

The two new runs fail on 42 and 39 of the 44 caught mutants when run alone,
but on none of the five survivors, so the count stays at 25 of 30. For each
survivor an input sequence was sought from the RTL:

============ ================================================== ================================================
Survivor     Sequence tried                                     Outcome
============ ================================================== ================================================
13 lane      starts in each idle cycle after a count, and the   the lane changes only at pass_done or at a
             lane select around a start                         start, with the resampler idle; proved
14 in_cq     160 ns resets in each cycle of a load and a pass   rewritten on every accepted load point; only
                                                                invalid butterfly results see the stale value
18 exponent  resets shorter than a cycle and at every stage     reloaded at the first edge of a reset
30 valid     a start in the first cycle after reset             stale for at most one idle cycle; proved
33 bins_q    starts 1 to 3 cycles after bin_last                cleared by every start; no bin_end while idle
============ ================================================== ================================================

Survivors 13 and 30 are proved by the project's own unbounded proof
(``make prove-mutants``, ``tests/mutants/prove_mutant.py``): every output and
memory pin and every other register's next state agree in every reachable
state, from a start of zeros, with resets of any length of one cycle or
more. Its control mutant is refused with a counterexample. The proofs of 14,
18 and 33 did not finish in 15 minutes and stay open. The figures equal
those of partition-11 (setup +0.328 ns, hold +0.084 ns, 26.3 mW, pass 2,907
and symbol 46,437 cycles, 17,357 cells).
