==================================================
top-03: clock tree, hierarchy balance and repair
==================================================

1 Design
========

The top was built on the partition's own abstract and timing views. A
buffer beside the corner clock pin drives a trunk that rises to mid-spine
height and runs east on Metal5 through two repeaters to a centre buffer at
the middle of the four partition clock pins. The centre drives two arms at
the middle of each pair of partitions and the root of the spine's own tree.
Each arm drives one leaf buffer under each partition clock pin, so every
partition sees the same cells and the same arm length. The trunk nets carry
the double-width, double-spacing rule. The spine's tree, the trees behind
the 15 clock gates and the ring clock's tree are built by the tree builder.

The partitions' registers lie 1.15 to 1.40 ns behind their clock pins at the
slow corner (the view's shortest and longest clock tree paths). The stage
compares the spine's mean register arrival with the partitions' and puts
buffers ahead of whichever side is early. The picture shows the clock
wiring on Metal5 and TopMetal1 after routing.

.. image:: top-03-tree.png

2 Cause
=======

Three faults were found in the first runs.

The gated trees were built after the spine's own tree, which then took each
clock gate as a plain sink. The builder reported the spread of the clock's
registers as follows.

.. code-block:: text

   [WARNING CTS-0928] By the timer the registers of clk lie 1560.2 ps apart

Each memory's clock pins first climbed the tree until no read register was
clocked earlier. The timer's arrivals were not updated between the steps,
so ``u_prof`` climbed three levels and was clocked 0.37 ns ahead of its read
registers, which took the skew across the hierarchy to 0.768 ns.

The reset to the partitions hung on some thirty slew buffers of the core's
reset tree, and after the tree the far partitions kept too little slack.

.. code-block:: text

   0.41    2.87 ^ u_core_reset.u_sync.sync_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   ...     (35 buffers)
   0.03    7.49 ^ u_part3/rst_n (rx_partition)
           0.38   slack (MET)

3 Fix
=====

The gated trees are built first and the spine's tree second, so that the
builder balances the spine against the gates' insertion. Each memory's
clock pins now join the input net of the leaf that clocks its earliest read
register. The placement stage builds a chain of four repeaters along the
partition row, one under each partition's reset pin, fed from the root of
the reset net and held against later repair. The stage after the tree
lifts the case analysis on ``scan_en`` and ``scan_mode`` so that both get
buffer trees, and puts a port buffer on ``scan_mode``.

4 Results
=========

The figures at the slow corner with placement parasitics, after the repair
stage, are given below.

=============================  ==========  =========  ============
Figure                         First tree  Gates      Memory leaf,
                                           first      reset chain
=============================  ==========  =========  ============
Spine registers (ns)           n/a         2.08-2.85  2.40-2.59
Partition registers (ns)       n/a         2.30-2.55  2.30-2.55
Memories (ns)                  n/a         2.08, 2.49 2.23, 2.35
Skew across hierarchy (ns)     n/a         0.768      0.354
Worst path into partitions     n/a         0.378      1.493
Setup WNS (ns)                 n/a         0.165      0.281
Hold WNS, fast corner (ns)     n/a         0.100      0.100
=============================  ==========  =========  ============

The first tree stopped before the reports on a wiring error in the balance
step. Hold at the fast corner is repaired to a margin of 0.1 ns, which the
memory write pins need.

5 Not checked
=============

All figures rest on the partition's views written at 04:28, which are older
than its current layout. The skew across the hierarchy uses the view's
clock tree paths at a 0.1 ns clock edge and is an estimate until the flat
timing check runs.
