=========================================
top-05: whole sign-off run of the top
=========================================

1 Run
=====

The runs read the routed top of top-03 and top-04, built on the partition
views written again from the partition's routed layout, and the partition's
GDS, with the partition's own whole run (partition-10) behind them. Each
took about 26 minutes on four cores, most of it in the mutant runs. The
first ended ``SIGNOFF FAIL`` with 11 groups passed, and the second, started
with ``--record``, with 28:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  slack        47 of 48 items passed
           fail recovery/shift/slow_1p08V_125C: -1.654 ns (at least 0), scan_mode to
           u_ring.shift_q[30]$_DFFE_PP0P_/RESET_B; 86 of 3356 endpoints miss
   OPEN  levels       0 of 1 items passed
           fail rx_partition: build/signoff/rx_partition/report.json says FAIL
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row rx_top:record: remove the row
   SIGNOFF FAIL rx_top (not signed off): 28 passed; failed: record; open: slack, levels

2 Diagnosis and fix
===================

In the first run seventeen groups failed on their pending rows alone, kept
from before the top was routed: gatesim, equiv, rtl, structure, crossings,
size, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
exceptions, mutants and goals. Each of their other items passed, and the
rows were removed. In the second the record row was left behind by the run
that wrote ``runs/signoff.csv``, and it was removed too, so the layout now
stands open on the two rows below.

An earlier start stopped in the netlist groups, because the tree stage gave
some clock nets the names of the buffers that drive them, which the
netlist reader refuses:

.. code-block:: text

   ERROR: Cannot add cell `\clk_arm_east' because a signal with the same name was already created

The trunk's repeaters and the arms' nets were renamed (``clk_repeater_N``,
``clk_half_SIDE``) and the layout was built again before these runs.

The shift-mode recovery miss stays open. In shift mode ``scan_mode`` is free
and reaches the ring registers through the ring's reset bypass, a crossing
into ring_clk bounded to 8.0 ns. Its input delay of 4.0 ns counts from the
reference register's clock arrival of 2.5 to 2.7 ns, which leaves about
1.1 ns from the pin to the far ring registers across the spine. The flow's
repair under the shift constraints brought the miss from 2.9 ns to about
1.3 ns on global routes, and it is 1.65 ns extracted. The bound needs its
constraint changed. The levels group stays open while the partition's own
run fails on coverage.

3 Figures
=========

The figures of the run are given below.

=================================  ==============
Figure                             Value
=================================  ==============
Setup slack, func, slow (ns)       0.426
Hold slack, func, fast (ns)        0.087
Setup slack, shift, slow (ns)      -1.654
Mean clock arrival, slow (ns)      2.47
Clock skew, top registers (ns)     0.29
Clock slew at registers (ps)       108
Placed cells                       23,870
Utilization (%)                    77.7
Wire length (mm)                   2,132
Router violations                  0
DRC markers                        0
Power (mW)                         116.8
Static drop (%)                    0.35
Symbol figure (cycles)             46,289
Mutants caught, all (%)            90
=================================  ==============

The power counts each partition with the 26.3 mW of its own run. The drop
is read with the partitions and memories as black boxes.

4 Flat timing
=============

The project's flat check timed both levels together on their extracted
netlists, with every partition register and memory as a clock sink. Its
figures by corner are given below.

==========================  =========  =========  =========
Figure                      Slow       Typical    Fast
==========================  =========  =========  =========
Setup, func (ns)            0.385      2.374      2.883
Hold, func (ns)             0.213      0.146      0.084
Insertion (ns)              2.819      1.741      1.218
Skew across hierarchy (ns)  0.471      0.285      0.204
Result registers (ns)       3.132      1.892      1.293
Result port slack (ns)      -0.201     1.450      2.273
==========================  =========  =========  =========

Insertion and skew meet the 5.1 ns and 0.7 ns limits at every corner, and
the skew also meets the 0.5 ns budget. The result port, timed against the
clock pin with no latency credit, misses by 0.20 ns at the slow corner,
because the result registers are clocked at 3.13 ns with the late derate,
against about 3.0 ns in the budget. The tree gives them no earlier branch
than the rest of the spine. The shift mode misses by the same 1.65 ns as
sign-off. Both misses stand in ``signoff/pending``.

5 Not checked
=============

The kit's extra DRC rules and the density rules were not run, as the
configuration allows above 10,000 cells. The partitions and memories are
black boxes in drc and lvs, judged by their own runs. Sign-off times each
partition by its Liberty view, and only the flat check above times both
levels together.
