.. ----------------------------------------------------------------------------
.. release-2.0.rst : release build of release 2.0 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
release-2.0: release build from a clean checkout
=========================================================

1 Run
=====

Commit 472d7a7 was cloned into an empty folder with an empty build folder
and built with one ``make signoff`` on 12 threads (2,259 s, exit
0). It built both levels from the RTL to GDS and hand-off views,
ran the sign-off command on ``rx_partition`` and ``rx_top`` and then the
project's own checks. The sign-off command then ran with the release bars
on both, one after the other (``make release``). The build's databases and
DEF files equal those of the whole runs that wrote the record, and its GDS
files differ from them only in their date fields.

.. code-block:: text

   make signoff THREADS=12                 2,259 s, exit 0
   make release THREADS=6                  2,023 s, exit 0

2 Verdicts
==========

The whole runs of ``make signoff`` compared their figures with
``runs/signoff.csv``, which whole runs of the same layout had written with
``--record``, and ended as follows:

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

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_partition: 31 passed; not applicable: frozen, levels, faults     565 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_top: 32 passed; not applicable: frozen, faults                   1,458 s

3 Own checks
============

The project's own checks of ``make signoff`` passed, as the lines below from
its log show.

.. code-block:: text

   FLOORPLAN PASS partition
   FLOORPLAN PASS top
   PASS  reset/rx_top/netlist  41 samples, 0 unknown
   SCAN PASS rx_partition: 8 chains, 2799 scan flops, 2863 shift cycles
   SCAN PASS rx_top: 9 chains, 14790 scan flops, 14854 shift cycles
   GRADE PASS rx_partition
   GRADE PASS rx_top
   FLAT PASS rx_partition
   PASS  flat/rx_top/func/slow  ... insertion to flops 3.021, skew 0.629, result port setup 0.117 and hold 2.749
   FLAT PASS rx_top
   PASS  clock_layers/final.def  584 clock nets, 580 routed, 2 trunk nets
   PASS  clock_layers/final.def  796 clock nets, 794 routed, 7 trunk nets
   PASS  rules/rx_top  12 of 12 runs passed with the rules bound
   PASS  access/rx_partition  48 passes against u_work0 1408 reads and 1152 writes, u_work1 1024 reads and 1024 writes a pass
   PASS  crossing/rx_top/bins  7 of 7 crossings at their bar at 7.97 ns
   BAD INPUTS PASS: 36 of 36 failures seen
   PASS  pin_order/rx_top  351 pins in build/views/rx_top/rx_top.pins.txt, 0 differences

4 Figures against release 1.2
=============================

The figures are given in section 1.4 of ``doc/release.rst``. Power rose by
8.9% in the partition and 8.9% at the top, against the 4.2% of the clock
alone. The rest comes from the butterfly's carry-save sums and its 46 more
partial product registers, the memories' own clock buffers, and the larger
cells of the last repair. Both stay within the goals of 24.5 mW and
108.3 mW.

5 Clock structure of the memories
=================================

Each memory is clocked a planned offset ahead of its read registers, and
each read register stands at its memory's data pin. The offsets and what
they cost are given below, from the flat check at the slow corner (arrivals
from the ``clk`` pin) and the flow's routed read slack.

========================= ============== ================ ============== ===================================
Memory                    Clock (ns)     Read registers   Read slack     Cost against the skew
========================= ============== ================ ============== ===================================
``u_sbuf0``, ``u_sbuf1``  2.46 to 2.50   2.76 to 2.92     +0.271 (flow)  0.20 ns ahead of the earliest flop
``u_comb`` port A         2.42           2.77 to 2.86     +0.234         0.25 ns ahead of the earliest flop
``u_prof``                2.39           2.76 to 2.84     +0.471 (flow)  0.27 ns, the earliest sink
========================= ============== ================ ============== ===================================

The skew across the hierarchy is 0.629 ns against the limit of 0.7 ns, from
``u_prof``'s clock pin (2.391 ns) to the partitions' latest flops
(3.021 ns). The flops alone span 0.355 ns (2.666 to 3.021 ns), so the
memories' offsets take 0.274 ns of the budget. ``u_prof`` was planned 0.15
to 0.30 ns ahead at the tree stage and ends 0.37 ns ahead after routing,
about 0.2 ns more than its read needs, so about 0.2 ns of the skew
budget goes to an offset that no read uses.

6 Pictures
==========

The routed top with its partitions, the routed partition and the top's
clock nets are shown below.

.. image:: release-2.0-top.png
   :width: 600

.. image:: release-2.0-partition.png
   :width: 400

.. image:: release-2.0-clock.png
   :width: 600

7 Repeat on a replaced machine
==============================

The build machine was replaced after this record was first written. Commit
15f40f3, whose design, constraints and flow files equal those of 472d7a7
(it changes only the make include of the kit's extra DRC deck), was cloned
into an empty folder with an empty build folder and built again with one
``make signoff`` on 12 threads, beside the top's extra DRC run on two more
cores. It ended as follows:

.. code-block:: text

   make signoff THREADS=12                 2,305 s, exit 0
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_partition: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_top: 31 passed; not applicable: lock, frozen, faults
   PASS  flat/rx_top/func/slow  setup 0.094 (TNS 0.000), hold 0.223, 14680 sinks, insertion to flops 3.021,
         to memories 2.735, minimum 2.055, skew 0.629, result registers at 2.781, result port setup 0.117 and hold 2.749
   BAD INPUTS PASS: 36 of 36 failures seen

The lock check had nothing to compare in that folder, so each level counts
one check fewer than in section 2. Every other figure equals this record's:
the record check compared all 16 figures of each level with
``runs/signoff.csv``. In the working folder, the same commit rebuilt both
levels' hand-off views (LEF, Liberty of three corners, SDC of both modes,
pin order and clock layers), and each file equals the committed one byte
for byte.

8 Not run
=========

The kit's extra DRC rules ran on both levels' GDS (run drc-01-extra-rules).
The stricter antenna deck ran on the top's GDS and found no marker (same
run). The distance of each clock gate to its registers was not measured.
The crossing runs at 7.97 ns ran on the RTL only, not on the netlists.
