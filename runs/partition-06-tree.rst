======================================
partition-06: clock trunk and the tree
======================================

1 Trunk and taps
================

The tree stage places a root buffer (``sg13g2_buf_16``) in the trunk lane
just above the clock pin, and one tap buffer of the same size in the lane at
the middle height of each band (A at 1,182 um, B at 526 um, C at 108 um).
Every sink goes to the tap nearest to it in height. The root, the taps and
the nets between them are kept out of the tree builder's reach, and the
builder then builds the tree below the taps with clusters of at most 8
sinks. A first try built each tap's tree and each gated branch as nets of
their own, and the gated branches were left unbalanced:

.. code-block:: text

   CTS-0901  Latency 1125.4 - 1148.7 ps, skew 23.4 ps   (u_farrow.u_data_gate, 486 sinks)
   clk  0.86 (u_work1.u_mem/A_CLK) to 2.48 ns, skew 1.62 ns

Building the whole clock at once below the kept trunk balances the gated
branches with the rest, as the following table shows.

=====================================  ==============  ==========
Tree (placement estimate, slow)        Latency (ns)    Skew (ns)
=====================================  ==============  ==========
Taps and gated nets built apart        0.86 to 2.48    1.62
Whole clock, no trunk                  1.20 to 1.35    0.15
Whole clock below the kept trunk       1.28 to 1.48    0.20
=====================================  ==============  ==========

2 Memory clocks
===============

The 512-word reads bind the partition, so each memory was first hung on the
leaf of its earliest read register. After routing that memory was still
clocked up to 37 ps after read registers on other leaves (``u_sbuf0``: 1.208
ns against 1.171 ns), and the read kept 0.41 ns. The memory's clock pin now
joins the input net of the leaf buffer nearest to it that clocks its own
read registers, so it is clocked one buffer ahead of all 64 of them. The two
working memories read into registers behind clock gates, and they take the
input net of their own free-running leaf. The routed figures are compared
below (slow corner, late arrivals with one derate).

=========  ===================  ================  ===================  ================
Memory     Leaf: memory (ns)    Leaf: read (ns)   Input: memory (ns)   Input: read (ns)
=========  ===================  ================  ===================  ================
u_sbuf0    1.208 (regs 1.171)   0.412             0.971 (regs 1.203)   0.650
u_sbuf1    1.188 (regs 1.193)   0.467             1.020 (regs 1.166)   0.576
u_work0    1.169 (regs 1.244)   1.686             1.002 (regs 1.302)   1.905
u_work1    1.326 (regs 1.319)   1.523             1.203 (regs 1.336)   1.652
=========  ===================  ================  ===================  ================

The first pair of columns comes from the netlist before the last change of
``rx_pass_ctrl``, the second from the one after it. The worst read after
routing is that of ``u_sbuf0``:

.. code-block:: text

   0.97 ^ u_sbuf0.u_mem/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   7.24    8.21 ^ u_sbuf0.u_mem/A_DOUT[62]
           9.36 ^ u_sample_buffer.rd0_q[62]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
          -0.31    8.86   library setup time
           0.65   slack (MET)

3 Repair after the tree
=======================

The constraints are read again with ``clock_tree_built`` set, so that the
port budgets count from the tree's mean arrival. Setup and hold are then
repaired at the slow and the fast corner together, hold with 0.1 ns of
margin. The repair inserted 585 hold buffers, most of them in front of the
memories' inputs. Ports are buffered there too, and the slew of the scan
enable is repaired with its case analysis lifted (partition-08).

4 Result
========

After the repair the summary reads:

.. code-block:: text

   slow  setup_wns_ns    0.589
   slow  hold_wns_ns     0.105
   fast  hold_wns_ns     0.100
   slow  insertion_ns    1.687
   slow  reg_skew_ns     0.280

5 Open points
=============

Insertion (1.54 ns routed) is over the budget of 1.3 ns from the partition
pin to the leaf, and the registers' skew (0.37 ns routed) is over the budget
of 0.25 ns. Band C's trees end 0.1 to 0.2 ns later than those of bands A and
B after routing, although the builder balanced them to 0.2 ns on its own
estimate. The builder's own rebalancing of a routed tree took the skew only
from 0.33 to 0.28 ns and broke hold, so it was left out. The memories lead
their registers by design, which makes the skew over all sinks 0.57 ns.
