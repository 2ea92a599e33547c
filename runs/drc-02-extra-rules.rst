.. ----------------------------------------------------------------------------
.. drc-02-extra-rules.rst : kit DRC with extra rules on release 2.1
.. ----------------------------------------------------------------------------

=============================================================
drc-02-extra-rules: the kit's full DRC deck on release 2.1
=============================================================

1 Run
=====

The kit's DRC deck with its extra rules and density (``make extra-drc``,
run drc-01-extra-rules) ran on each level's GDS of release 2.1. The GDS
files came from the working build whose final DEF files equal those of the
release build of commit 86822c2 (run release-2.1). The runs shared the
machine with the record runs, the release build and CI.

.. code-block:: text

   make extra-drc-partition PARTITION_GDS=<2.1 layout>/partition/final.gds EXTRA_DRC_JOBS=2
   make extra-drc-top TOP_GDS=<2.1 layout>/top_flow/final.gds EXTRA_DRC_JOBS=2

The top's run on two cores was expected to take over three hours, so its
remaining rule tables were started a second time in a run of their own, on
four cores without the extra rules and density:

.. code-block:: text

   run_drc.py --path=<2.1 layout>/top_flow/final.gds --topcell=rx_top --mp=4
       --disable_extra_rules --no_density --table=psd --table=nbulay ... --table=pin

The second run covered the 26 tables that the first had not yet reached
(``psd``, ``nbulay``, ``latchup``, the metal, via, filler, pad, passivation
and seal ring tables, ``offgrid``, ``angle``, ``forbidden`` and ``pin``) and
ended in 1,638 s. The first run then ended whole after 144 min 52 s, with
every table, density and the extra rules, and its listing is the top's
result. The two runs agree on every table that both ran.

2 Markers
=========

The partition's run ended after 45 min 14 s with the listing below.

.. code-block:: text

   FAIL  drc/rx_partition  4124 markers of 12 rules, 880 rules in 1 reports

Its markers equal release 2.0's rule by rule: 1 each of ``AFil.g``,
``M1.j`` to ``M5.j`` and ``TM2.c``, 5 each of ``M2Fil.h``, ``M3Fil.h`` and
``M4Fil.h`` and 6 of ``M5Fil.h``, all for want of fill, and 4,096
``metal1_pin_Offgrid`` markers inside the kit's SRAM macros (run
drc-01-extra-rules, section 3.2). Every extra rule reported none.

The top's run gave the listing below.

.. code-block:: text

   FAIL  drc/rx_top  4817 markers of 13 rules, 881 rules in 1 reports

Of these, 4,608 are the off-grid pins of the kit's SRAM macros in the four
partitions (4,096) and in the top's single-port macro (512), as in release
2.0, and 209 are density markers for want of fill, against 210 in release
2.0 (``M1Fil.h`` 17 windows against 18): 1 each of ``AFil.g``, ``M1.j`` to
``M5.j`` and ``TM2.c``, and 17, 50, 44, 41 and 50 windows of ``M1Fil.h`` to
``M5Fil.h``. The 292 extra rules reported none. The second run gave the
same 4,608 off-grid markers and nothing else.

No marker of either level comes from the spare islands, the router or the
layout's own drawing. The density markers are left to the SoC's fill
(integration notes 7.3), and the SRAM macros' off-grid pins are the kit's.
