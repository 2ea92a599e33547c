================================
partition-04: reset tree rebuilt
================================

1 Cause
=======

The reset's recovery paths from ``rst_n`` kept only 0.88 ns at placement,
under the 1.0 ns that every path between the top and the partition needs
there. The input budget takes 4.0 ns, and the timing-driven placer had
strung the reset's buffers into chains of up to 14 stages:

.. code-block:: text

   4.00    4.00 ^ input external delay
   0.06    4.06 ^ rst_n (in)
   0.19    4.25 ^ rebuffer2329/X (sg13g2_buf_8)
   ...
   0.25    6.83 ^ fanout4637/X (sg13g2_buf_2)
           6.83 ^ u_farrow.high_q[1][1][7]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)

2 Fix
=====

After the last global placement the reset's buffers are removed, the tree
is built again by fanout, and setup is repaired to a margin of 1.0 ns. Each
part was first tried alone on one netlist, as the following table shows.

====================================  ================  ==============
Variant                               Reset slack (ns)  Setup WNS (ns)
====================================  ================  ==============
as placed                             0.88              +0.52
setup repair to 1.0 ns only           1.00              +0.58
tree rebuilt, no setup repair         -0.29             -0.29
tree rebuilt and repaired             1.41              +0.58
====================================  ================  ==============

On a later netlist the same steps left 0.90 ns, because the repair aims its
margin at failing paths only, and the reset's recovery paths still met their
check. The placement stage now tightens every port budget by the 1.0 ns
boundary margin while it repairs (``port_margin`` in the partition's
constraints, 0 for every other reader), so paths to and from the top are
repaired like failing ones. That run kept 1.80 ns on the reset and 2.43 ns
on the data ports, with the setup WNS at +0.53 ns.
