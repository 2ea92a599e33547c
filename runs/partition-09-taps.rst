==================================================
partition-09: fixed trunk cells and tap balance
==================================================

1 Cause
=======

Two faults were found in the layout that partition-08 signed off. The root
buffer had left the lane: the port buffers added after the tree crowd the
south row, and legalizing moved the root 24 um west, so the trunk began with
a 23 um Metal5 stub. The registers' skew after routing was 0.37 ns, because
band C's trees end later than those of bands A and B:

.. code-block:: text

   BAND clk_tap_A gated=0  n  352  min 1.154 max 1.304
   BAND clk_tap_B gated=0  n  811  min 1.237 max 1.330
   BAND clk_tap_C gated=0  n  428  min 1.387 max 1.511
   BAND clk_tap_C gated=1  n  486  min 1.382 max 1.500

Band C holds most of the gated registers, and the builder deepens its
free-running branches to match them. The tree builder's own rebalancing did
not close the gap (partition-06).

2 Fix
=====

The root, the taps and any delay buffer are now fixed once the tree stage
has legalized them. After the tree is built, the latest arrival under each
tap is compared with the latest of all, and a tap whose band ends early gets
one ``sg13g2_buf_16`` behind it, in the lane. The step was first 0.1 ns, and
the bands were then 0.1 ns further apart after routing than the estimate at
the tree, so it is now 0.05 ns.

3 Result
========

The figures of the flow's final reports (slow corner, late arrivals with one
derate) are compared below. The second column is the layout of partition-08.
The third is the same netlist with the fix, checked by the timing, layout
and deck groups (all passed). The fourth is the netlist after the RTL
changes of the resampler and the partition's default of two taps.

==========================  =============  =============  =============
Figure                      partition-08   Fix            New netlist
==========================  =============  =============  =============
Root stub on Metal5 (um)    23             1.6            1.6
Setup WNS, slow (ns)        +0.500         +0.524         +0.405
Hold WNS, fast (ns)         +0.105         +0.102         +0.094
Insertion (ns)              1.538          1.506          1.487
Skew, registers (ns)        0.372          0.241          0.285
Skew, with memories (ns)    0.567          0.437          0.423
Sign-off setup (ns)         0.440          0.476          0.328
Sign-off hold (ns)          0.094          0.102          0.084
Sign-off clock skew (ns)    0.330          0.229          0.272
Sign-off latency (ns)       1.305          1.356          1.316
==========================  =============  =============  =============

The new netlist was checked by the timing, layout, deck and logic groups.
Every check passed (DRC in 851 s, LVS in 455 s). The rtl, power and drop
checks failed only on their rows in ``signoff/pending``, which were then
taken out, because the RTL now defaults to two taps and the bench's vectors
are in place. A run of the gate simulation alone then passed every one of
its 14 runs on the synthesized and the final netlist, and its row was taken
out too. Sign-off read 26.3 mW and a static drop of 0.02% over the
TopMetal1 pins.

4 Open points
=============

Insertion stays about 0.2 ns over the budget of 1.3 ns from the partition
pin to the leaf, since band C needs five to six levels below its tap. The
skew within each band after routing is itself 0.2 to 0.25 ns, so the tap
balance alone cannot bring the registers under 0.25 ns on every netlist.
