.. ----------------------------------------------------------------------------
.. release-2.1.rst : release build of release 2.1 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
release-2.1: release build from a clean checkout
=========================================================

1 Record
========

The islands raise the cell area by 1.8% in the partition and 3.2% at the
top, the top's past the record check's 2% (finding U6), and the re-balanced memory
clocks move the top's slack. ``runs/signoff.csv`` was therefore renewed
first, from whole runs of the release layout with ``--record`` on the
working build of commit aea1786, which both ended ``SIGNOFF PASS`` (30 and
31 passed, with the record check not applicable in a recording run).

A first release build, of commit dde3ea7, ended ``SIGNOFF PASS`` at both
levels with every recorded figure equal, but the project's clock layer
check failed on the partition (run spares-01, section 5). After the fix the
record was renewed again, and the release build below is of the fixed
commit.

2 Run
=====

Commit 86822c2 was cloned into an empty folder with an empty build folder
and built with one ``make signoff`` on 12 threads. It built both levels from
the RTL to GDS and hand-off views, ran the sign-off command on
``rx_partition`` and ``rx_top`` and then the project's own checks. The
sign-off command then ran with the release bars on both, one after the
other (``make release``).

.. code-block:: text

   make signoff THREADS=12                 2,223 s, exit 0
   make release THREADS=6                  2,142 s, exit 0

3 Verdicts
==========

The whole runs of ``make signoff`` compared their figures with
``runs/signoff.csv`` and ended as follows:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_partition: 31 passed; not applicable: frozen, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_top: 32 passed; not applicable: frozen, faults

The release runs, which admit no open item and also compare their figures
with the record, ended as follows:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_partition: 31 passed; not applicable: frozen, levels, faults     577 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_top: 32 passed; not applicable: frozen, faults                   1,565 s

4 Own checks
============

The project's own checks of ``make signoff`` passed, as the lines below from
its log show.

.. code-block:: text

   FLOORPLAN PASS partition
   FLOORPLAN PASS top
   PASS  reset/rx_top/netlist  41 samples, 0 unknown
   SCAN PASS rx_partition: 8 chains, 2799 scan flops, 18 spare flops apart, 2863 shift cycles
   SCAN PASS rx_top: 9 chains, 14790 scan flops, 102 spare flops apart, 14854 shift cycles
   GRADE PASS rx_partition
   GRADE PASS rx_top
   FLAT PASS rx_partition
   PASS  flat/rx_top/func/slow  setup 0.078 (TNS 0.000), hold 0.201, 14680 sinks, insertion to flops 2.830,
         to memories 2.531, minimum 1.982, skew 0.526, result registers at 2.472, result port setup 0.339 and hold 2.502
   FLAT PASS rx_top
   PASS  clock_layers/final.def  555 clock nets, 551 routed, 2 trunk nets
   PASS  clock_layers/final.def  785 clock nets, 783 routed, 7 trunk nets
   SPARES PASS rx_partition: 21 gate islands, 9 register islands, 696 spare cells, 8,017.8 um2, 157 um to an island, 362 um to a register island
   SPARES PASS rx_top: 41 gate islands, 15 register islands, 1,292 spare cells, 14,669.4 um2, 172 um to an island, 373 um to a register island
   PASS  rules/rx_top  12 of 12 runs passed with the rules bound
   PASS  access/rx_partition  48 passes against u_work0 1408 reads and 1152 writes, u_work1 1024 reads and 1024 writes a pass
   PASS  crossing/rx_top/bins  7 of 7 crossings at their bar at 7.97 ns
   BAD INPUTS PASS: 46 of 46 failures seen
   PASS  pin_order/rx_top  351 pins in build/views/rx_top/rx_top.pins.txt, 0 differences

The build's final DEF files equal those of the working build that wrote
the record and whose GDS went to the kit's extra DRC rules (run
drc-02-extra-rules), and its hand-off views equal the committed ones byte
for byte.

5 Spares, clocks and power
==========================

The spare figures of both levels are in run spares-01. The offsets of the
top memories after routing, from the flow's routed timing, and the skew
across the hierarchy from the flat check are given below against release
2.0.

=============================================== ============ ============
Figure                                          Release 2.0  Release 2.1
=============================================== ============ ============
``u_comb`` port A ahead of its read registers   0.354 ns     0.273 ns
``u_prof`` ahead of its read registers          0.357 ns     0.201 ns
``u_comb`` and ``u_prof`` clock pins (flat)     2.418, 2.391 2.320, 2.318
Earliest sink (flat)                            ``u_prof``   ``u_part3``'s
                                                             ``u_work0``,
                                                             2.304
Skew across the hierarchy (flat)                0.629 ns     0.526 ns
Read setup ``u_comb``, ``u_prof`` (flow)        +0.241,      +0.199,
                                                +0.471       +0.397
Fast hold into ``u_comb``, ``u_prof`` (flow)    +0.122,      +0.119,
                                                +0.099       +0.085
Worst top hold (sign-off)                       +0.112       +0.086
=============================================== ============ ============

Both memories are inside their planned ranges (0.25 to 0.32 ns and 0.15
to 0.30 ns), and no top memory is the die's earliest sink. The skew fell by
0.103 ns, more than the 0.03 to 0.06 ns that finding U2 expected, because
the tree of this layout also ends earlier at the partitions' latest flops
(2.830 ns against 3.021 ns). The later memory clocks take from the reads'
setup and from the hold into ``u_prof``, whose write path
``u_profile.prof_ren`` is now the top's worst hold path.

The spare cells take 0.009 mW in the partition and 0.004 mW at the top of the workload power, and the power
breakdown gives them a class of their own:

.. code-block:: text

   class                  cells        mW          (rx_partition)
   gated flops             2044     3.248
   free-running flops       755     5.272
   memories                   4     8.336
   clock tree               556     2.553
   spares                   696     0.009
   other logic            18544     4.959
   total 24.377 mW, 22599 instances, clock 125.0 MHz

6 Pictures
==========

The routed top with its partitions, the routed partition and the top's
clock nets are shown below. The islands alone are shown in run spares-01.

.. image:: release-2.1-top.png
   :width: 600

.. image:: release-2.1-partition.png
   :width: 400

.. image:: release-2.1-clock.png
   :width: 600

7 Not run
=========

The stricter antenna deck was not run on release 2.1's GDS. The spares
have not been used by a change in metal. The crossing runs at 7.97 ns ran
on the RTL only, and the Doppler loop's 690-run sweep was not run again,
since the RTL is release 2.0's.
