.. ----------------------------------------------------------------------------
.. trees-01-control-nets.rst : reset and scan enable as planned trees
.. ----------------------------------------------------------------------------

=============================================================
trees-01-control-nets: reset and scan enable as planned trees
=============================================================

1 Cause
=======

In release 1.0 the reset and scan enable nets of both levels were carried
by deep chains of small repair buffers. The buffers were counted by name
after each stage of a build of release 1.0's RTL and flow, which showed
where each chain formed.

- Partition ``scan_en``: none before global placement, 488 rebuffers 14 deep
  after the timing-driven placement's own repair, and 568 buffers 20 deep
  once ``repair_design`` had run with the net's case lifted at the repair,
  global route and ECO stages.
- Partition ``rst_n``: the placer strung 503 rebuffers 9 deep. The fanout
  rebuild of ``gpl.tcl`` took them out, and the slew repair then built the
  net again as ``load_slew`` buffers 26 deep (RSZ-0034, 25 slew violations;
  RSZ-0038, 725 buffers in 160 nets), to which setup repair added
  rebuffers on the recovery path: 591 buffers, 28 deep. The worst setup
  path of release 1.0's partition was this net's recovery into
  ``u_sample_buffer.rd0_q`` through 29 ``load_slew`` buffers (+0.328 ns).
- Top core reset: 861 buffers 42 deep out of the timing-driven placement.
- Top ``scan_en``: 658 buffers 28 deep out of placement, 1,224 and 48 deep
  after repair and global route.

2 Fix
=====

Both nets of each level are held (``dont_touch`` on the net and its
buffers) from before global placement. After the last placement their
loads are split by cuts across the longer side into groups of at most
eight, the kit's fanout limit, within a half-perimeter span for each level:
``sg13g2_buf_2`` within 150 um at the leaves, ``sg13g2_buf_8`` within
450 um, and ``sg13g2_buf_16`` above, within 1,000 um in the partition and
2,000 um above the third level at the top, whose spine is 4,200 um long.
Each buffer stands at the middle of its loads and the root at the driver.
Every net and buffer of the tree is then held against repair. The top's
separate chain to the four partitions' resets stays on the root net. The
flows write ``reports/<stage>/net_trees.txt`` at every stage, with the
buffers of the whole layout by kind and, for each control net, its
buffers, its deepest chain and the worst recovery and removal slack.

3 Results
=========

The figures after the final stage are given below. Before is release 1.0's
RTL and flow. After is the gated RTL of release 1.1 with the planned trees
(flow reports of this build, ``final`` and ``eco``).

=============================== ============== =============== ============= ==============
Net                             Buffers before Buffers after   Depth before  Depth after
=============================== ============== =============== ============= ==============
Partition ``rst_n``             591            438             28            6
Partition ``scan_en``           568            445             20            6
Top core reset (with branch)    1,009          538             42            8
Top ``scan_en``                 1,224          556             48            7
=============================== ============== =============== ============= ==============

The fewest buffers that the fanout limit allows for 2,750 loads is about
393, so the partition's trees are within 13% of it. Buffers and inverters
of the whole layout went from 5,431 to 5,119 cells in the partition
(41,147 to 42,383 um2, since strong buffers replace ``buf_1`` cells) and
from 10,771 to 8,837 cells at the top (97,348 to 96,363 um2).

Recovery on the partition's reset rose from +0.308 ns to +2.248 ns at the
slow corner and removal from +0.228 ns to +0.931 ns. At placement, with the
port budgets tightened by 1.0 ns, recovery read +1.011 ns before any
repair, against +0.458 ns in release 1.0. At the top, the core reset's
recovery is +3.868 ns at slow and its removal +1.603 ns at slow and
+0.639 ns at fast, where the resets now arrive earlier.

4 Notes
=======

A first version of the top's tree gave the scan enable 9 levels, three of
them single repeaters on the way from its west port. The wider span above
the third level brought it to 7. Repair still puts an inverter pair
between the core reset's synchronizer and its test-mode mux, where the
scan chain leaves the synchronizer's last flop, so the core reset is
counted from the mux. One trial with a whole-span step for a single load
did not end and was stopped. Since release 2.0 the builder stops with an
error when a round leaves as many groups as before, or a lone group no
nearer its driver, and after 16 rounds, each seen to fail on a bad input of
``tests/checks/bad/tree/``; release 1.2's trees come out the same with the
guard.

The report finds its nets by query and stops the stage when one is
missing. This was seen once by hand on the partition's placed database with
the ``scan_en`` port renamed (``no net on port scan_en``). That case is not
part of the bad inputs that CI runs.
