==================================================
top-03: clock tree, hierarchy balance and repair
==================================================

1 Design
========

The top is built on the partition's own abstract and timing views. A buffer
beside the corner clock pin drives a trunk that rises to mid-spine height
and runs east on Metal5 through two repeaters to a centre buffer at the
middle of the four partition clock pins. The centre drives two arms at the
middle of each pair of partitions and the root of the spine's own tree.
Each arm drives one leaf buffer under each partition clock pin, so every
partition sees the same cells and the same arm length. The trunk nets carry
the double-width, double-spacing rule. The tree builder makes the trees
behind the 15 clock gates first, then the spine's own tree, then the ring
clock's.

The partitions' registers lie 0.96 to 1.34 ns behind their clock pins at
the slow corner, by the view's shortest and longest clock tree paths. The
stage compares the spine's mean register arrival with the partitions' and
puts buffers ahead of whichever side is early. The picture shows the clock
wiring on Metal5 and TopMetal1 after routing.

.. image:: top-03-tree.png

2 Cause
=======

Four faults were found in turn.

The gated trees were first built after the spine's own tree, which then
took each clock gate as a plain sink.

.. code-block:: text

   [WARNING CTS-0928] By the timer the registers of clk lie 1560.2 ps apart

The reset to the partitions hung on some thirty slew buffers of the core's
reset tree, and after the tree the far partitions kept too little slack.

.. code-block:: text

   0.41    2.87 ^ u_core_reset.u_sync.sync_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   ...     (35 buffers)
   0.03    7.49 ^ u_part3/rst_n (rx_partition)
           0.38   slack (MET)

With the partition's views written again from its routed layout, the
balance step stopped only within 0.06 ns, while one buffer moves the gap
by 0.14 ns. It put four buffers on each side in turn and raised every
arrival by about 0.55 ns.

.. code-block:: text

   CTS balance 6: spine 2.703 ns, partition registers 2.630 ns, gap 0.073 ns
   CTS balance 7: spine 2.703 ns, partition registers 2.765 ns, gap -0.062 ns

Each memory's read clock was first put on the input net of the leaf that
clocks its earliest read register. After routing the wire to the memory
pin made ``u_comb`` 0.085 ns later than that register. One level higher it
was 0.5 ns early and the skew across the hierarchy reached 0.698 ns.

3 Fix
=====

The gated trees are built ahead of the spine's tree. The placement stage
gives the partition reset pins a chain of four repeaters along the
partition row, fed from the root of the reset net and held against later
repair. The balance stops within half a buffer's delay. The read clock of
each memory joins the input net of the nearest leaf buffer that clocks some
of its read registers and is reached at least 0.05 ns before the earliest
of them. Only port A, the read port, moves. Port B of the two-port memory
writes and stays on the leaf that the builder gave it, which also leaves
each leaf's input net within the fanout limit of 8.

4 Results
=========

The figures at the slow corner after routing and extraction are given
below, for the last run on the first views and for the final run on the
views written again.

==============================  ===========  ===========
Figure                          First views  Final views
==============================  ===========  ===========
Partition clock pins (ns)       1.16         1.20 to 1.22
Partition registers (ns)        2.31 to 2.56 2.17 to 2.56
Spine registers (ns)            2.41 to 2.85 2.39 to 2.69
Result registers (ns)           2.44 to 2.56 2.41 to 2.51
Read clock, u_comb (ns)         2.37         2.31
Its read registers (ns)         2.66 to 2.72 2.48 to 2.60
Read clock, u_prof (ns)         2.53         2.37
Its read registers (ns)         2.62 to 2.85 2.59 to 2.63
Skew across hierarchy (ns)      0.537        0.520
Read slack, u_comb (ns)         0.382        0.433
Read slack, u_prof (ns)         0.355        0.468
==============================  ===========  ===========

The flow reads arrivals without the late derate. The latest register at
2.69 ns is well inside the 5.1 ns limit, and the skew across the hierarchy
inside its 0.7 ns limit, though 0.02 ns over the 0.5 ns budget. The result
registers sit at about 2.5 ns, which the flat check of top-05 reads as
3.13 ns with the late derate, over the 3.0 ns of the budget.

5 Not checked
=============

The partitions' register arrivals here come from their view's clock tree
paths at a 0.1 ns clock edge. The flat check of top-05, on both extracted
levels, reads the skew across the hierarchy as 0.471 ns at the slow corner.
