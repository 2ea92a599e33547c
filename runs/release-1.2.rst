.. ----------------------------------------------------------------------------
.. release-1.2.rst : release build of release 1.2 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
release-1.2: release build from a clean checkout
=========================================================

1 Run
=====

Commit 0108497 was cloned into an empty folder with an empty build folder
and built with one ``make signoff`` on 12 threads (3,475 s, exit 0). It
rebuilt release 1.1's partition and top from the frozen scripts, made the
ECO on the routed top, ran the sign-off command on ``rx_partition``,
``rx_top`` and ``rx_top_eco1`` and then the project's own checks. The
sign-off command then ran with the release bars on all three, one after the
other (``make release``).

.. code-block:: text

   make signoff THREADS=12
   make release THREADS=7

2 Verdicts
==========

The whole runs of ``make signoff`` compared their figures with
``runs/signoff.csv``, which whole runs of the same commit had written with
``--record``, and ended as follows:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_partition: 31 passed; not applicable: frozen, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_top: 32 passed; not applicable: frozen, faults
   PASS  frozen       5 of 5 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 930 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rx_top_eco1: 33 passed; not applicable: faults

The release runs, which admit no open item and also compare their figures
with the record, ended as follows:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_partition: 31 passed; not applicable: frozen, levels, faults     523 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rx_top: 32 passed; not applicable: frozen, faults                   1,290 s
   PASS  frozen       5 of 5 items passed, 150 s
   PASS  mutants      2 of 2 items passed, 1302 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rx_top_eco1: 33 passed; not applicable: faults                      1,305 s

3 Own checks
============

The project's own checks of ``make signoff`` passed, as the lines below from
its log show. The ECO top's checks print the top's names, and their outputs
lie under ``build/checks/*/rx_top_eco1``.

.. code-block:: text

   FLOORPLAN PASS partition
   FLOORPLAN PASS top
   SCAN PASS rx_partition: 8 chains, 2749 scan flops, 2813 shift cycles
   SCAN PASS rx_top: 9 chains, 14590 scan flops, 14654 shift cycles
   PASS  reset/rx_top/netlist  41 samples, 0 unknown
   FLAT PASS rx_top
   PASS  rules/rx_top  12 of 12 runs passed with the rules bound
   PASS  access/rx_partition  48 passes against u_work0 1408 reads and 1152 writes, u_work1 1024 reads and 1024 writes a pass
   BAD INPUTS PASS: 29 of 29 failures seen
   PASS  pin_order/rx_top  351 pins in build/views/rx_top_eco1/rx_top.pins.txt, 0 differences
   total 4.729 mW, 25342 instances, clock 120.0 MHz
   eco_plan  22 registers changed, 0 added, 0 removed, cells 16739 -> 16866, in build/checks/eco/plan.txt

Scan shift and the netlist reset simulation ran on the final netlists of
both levels and of the ECO top. The flat check gave the ECO top's result
port +0.317 ns of setup and +2.718 ns of hold from the clock pin at the
slow corner (release 1.1's top: +0.321 ns and +2.714 ns), with insertion
2.965 ns and skew 0.527 ns across the hierarchy for both tops.

4 Figures
=========

The ECO top's sign-off figures equal those of run eco-01: 21 cells added,
none moved or removed, 53 nets rerouted, setup +0.392 ns and hold
+0.091 ns in every mode and corner, 94.555 mW on the workload, 0.37% of
static drop, 27 of 30 and 17 of 20 mutants caught, 99.32% of lines and
97.83% of branches covered. The partition and the frozen top gave release
1.1's figures exactly (record 16 of 16 at each).

The routed ECO top and the ECO's nets beside the result port are shown
below.

.. image:: release-1.2-top.png
   :width: 600
   :alt: routed ECO top with its four partitions

.. image:: release-1.2-eco.png
   :width: 700
   :alt: ECO nets between the loop, the result queue and the status registers

5 Not run
=========

The kit's extra DRC rules and density were not run, and the stricter
antenna deck was not run on the ECO top's GDS.
