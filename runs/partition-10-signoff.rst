.. ----------------------------------------------------------------------------
.. partition-10-signoff.rst : whole partition sign-off with two taps
.. ----------------------------------------------------------------------------

=============================================
partition-10: whole sign-off run on two taps
=============================================

1 Run
=====

The run followed the switch of the RTL's default to two taps, with the
partition testbench's vectors regenerated for it, on the layout of
partition-09. It was started with ``--record``, so its figures are the first
in ``runs/signoff.csv``, and took 14 minutes on six cores. The verdict was
``SIGNOFF FAIL`` with 27 groups passed:

.. code-block:: text

   PASS  bench        10 of 10 items passed
   FAIL  coverage     3 of 4 items passed
           fail pending/*: nothing fails under the pending row rx_partition:coverage: remove the row
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   figures: bench_pass_cycles=2907 bench_symbol_cycles=46437 synth_cells=17357
            power_mw=26.334 setup_slack_ns=0.32756 hold_slack_ns=0.084188

2 Diagnosis and fix
===================

Coverage reached the 90% line and branch bars with the seven bench runs, so
its only failure was the pending row kept for it. The row was removed. The
rtl, gate-level simulation, power and drop groups, open in partition-08 for
want of vectors and for the four-tap default, now pass.

The mutant draw over all modules catches 24 of 30 (80% against 85%), and
the control draw passes. The six survivors are answered by further bench
runs, recorded in the run that follows them.

3 Figures
=========

The figures before and after the two-tap RTL are compared below.

==========================  ===============  ===============
Figure                      partition-08     partition-10
==========================  ===============  ===============
Groups passed               20               27
Setup slack (ns)            0.440            0.328
Hold slack (ns)             0.094            0.084
Power (mW)                  not run          26.3
Static drop                 not run          pass
Mutants, all modules        not run          24 of 30
==========================  ===============  ===============
