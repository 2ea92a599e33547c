.. ----------------------------------------------------------------------------
.. release.rst : contents and figures of release 1.0
.. ----------------------------------------------------------------------------

==========================
Dardanelles-RX release 1.0
==========================

1 Release
=========

Release 1.0 of Dardanelles-RX is the receiver top ``rx_top`` with its four
hardened ``rx_partition`` blocks, routed to GDS on the IHP SG13G2 kit at
120 MHz at the long-life grade, with its hand-off views. It was built from
commit 5320e4b, on a clean checkout with an empty build folder, by one
``make signoff``, and the sign-off command was then run at both levels with
the release bars (run release-1.0). The tag ``v1.0`` marks the commit that
adds these records to it. Its design files, scripts and committed views are
those of 5320e4b, and the only change to the build is that ``make release``
no longer asks the release runs to write the record, which they refuse.

The release is **not signed off**. Both whole runs end ``SIGNOFF OPEN`` and
both release runs ``SIGNOFF FAIL``, on one open item (section 5).

2 Contents
==========

The release holds the items in the following table. The large views are
built, not committed, and ``make views`` writes them under
``build/views/<level>/``.

=========================== =================================================== =========
Item                        Where                                               Committed
=========================== =================================================== =========
RTL of both levels          ``rtl/``, file lists in ``designs/``                yes
Testbenches and vectors     ``tb/``, ``tests/cases/``                           yes
Reference model             ``model/``                                          yes
Constraints                 ``constraints/``, by level and mode                 yes
Flow and settings           ``flow/``, ``Makefile``, ``tools/``                 yes
Sign-off configuration      ``signoff/``, with the open items in ``pending``    yes
Abstracts (LEF)             ``views/<level>/<level>.lef``                       yes
Timing views, three corners ``views/<level>/<level>_{slow,typ,fast}.lib``       yes
Hand-off constraints        ``views/<level>/<level>.{func,shift}.sdc``          yes
Pin order and clock layers  ``views/<level>/``                                  yes
Merged GDS                  ``build/views/<level>/<level>.gds``                 no
Netlists                    ``<level>.v``, ``<level>.pg.v`` (with supplies)     no
Parasitics, each corner     ``<level>_<corner>.spef``                           no
Documents                   ``doc/`` (specification, interface, integration)    yes
Run records                 ``runs/``                                           yes
=========================== =================================================== =========

3 Release build
===============

The build ran on one machine, on 14 cores, with the commands below. The
sign-off runs of ``make signoff`` compared their figures with
``runs/signoff.csv`` (record check, 16 of 16 figures within 2%), which the
whole runs top-08 and partition-12 had written, so the release build
reproduced them. A release run compares the same way and cannot write
the record.

.. code-block:: text

   make signoff THREADS=14                                     1,545 s, exit 0
   signoff run signoff/rx_partition.toml --release -j 14       327 s, SIGNOFF FAIL
   signoff run signoff/rx_top.toml --release -j 14             642 s, SIGNOFF FAIL

The verdicts are given in the following table.

============== ============================== =================================================
Level          Whole run (make signoff)       Release run
============== ============================== =================================================
rx_partition   OPEN, 30 passed, open mutants  FAIL, 30 passed, failed mutants
rx_top         OPEN, 31 passed, open levels   FAIL, 31 passed, failed levels
============== ============================== =================================================

Every project check of ``make signoff`` passed: floorplan and scan targets
at both levels, reset (no unknown control output), scan shift through 8 and
9 chains, grade, flat timing across the hierarchy in every mode and corner,
clock layers, interface rules (10 and 12 runs), pin order (239 and 351
pins, 0 differences) and 23 of 23 bad inputs seen to fail.

4 Figures
=========

The figures of the release build are given in the following table. Timing
is at the slow corner with the long-life grade unless stated.

============================================ ============== ==============
Figure                                       rx_partition   rx_top
============================================ ============== ==============
Setup slack, worst mode and corner (ns)      +0.328         +0.262
Hold slack, worst mode and corner (ns)       +0.084         +0.097
Cells after synthesis (own logic)            17,357         17,048
Placed cells                                 21,903         27,440
Cells of both levels                         n/a            83,797
Die (um)                                     1,012 x 1,520  4,209 x 2,105
Utilization (%)                              54.6           78.1
Power on the workload (mW)                   26.3           118.4
Static IR drop (%)                           0.02           0.36
Pass cycles                                  2,907          n/a
Symbol cycles                                46,437         46,289
Clock insertion, flat, to flops (ns)         1.541          2.969
Clock skew, flat (ns)                        0.426          0.446
Result port from the clock pin, setup (ns)   n/a            +0.504
Line and branch coverage (%)                 99.4, 99.1     99.3, 97.6
Mutants caught, all and control              25/30, 19/20   28/30, 17/20
DRC, LVS and router violations               0              0
============================================ ============== ==============

5 Open items
============

The items below are open at the release, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Figure and reason
     - Tracked in
   * - Partition mutant bar
     - 25 of 30 mutants caught against 26. No legal stimulus at the
       partition's ports reaches the five survivors (a start condition of
       the lane register, three resets of registers that the first clock of
       reset flushes, and a pass counter bit flipped only while idle). The
       project's own proofs show that four change no output or memory pin,
       and the fifth none under the rule that bin 511 never reaches the idle
       pass sequencer, which the testbench asserts but no proof covers. The
       command's own proof gives up on each within its minute. Added reset
       runs, a search for legal stimuli and the proofs did not move the
       count, and neither the design nor the draw may change to remove a
       mutant.
     - ``signoff/pending``
   * - Top levels check
     - Follows the partition's verdict.
     - ``signoff/pending``
   * - Doppler loop findings R21, R22, R26
     - Each fix tried on the model broke a run of the sweep or lost runs
       (run loop-02). Two of 690 sweep runs with 15 seeds miss at the
       largest step near lock.
     - ``design_review.rst``
   * - Decision slip during pull-in
     - Decisions after pull-in carry a constant offset, which no receiver
       removes without a known preamble.
     - ``design_review.rst``
   * - Held ring word without reset
     - The 41 flops of the held word are undefined after a random start
       until the first update. The core never acts on them without a
       request.
     - ``design_review.rst``
   * - Top logic size
     - 17,048 cells against the planned 11,000, under the ceiling of
       22,000.
     - ``design_review.rst``

6 Not run
=========

The kit's extra DRC rules were not run, because the sign-off command leaves
them out of a release of over 10,000 cells, and density was not checked at
either level. The sign-off command does not count a driver that only a
higher metal joins, so the kit's antenna deck was also run once by hand on
the top's merged GDS of the release build in a stricter form, in which a
diode counts only on its own net (KLayout, 928 s on one core). It found no
marker, and it is not part of ``make signoff``. The flow's option to build the top on the
planned partition outline (``PARTITION_VIEWS=planned``) stops at the placement
stage's check of the result registers, which finds ``res_valid`` driven by
an inverter there. The cause was not investigated, because that option
serves no build of the release.
