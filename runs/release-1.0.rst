.. ----------------------------------------------------------------------------
.. release-1.0.rst : release build from a clean checkout
.. ----------------------------------------------------------------------------

=====================================================
release-1.0: release build from a clean checkout
=====================================================

1 Run
=====

Commit 5320e4b was cloned into an empty folder with an empty build folder,
and built with one ``make signoff`` on 14 cores (1,545 s, exit 0). The sign-off
command was then run with the release bars at both levels, one after the
other. ``make release`` at that commit also asked the release runs to
write the record, which the command refuses (``SIGNOFF ERROR: CI and
releases compare figures with the record``), so the two runs were started
by hand with the same options otherwise, and the target was corrected
after (a04ebfe).

.. code-block:: text

   make signoff THREADS=14
   signoff run signoff/rx_partition.toml --release --out build/signoff/rx_partition.release -j 14
   signoff run signoff/rx_top.toml --release --out build/signoff/rx_top.release -j 14

2 Verdicts
==========

The whole runs of ``make signoff`` ended as follows:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 243 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN rx_partition (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN rx_top (not signed off): 31 passed; open: levels; not applicable: frozen, faults

The release runs ended as follows (327 s and 642 s):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 249 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
   SIGNOFF FAIL rx_partition (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL rx_top (not signed off): 31 passed; failed: levels; not applicable: frozen, faults

Every figure equals that of the whole runs partition-12 and top-08 (setup
+0.328 and +0.262 ns, hold +0.084 and +0.097 ns, 17,357 and 17,048 cells,
26.3 and 118.4 mW), and the partition's views came out byte for byte equal
to the committed ones. ``runs/signoff.csv`` stays as those runs wrote it,
since the release runs held every figure to it (record, 16 of 16).

3 Own checks
============

The project's checks in ``make signoff`` passed: floorplan and scan targets,
reset, scan shift (2,747 and 14,579 flops), grade, flat timing, clock
layers, interface rules, pin order and 23 of 23 bad inputs.

.. code-block:: text

   PASS  flat/rx_top/func/slow  setup 0.262 (TNS 0.000), hold 0.217, 14469 sinks, insertion to flops 2.969,
         to memories 2.776, minimum 2.170, skew 0.446, result registers at 2.612, result port setup 0.504 and hold 2.632
   PASS  pin_order/rx_top  351 pins in build/views/rx_top/rx_top.pins.txt, 0 differences
   BAD INPUTS PASS: 23 of 23 failures seen

The kit's antenna deck, changed so that a diode protects only its own net
and no driver that only a higher metal joins is counted, was run by hand on
``build/top_flow/final.gds`` of this build (928 s on one core). It read
the whole layout (8,562,591 Activ polygons) and wrote no marker under any
of its rules. This run is not part of ``make signoff``.

4 Open
======

The partition's mutant bar (25 of 30 against 26) fails its release run, and
the top's levels check follows it. ``doc/release.rst`` lists every open item
with its reason.
