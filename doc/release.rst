.. ----------------------------------------------------------------------------
.. release.rst : contents, figures and open items of each release
.. ----------------------------------------------------------------------------

============================
Dardanelles-RX releases
============================

Each release of Dardanelles-RX is the receiver top ``rx_top`` with its four
hardened ``rx_partition`` blocks, routed to GDS on the IHP SG13G2 kit at
the long-life grade, with its hand-off views. Releases 1.0 to 1.2 close
``clk`` at 120 MHz and releases 2.0 to 2.3 at 125 MHz. Releases 2.2 and 2.3
are changes in metal alone, on release 2.1's and release 2.2's tops. Each is built from
one commit on a clean checkout with an empty build folder by one ``make
signoff``, after which the sign-off command runs on every configuration with
the release bars (``make release``). The tag marks the commit that adds the
release's records.

1 Release 2.3
=============

1.1 Release
-----------

Release 2.3 is a change in metal alone on release 2.2's routed top (ECO 3,
run eco-03). It mends two faults of the sequencer and sets ``ID`` to
0x52580003. Every cell of the change is a spare of the top's islands or a
cell whose pin moves, no cell is added, removed, moved or resized, and
every base layer of both levels is release 2.1's. The partitions do not
change. The top's hand-off is ``views/rx_top_eco3/`` with the ECO's GDS.

The frozen design of release 2.1 and ECO 2's scripts, edit table and
patches are unchanged, so make rebuilds release 2.2's top, and ECO 3
starts from it after a check of its final DEF against the hash recorded
with the edits (``flow/eco3/start.sha256``). ECO 3's RTL, model, bench,
vector and unit test changes are patches in ``eco/rx_top_eco3/``, which
make applies after ECO 2's to a copy, and the ECO top has its own
configuration ``signoff/rx_top_eco3.toml`` with the limits of ``rx_top``.
Release 2.2's configuration ``signoff/rx_top_eco2.toml`` and its own
checks (``make checks-eco2``) stay in the tree outside ``make signoff``
and CI, and run at commit c198496.

Release 2.3 was built from commit 8a97516 on a clean checkout with an
empty build folder by one ``make signoff``, which signs off
``rx_partition``, ``rx_top`` and ``rx_top_eco3``, and the sign-off command
then ran with the release bars (run release-2.3). Commit a83b146 adds the
ECO top's figures to ``runs/signoff.csv`` from a whole run with
``--record``, and 8a97516 makes the mask check build the GDS that it
compares against. The tag ``v2.3`` marks the commit that adds the
records, and between 8a97516 and the tag only documents, run records and
pictures changed.

The release is **signed off**. The three configurations end ``SIGNOFF
PASS`` in the whole runs and in the release runs, and the project's own
checks pass on both levels and on the ECO 3 top.

1.2 Changes
-----------

The changes are listed below with the reason for each.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Commit, run
   * - The sequencer's write address registers take the new frame's
       address only when its write is kept
     - A frame dropped while a frame in buffer 1 wrote its overlap beats
       (ratio below 1) steered that frame's beats to the dropped frame's
       addresses in release 2.2 (specification 3.1, finding W1).
     - b39a112, eco-03
   * - ``older_q`` is written at every completion
     - A frame that completed in a buffer freed by a start while the other
       buffer waited full could start first in release 2.2 (rule 5.3.4,
       finding W2).
     - b39a112, eco-03
   * - ``ID`` reads 0x52580003
     - The low byte is the design revision.
     - b39a112
   * - Patches of the model, bench, vectors and unit tests, with the new
       cases in the bench runs range_low and config
     - Each fault needs a test that fails on release 2.2, and the model
       made the RTL's choice (finding W3).
     - e423f62 to be54112
   * - ECO stage on release 2.2's routed top from an edit table of 20 pin
       moves on 4 spares of island g17 and 3 cells of the netlist
     - A change in metal alone, made by query of instance, pin and net
       names.
     - e33b7ec, eco-03
   * - The spare-aware checks read the ECOs' edit tables in order, with one
       new bad input
     - Release 2.3's layout holds both ECOs' moves (finding W4).
     - d73fa1d
   * - ``make signoff``, ``make release`` and CI sign off and check the ECO 3
       top in place of the ECO 2 top
     - Release 2.3 is the hand-off.
     - e33b7ec, 8a97516

1.3 Release build
-----------------

The build ran on one machine, which replaced the one of release 2.2, with
the commands of run release-2.3. The whole runs of ``make signoff``
compared their figures with ``runs/signoff.csv``. Their verdicts and the
release runs are given in the following table.

============== ============================== ==============================
Configuration  Whole run (make signoff)       Release run
============== ============================== ==============================
rx_partition   PASS, 31 passed, record 16/16  PASS, 31 passed
rx_top         PASS, 32 passed, record 16/16  PASS, 32 passed
rx_top_eco3    PASS, 33 passed, record 17/17  PASS, 33 passed
============== ============================== ==============================

Every project check of ``make signoff`` passed: floorplan and scan targets,
the spare check on every final layout (12 spares used by both ECOs' edits
at the ECO 3 top), reset (RTL and final netlists, the patched copy's too),
scan shift through 8, 9 and 9 chains (14,791 scan flops at the ECO 3 top),
grade, flat timing across the hierarchy in every mode and corner, clock
layers, interface rules (10, 12 and 12 runs), the partition's memory
accesses, pin order (0 differences, the ECO 3 top's against release 2.1's
too), the power breakdowns, the mask check (8 of 41 layers against release
2.2, no base layer), the loop sweep (245 of 245) and the top's unit tests
(11) on the patched copy, and 62 of 62 bad inputs seen to fail. The first
clean build, of a83b146, stopped at the mask check for want of release
2.2's GDS, with every earlier check passed (run release-2.3, section 2).

1.4 Figures
-----------

The figures of release 2.3 against release 2.2 are given in the following
table, at the slow corner with the long-life grade unless stated, at
8.0 ns.

============================================ ================ ================
Figure                                       Release 2.2      Release 2.3
============================================ ================ ================
Top setup, hold (ns)                         +0.182, +0.086   +0.182, +0.086
Setup, hold through the changed pins (ns)    +2.578, +0.214   +2.028, +0.375
Top power with its partitions (mW)           102.502          102.502
Top cells after synthesis (own logic)        16,911 patched   16,929 patched
                                             RTL, 16,959 in   RTL, 16,959 in
                                             the layout       the layout
Cells added, removed, moved, resized         0, 0, 0, 0       0, 0, 0, 0
Spare cells used at the top                  8 of 1,292       12 of 1,292
Nets rerouted against the release before     28               24
Masks that differ from release 2.1           8 of 41 layers   8 of 41 layers
Top wire length (um)                         2,218,850        2,219,299
Flat insertion, skew (ns)                    2.830, 0.526     2.830, 0.526
Result port from the clock pin, setup (ns)   +0.339           +0.339
Static drop, top                             0.40%            0.40%
Top symbol cycles                            46,289           46,289
Scan flops chained at the top                14,791           14,791
Top coverage, lines and branches             99.33%, 98.09%   99.33%, 97.97%
Top mutants caught, all and control          27/30, 17/20     27/30, 17/20
Bad inputs seen to fail                      61 of 61         62 of 62
============================================ ================ ================

The partition's figures are release 2.1's (section 3.4), since nothing of
the partition changes.

1.5 Worst paths
---------------

The ECO top's worst paths are release 2.1's: the read of ``u_comb`` into
``u_combiner.stored_q[15]`` (+0.182 ns) and ``u_profile.prof_ren`` into
``u_prof`` at the fast corner (+0.086 ns). The worst path through a
changed pin runs from ``u_seq.next_sum_q[17]`` through the frame-end
comparison and the old writer's completion term into
``spare_g17_mux2_3`` and ``older_q`` (+2.028 ns at the slow corner), and
the tightest hold through a changed pin is ``older_q`` into itself through
``spare_g17_mux2_2`` and ``spare_g17_mux2_3`` (+0.375 ns at the fast
corner).

1.6 Open items and weaknesses
-----------------------------

No sign-off item is open, and ``signoff/pending`` is empty. The weaknesses
of release 2.2 (section 2.6) and release 2.1 (section 3.6) stay listed. The
following are new.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Figure and reason
     - Tracked in
   * - Start order at the older writer's completion
     - The sign-off bench holds the start order after a normal completion
       only. Where the older writer completes in the overlap (ratio below
       1), only the unit framing case holds it. The bench has the 12 runs
       that sign-off allows.
     - ``tests/unit/top``, run eco-03
   * - Dropped-frame case
     - On release 2.2 it shows as a wrong window sum with the decision
       unchanged, and it relies on about 80 beats of margin in the
       symbol's timing.
     - top bench run range_low
   * - Neighbour nets rerouted
     - Six nets whose pins did not change were rerouted, five of them on
       one Metal5 track 2.2 to 3.3 mm east of the edits. Each is listed
       and timed, and their cause was not traced.
     - run eco-03
   * - Replaced logic
     - The 8 gates of ``older_q``'s former next-state logic stay in the
       layout with no load.
     - run eco-03
   * - Rule assertions 5.3.1 and 5.7.3
     - The assertions check the lost write and the beat at loop edge 12,
       not the taken write and the beat at edge 13 that the interface now
       states.
     - ``tb/rx_top_rules.sv``

1.7 Not run
-----------

The kit's extra DRC rules were not run on release 2.3's GDS, whose base
layers and top metals equal release 2.1's (run drc-02-extra-rules for
release 2.1). The kit's filler scripts were not run. The stricter antenna
deck gave no marker on release 2.3's top GDS (1,511 s, run eco-03). The
mirrored start order was seen to fail on release 2.2 only in a variant of
the config run that is not committed.

2 Release 2.2
=============

2.1 Release
-----------

Release 2.2 is a change in metal alone on release 2.1's routed top (ECO 2,
run eco-02). ``CONTROL`` bit 1 (``hold``) holds the Doppler loop, ``STATUS``
bit 5 reads it, and ``ID`` reads 0x52580002, whose low byte is the design
revision. Every cell of the change is a spare of the top's islands, no cell
is added, removed, moved or resized, and every base layer of both levels is
release 2.1's. The partitions do not change. The top's hand-off is
``views/rx_top_eco2/`` with the ECO's GDS, and release 2.1's top stays in
``views/rx_top/``.

The frozen design of release 2.1 (RTL, constraints, design descriptions,
the flow of both levels, the synthesis script and hooks) is unchanged, so
make rebuilds release 2.1's databases, and the ECO starts from that
rebuilt top after a check of its final DEF against the hash recorded with
release 2.1's build (``flow/eco2/start.sha256``). The RTL, model, bench,
rule, vector and unit test changes are patches in ``eco/rx_top_eco2/``
that make applies to a copy, and the ECO top has its own configuration
``signoff/rx_top_eco2.toml`` with the limits of ``rx_top``.

Release 2.2 was built from commit c198496 on a clean checkout with an
empty build folder by one ``make signoff``, which signs off
``rx_partition``, ``rx_top`` and ``rx_top_eco2``, and the sign-off command
then ran with the release bars (run release-2.2). Commit c198496 adds the
ECO top's figures to ``runs/signoff.csv`` from a whole run with
``--record``. The tag ``v2.2`` marks the commit that adds the records, and
between c198496 and the tag only documents, run records and pictures
changed.

The release is **signed off**. The three configurations end ``SIGNOFF
PASS`` in the whole runs and in the release runs, and the project's own checks pass on
both levels and on the ECO top.

Release 2.1 stays buildable from its commit. A clean checkout of 86822c2
builds it with ``make signoff`` and ``make release``, as section 3.3 gives.
Commit c198496 builds release 2.1's levels too, since their sources are
frozen, and its ``make signoff`` signs them off beside the ECO top.

2.2 Changes
-----------

The changes are listed below with the reason for each.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Commit, run
   * - Specification of ``hold``, ``STATUS`` bit 5 and the revision in
       ``ID``, with contention rule 5.1.8 and the register fields of both
       releases side by side
     - Firmware holds the loop while the far node is silent (finding R22)
       and at a fixed ratio in production test.
     - 60d6657
   * - Patches of the RTL, model, bench, vectors and unit tests
     - The frozen sources stay as release 2.1 has them.
     - 3f0c6fb, 2ba520b, bbb9d72, 5dd85eb
   * - ECO stage on the routed top from an edit table of 31 pin moves on 8
       spares of islands r00 and r09
     - A change in metal alone, made by query of instance, pin and net
       names.
     - 24e344b, ec4e9ef, eco-02
   * - The used island's clock gate moved onto the gated clock of
       ``u_regs``' control group
     - 13 of the top's 15 register islands sit behind a functional gate
       (finding V1).
     - edits.tsv, eco-02
   * - Held wires handed to the router as fixed and written back, with a
       stop on any held wire that differs
     - The router's incremental pass moved a jog of a held clock root on
       Metal5 (finding V2).
     - ec4e9ef
   * - Spares known from the inserted and edit tables, chain growth from
       the edit table, the mask check, and ten bad inputs
     - The wiring rule made a correct ECO fail the scan and floorplan
       checks (finding V3).
     - 24d2f8d
   * - The stricter antenna deck as a make target
     - It had been made by hand at run time.
     - 3a0a615 to e57d145, eco-02

The review of the work order (findings V1 to V3 in
``doc/design_review.rst``) gave one test or run for each finding.

2.3 Release build
-----------------

The build ran on one machine, which replaced the one of release 2.1, with
the commands of run release-2.2. The whole runs of ``make signoff``
compared their figures with ``runs/signoff.csv``. Their verdicts and the
release runs are given in the following table.

============== ============================== ==============================
Configuration  Whole run (make signoff)       Release run
============== ============================== ==============================
rx_partition   PASS, 31 passed, record 16/16  PASS, 31 passed
rx_top         PASS, 32 passed, record 16/16  PASS, 32 passed
rx_top_eco2    PASS, 33 passed, record 17/17  PASS, 33 passed
============== ============================== ==============================

Every project check of ``make signoff`` passed: floorplan and scan targets,
the spare check on every final layout (8 spares used by the edits at the
ECO top), reset (RTL and final netlists, the patched copy's too), scan
shift through 8, 9 and 9 chains (14,791 scan flops at the ECO top, chain 3
one longer), grade, flat timing across the hierarchy in every mode and
corner, clock layers, interface rules (10, 12 and 12 runs), the partition's
memory accesses, pin order (0 differences, the ECO top's against release
2.1's too), the power breakdowns, the mask check (8 of 41 layers, no base
layer), the loop sweep (245 of 245) and the top's unit tests (11) on the
patched copy, and 61 of 61 bad inputs seen to fail.

2.4 Figures
-----------

The figures of release 2.2 against release 2.1 are given in the following
table, at the slow corner with the long-life grade unless stated, at
8.0 ns.

============================================ ================ ================
Figure                                       Release 2.1      Release 2.2
============================================ ================ ================
Top setup, hold (ns)                         +0.182, +0.086   +0.182, +0.086
Setup, hold through the changed pins (ns)    \-               +2.578, +0.214
Top power with its partitions (mW)           102.507          102.502
Top cells after synthesis (own logic)        16,959           16,911 patched
                                                              RTL, 16,959 in
                                                              the layout
Cells added, removed, moved, resized         \-               0, 0, 0, 0
Spare cells used at the top                  0 of 1,292       8 of 1,292
Nets rerouted                                \-               28
Masks that differ from release 2.1           \-               8 of 41 layers
Top wire length (um)                         2,217,790        2,218,850
Flat insertion, skew (ns)                    2.830, 0.526     2.830, 0.526
Result port from the clock pin, setup (ns)   +0.339           +0.339
Static drop, top                             0.40%            0.40%
Top symbol cycles                            46,289           46,289
Scan flops chained at the top                14,790           14,791
Top mutants caught, all and control          27/30, 17/20     27/30, 17/20
Bad inputs seen to fail                      46 of 46         61 of 61
============================================ ================ ================

The partition's figures are release 2.1's (section 3.4), since nothing of
the partition changes.

2.5 Worst paths
---------------

The ECO top's worst paths are release 2.1's. Its worst setup path is the
read of ``u_comb`` into ``u_combiner.stored_q[15]`` (+0.182 ns), limited by
the memory's access time and its offset. Its worst hold path is from
``u_profile.prof_ren`` into ``u_prof`` at the fast corner (+0.086 ns), a
memory's hold time. The worst path through a changed pin is the
``STATUS`` read of ``hold`` from ``u_ring_cdc.acc_addr[7]`` through the
address decode and ``spare_r00_or2_0`` into ``u_regs.acc_rdata[5]``
(+2.578 ns at the slow corner), limited by the decode's depth, and the
tightest hold through a changed pin is the scan path from
``u_regs.freeze`` into ``hold`` at the fast corner (+0.214 ns), where the
island's clock gate behind the control group's leaf clocks ``hold`` later
than ``freeze``.

2.6 Open items and weaknesses
-----------------------------

No sign-off item is open, and ``signoff/pending`` is empty. The weaknesses of release 2.1 (section 3.6) stay listed,
except that the spares are now used and the base layers compared. The
following are new or changed.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Figure and reason
     - Tracked in
   * - Clock wire load in the tree stage
     - The tree stage prices clock wires at Metal5's 0.086 fF/um against
       0.126 fF/um extracted, and the top memories' offsets are mended
       after routing by the ECO stage's re-balance. That works round the
       estimate. The tree stage is to take its clock wire parasitics from
       the extracted layout at the next base spin, since the base layers
       are frozen now.
     - design review, section 2
   * - Spare gate clocks
     - 13 of the top's 15 and 5 of the partition's 9 register islands sit
       behind a functional clock gate. A new register needs its group's
       gated clock or a free-running leaf with room, and near r00 none of
       the latter suited.
     - specification 5.3, run eco-02
   * - Neighbour nets rerouted
     - Two nets whose pins did not change (``net3866`` and ``net6528``)
       were rerouted on Metal4 and Metal5 far from the edits. Both are
       listed and timed, and their cause was not traced.
     - run eco-02
   * - Group of a used gate
     - The spare check takes the group that a new register joins from the
       make file (``r00`` on ``u_regs.u_control_gate.u_cell``), and checks
       that the named cell is a clock gate, not that the register belongs
       to that group. ``equiv`` and the bench cover the function.
     - ``flow/eco2.mk``
   * - Rule 5.1.8 in the bench
     - The bench requires the ``CONTROL`` writes around the hold sample to
       act in order. Only the interface rule check (``check-rules-eco2``)
       catches a sample one cycle off, and sign-off does not run it.
     - ``tb/rx_top_rules.sv`` in the patch
   * - Stricter antenna margin
     - The stricter deck finds no marker, but its worst cumulative ratio at
       Metal4 is 199.947 against 200, at a gate near (624.5, 1030.2) um of
       ``rx_partition``.
     - run eco-02

2.7 Not run
-----------

The kit's extra DRC rules were not run on release 2.2's GDS, whose base
layers and top metals equal release 2.1's (run drc-02-extra-rules for
release 2.1). The kit's filler scripts were not run, so no run shows the
block passing the density rules with fill in. The unit tests' hold cases
were seen to fail on broken copies by hand, not among the project's bad
inputs. The distance of each clock gate to its registers was not
measured. CI was timed on clean clones beside sign-off runs (2,055 s at 09bed33,
1,795 s at fa9e4d8), not on an idle machine, so its time against the
20-minute aim is not known.

3 Release 2.1
=============

3.1 Release
-----------

Release 2.1 is a base spin of release 2.0. It adds islands of spare cells
to both levels, so that a fault or a late change can be mended in the metal
and via layers alone (specification 5.3), and it brings the top memories'
clock offsets back into their planned ranges after routing. The RTL, model,
testbench, vectors, constraints and locked files are release 2.0's, and
nothing that the SoC sees at the pins changes: outlines, pins, pin order,
supply pins and macro places are release 2.0's (0 of 239 and 0 of 351 pins
differ).

Release 2.1 was built from commit 86822c2 on a clean checkout with an empty
build folder by one ``make signoff``, and the sign-off command then ran on
``rx_partition`` and ``rx_top`` with the release bars (run release-2.1).
Commit 86822c2 renews ``runs/signoff.csv`` from whole runs of the spare
layout with ``--record`` (finding U6). The tag ``v2.1`` marks the commit
that adds the records, and between 86822c2 and the tag only documents, run
records and pictures changed.

Release 2.0 stays buildable from its commit. A clean checkout of 472d7a7
builds it with ``make signoff`` and ``make release``, as section 4.3 gives,
and its views are in that commit.

The release is **signed off**. Both levels end ``SIGNOFF PASS`` in the
whole runs and in the release runs, and the project's own checks pass on
both levels.

3.2 Changes
-----------

The changes are listed below with the reason for each.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Commit, run
   * - Spare islands at both levels, inserted between global placement and
       legalization by query of the placed rows and logic (21 gate and 9
       register islands in the partition, 41 and 15 at the top)
     - A change after the base layers are released must be possible in
       metal alone. ECO 1 of release 1.2 added 21 cells into the fill.
     - 6bbcf02 to 59f74f1, spares-01
   * - Spare clock gates joined to the nearest net of the built tree, and
       each island placed where it overlaps the fewest legalized cells
     - As sinks of the tree builder the spare gates took the partition to
       24.731 mW against its goal of 24.5 mW.
     - f59d23b, spares-01
   * - Spare-aware counts in the scan shift, floorplan, flat timing and
       power breakdown checks, and the project's spare check in CI and in
       ``make signoff``
     - Findings U4 and U5: the checks counted every flop, and a straight
       distance passes an island across a macro.
     - 6add8a0 to 5d3a468
   * - Top memories' read clocks moved on the extracted wires in the ECO
       stage, and the final reports stop on a memory outside its range
     - The tree stage's estimate prices clock wire at 0.086 fF/um against
       0.126 extracted, which left ``u_comb`` and ``u_prof`` 0.35 ns ahead
       (finding U2).
     - e4be9b9 to 991d41c, clock-01
   * - Hand-off views and the record renewed
     - The layout of both levels changed (finding U6).
     - 7bb89f8, aea1786, 86822c2

The review of the plan (findings U1 to U6 in
``doc/design_review.rst``) gave one test or run for each finding.

3.3 Release build
-----------------

The build ran on one machine with the commands below. The whole runs of
``make signoff`` compared their figures with ``runs/signoff.csv``, which
whole runs of the same layout had written with ``--record``.

.. code-block:: text

   make signoff THREADS=12                                     2,223 s, exit 0
   make release THREADS=6
   signoff run signoff/rx_partition.toml --release -j 6        577 s, SIGNOFF PASS
   signoff run signoff/rx_top.toml --release -j 6              1,565 s, SIGNOFF PASS

The verdicts are given in the following table.

============== ============================== ==============================
Configuration  Whole run (make signoff)       Release run
============== ============================== ==============================
rx_partition   PASS, 31 passed                PASS, 31 passed
rx_top         PASS, 32 passed                PASS, 32 passed
============== ============================== ==============================

Every project check of ``make signoff`` passed: floorplan and scan targets
at both levels, the spare check on both final layouts, reset (no unknown
control output, RTL and final netlists), scan shift through 8 and 9 chains
on the final netlists with the spare flops apart, grade, flat timing across
the hierarchy in every mode and corner, clock layers, interface rules (10
and 12 runs), the partition's memory accesses, the crossing runs at 8.0 and
7.97 ns (24 runs, every crossing at its bar), pin order (239 and 351 pins,
0 differences), the power breakdowns and 46 of 46 bad inputs seen to fail.
The build's final DEF files equal those of the working build that wrote the
record, and its hand-off views equal the committed ones byte for byte. CI
(``make ci``) passed on a clean clone of commit 5c0d3ce, which changes only
run records and pictures against 86822c2, in 1,256 s on 15 cores beside the
release runs and the kit's extra DRC runs.

3.4 Figures
-----------

The figures of release 2.1 against release 2.0 are given in the following
table. Timing is at the slow corner with the long-life grade unless stated,
at 8.0 ns. Spare cells are counted apart, and the cell counts after
synthesis are the function's alone.

============================================ ================ ================
Figure                                       Release 2.0      Release 2.1
============================================ ================ ================
Partition setup, hold (ns)                   +0.094, +0.106   +0.109, +0.089
Top setup, hold (ns)                         +0.234, +0.112   +0.182, +0.086
Partition power on the workload (mW)         24.445           24.377
Top power with its partitions (mW)           102.970          102.507
Partition cells after synthesis              17,673           17,673
Top cells after synthesis (own logic)        16,901           16,959
Partition cells placed, without spares       22,023           21,899
Top cells placed, without spares             25,079           25,107
Spare cells, partition and top               \-               696, 1,292
Cells of both levels                         85,116           85,136
Partition cell area, with spares (um2)       366,982          373,761
Partition spare area (um2)                   \-               8,018
Top cell area, with spares (um2)             449,311          463,752
Top spare area (um2)                         \-               14,669
Partition utilization, with and without      54.4%            54.9%, 54.4%
spares (floorplan check)
Partition wire length (um)                   1,164,046        1,167,962
Top wire length (um)                         2,215,593        2,217,790
Flat insertion, skew (ns)                    3.021, 0.629     2.830, 0.526
Result port from the clock pin, setup (ns)   +0.117           +0.339
Static drop, partition and top               0.02%, 0.37%     0.02%, 0.40%
Partition pass and symbol cycles             2,907, 46,437    2,907, 46,437
Top symbol cycles                            46,289           46,289
Partition mutants caught, all and control    27/30, 18/20     27/30, 18/20
Top mutants caught, all and control          27/30, 17/20     27/30, 17/20
============================================ ================ ================

The top's own logic after synthesis grew by 58 cells with no change of its
RTL, because synthesis reads the partition's new timing view. The memories'
offsets and the skew are given in the following table, from the flow's
routed timing and the flat check.

================================================ ================ ================
Figure                                           Release 2.0      Release 2.1
================================================ ================ ================
``u_comb`` port A ahead of its read registers    0.354 ns         0.273 ns
(flow, routed; plan 0.25 to 0.32)
``u_prof`` ahead of its read registers (flow,    0.357 ns         0.201 ns
routed; plan 0.15 to 0.30)
Earliest sink of the die (flat)                  ``u_prof``,      ``u_part3``'s
                                                 2.391 ns         ``u_work0``,
                                                                  2.304 ns
Skew across the hierarchy (flat)                 0.629 ns         0.526 ns
Read setup ``u_comb``, ``u_prof`` (flow)         +0.241, +0.471   +0.199, +0.397
Fast hold into ``u_comb``, ``u_prof`` (flow)     +0.122, +0.099   +0.119, +0.085
================================================ ================ ================

3.5 Worst paths
---------------

The partition's worst setup path is the resampler multiply from
``u_farrow.mu_q[5][11]`` into ``u_farrow.high_q[1][1][28]`` (+0.109 ns),
limited by the fan-out of ``mu_q``. Its worst hold path is from
``u_sample_buffer.addr1_q[0]`` into ``u_sbuf1`` at the fast corner
(+0.089 ns), limited by the memory's hold time, which hold repair keeps at
its 0.1 ns margin in the flow's own timing. The top's worst setup path is
the read of ``u_comb`` into ``u_combiner.stored_q[15]`` (+0.182 ns),
limited by the memory's access time of 7.43 ns and its offset, which the
ECO stage now holds at 0.273 ns instead of 0.354 ns. Its worst hold path
is from ``u_profile.prof_ren`` into ``u_prof`` at the fast corner
(+0.086 ns), a memory's hold time, which the later memory clock takes
from as finding U2 expected. The project's flat check, which times the
ports from the ``clk`` pin, gives +0.078 ns from ``res_ready`` into the
result queue at the slow corner.

3.6 Open items and weaknesses
-----------------------------

No sign-off item is open, and ``signoff/pending`` is empty. The weaknesses
of release 2.0 (section 4.6) stay listed, except the skew of 0.629 ns,
which is now 0.526 ns. The following are new or changed.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Figure and reason
     - Tracked in
   * - Thin margins at 8.0 ns
     - The partition's power is 0.123 mW under its goal and its hold
       +0.089 ns. At the top, hold into ``u_prof`` is +0.086 ns and the
       flat check's ``res_ready`` input +0.078 ns from the ``clk`` pin.
     - runs spares-01 and release-2.1
   * - Spares not yet used
     - No change in metal has used the spares, so the procedure of
       specification 5.3 and the ``[frozen]`` comparison of the base layers
       have not been run. A spare flop taken into a group is outside scan
       until it is joined to a chain.
     - specification 5.3
   * - Internal commands in the memory clock ECO
     - The ECO stage reads and sets the estimator's clock wire values
       through the placer's internal Tcl commands, which a later version of
       the router may rename.
     - ``flow/top/eco.tcl``

3.7 Not run
-----------

No change in metal has used the spares, so the procedure of specification
5.3 and the frozen comparison of the base layers were not run. The
distance of each clock gate to its registers was not measured. The Doppler
loop's sweep of 690 runs with 15 seeds was not run again, because the RTL
is release 2.0's (CI runs the 230-run sweep). The crossing runs at 7.97 ns
ran on the RTL only. The stricter antenna deck was not run on release
2.1's GDS. The kit's extra DRC rules were run by hand on each level's
release GDS (run drc-02-extra-rules), not by ``make signoff``. The kit's
filler scripts were not run, so no run shows the block passing the density
rules with fill in.

4 Release 2.0
=============

4.1 Release
-----------

Release 2.0 closes both levels at 125 MHz, ``clk`` at 8.0 ns at the slow
corner, 1.08 V and 125 C with the aging derate and 5% OCV, with hold met at
the fast corner as well. The function is that of release 1.2, with the
reliability class of its ECO now in the RTL and the model instead of a
patch, so ``rx_top`` is again the hand-off top, and its views are in
``views/rx_top/``. Outlines, pins and their order, macros, shift mode, the
ring clock, the port delays and the uncertainties are release 1.2's, so the
block drops into release 1.2's SoC floorplan, and a layout closed at 8.0 ns
also serves a 120 MHz integration.

Release 2.0 was built from commit 472d7a7 on a clean checkout with an empty
build folder by one ``make signoff``, and the sign-off command then ran on
``rx_partition`` and ``rx_top`` with the release bars (run release-2.0).
The tag ``v2.0`` marks the commit that adds the records, and between
472d7a7 and the tag only documents, run records and pictures changed.
After the tag, commit 15f40f3 gave the kit's extra DRC deck a thread
setting, which no design, constraint or flow file reads, and the same build
repeated on a replaced machine from that commit gave every recorded figure
again (run release-2.0, section 7).

Release 1.2 stays buildable from its own commit. A clean checkout of
0108497, checked against the locked files of release 1.2, builds it with
``make signoff`` and ``make release``, as section 5.3 gives. Its ECO
patches, script, configuration and views are in that commit, and they left
the main line with release 2.0.

The release is **signed off**. Both levels end ``SIGNOFF PASS`` in the
whole runs and in the release runs, and the project's own checks pass on
both levels.

4.2 Changes
-----------

The changes are listed below with the reason for each.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Commit, run
   * - ECO 1 in the RTL, model and vector generator: the class in bits 9:7
       of the beat and of ``LAST_LOW``; ``eco/``, the ECO script and
       configuration and the ECO top's views left the main line
     - The class is part of the function from release 2.0 on, and the
       locked bench and vectors of release 1.2 check it.
     - b1d96a1
   * - Butterfly: the six partial products of the twiddle multiply
       registered, and each output's sum of them, its base and its rounding
       constant formed by carry-save adders in the stage that follows;
       stage decode registered
     - The twiddle multiply missed 8.0 ns by 0.114 ns. The pipeline keeps
       release 1.2's depth, because a register stage of its own moved the
       combined memory's writes out of the locked bench's reset window.
     - f1ecff4, 101a49e, rtl-01
   * - Last repair on extracted wires keeps 0.15 ns of setup in the
       partition
     - Sign-off's extraction reads about 0.09 ns below the flow's, which
       took the resampler multiply to -0.004 ns at sign-off.
     - 0bd1254, rtl-01
   * - Partition pins replayed from release 1.2's abstract
       (``flow/partition/pin_places.txt``)
     - The pin placer moved the pins with the new RTL, and with them the
       top's sample pins, which the SoC floorplan fixes.
     - 857a3c9
   * - Memory read registers at their data pins, and each memory's read
       clock planned between a least and a most offset ahead of its read
       registers (specification 4.1)
     - The reads take 7.2 to 7.43 ns of the 8.0 ns period, and the
       memories are the die's earliest sinks, so every offset counts
       against the 0.7 ns skew (finding T2).
     - e862a0c, c817edd
   * - Result registers as two-drive flops behind ``sg13g2_buf_8`` port
       buffers
     - The result port missed by 0.016 ns from the ``clk`` pin at 8.0 ns
       (finding T1).
     - c817edd
   * - Sample nets kept out of hold repair, and trunk diodes held before
       legalizing
     - Hold buffers in the 10 um north margin overflowed global routing,
       and a diode moved a row shorted the drawn H to VSS.
     - c817edd
   * - Partition control trees with ``sg13g2_buf_4`` leaves
     - A ``buf_2`` leaf drove two clock gates' scan enables at 0.85 ns
       against the 0.8 ns slew limit.
     - f51b073
   * - Sample buffers' own clock nets named apart from their buffers
     - A SPEF node of a net named like an instance was read as that
       instance's pin, so sign-off found partial parasitics and every
       netlist check stopped.
     - 8d47bbc
   * - Control tree builder's convergence guard
     - A plan that did not converge ran without end (finding of run
       trees-01).
     - 44a9e4c
   * - Crossing runs at 7.97 ns with phase coverage (``make
       check-crossing``), timing plan (``make timing-plan``) and the kit's
       extra DRC rules (``make extra-drc``)
     - Findings T3 and T2, and the release's DRC record.
     - 0891590, 1125549, 44a9e4c
   * - Power goals 24.5 and 108.3 mW
     - Release 1.1's goals scaled by 125/120.
     - ea2520f

The review of the plan (findings T1 to T3 in ``doc/design_review.rst``)
gave one test or run for each finding.

4.3 Release build
-----------------

The build ran on one machine with the commands below. The whole runs of
``make signoff`` compared their figures with ``runs/signoff.csv``, which
whole runs of the same layout had written with ``--record``.

.. code-block:: text

   make signoff THREADS=12                                     2,259 s, exit 0
   make release THREADS=6
   signoff run signoff/rx_partition.toml --release -j 6        565 s, SIGNOFF PASS
   signoff run signoff/rx_top.toml --release -j 6              1,458 s, SIGNOFF PASS

The verdicts are given in the following table.

============== ============================== ==============================
Configuration  Whole run (make signoff)       Release run
============== ============================== ==============================
rx_partition   PASS, 31 passed                PASS, 31 passed
rx_top         PASS, 32 passed                PASS, 32 passed
============== ============================== ==============================

Every project check of ``make signoff`` passed: floorplan and scan targets
at both levels, reset (no unknown control output, RTL and final netlists),
scan shift through 8 and 9 chains on the final netlists, grade, flat timing
across the hierarchy in every mode and corner, clock layers, interface rules
(10 and 12 runs), the partition's memory accesses, the crossing runs at 8.0
and 7.97 ns (24 runs, every crossing at its bar), pin order (239 and 351
pins, 0 differences), the power breakdowns and 36 of 36 bad inputs seen to
fail. CI (``make ci``) passed on a clean clone of commit cb5b5bd, which
changes only documents against 472d7a7, in 1,132 s on 9 cores beside the
release runs.

4.4 Figures
-----------

The figures of release 2.0 against release 1.2 are given in the following
table. Timing is at the slow corner with the long-life grade unless stated,
at 8.333 ns for release 1.2 and 8.0 ns for release 2.0. Release 1.2's top
figures are those of its ECO top.

============================================ ================ ================
Figure                                       Release 1.2      Release 2.0
============================================ ================ ================
Partition setup, hold (ns)                   +0.221, +0.088   +0.094, +0.106
Top setup, hold (ns)                         +0.392, +0.091   +0.234, +0.112
Partition power on the workload (mW)         22.457           24.445
Top power with its partitions (mW)           94.555           102.970
Partition cells after synthesis              17,145           17,673
Top cells after synthesis (own logic)        16,860 (patched) 16,901
Partition cells placed                       21,452           22,023
Top cells placed                             25,336           25,079
Cells of both levels                         83,180           85,116
Partition cell area (um2)                    353,775          366,982
Top cell area (um2)                          449,908          449,311
Partition wire length (um)                   1,127,440        1,164,046
Top wire length (um)                         2,221,870        2,215,593
Flat insertion, skew (ns)                    2.965, 0.527     3.021, 0.629
Skew inside the partition (ns)               0.50             0.53
Result port from the clock pin, setup (ns)   +0.317           +0.117
Static drop, partition and top               0.02%, 0.37%     0.02%, 0.37%
Partition pass and symbol cycles             2,907, 46,437    2,907, 46,437
Top symbol cycles                            46,289           46,289
Partition mutants caught, all and control    27/30, 18/20     27/30, 18/20
Top mutants caught, all and control          27/30, 17/20     27/30, 17/20
Partition coverage, lines and branches       99.42%, 99.15%   99.42%, 99.15%
Top coverage, lines and branches             99.32%, 97.83%   99.33%, 97.83%
============================================ ================ ================

The endpoints below +0.3 ns at 8.0 ns are given by class in the following
table, for release 1.2's layout timed at 8.0 ns (run timing-01-plan) and for
release 2.0's sign-off timing, or its flow's routed timing where marked,
which reads about 0.06 ns above sign-off's.

===================================== ======================== ========================
Class (slow corner, ``func``)         Release 1.2 at 8.0 ns    Release 2.0
===================================== ======================== ========================
Butterfly twiddle multiply            13, -0.114 ns            worst path, +0.094 ns
Butterfly sum and scaling             7, -0.004 ns             +0.201 ns (flow)
Sample buffer reads                   107, +0.004 ns           +0.271 ns (flow)
Resampler multiply                    14, +0.010 ns            +0.270 ns (flow)
Top memory reads                      63, +0.057 ns            worst path, +0.234 ns
Result port from the clock pin        2 of 65, -0.016 ns       +0.117 ns
===================================== ======================== ========================

4.5 Worst paths
---------------

The partition's worst setup path is the twiddle multiply's partial product
from ``u_fft.u_butterfly.w_difference[3]`` into ``difference_low[23]``
(+0.094 ns), a 16 by 9 bit product in one cycle. In the flow's own routed
timing it reads +0.158 ns, the butterfly sum +0.201 ns and the resampler
multiply +0.270 ns. The partition's worst hold path is from
``u_sample_buffer.addr0_q[7]`` into ``u_sbuf0`` at the fast corner
(+0.106 ns), limited by the memory's hold time, which the hold repair keeps
at its 0.1 ns margin. The top's worst setup path is the read of ``u_comb``
into ``u_combiner.stored_q[0]`` (+0.234 ns), limited by the memory's access
time of 7.43 ns and its planned clock offset, and its worst hold path is
from ``u_profile.prof_din[23]`` into ``u_prof`` at the fast corner
(+0.112 ns), also a memory's hold time.

4.6 Open items and weaknesses
-----------------------------

No sign-off item is open, and ``signoff/pending`` is empty. The weaknesses
of release 1.2 (section 6.6) stay listed, except the control tree
builder's missing guard, which release 2.0 adds, and the frozen top's
bench, which is the project's bench again. The following are new.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Figure and reason
     - Tracked in
   * - Thin margins at 8.0 ns
     - The partition's power is 0.055 mW under its goal, the result port
       0.117 ns over its budget from the ``clk`` pin, and the skew across
       the hierarchy 0.071 ns under its limit. Each small change of the
       tree moved these by several hundredths.
     - specification 4.2, runs rtl-01 and release-2.0
   * - Resampler multiply at its RTL
     - The resampler multiply was closed by the flow's last repair, not at
       its cause, the fan-out of ``mu_q``, because a copy for each row adds
       48 registers to a partition within 0.06 mW of its power goal.
     - run rtl-01
   * - Sample nets out of hold repair
     - The sample nets are kept out of the flow's hold repair in the north
       margin, so their hold rests on the budget alone (+0.05 ns in the
       flow after global routing).
     - flow/top/load.tcl
   * - Kit's extra DRC rules
     - The deck with its extra rules gives 4,124 markers on the partition's
       GDS and 4,818 on the top's, all for want of fill or off-grid pins
       inside the kit's SRAM macros. None comes from the layout, and the
       292 extra rules give none. The stricter antenna deck gives none on
       the top's GDS.
     - run drc-01-extra-rules

4.7 Not run
-----------

The distance of each clock gate to its registers was not measured. The
Doppler loop's sweep of 690 runs with 15 seeds was not run again, because
no loop register moved (the loop's unit test gives 12 cycles, and CI runs
the 230-run sweep). The kit's extra rules and the stricter antenna deck
were run by hand (run drc-01-extra-rules), not by ``make signoff``; the
top's ran on the GDS that commit 15f40f3 rebuilt on a replaced machine,
whose hand-off views equal the release's byte for byte. The kit's filler
scripts were not run, so no run shows the block passing the density rules
with fill in.

5 Release 1.2
=============

5.1 Release
-----------

Release 1.2 gives the result beat a reliability class. Bits 9:7 of
``res_data`` and of ``LAST_LOW``, zero in release 1.1, carry
min(Q(4) >> 7, 7), the concentration of hypothesis 4 in steps of 128
(specification 3.8). The change is an ECO on release 1.1's routed top. The
frozen RTL and scripts rebuild release 1.1's partitions and top exactly, the
patches in ``eco/rx_top_eco1/`` give the changed RTL, model, bench and
vectors in a copy, and ``flow/eco/rx_top_eco1.tcl`` adds 21 cells into the
fill of the routed top and routes 53 nets again. The ECO top has its own
sign-off configuration (``signoff/rx_top_eco1.toml``), with the top's
limits, a ``[frozen]`` table that starts from release 1.1's final top, and
goals on the cells added, moved and removed.

The hand-off top of release 1.2 is the ECO top. Its views are in
``views/rx_top_eco1/`` and keep the names of ``rx_top``. The partition and
its views are those of release 1.1. Release 1.2 was built from commit
0108497 on a clean checkout with an empty build folder by one ``make
signoff``, and the sign-off command then ran on ``rx_partition``,
``rx_top`` and ``rx_top_eco1`` with the release bars (run release-1.2).
The tag ``v1.2`` marks the commit that adds the records. Between 0108497
and the tag only documents, run records and pictures changed. The ECO's
patches, script, configuration and views named below are in commit 0108497
and left the main line with release 2.0. Release 1.1
stays buildable from its own commit, and the release build of 1.2 rebuilt
its partition and top from the frozen scripts with release 1.1's figures
(record 16 of 16 at each level).

The release is **signed off**. All three configurations end ``SIGNOFF
PASS`` in the whole runs and in the release runs, and the project's own
checks pass on both levels and on the ECO top.

5.2 Changes
-----------

The changes are listed below with the reason for each.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Commit, run
   * - Class in bits 9:7 of the beat and of ``LAST_LOW`` (specification
       3.8, interface 1 and rule 5.1.7), written ahead of the model and RTL
     - The window sum scales with the received level, so the decoder cannot
       judge a decision from it.
     - 74e5213, 268780f
   * - RTL, model, bench and vector patches in ``eco/rx_top_eco1/``,
       applied to a copy by ``make eco-source``
     - The frozen sources must rebuild release 1.1.
     - 7a2c04e, eco-01
   * - ECO script on the routed top: three class gates, fifteen selects in
       front of the existing registers of bits 9:7 and three buffers, placed
       in fill, 53 nets routed again
     - Release 1.1 is routed and signed off. Its registers of bits 9:7
       already exist, so no register, clock, reset or chain changes.
     - f998247, eco-01
   * - Sign-off configuration of the ECO top, with the ``[frozen]`` table
       and goals, and its hand-off views
     - The ECO is signed off on its own.
     - d04eee4, eco-01
   * - Own checks on the ECO top (``make checks-eco``), and scan shift and
       reset simulation on each level's final netlist
     - The final netlists, not the placed or synthesized ones, are what the
       GDS holds.
     - e056f43, 7bec76b
   * - Memory access count of the partition workload as a project check
       (``make check-memory-access``)
     - Run power-02-gating rested its claim on a script outside the
       project.
     - 7bec76b
   * - CI runs the frozen top's bench alone and the ECO's function checks
       and early sign-off
     - The frozen top's coverage and mutants cannot change, and CI keeps
       its 20 minutes (finding E4).
     - f998247

The review of the plan (findings E1 to E5 in
``doc/design_review.rst``) gave one test or run for each finding.

5.3 Release build
-----------------

The build ran on one machine with the commands below. The whole runs of
``make signoff`` compared their figures with ``runs/signoff.csv``, which
whole runs of the same commit had written with ``--record``.

.. code-block:: text

   make signoff THREADS=12                                     3,475 s, exit 0
   make release THREADS=6
   signoff run signoff/rx_partition.toml --release -j 7        523 s, SIGNOFF PASS
   signoff run signoff/rx_top.toml --release -j 7              1,290 s, SIGNOFF PASS
   signoff run signoff/rx_top_eco1.toml --release -j 7         1,305 s, SIGNOFF PASS

The verdicts are given in the following table.

============== ============================== ==============================
Configuration  Whole run (make signoff)       Release run
============== ============================== ==============================
rx_partition   PASS, 31 passed                PASS, 31 passed
rx_top         PASS, 32 passed                PASS, 32 passed
rx_top_eco1    PASS, 33 passed                PASS, 33 passed
============== ============================== ==============================

Every project check of ``make signoff`` passed: floorplan and scan targets
at both levels and on the ECO top, reset (no unknown control output, RTL
and final netlists, the ECO's patched RTL and netlist included), scan shift
through 8 and 9 chains on the final netlists (the ECO top's chains at
release 1.1's lengths), grade, flat timing across the hierarchy in every
mode and corner for both tops, clock layers, interface rules (10 and 12
runs, and 12 on the patched copy), the partition's memory accesses, pin
order (239 and 351 pins, 0 differences, also on the ECO top), the power
breakdowns, the ECO plan and 29 of 29 bad inputs seen to fail. CI
(``make ci``) passed on a clean clone of commit 268780f in 1,117 s on 7
cores, with the ECO copy's coverage and mutants and the frozen top's bench
alone (finding E4).

5.4 Figures
-----------

The figures of release 1.2 against release 1.1 are given in the following
table. Timing is at the slow corner with the long-life grade unless stated.
The partition and the frozen top are built again exactly, so their figures
equal release 1.1's.

============================================ ================ ================
Figure                                       Release 1.1      Release 1.2
============================================ ================ ================
Top power with its partitions (mW)           94.560           94.555
Top power of its own logic (mW)              4.734            4.729
Partition power on the workload (mW)         22.457           22.457
Top setup, hold (ns)                         +0.392, +0.091   +0.392, +0.091
Partition setup, hold (ns)                   +0.221, +0.088   +0.221, +0.088
Setup, hold into the 15 changed registers    \-               +1.262, +0.240
Top cells placed                             25,315           25,336
Top cells after synthesis (own logic)        16,733           16,860 (patched)
ECO cells added, moved, removed              \-               21, 0, 0
Nets rerouted by the ECO                     \-               53
Fill cells removed, added by the ECO         \-               42, 8
Top cell area (um2)                          449,576          449,908
Top wire length (um)                         2,216,100        2,221,870
Cells of both levels                         83,109           83,180
Flat insertion, skew (ns)                    2.965, 0.527     2.965, 0.527
Result port from the clock pin, setup (ns)   +0.321           +0.317
Static drop, top                             0.37%            0.37%
Top mutants caught, all and control          26/30, 17/20     27/30, 17/20
Top coverage, lines and branches             99.32%, 97.70%   99.32%, 97.83%
Scan chains and flops at the top             9, 14,590        9, 14,590
Top symbol cycles                            46,289           46,289
============================================ ================ ================

The top mutants and coverage of release 1.2 are those of the ECO's patched
copy and its bench. The frozen top's coverage and mutants are those of
release 1.1, because its RTL, bench and vectors are locked.

5.5 Worst paths
---------------

The ECO changed neither worst path of the top. The worst setup path is the
read of ``u_comb`` into ``u_combiner.stored_q[29]`` (+0.392 ns at the slow
corner), limited by the memory's access time of 7.39 ns. The worst hold path
is ``u_profile.prof_men`` into ``u_prof.u_mem`` (+0.091 ns at the fast
corner), limited by the memory's hold time of 0.22 ns. Into the fifteen
changed registers the worst setup path starts at ``res_ready`` and runs
through the keep select (+1.262 ns), and the worst hold path is the shift
from entry 3 into entry 2 at the fast corner (+0.240 ns), from the ECO
script's report on extracted wires. The partition's worst paths are those
of release 1.1 (section 7.5).

5.6 Open items and weaknesses
-----------------------------

No sign-off item is open, and ``signoff/pending`` is empty. The weaknesses
of release 1.1 (section 6.6) stay listed, except the top's mutant survivor
on ``DROPPED`` bit 8, whose cause is now known (``design_review.rst`` 2) and
which the ECO's patched bench catches. The following are new.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Figure and reason
     - Tracked in
   * - Class logic outside the mutant draw
     - The patched copy's default draw puts no mutant in the class logic.
       The bench's full compare of every beat and ``LAST_LOW`` read fails
       on RTL without the class, on two swapped class bits and on a
       ``LAST_LOW`` that skips a lost beat.
     - runs/eco-01-reliability-class.rst
   * - Class above the power stage's clip
     - The class falls as the level rises past the clip, and no field marks
       a clipped symbol (finding E5).
     - specification 3.8
   * - Frozen top's bench
     - The bench of the frozen top stays locked, so the read of ``DROPPED``
       that catches its survivor is only in the ECO's patched bench.
     - ``design_review.rst`` 2
   * - Control tree builder
     - The missing convergence guard needs a change to a locked script and
       waits for a later release.
     - runs/trees-01-control-nets.rst

5.7 Not run
-----------

As in release 1.1, the kit's extra DRC rules and density were not run, and
the distance of each clock gate to its registers was not measured. The
stricter antenna deck was not run on the ECO top's GDS.

6 Release 1.1
=============

6.1 Release
-----------

Release 1.1 takes power out of the block on its workload and takes out the
buffer chains that timing repair had built on the reset and scan enable
nets. Its function, ports, registers, results and cycle counts are those of
release 1.0, and so is every target that release 1.0 met, at every mode and
corner. It was built from commit 14493df, on a clean checkout with an empty
build folder, by one ``make signoff``, and the sign-off command was then run
at both levels with the release bars (run release-1.1). The tag ``v1.1``
marks the commit that adds the records. Between 14493df and the tag only
the mutant proofs of CI (``make prove-mutants``), documents and run records
changed. Release 1.0 stays buildable from its own commit: a clean
checkout of its tag was built again with one ``make signoff`` for run
power-01-baseline and gave release 1.0's verdicts and figures.

The release is **signed off**. Both levels end ``SIGNOFF PASS`` in the whole
runs and in the release runs, and the project's own checks pass.

6.2 Changes
-----------

The changes are listed below with the reason for each.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Commit, run
   * - Rule for gated register groups and memory enables (specification
       4.6), written ahead of the RTL
     - Each gated group must hold the values of its free-running form at
       every edge, from reset on.
     - ae03150
   * - Partition: 18 clock gates over 886 flops, on their own load
       conditions or on a change of their input
     - 977 free-running flops changed in fewer than 10% of cycles and took
       4.45 mW.
     - 2c94854, power-01-baseline, power-02-gating
   * - Top: 26 clock gates over about 1,300 flops, and one read of word 0
       of ``u_comb`` at the end of the A pass instead of a read in every
       idle cycle before the B pass
     - 1,562 free-running flops changed in fewer than 1% of cycles and took
       6.96 mW. The combiner's memory took 0.78 mW.
     - 5a0e8a4, power-01-baseline, power-02-gating
   * - Reset and scan enable built as planned buffer trees at both levels,
       held against repair, with a report of each stage's repair buffers
     - Placement and repair had built chains of up to 28 buffers in the
       partition and 48 at the top.
     - ab1c861, 47514c2, trees-01-control-nets
   * - Partition global route keeps 0.2 of Metal3 instead of 0.3, and
       reroutes in full after an incremental pass that overflows
     - The port words' change detectors crowd the south edge by the pins.
     - b3a72d8
   * - Planned partition outline removed from the top flow
     - The outline no longer matched the routed partition and shorted the
       clock trunks at detailed routing.
     - 7ba4451
   * - Workload power by unit and class (``make power-report``), power goals
       of 23.5 mW and 104.0 mW in the sign-off configurations
     - The record of each step needs the breakdown.
     - 4334fef, cc83471
   * - Integration notes on metal fill and density
     - Neither level carries fill.
     - 5ad7ee1

The review of this work (findings P1 to P5 in ``doc/design_review.rst``)
gave one test or run for each finding. P1 has a new case in the ring's unit
test, P2 and P3 the top's unit tests and bench runs, and P4 and P5 the
sign-off of the routed levels.

6.3 Release build
-----------------

The build ran on one machine with the commands below. The whole runs of
``make signoff`` compared their figures with ``runs/signoff.csv``, which
whole runs of the same commit had written with ``--record`` (record check,
16 of 16 figures at each level).

.. code-block:: text

   make signoff THREADS=12                                     1,922 s, exit 0
   signoff run signoff/rx_partition.toml --release -j 7        474 s, SIGNOFF PASS
   signoff run signoff/rx_top.toml --release -j 7              1,248 s, SIGNOFF PASS

The verdicts are given in the following table.

============== ============================== ==============================
Level          Whole run (make signoff)       Release run
============== ============================== ==============================
rx_partition   PASS, 31 passed                PASS, 31 passed
rx_top         PASS, 32 passed                PASS, 32 passed
============== ============================== ==============================

Every project check of ``make signoff`` passed: floorplan and scan targets
at both levels, reset (no unknown control output), scan shift through 8 and
9 chains, grade, flat timing across the hierarchy in every mode and corner,
clock layers, interface rules (10 and 12 runs), pin order (239 and 351
pins, 0 differences), the power breakdown and 25 of 25 bad inputs seen to
fail. CI (``make ci``) passed on a clean clone of commit e2c78dc in 1,092 s
on 8 cores.

6.4 Figures
-----------

The figures of both releases are given in the following table. Timing is at
the slow corner with the long-life grade unless stated. Release 1.0's come
from run release-1.0, and its buffer counts from trees-01-control-nets.

============================================ ================ ================
Figure                                       Release 1.0      Release 1.1
============================================ ================ ================
Partition power on the workload (mW)         26.334           22.457
Top power with its partitions (mW)           118.354          94.560
Top power of its own logic (mW)              13.017           4.734
Partition setup, hold (ns)                   +0.328, +0.084   +0.221, +0.088
Top setup, hold (ns)                         +0.262, +0.097   +0.392, +0.091
Partition cells after synthesis              17,357           17,145
Top cells after synthesis (own logic)        17,048           16,733
Partition placed cells                       21,903           21,452
Top placed cells                             27,440           25,315
Partition cell area (um2)                    353,305          353,775
Top cell area (um2)                          453,038          449,576
Cells of both levels                         83,797           83,109
Partition buffers and inverters              5,431            5,119
Top buffers and inverters                    10,771           8,837
Partition rst_n, buffers and depth           591, 28          438, 6
Partition scan_en, buffers and depth         568, 20          445, 6
Top core reset, buffers and depth            1,009, 42        538, 8
Top scan_en, buffers and depth               1,224, 48        556, 7
Partition flops gated                        1,156 of 2,747   2,042 of 2,749
Top flops gated                              1,883 of 3,591   3,186 of 3,594
Clock gates, partition and top               8, 15            26, 41
Static IR drop, partition and top (%)        0.02, 0.36       0.02, 0.37
Clock insertion, flat, to flops (ns)         2.969            2.965
Clock skew, flat (ns)                        0.446            0.527
Result port from the clock pin, setup (ns)   +0.504           +0.321
Line and branch coverage, partition (%)      99.4, 99.1       99.4, 99.2
Line and branch coverage, top (%)            99.3, 97.6       99.3, 97.7
Mutants, partition, all and control          25/30, 19/20     27/30, 18/20
Mutants, top, all and control                28/30, 17/20     26/30, 17/20
Pass and symbol cycles                       2,907, 46,437    2,907, 46,437
Top symbol cycles                            46,289           46,289
DRC, LVS and router violations               0                0
============================================ ================ ================

The power of each level by class, before and after, is given in run
power-02-gating. Both benches hold ``smp_data`` between beats, which the
interface does not promise, so the partition's saving on its sample path
(192 flops) may be up to about 0.9 mW smaller in the SoC.

6.5 Worst paths
---------------

The worst setup path of each level at the slow corner and the worst hold
path at the fast corner, from the sign-off timing of the release build, are
given below.

================ ========= =========== ======================================================
Level, check     Corner    Slack (ns)  Path
================ ========= =========== ======================================================
Partition setup  slow      +0.221      ``u_fft.u_butterfly.b_i[1]`` to ``low_q[24]``: the
                                       butterfly's twiddle multiply, one cycle under the
                                       aging derate (8.74 ns arrival, 0.34 ns setup)
Partition hold   fast      +0.088      ``u_fft.wk0_men`` to ``u_work0`` (A_MEN): the
                                       memory's 0.18 ns hold against its early leaf
Top setup        slow      +0.392      ``u_comb`` read to ``u_combiner.stored_q[29]``: the
                                       512-word memory's clock to output at the slow corner
Top hold         fast      +0.091      ``u_profile.prof_men`` to ``u_prof`` (A_MEN): the
                                       memory's 0.22 ns hold
================ ========= =========== ======================================================

The partition's multiply is what would be tried next for setup: a register
between the partial products and the sum would give it a cycle of its own
at the cost of about one cycle in each of the nine stages, which the pass's
margin of 93 cycles can carry. The two hold paths end at a memory's enable,
which the hold repair meets with delay cells against the memory's own
leaf. At release 1.0 the partition's worst setup path was the reset's
recovery through 29 repair buffers (+0.328 ns), and the top's the profile
memory's read into ``u_profile.readback_data`` (+0.262 ns). The reset's
recovery is now +2.1 ns.

6.6 Open items and weaknesses
-----------------------------

No sign-off item is open, and ``signoff/pending`` is empty. The weaknesses
below stay listed.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Figure and reason
     - Tracked in
   * - Doppler loop findings R21, R22, R26
     - Each fix tried on the model broke a run of the sweep or lost runs
       (run loop-02). The loop's rule did not change in this release.
     - ``design_review.rst``
   * - Decision slip during pull-in
     - Decisions after pull-in carry a constant offset, which no receiver
       removes without a known preamble.
     - ``design_review.rst``
   * - Held ring word without reset
     - The 41 flops of the held word are undefined after a random start
       until the first update.
     - ``design_review.rst``
   * - Top logic size
     - 16,733 cells against the planned 11,000, under the ceiling of 22,000.
     - ``design_review.rst``
   * - Mutant survivors of the new draw
     - Partition 27 of 30 and 18 of 20, top 26 of 30 and 17 of 20, both over
       their bars. The top's survivor of bit 8 of ``u_regs.dropped_q``
       inverted is new and was not analysed, because the bench is locked.
     - ``design_review.rst``
   * - Bench activity of the sample path
     - The power figure rests on a bench that holds ``smp_data`` between
       beats.
     - ``design_review.rst``
   * - Skew inside the partition
     - 0.50 ns with memories against the budget of 0.45 ns of specification
       4.2, inside the limit of 0.7 ns across the hierarchy.
     - ``design_review.rst``
   * - Gate placement
     - The clock gates were placed by the placer beside their registers.
       Their distance to their registers was not measured, and only the
       clock tree's power (partition 3.04 to 2.31 mW, top 3.87 to 2.07 mW)
       shows that idle branches stop.
     - runs/power-02-gating.rst

6.7 Not run
-----------

The kit's extra DRC rules were not run, because the sign-off command leaves
them out of a design of over 10,000 cells, and density was not checked at
either level (integration notes 7.3). The stricter copy of the kit's
antenna deck was run once by hand on the top's merged GDS of the release
commit (KLayout, 912 s on one core) and found no marker. It is not part of
``make signoff``. The distance of each clock gate to its registers was not
measured.


7 Release 1.0
=============

7.1 Release
-----------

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
both release runs ``SIGNOFF FAIL``, on one open item (section 7.5).

7.2 Contents
------------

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

7.3 Release build
-----------------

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

7.4 Figures
-----------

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

7.5 Open items
--------------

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

7.6 Not run
-----------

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
