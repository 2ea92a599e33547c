=======================================
partition-01: first partition synthesis
=======================================

1 Result
========

The first synthesis of ``rx_partition`` at the planned four interpolator taps
gave 28,947 cells without buffers and ties, against the planned 19,000. It
met the 8.333 ns clock by the synthesis estimate (0.19 ns to spare) with the
1.113 late derate of the slow corner. The interpolator's coefficient and
window registers grow with the tap count, and they carry most of the excess.

2 Tap count
===========

Each accepted tap count was then synthesized with the same script and
constraints. The cell count below excludes buffers and ties.

====  ==========  =========  ==================  ===============
Taps  Cells       Registers  Against 19,000      Estimate slack
====  ==========  =========  ==================  ===============
2     17,592      2,709      -1,408              +0.14 ns
3     21,831      3,087      +2,831              +0.14 ns
4     28,947      3,607      +9,947              +0.19 ns
5     35,164      4,297      +16,164             +0.17 ns
6     45,843      5,237      +26,843             +0.13 ns
====  ==========  =========  ==================  ===============

Two taps come nearest the plan, so the partition is built with ``TAPS=2``.
The outline follows from that area (partition-03).

3 Open points
=============

The parameter is passed to synthesis by the Makefile. The top instantiates
``rx_partition`` without a parameter, so the RTL's own default must become 2
before the top and sign-off read the same partition as the layout. The top's
own logic was not counted in this run.
