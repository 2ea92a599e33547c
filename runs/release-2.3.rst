.. ----------------------------------------------------------------------------
.. release-2.3.rst : release build of release 2.3 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================================
release-2.3: release build from a clean checkout
=========================================================

1 Record
========

``runs/signoff.csv`` gained the ECO 3 top's rows from a whole run of its
layout with ``--record`` on the working build (run eco-03, section 6),
after a whole run of ``rx_partition`` in the same build folder. The rows
of ``rx_partition`` and ``rx_top`` stay as release 2.1's whole runs wrote
them, and those of ``rx_top_eco2`` as release 2.2's, because the frozen
sources rebuild their layouts exactly. On this machine, which replaced the
one of release 2.2, a build from an empty folder gave the final DEF of the
partition, the top and the ECO 2 top with the hashes that the ECO start
checks compare (the top's ``be347dbe...``, the ECO 2 top's
``f84298e8...``).

2 First build
=============

Commit a83b146 was cloned into an empty folder and built with one ``make
signoff`` on 14 threads (4,199 s). ``rx_partition``, ``rx_top`` and
``rx_top_eco3`` ended ``SIGNOFF PASS`` with 31, 32 and 33 passed, and every
project check passed up to the ECO 3 mask check, which stopped the build:

.. code-block:: text

   FAIL  masks  cannot read: build/eco2/final.gds: missing
   make[2]: *** [flow/eco3.mk:312: check-masks-eco3] Error 1

``make signoff`` builds ECO 2's layout as ECO 3's start, but not its GDS,
which the mask check compares against. Commit 8a97516 makes the check
build it. In that folder the check and the plan then passed (``MASKS PASS:
8 of 41 layers differ, all of them allowed; 0 of 6 base layers differ``).
The final DEF files of the partition, the top, the ECO 2 top and the ECO 3
top equal the working build's byte for byte.

3 Run
=====

Commit 8a97516 was cloned into an empty folder with an empty build folder
and built with one ``make signoff`` on 14 threads. It built both levels of
release 2.1 from the RTL to GDS and hand-off views, then ECO 2 and ECO 3 on
the rebuilt top (the patched copies, their synthesis, the changes in
metal, GDS and views), ran the sign-off command on ``rx_partition``,
``rx_top`` and ``rx_top_eco3`` and then the project's own checks, the ECO
3 top's included. The sign-off command then ran with the release bars
(``make release``), one configuration after the other, the last two
beside CI on a clean clone of 40ee5b0.

.. code-block:: text

   make signoff THREADS=14                                          4,066 s, exit 0
   make release THREADS=14                                          2,840 s, exit 0
     signoff run signoff/rx_partition.toml --release                  about 460 s, SIGNOFF PASS, 31 passed
     signoff run signoff/rx_top.toml --release                        1,098 s, SIGNOFF PASS, 32 passed
     signoff run signoff/rx_top_eco3.toml --release                   1,276 s, SIGNOFF PASS, 33 passed

The verdicts are given in the following table.

============== ============================== ==============================
Configuration  Whole run (make signoff)       Release run
============== ============================== ==============================
rx_partition   PASS, 31 passed, record 16/16  PASS, 31 passed
rx_top         PASS, 32 passed, record 16/16  PASS, 32 passed
rx_top_eco3    PASS, 33 passed, record 17/17  PASS, 33 passed
============== ============================== ==============================

The ECO 3 top's whole run passed ``frozen`` (9 items: base layers, ports,
pins, pin order, outline and the four top metal layers equal release
2.2's), ``goals`` (no cell added, removed, moved or resized, 24 nets
rerouted, power 102.5 mW against 108.3), ``equiv`` against the patched
RTL's synthesis, ``rtl`` against the patched RTL, ``drc``, ``lvs`` and
``levels``. The figures of its whole run are below.

.. code-block:: text

   figures: bench_symbol_cycles=46289 synth_cells=16929 cell_area_um2=4.6375e+05 wire_length_um=2.2193e+06
            power_mw=102.5 setup_slack_ns=0.18168 hold_slack_ns=0.086107 eco_nets_rerouted=24
   SIGNOFF PASS rx_top_eco3: 33 passed; not applicable: faults

Every project check of ``make signoff`` passed. The lines of the ECO 3
top's own checks are below.

.. code-block:: text

   SCAN PASS rx_top: 9 chains, 14791 scan flops, 101 spare flops apart, 1 joined by the edits, 14855 shift cycles
   SPARES PASS rx_top: 41 gate islands, 15 register islands, 1,292 spare cells, 14,669.4 um2, 12 used by the edits
   MASKS PASS: 8 of 41 layers differ, all of them allowed; 0 of 6 base layers differ
   FLAT PASS rx_top
   FLOORPLAN PASS top
   PASS  pin_order/rx_top  351 pins in views/rx_top_eco3/rx_top.pins.txt against views/rx_top/rx_top.pins.txt, 0 differences
   PASS  rules/rx_top  12 of 12 runs passed with the rules bound
   sweep: rule model, 245 cases, 245 passed, 0 failed, 20 s
   unit tests of the top: 11 passed, 0 failed
   BAD INPUTS PASS: 62 of 62 failures seen
   eco_plan  23 registers changed, 0 added, 0 removed, cells 16917 -> 16935

4 Continuous integration
========================

``bash .ci/run`` passed on a clean clone of a83b146 in 1,244 s with an
empty HOME, beside the first build's sign-off runs (section 2), and on a
clean clone of 40ee5b0, which holds this release's code, in 1,534 s
beside the release runs of ``rx_top`` and ``rx_top_eco3``. Neither was
timed on an idle machine.
