.. ----------------------------------------------------------------------------
.. top-08-signoff.rst : top after the loop and first-symbol fixes
.. ----------------------------------------------------------------------------

=================================================================
top-08: top after the loop and first-symbol fixes, sign-off run
=================================================================

1 Cause and fix
===============

The top's RTL changed at commit 1781faa (first-symbol mark at the load, a
least concentration for jumps and the early-late term, ties toward
hypothesis 4, run loop-02), and its testbench at c740ebc. The top was
rebuilt from synthesis on the partition's own views, which came out byte
for byte equal to the committed ones.

Global routing stopped after the repair on routed wires. The incremental
pass left one gcell edge one track over among the profile's window sums:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: ... net:u_profile.run_sum_q\[7\]\[4\]
     comment: capacity:11 usage:12 congestion:1
     bbox = (3132.0000, 561.6000) - (3139.2000, 568.8000) on Layer -

The stage now routes the whole repaired netlist again when the incremental
pass leaves an overflow, after clearing the old markers, since the router
otherwise writes them into the new report (commit a65df01). The full route
had no overflow, and detailed routing ended with 0 violations.

2 Results
=========

The whole sign-off run of the top at commit a65df01 (with the hand-off
views committed after it) ended as follows:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  slack        45 of 45 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 821 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN rx_top (not signed off): 30 passed; open: levels; not applicable: frozen, faults, record

The figures against top-07 are given in the following table.

=============================== ========== ==========
Figure                          top-07     top-08
=============================== ========== ==========
Setup slack, slow (ns)          +0.303     +0.262
Hold slack (ns)                 +0.092     +0.097
Synthesis cells                 17,118     17,048
Cell area (um2)                 437,365    453,038
Power on the workload (mW)      118.2      118.4
Symbol cycles                   46,289     46,289
Flat skew, slow (ns)            0.442      0.446
Result port from the pin, slow  +0.352     +0.504
=============================== ========== ==========

The project's own checks passed on this layout: flat timing at every corner
and mode (insertion 2.969 ns to flops, 2.776 ns to memories), clock layers,
pin order (351 pins, 0 differences), floorplan, reset, scan (14,579 flops
in 9 chains at the top), grade, interface rules (12 of 12 top runs), and
23 of 23 bad inputs. The levels check stays open on the partition's mutant
bar. The mutant draw at the top caught 27 of 30 and 16 of 20 at least, and
has one new survivor in the tie order (``u_loop.closer``).

.. image:: top-08-signoff.png
   :width: 600
   :alt: routed rx_top of top-08
