.. ----------------------------------------------------------------------------
.. spares-01-islands.rst : spare islands at both levels
.. ----------------------------------------------------------------------------

=====================================================
spares-01: spare islands in the base layers
=====================================================

1 Plan
======

Release 2.0 carried no spare cells, so ECO 1 of release 1.2 had to add 21
cells into the fill of the routed top, which changes the base layers. Both
levels now carry gate and register islands (specification 5.3), inserted
by the stage ``spares`` between global placement and legalization
(``flow/partition/spares.tcl``, ``flow/top/spares.tcl``, with the shared
steps in ``flow/common/spares.tcl`` and the planner
``flow/common/spare_sites.py``). The planner takes the cells at their places
after a trial legalization, which is undone, because global placement
leaves cells over the macros. It first takes the fewest sites that bring
every register within 160 um of an island and 360 um of a register island,
measured around the macros on a 10 um grid in the partition and a 20 um
grid at the top, and then sites by the density of the placed cells up to
one island for every 900 cells and one register island for every 2,600.
Register islands stand among registers, and every island among placed
logic. Each island then takes the spot within 30 um of its site that
overlaps the fewest legalized cells.

2 Result
========

The spare check (``scripts/check_spares.py``) gives the following figures
on the placed and on the final layout of each level, which are equal, for
the layout of the release (commit aea1786). Its
distances run from each register to the nearest cell of an island around
the macros and partitions on a 2 um grid.

.. code-block:: text

   SPARES PASS rx_partition: 21 gate islands, 9 register islands, 696 spare cells, 8,017.8 um2, 157 um to an island, 362 um to a register island
   SPARES PASS rx_top: 41 gate islands, 15 register islands, 1,292 spare cells, 14,669.4 um2, 172 um to an island, 373 um to a register island

The figures of each level are given in the following table. The partition
is counted once, and the top's four copies of it are in its own row.

================================== ============== ==============
Figure                             Partition      Top (own)
================================== ============== ==============
Gate islands                       21             41
Register islands                   9              15
Spare cells (ties included)        696            1,292
Spare flops                        18             30
Spare area (um2)                   8,017.8        14,669.4
Largest distance to an island      157 um         172 um
Largest distance to a register     362 um         373 um
island
Utilization, floorplan check       54.9%, 54.4%   \-
(with, without spares)
================================== ============== ==============

At the top the count is set by the reach: the spine is 4,209 um long and
566 um tall, and its registers lie in clusters along it, so 56 islands
stand in two or three rows along the spine (picture below), against the 26
that the count of placed cells alone would give. The partition's islands
fit inside the floorplan check's band of 49% to 55%, so the distance rule
holds there in full.

.. image:: spares-01-partition.png
   :width: 360
   :alt: rx_partition macros and spare islands

.. image:: spares-01-top.png
   :width: 720
   :alt: rx_top partitions, memories and spare islands

3 Clock power of the register islands
=====================================

The partition had 0.055 mW of margin to its power goal in release 2.0, so
the register islands were tried on the partition first with the sign-off
command's power, slack and clock checks (``--only``). The trials and their
figures are given in the following table.

=========================================== ============ ============ ==================================
Layout                                      Power (mW)   Clock tree   Result
                                                         (mW)
=========================================== ============ ============ ==================================
Release 2.0                                 24.445       2.529        \-
Spare gates as sinks of the tree builder    24.731       2.838        561 buffers and 79,483 um of
                                                                      clock wire, against 552 and 75,827
Gates on the nearest leaf with room         24.504       \-           a leaf 351 um from its gate, clock
                                                                      slew 159.7 ps at typical (150)
Gates on the nearest tree net, islands      24.622       2.722        more ``buf_16`` and ``buf_8`` in the
among registers                                                       tree, legalization moved the cells
Islands where they overlap fewest cells     24.377       2.480        cells moved 2.1 um on average, as
                                                                      without spares (2.2 um)
=========================================== ============ ============ ==================================

The spare gates' own pins cost little, but as sinks of the tree builder
each island in sparse ground got a leaf of its own. The gates therefore
leave the clock net before the tree is built and join the nearest net of
the built tree with room under the fanout limit of 8, at most 59 um from
its nearest pin. The tree then changed with every small move of the
legalized cells, by up to 0.3 mW, until each island was put where it
overlaps the fewest legalized cells, so that legalization moves the logic
no more than it did without spares. The register islands' cells take
about 9 uW in all at the workload, and the clock gates' pins about 1 uW
each, below the 3 uW that the plan allowed.

4 Checks
========

The sign-off command's logic checks judge the spares without a setting of
their own on the partition's first layout with spares: ``structure`` (7 of
7 items), ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``crossings`` (2 of 2) and
``constrained`` (19 of 19), since a flop behind a clock gate with a tied
enable is clocked for the sign-off timer (finding U1). The flow's own timer
takes the tied enable as a constant and lists the spare flops as
unclocked, so the flow's constraint check passes over them by name. The
project's checks count the spares apart: the scan shift check leaves the
spare flops out of the chained count and requires each to hold Q low
through the shift, the floorplan check's scan items and the flat timing
check list them apart, and the power breakdown gives them a class of their
own. Each check has a bad input with an unnamed extra flop that still
fails it, and the spare check has seven bad inputs, all seen to fail.

5 Faults found on the way to the release
========================================

Two faults came from the islands after the first record runs. In the first
release build the partition's clock layer check failed: a reset tree net
crossed the trunk lane on Metal5 and the router moved 13.4 um of the drawn
trunk down to Metal4 (``clk_trunk: 13.4 um on Metal4``). The trunk now has
its own layer range of Metal5 alone, and the check passes. At the top, the
tree stage's held clock cells (``clk_arm_west``, ``clk_spine_root``) landed
on two islands once the partition's new views moved the top's placement,
and legalization stopped. A held clock cell now steps along its row off
the islands. Both fixes are in commit aea1786, and the records were renewed
after them.

6 Not checked
=============

The spare cells have not been used by a change in metal, so the procedure
of specification 5.3 has not been run. The spare flops' reset, scan enable
and scan input are tied, so a flop that a change takes into a group is
outside scan until it is joined to a chain.
