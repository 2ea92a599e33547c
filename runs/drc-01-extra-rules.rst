.. ----------------------------------------------------------------------------
.. drc-01-extra-rules.rst : kit DRC with extra rules and density
.. ----------------------------------------------------------------------------

=============================================================
drc-01-extra-rules: the kit's full DRC deck on a released GDS
=============================================================

1 Run
=====

The sign-off command leaves the kit's extra rules out of a design of this
size, and density was never checked at either level. The target
``extra-drc-partition`` (``extra-drc-top`` for the top, ``extra-drc`` for
both, in ``flow/decks.mk``) runs the kit's own deck on a level's GDS with the
extra rules and density on, and ``scripts/drc_markers.py`` then lists every
marker of the merged result by rule, with its count and box. The listing
fails when the report is missing, cannot be parsed, or the deck's log shows
a part that crashed or no closing time. It was run on release 1.2's
partition GDS (commit 0108497) as follows:

.. code-block:: text

   make extra-drc-partition PARTITION_GDS=<release 1.2 build>/partition/final.gds EXTRA_DRC_JOBS=2

The deck runs as separate parts, one for each rule table, one for density
and one for the extra rules, and the parts share the jobs. The extra rules
run in one part on a single core, so they set the run time:

==============================  ==============
Part                            Time
==============================  ==============
Extra rules (292 rules)         2,540 s
Density (one thread)            222 s
Other 37 tables, in sum         1,995 s
Whole run, two cores            42 min 23 s
==============================  ==============

Peak memory was 2.6 GB in the angle table and 1.6 GB in the extra rules.

2 Markers
=========

Every one of the 292 extra rules reported zero markers. The 4,124 markers
of the run come from the density deck and from one off-grid rule of the
main tables, as the following table shows.

=======================  =======  ===============================  ==========
Rule                     Markers  Measured against limit           Cause
=======================  =======  ===============================  ==========
``AFil.g``               1        Activ 32.9% of the block, 35%    fill
``M1.j``                 1        Metal1 26.9%, 35%                fill
``M2.j``                 1        Metal2 16.7%, 35%                fill
``M3.j``                 1        Metal3 19.0%, 35%                fill
``M4.j``                 1        Metal4 19.0%, 35%                fill
``M5.j``                 1        Metal5 8.5%, 35%                 fill
``TM2.c``                1        TopMetal2 0%, 25%                own drawing
``M2Fil.h``              5        Metal2 14.0 to 20.4%, 25%        fill
``M3Fil.h``              5        Metal3 16.9 to 22.5%, 25%        fill
``M4Fil.h``              5        Metal4 14.4 to 24.5%, 25%        fill
``M5Fil.h``              6        Metal5 8.7 to 10.9%, 25%         fill
``metal1_pin_Offgrid``   4,096    5 nm grid                        SRAM macro
=======================  =======  ===============================  ==========

The global rules (``.j``, ``.g``, ``.c``) measure the layout's bounding box
of 1,012.8 by 1,520.8 um. The window rules measure 800 by 800 um windows at a
400 um step, six of them over the partition. On Metal2 to Metal4 only the
northwest window passes, because it holds both sample buffers whole, and their
bit-cell arrays are dense on those layers.

3 Causes
========

3.1 Density
-----------

The block's GDS carries no fill by design. The rows are closed with the
kit's filler cells, which hold only the Metal1 rails, and the integration
notes (section 7.3) leave metal and Activ fill to the SoC. Every density
marker follows from that, so the layout causes them. No rule for too much
density was violated.

The fix is fill. At the SoC it is the integrator's fill, as the integration
notes already ask. If the block is to pass the density rules on its own, the
kit's filler scripts for Activ, GatPoly and Metal1 to Metal5 must run after
the fill stage, outside the clock trunks' double spacing, and the
parasitics must then be extracted again with the fill in, because fill adds
coupling to every wire over the block. The largest gap is on Metal5, where
about 409,000 um2 is missing across the block.

``TM2.c`` is not a fill fault of the partition. TopMetal2 is left to the
top's supply straps, which cross the partition, so the rule can only be
judged on the top's GDS.

3.2 Off-grid pins in the SRAM macros
------------------------------------

All 4,096 off-grid markers lie inside the four SRAM macros, 1,024 in each
(``u_sbuf0``, ``u_sbuf1``, ``u_work0``, ``u_work1``). They come from the
kit's own macro GDS, which gives the same 1,024 markers per macro when it is
checked alone. The bit-line driver cell (``RM_IHPSG13_1P_BLDRV``, one copy
from each macro's GDS) holds a Metal1 pin box at x = 0.001 um, so each of
its four corners is off the grid. The macro has 256 drivers in all, which
gives 1,024 markers per macro. Only the pin purpose is affected. The drawn
Metal1 layer had no off-grid marker.

The layout does not cause these markers, and the block cannot fix them,
because the macro is used as the kit delivers it. They are waived, and the
pin box should be reported to the kit's maintainers.

3.3 Router, standard cells and the block's own drawing
------------------------------------------------------

No marker came from routed wires, vias, the standard cells or the block's
own shapes (the trunks and their via stacks, the power grid and the pins).

4 ECO top, density
==================

The same target was started on release 1.2's ECO top GDS (78 MB, with the
four partitions) on two cores. Its density part ended after 2,347 s, ten
times the partition's, since the die holds about 50 windows. Its markers are
given below.

=============  =======  ===============================  ==========
Rule           Markers  Measured against limit           Cause
=============  =======  ===============================  ==========
``AFil.g``     1        Activ 31.7% of the die, 35%      fill
``M1.j``       1        Metal1 24.2%, 35%                fill
``M2.j``       1        Metal2 13.7%, 35%                fill
``M3.j``       1        Metal3 16.2%, 35%                fill
``M4.j``       1        Metal4 15.3%, 35%                fill
``M5.j``       1        Metal5 8.6%, 35%                 fill
``TM2.c``      1        TopMetal2 19.6%, 25%             fill
``M1Fil.h``    24       Metal1 16.1 to 25.0%, 25%        fill
``M2Fil.h``    50       Metal2 3.9 to 25.0%, 25%         fill
``M3Fil.h``    44       Metal3 5.1 to 24.3%, 25%         fill
``M4Fil.h``    42       Metal4 2.9 to 24.9%, 25%         fill
``M5Fil.h``    50       Metal5 4.5 to 13.6%, 25%         fill
=============  =======  ===============================  ==========

The causes are those of the partition (section 3.1). The top's TopMetal2
straps cover 19.6% of the die, so ``TM2.c`` is a fill marker there as well.
The emptiest windows lie in the strip south of the partitions, at its west
and east ends, away from the top's memories and logic. Metal2 to Metal4
fall under 6% there.

5 Release 2.0
=============

The deck ran again on release 2.0's GDS of both levels, from the layout of
commit 7271024 that the release build of commit 472d7a7 rebuilt with equal
databases and DEF files (its GDS files differ only in their date fields),
on three shared cores at low priority beside the release build:

.. code-block:: text

   make extra-drc-partition PARTITION_GDS=<2.0 layout>/partition/final.gds EXTRA_DRC_JOBS=2
   make extra-drc-top TOP_GDS=<2.0 layout>/top_flow/final.gds EXTRA_DRC_JOBS=2

The partition's run ended after 58 minutes (extra rules 3,472 s), with the
listing below.

.. code-block:: text

   FAIL  drc/rx_partition  4124 markers of 12 rules, 880 rules in 1 reports

Its markers are those of release 1.2, rule by rule, as given below. Every
extra rule again reported none, and the causes are those of section 3.

=======================  =======  ===============================  ==========
Rule                     Markers  Measured against limit           Cause
=======================  =======  ===============================  ==========
``AFil.g``               1        Activ 33.0% of the block, 35%    fill
``M1.j``                 1        Metal1 27.2%, 35%                fill
``M2.j``                 1        Metal2 16.8%, 35%                fill
``M3.j``                 1        Metal3 19.1%, 35%                fill
``M4.j``                 1        Metal4 19.2%, 35%                fill
``M5.j``                 1        Metal5 8.6%, 35%                 fill
``TM2.c``                1        TopMetal2 0%, 25%                own drawing
``M2Fil.h``              5        Metal2 14.2 to 20.3%, 25%        fill
``M3Fil.h``              5        Metal3 17.1 to 22.5%, 25%        fill
``M4Fil.h``              5        Metal4 14.7 to 24.4%, 25%        fill
``M5Fil.h``              6        Metal5 8.8 to 11.0%, 25%         fill
``metal1_pin_Offgrid``   4,096    5 nm grid                        SRAM macro
=======================  =======  ===============================  ==========

The top's first runs ended before their extra rules did: the first was
still running when this section was written, and a second, on twelve
threads, was cut off by a change of build machine. The density part had
ended with the 210 markers given below, all for want of fill. The run was
repeated whole on the replaced machine, on the top's GDS that commit
15f40f3 rebuilt from a clean clone (section 6).

=============  =======  ===============================  ==========
Rule           Markers  Measured against limit           Cause
=============  =======  ===============================  ==========
``AFil.g``     1        Activ 31.8% of the die, 35%      fill
``M1.j``       1        Metal1 24.3%, 35%                fill
``M2.j``       1        Metal2 13.8%, 35%                fill
``M3.j``       1        Metal3 16.3%, 35%                fill
``M4.j``       1        Metal4 15.4%, 35%                fill
``M5.j``       1        Metal5 8.7%, 35%                 fill
``TM2.c``      1        TopMetal2 19.6%, 25%             fill
``M1Fil.h``    18       Metal1 16.2 to 24.9%, 25%        fill
``M2Fil.h``    50       Metal2 3.8 to 25.0%, 25%         fill
``M3Fil.h``    44       Metal3 4.7 to 24.4%, 25%         fill
``M4Fil.h``    41       Metal4 3.0 to 24.0%, 25%         fill
``M5Fil.h``    50       Metal5 4.8 to 13.5%, 25%         fill
=============  =======  ===============================  ==========

No marker of either level comes from the layout's own drawing, the router
or the standard cells, so none was fixed in the layout. The density markers
are left to the SoC's fill (integration notes 7.3), and the SRAM macros'
off-grid pins are the kit's.

6 Release 2.0, the top
======================

Commit 15f40f3, whose design, constraints and flow files equal those of
472d7a7, rebuilt the top on a replaced machine. Its hand-off views equal
the committed ones byte for byte, and the sign-off of the same build
reproduced every recorded figure (run release-2.0, section 7). The deck ran
on that GDS (78 MB, with the four partitions) with three parts at a time,
of four threads each:

.. code-block:: text

   make extra-drc-top EXTRA_DRC_JOBS=3 EXTRA_DRC_THREADS=4

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 7242.95 seconds
   FAIL  drc/rx_top  4818 markers of 13 rules, 881 rules in 1 reports

==============================  ==============
Part                            Time
==============================  ==============
Extra rules (292 rules)         7,243 s
Density                         1,687 s
Angle table                     1,024 s
Other 36 tables, in sum         4,372 s
Whole run                       120 min 49 s
==============================  ==============

The extra rules used about 1.2 cores on average in spite of their four
threads, so they set the run time again. Peak memory was 6.8 GB in the
angle table and 4.1 GB in the extra rules.

Every one of the 292 extra rules reported zero markers, and so did every
rule table but two. The density part gave the 210 markers of section 5,
rule by rule and window by window, all for want of fill, with the causes of
section 3.1. The off-grid table gave 4,608 markers of
``metal1_pin_Offgrid``:

=====================================  =======  ==============================================
Cell                                   Markers  Cause
=====================================  =======  ==============================================
``rx_partition``                       4,096    the partition's four SRAM macros, section 3.2
``RM_IHPSG13_1P_512x32_c2_bm_bist``    512      the top's single-port SRAM macro
=====================================  =======  ==============================================

The deck reports a marker once in the cell that holds it, so the four
partitions give the partition's 4,096 markers once. Each of the 512
markers in the top's single-port SRAM master lies on a corner of a Metal1
pin box that is off the 5 nm grid in the kit's bit-line driver cell
(``RM_IHPSG13_1P_BLDRV``, 128 copies in the macro), as the kit's own GDS
of that macro gives it: all 512 marker points were matched against the pin
boxes of the kit's GDS, and none was left. The dual-port SRAM macro gave no
marker. These markers are the kit's, as in section 3.2, and are waived.

No marker of the top comes from the layout's own drawing, the router or the
standard cells, so none was fixed in the layout.

7 Stricter antenna deck
=======================

The kit's antenna deck counts a driver that only a higher metal joins, so
it passes most faults on nets that cross a partition's edge. A stricter
copy, in which a diode protects only its own net and no such driver is
counted, was made at run time from the kit's deck and run on the same top
GDS:

.. code-block:: text

   klayout -b -r strict.drc -rd input=<build>/top_flow/final.gds -rd topcell=rx_top -rd report=antenna_top.lyrdb

It read the whole layout (8,540,293 Activ polygons), wrote its 31 rule
categories and no marker, and ended with exit 0 after 18 min 39 s on one
core, in 2.9 GB. It is not part of ``make signoff``.

8 Not checked
=============

Release 1.2's ECO top run was stopped before its extra rules ended, so
release 1.2's top has its density markers only. The kit's filler scripts
were not run on either level, so no run shows the block passing the
density rules with fill in.
