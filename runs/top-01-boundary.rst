=====================================================
top-01: boundary slack to the partitions at placement
=====================================================

1 Cause
=======

The top was placed on the planned partition outline (1,054.08 x 1,580.04 um)
with the budget timing view, in which every partition input must arrive
within 4.0 ns of the clock edge and every output leaves 4.333 ns after it.
Paths between the top's registers and a partition must keep 1.0 ns of slack
at placement. The first placement missed that on the reset that the
partitions time as a clk input. The core reset net feeds some 3,400 flops,
and the partitions hung at the far end of its buffer tree:

.. code-block:: text

   0.33    0.33 ^ u_core_reset.u_sync.sync_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.21    0.54 ^ _20756_/X (sg13g2_mux2_2)
   ...     (17 tree buffers)
   0.01    3.43 ^ u_part2/rst_n (rx_partition)
           0.32   slack (MET)

2 Fix
=====

The placement stage splits the four partition reset pins off the root of
that net onto a branch of their own, which starts beside the root's driver.
A later RTL drop (15,482 top cells after synthesis, from 23,688) made the
write command and configuration broadcasts to ``u_part3`` the worst paths,
so setup is repaired to a 1.2 ns margin at placement and long nets get a
repeater every 400 um.

The budget view's clock-to-output arc was also derated by the grade's 1.113
at the slow corner, which took 0.49 ns from every path out of a partition.
The arc is now written 1.113 times shorter, so that the top keeps exactly
its 4.0 ns.

To try the flow on the partition's real pin positions ahead of its own
views, a LEF was written from the placed partition (1,012.32 x 1,519.56 um)
in a scratch folder and used with the budget Liberty.

3 Results
=========

The worst slack in ns of each group, run by run, is given below. The last
column is the placed partition's LEF, all others the planned outline.

=================  =====  ======  =====  ======  =======  ========
Group              First  Reset   RTL    Margin  Derate,  Placed
                   run    branch  drop   1.2 ns  400 um   LEF
=================  =====  ======  =====  ======  =======  ========
into partitions    0.321  1.399   0.963  1.200   1.118    1.215
out of partitions  1.145  1.464   1.488  1.488   1.892    1.044
sample feed        0.324  0.324   0.324  0.320   0.324    0.309
=================  =====  ======  =====  ======  =======  ========

After the last run on the planned outline the whole top has a worst setup
slack of 0.32 ns and no negative slack at the slow corner, with ideal clocks
and placement parasitics. Between runs the boundary slack moved by up to
0.2 ns for small changes, so the margin over 1.0 ns is thin. A register
stage for each partition's broadcast, placed beside it, would remove most
of the 3 mm run.

4 Open
======

Placement regions were tried and dropped. Holding the ring, its crossing
and the result queue at the west end cost the paths out of the partitions
about 1.0 ns, and adding the registers as well took the whole top to
-6.42 ns. Holding the partitions' capture registers below their pins raised
the paths out of them to 2.1 to 2.7 ns, but the reset and broadcast paths
into the partitions then fell to 0.09 to 0.68 ns, even with the broadcast
registers held below the middle of the row. From the middle, the broadcast
still runs about 2.2 mm to the pins of ``u_part3``, which takes 2.5 to
3.0 ns at the slow corner. The ring's registers now lie about 1.3 mm from
their pins on the west edge, which their 40 ns period allows.

The grid leaves four Metal1 rails, one in the row under each partition,
with a single via up (PDN-0257), because the spine's TopMetal1 straps stop
at the partition edge. Two fixes were tried and dropped. Rows kept 5 um from
the partitions cleared the warning but left only two rows in the north
margin, and the sample feed fell to -0.67 ns. Removing only the row under
each partition cleared it too, but moved the broadcast buffers away from the
partition pins, and the worst path into the partitions fell to 0.80 ns. The
rows stay 2 um from the partitions, and the drop on those rails is left to
the static drop check after routing.

All figures rest on the budget view and the planned outline, so they are
estimates until the placed partition's own LEF and Liberty replace them.
Hold reads -0.58 ns with ideal clocks, at the write data pins of
``u_comb``, and is left to the tree stage. The sample feed from the north pins keeps 0.32 ns of
its 3.3 ns budget, and the 1.0 ns target does not apply to it because no
top register lies on it.
