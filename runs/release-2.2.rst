.. ----------------------------------------------------------------------------
.. release-2.2.rst : release build of release 2.2 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
release-2.2: release build from a clean checkout
=========================================================

1 Record
========

``runs/signoff.csv`` gained the ECO top's rows from a whole run of its
layout with ``--record`` on the working build of commit 5eff2a4 (run
eco-02, section 7). The rows of ``rx_partition`` and ``rx_top`` stay as
release 2.1's whole runs wrote them, because the frozen sources rebuild
their layouts exactly: on this machine, which replaced the one of release
2.1, a build from an empty folder gave the final DEF of both levels with
release 2.1's hashes (the top's ``be347dbe...``, which the ECO's start
check compares).

2 Run
=====

Commit c198496 was cloned into an empty folder with an empty build folder
and built with one ``make signoff`` on 14 threads. It built both levels of
release 2.1 from the RTL to GDS and hand-off views, then ECO 2 on the
rebuilt top (the patched copy, its synthesis, the change in metal, GDS and
views), ran the sign-off command on ``rx_partition``, ``rx_top`` and
``rx_top_eco2`` and then the project's own checks, the ECO's included. The
sign-off command then ran with the release bars.

.. code-block:: text

   make signoff THREADS=14                                          6,233 s, exit 0
   signoff run signoff/rx_partition.toml --release -j 4             1,328 s, SIGNOFF PASS, 31 passed
   signoff run signoff/rx_top_eco2.toml --release -j 10             1,686 s, SIGNOFF PASS, 33 passed
   signoff run signoff/rx_top.toml --release -j 14                  1,373 s, SIGNOFF PASS, 32 passed

The partition's release run ran beside the whole run of ``rx_top``, and the
ECO top's beside the project's checks at the end of ``make signoff``.
``rx_top``'s ran last, beside CI on a clean clone of the records' commit.

3 Verdicts
==========

The verdicts are given in the following table.

============== ============================== ==============================
Configuration  Whole run (make signoff)       Release run
============== ============================== ==============================
rx_partition   PASS, 31 passed, record 16/16  PASS, 31 passed
rx_top         PASS, 32 passed, record 16/16  PASS, 32 passed
rx_top_eco2    PASS, 33 passed, record 17/17  PASS, 33 passed
============== ============================== ==============================

The ECO top's whole run passed ``frozen`` (9 items: base layers, ports,
pins, pin order, outline and the four top metal layers equal release
2.1's), ``goals`` (no cell added, removed, moved or resized, 28 nets
rerouted, power 102.5 mW against 108.3), ``equiv`` against the patched
RTL's synthesis, ``rtl`` against the patched RTL, ``drc``, ``lvs`` and
``levels``. The figures of its whole run are below.

.. code-block:: text

   figures: bench_symbol_cycles=46289 synth_cells=16911 cell_area_um2=4.6375e+05 wire_length_um=2.2189e+06
            power_mw=102.5 setup_slack_ns=0.18168 hold_slack_ns=0.086107 eco_nets_rerouted=28
   SIGNOFF PASS rx_top_eco2: 33 passed; not applicable: faults

Every project check of ``make signoff`` passed. The lines of the ECO top's
own checks are below.

.. code-block:: text

   SCAN PASS rx_top: 9 chains, 14791 scan flops, 101 spare flops apart, 1 joined by the edits, 14855 shift cycles
   SPARES PASS rx_top: 41 gate islands, 15 register islands, 1,292 spare cells, 14,669.4 um2, 8 used by the edits
   MASKS PASS: 8 of 41 layers differ, all of them allowed; 0 of 6 base layers differ
   FLAT PASS rx_top
   FLOORPLAN PASS top
   PASS  pin_order/rx_top  351 pins in views/rx_top_eco2/rx_top.pins.txt against views/rx_top/rx_top.pins.txt, 0 differences
   PASS  rules/rx_top  12 of 12 runs passed with the rules bound
   sweep: rule model, 245 cases, 245 passed, 0 failed, 51 s
   unit tests of the top: 11 passed, 0 failed
   BAD INPUTS PASS: 61 of 61 failures seen

4 Reproduction
==============

An earlier clean clone of 5eff2a4, whose sources equal c198496's, was
built without the sign-off runs (5 min 10 s on 4 threads). Its final DEF
files of the partition, the top and the ECO top, and the ECO's patched
synthesis, equal the working build's byte for byte. The GDS files differ
only in their header dates: the mask check finds 0 of 41 layers different
between the two ECO GDS files. Its 24 committed view files equal the ones
in ``views/`` byte for byte.

5 Continuous integration
========================

``bash .ci/run`` passed on a clean clone of 09bed33 in 2,055 s with an
empty HOME, beside the ECO top's whole run and the partition's on the
other cores (load about 16 on 15 cores). The ECO top's mutants took 865 s
of it. Since then CI runs the loop sweep and the top's unit tests once, on
the patched copy, instead of also on the frozen sources (about 250 s), and
the bad-input list gained the three antenna cases (under a minute). CI
then passed on a clean clone of fa9e4d8, which holds this release's code,
in 1,795 s beside the release run of ``rx_top``.

