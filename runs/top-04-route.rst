=================================================
top-04: routing, boundary repair and shift mode
=================================================

1 Design
========

After the tree the top is routed on Metal2 to TopMetal1. Global routing
keeps 20% of Metal2 and Metal3 and 5 to 10% of the upper layers back, and
the trunk nets keep to Metal5 and TopMetal1. A diode stands beside each
partition input and beside each top gate that a partition output drives,
about 900 in all. The partitions' abstract blocks every layer over the whole
block, its pins included, so the flow works on a copy of the abstract with
a lane through the obstruction to each pin. The picture shows the routed
top.

.. image:: top-04-route.png

2 Cause
=======

The detailed router first found no access point on any partition clock pin,
whose shape reaches 0.36 um below the block's edge, and then left 1,014
markers where wires into the other pins crossed the abstract's obstruction.

.. code-block:: text

   [ERROR DRT-0073] No access point for u_part0/clk (rx_partition). 4 pins have none
   Violations left: 878 Short on Metal4, 41 Short on Metal5, ...

The trunk's upright runs were routed on Metal4, 393 um of them on one net,
because the clock layer range of the global router did not hold for them.

On global routes the paths into ``u_part3`` kept 1.6 ns, but extracted they
kept 0.77 ns. They run through chains of buf_1 and buf_2 repeaters, each
0.4 to 0.5 ns.

.. code-block:: text

   0.67    3.21 ^ u_seq.ctl_wr_addr1[7]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
   0.49    3.70 ^ rebuffer2611/X (sg13g2_buf_1)
   ...     (12 repeaters)
   0.00    9.19 ^ u_part3/ctl_wr_addr1[7] (rx_partition)
           0.77   slack (MET)

A partial sign-off run found ``scan_mode`` unbuffered, with a 0.90 ns edge
at ``u_part3``, and a recovery miss in shift mode from ``scan_mode`` through
the ring's reset bypass to the ring registers, which the functional mode
never times.

3 Fix
=====

The flow makes its copy of the abstract with a lane one spacing wider than
each pin through the obstruction of the pin's layer, and draws each
partition clock stub itself: a via stack from the leaf buffer, a Metal3
jog and Metal4 up into the pin. The trunk nets are given Metal5 to
TopMetal1 as their own layer range. A stage after global routing repairs
setup under the shift constraints, without making any cell smaller. A last
stage on extracted wires makes every repeater under buf_8 on a path into a
partition with less than 1.05 ns a buf_8, and routes the changed nets again.

4 Results
=========

The figures at the slow corner, extracted, and hold at the fast corner are
given below.

===========================  =========  ==========  ==========
Figure                       Clean      Shift       Repeaters
                             route      repair      on ECO
===========================  =========  ==========  ==========
Router markers               0          0           0
Antenna violations           0          0           0
Setup WNS (ns)               0.355      0.180       0.339
Hold WNS, fast (ns)          0.054      0.070       0.098
Into partitions (ns)         1.080      0.769       1.365
Out of partitions (ns)       2.932      3.117       2.739
Skew across hierarchy (ns)   0.537      0.410       0.412
Shift recovery (ns)          -1.78      -0.68       see top-05
===========================  =========  ==========  ==========

Global routing leaves no overflow. In one run the incremental route after
repair left a single edge one track over its adjusted capacity, which the
lower adjustment on Metal2 and Metal4 cured.

5 Open
======

The clock layer check still fails on short tapers, where the router narrows
a trunk net for under 1 um at a via onto a buffer pin (1.9 um of TopMetal1
at 1.64 um on each arm), and on the clock pin's own 0.8 um of Metal5. The
shift-mode recovery path has about 1.3 ns from the pin to the ring
registers, because the 8.0 ns bound on crossings into ring_clk counts from
the mean clock arrival plus the 4.0 ns port budget of ``scan_mode``.
