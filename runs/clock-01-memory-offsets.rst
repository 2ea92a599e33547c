.. ----------------------------------------------------------------------------
.. clock-01-memory-offsets.rst : top memory clock offsets after routing
.. ----------------------------------------------------------------------------

=========================================================
clock-01: top memory clock offsets after routing
=========================================================

1 Cause
=======

Each top memory is clocked a planned offset ahead of its read registers,
0.25 to 0.32 ns for ``u_comb``'s port A and 0.15 to 0.30 ns for
``u_prof`` (specification 4.1). The tree stage chooses the memory's clock
net on the placement estimate, and after routing release 2.0 ended with
``u_comb`` 0.354 ns and ``u_prof`` 0.357 ns ahead in the flow's own timing.
The offsets of release 2.0's build by stage are given in the following
table.

=========================== ========================== ============ ============
Stage                       Parasitics                 ``u_comb``   ``u_prof``
=========================== ========================== ============ ============
Tree                        placement estimate         0.264        0.303
Repair                      placement estimate         0.263        0.302
Global route                global route estimate      0.292        0.307
Detailed route              extracted                  0.354        0.357
Antennas, ECO, final        extracted                  0.354        0.357
Final layout                placement estimate         0.264        0.303
=========================== ========================== ============ ============

The last row shows that no stage after the tree moved the cells or nets
that set the offsets, and the drift is the estimate against extraction
alone. The estimate prices clock wire at Metal5's 0.086 fF/um, while the
routed clock wires on Metal5 and TopMetal1 extract at 0.126 fF/um on
average. The read registers hang under long branches driven by small
buffers, which slow most (``clknet_5_4__f``, a ``buf_2`` over 402 um, went
from 0.034 to 0.064 pF and from 0.294 to 0.375 ns), while each memory taps
a mid-level net through one short buffer of its own and gains only
0.006 ns.

2 Fix
=====

The ECO stage (``flow/top/eco.tcl``) now extracts the routed wires and, for
each memory outside its range, tries other taps, counts of its own buffers
and sizes of the buffer at the pin. Trial buffers are named apart and
removed again, and their wires are priced at the routed clock wires'
measured capacitance, which brought a trial within 0.011 ns of the routed
result, where the default estimate missed by up to 0.045 ns. Taps are
ranked by the delay that the new branch adds to the latest sink below
them. The memory's nets are then routed again with the router's
incremental commands and extracted, for up to four rounds, and the final
reports stage stops if a memory ends outside its range. The tree stage's
own choice is unchanged.

3 Before and after
==================

The fix was first measured on release 2.0's layout, without spares, with
the flow's reports, the sign-off command's timing checks and the project's
flat check. The figures are given in the following table (times in ns).

============================================ ================== ==================
Figure                                       Release 2.0        Fix, no spares
============================================ ================== ==================
Flat ``u_comb`` A_CLK, read registers from   2.418, 2.770       2.488, 2.770
Flat ``u_comb`` offset                       0.353              0.282
Flat ``u_prof`` A_CLK, read registers from   2.391, 2.758       2.525, 2.758
Flat ``u_prof`` offset                       0.366              0.232
Flat skew across the hierarchy               0.629              0.556
Earliest sink                                ``u_prof``         ``u_part2``'s
                                                                ``u_sbuf1``
Read setup, sign-off, ``u_comb``             +0.234             +0.170
Read setup, flow, ``u_prof``                 +0.471             +0.342
Fast hold into ``u_comb``, ``u_prof`` (flow) +0.122, +0.099     +0.123, +0.083
Top hold, sign-off (worst path)              +0.112             +0.075
Result port, setup and hold                  +0.117, +2.749     +0.117, +2.749
============================================ ================== ==================

The skew fell by 0.073 ns, because neither memory is the earliest sink any
longer. Later memory clocks take from the reads' setup and from the hold
into the memories, as finding U2 expected, and both stay positive. The
figures of the release layout with spares are in run release-2.1.
