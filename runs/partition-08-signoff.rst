==========================================
partition-08: first whole sign-off run
==========================================

1 Checks before the run
=======================

Two runs of the timing and layout groups on the routed layout came first.
They failed two electrical items:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_farrow.u_data_gate.u_cell/SCE 1.334 ns (at most 0.8)
   fail port_buffers: 84 ports meet logic with no buffer or pad between: cfg_chirp_freq[14], ...

Both modes hold ``scan_en`` by case analysis, and repair leaves a constant
net alone, so one branch of the enable's tree (a ``sg13g2_buf_1`` driving
750 um to the relocated clock gate of the resampler) was never repaired. The
repair after the tree, the repair on global routes and the ECO stage now
lift the case analysis while they repair slew and fanout, and the ports are
buffered after the tree. The figures are compared below.

===========================  ======================  ======================
Item                         Before                  After
===========================  ======================  ======================
Slew on scan_en (ns)         1.334 (6 pins)          under 0.8
Ports without a buffer       84                      0
Widest scan_en fanout        8                       8
Setup slack, sign-off (ns)   0.249                   0.293
Hold slack, sign-off (ns)    0.093                   0.102
===========================  ======================  ======================

2 Whole run
===========

The whole run (``make signoff-partition``) took 13 minutes with six cores
on the layout of partition-07 before the trunk cells were fixed. Its verdict
was ``SIGNOFF FAIL``, with 20 groups passed. The groups are listed below.

==============================================  ============  =========================================
Group                                           Result        Cause
==============================================  ============  =========================================
placement, macros, grid, routing, antenna       pass
parasitics, corners, slack, clocks, electrical  pass
sdc, constrained, exceptions                    pass
equiv, structure, crossings, size, lock         pass
drc (589 s), lvs (287 s)                        pass          memories checked as black boxes
design                                          fail          ``tests/cases/partition`` missing
bench                                           fail          no bench vectors (0 of 7 runs)
gatesim, power, ir                              open          no bench vectors
rtl                                             open          RTL default TAPS=4, flow TAPS=2
coverage, mutants, goals, record                open          pending before this run
==============================================  ============  =========================================

The run's figures were:

.. code-block:: text

   setup_slack_ns=0.44037 hold_slack_ns=0.094323 cell_area_um2=3.5379e+05
   wire_length_um=1.135e+06 timed_endpoints=17196 synth_cells=17368

The rtl check found 198 of 2,369 registers with other next states and 1,393
RTL registers without a partner, because sign-off elaborates the RTL at its
own default of four taps. The equivalence check with the flow's parameter
passed. Every row of ``signoff/pending`` that the routed layout made false
was removed before the run, and the rows of the open groups were given
their present causes.

3 Not checked
=============

The run had no ``--record``, so ``runs/signoff.csv`` is not written. The
power and drop checks did not run for want of vectors, so the static drop
rests on the placement estimate (partition-05). The layout that the run
judged was changed afterwards (partition-09).
