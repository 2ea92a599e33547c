=============================================
partition-05: grid pitch from the static drop
=============================================

.. image:: partition-05-grid.png
   :width: 320

1 Cause
=======

The reports stage estimates the static drop with the timer's default
switching activity (92 mW in all) and the supply fed at the TopMetal1
straps. The first grid, 5 um TopMetal1 straps at a 60 um pitch and a 24 um
trunk lane, read far over the partition's 1.5% share:

.. code-block:: text

   Worstcase IR drop: 4.19e-02 V     (VDD, 3.88 %)
   Worstcase IR drop: 1.27e-01 V     (VSS, 11.78 %)

The rails reach TopMetal1 only where a strap crosses them, and the lane
keeps the via stacks out. The worst cells stood in the lane (x 795 to
812 um, y 658 um), where a rail ran 120 um between two stacks of its net.

2 Fix
=====

The straps were made narrower and denser, and the lane was cut to 8 um, which
still holds several trunk wires at the double-width rule. TopMetal1 carries
no signals in the partition, so its density costs no routing. The results
are compared below.

=======================================  =========  =========  ========
Grid                                     VDD drop   VSS drop   WNS (ns)
=======================================  =========  =========  ========
5 um at 60 um, lane 24 um                3.88%      11.78%     +0.58
5 um at 30 um, lane 24 um                3.19%      3.66%      +0.57
3 um at 15 um, lane 8 um                 1.11%      1.25%      +0.58
=======================================  =========  =========  ========

3 Result
========

The summary of the placement reports of this run reads:

.. code-block:: text

   setup_wns_ns      0.528
   setup_tns_ns      0.000
   hold_wns_ns       -0.691
   boundary_slack_ns 2.432
   reset_slack_ns    1.803
   read_slack_ns     0.528  u_sbuf0.u_mem
   read_slack_ns     0.551  u_sbuf1.u_mem
   read_slack_ns     1.661  u_work0.u_mem
   read_slack_ns     1.608  u_work1.u_mem
   overflow          0
   ir_drop_pct       1.16  VDD
   ir_drop_pct       0.98  VSS
   area_um2          822025

The worst path is now the read of ``u_sbuf0``, whose macro output arrives
7.16 ns after the clock and keeps 0.53 ns. The worst hold figure is the
macros' input hold (about 0.97 ns) against ideal clocks, which is repaired
after the clock tree. The floorplan check passed every item (utilization
53.4%, keep-outs, pin sides, orientations, eight chains, routing layers).

4 Equivalence
=============

The placed netlist, with the scan outputs taken off and ``scan_en`` held at
0, was proved equal to the RTL at two taps (``make equiv-partition``), with
registers compared free and the four macros at their pins. This covers the
scan flop replacement, the stitching and every repair. A copy of the netlist
with one NAND gate turned into a NOR failed the same check.

5 Not checked
=============

No clock tree, routing or extraction was run, and the drop rests on default
activity rather than the testbench's. The shift mode was checked by the
early sign-off and by one placement timing run (+32.17 ns setup, -0.71 ns
hold at the macros' inputs). The scan chains were not simulated. The RTL was
still changing during these runs, and this one placed 16,841 cells.
