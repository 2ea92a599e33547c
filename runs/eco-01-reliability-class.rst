.. ----------------------------------------------------------------------------
.. eco-01-reliability-class.rst : ECO 1, reliability class on the routed top
.. ----------------------------------------------------------------------------

=====================================================
eco-01: reliability class as an ECO on the routed top
=====================================================

1 Change
========

Release 1.2 puts the reliability class min(Q(4) >> 7, 7) into bits 9:7 of
the result beat and of ``LAST_LOW`` (specification 3.8). The change was
made on release 1.1's routed top, whose RTL and scripts stay frozen. The
patches in ``eco/rx_top_eco1/`` give the RTL (a class output of
``rx_doppler_loop`` from ``share_common_q``, a class input of
``rx_result``), the model, the bench and the vectors, and make applies them
to a copy (``make eco-source``). ``flow/eco/rx_top_eco1.tcl`` makes the
change on the layout (``make eco``).

2 Plan
======

The patched RTL was synthesized with the frozen script and settings
(``make eco-synth``) and compared with release 1.1's netlist by
``scripts/eco_plan.py`` (``make eco-plan``). The lines below are from that
comparison.

.. code-block:: text

   cells          before   16739  after   16866  difference +127
   registers      before    3594  after    3594  added 0  removed 0
   u_regs.last_low_q[7]                4   9  u_loop.share_common_q[10] u_loop.share_common_q[7]
   u_result.g_entry[0].word_q[7]      10  20  u_loop.share_common_q[10] u_loop.share_common_q[7]
   u_result.g_entry[3].word_q[7]       1  19  res_ready u_loop.c7_q ... u_loop.share_common_q[7]

No register is added. The fifteen registers of bits 9:7 (four queue entries
and ``u_regs.last_low_q``) exist in release 1.1, because synthesis keeps
registers that are constant from reset, and each sits in its chain with its
clock gate and reset. They gain ``share_common_q`` bits 7 to 10 as sources.
Seven other registers show other sources too (``u_profile.run_energy_q``,
``u_regs.ratio_value``, ``u_regs.phase_q``, ``u_result.count_q``), because
synthesis shared their unchanged logic differently. The +127 cells come from
that remapping as well.

The plan for the layout was therefore a change of D logic only, in the
following cells.

========================== ===== ================================================================
Cells                      Count Where and how
========================== ===== ================================================================
``sg13g2_or2_2``           3     class bit k = Q(4) bit 10 or bit k, beside ``share_common_q``
``sg13g2_mux2_1``          15    in front of each register's D: the present D (the value it keeps
                                 or shifts in) on A1, the class on A0, the register's keep select
                                 on S, beside the register
``sg13g2_buf_2``           3     where a select or ``share_common_q[10]`` would pass the fanout
                                 limit of 8, one buffer for the new loads of that net
========================== ===== ================================================================

Clocks, resets and chains stay as they are, so the queue bits keep their
entry gates, ``LAST_LOW`` keeps ``u_status_gate`` (finding E2), the core
reset tree keeps its 8 levels and the chain lengths do not change. The
estimate was 21 cells, three buffers being needed by the load counts of
release 1.1 (``net11229``, ``_00461_`` and ``share_common_q[10]`` trees),
and the goal allows twice that.

3 Script
========

The script reads release 1.1's final top with its fill, finds every register
by its RTL name and every select by tracing the present D logic (an AND of
the select and the kept value for entries 0 to 2 and ``LAST_LOW``, and the
fill select of entry 3 from its overrun bit's gate), and stops on any other
structure. Each new cell takes the run of abutting fill cells nearest its
target, and the rest of the run is filled again at the end. Only the nets
whose pins changed lose their wires, and the incremental global route and
the detailed router route them again. The cells and places are given below
(``build/eco1/reports/eco/changes.txt``).

.. code-block:: text

   placed eco_entry0_7 at 17.76 64.26        placed eco_last_low_7 at 1290.24 109.62
   placed eco_entry1_7 at 529.44 120.96      placed eco_class_7 at 648.96 370.44
   placed eco_entry3_9 at 573.12 158.76      placed eco_fanout_2 at 661.44 385.56
   buffered 3 new loads of net11229 from _01322_
   buffered 3 new loads of _00461_ from net6665
   buffered 3 new loads of u_loop.share_common_q\[10\] from net1742
   fill removed 42, fill added 8

The picture shows the new nets in yellow, from the class gates beside
``share_common_q`` to the head entry at the result port on the west edge,
the other entries and ``LAST_LOW`` (``make eco-image``).

.. image:: eco-01-area.png
   :width: 700
   :alt: ECO nets between the loop, the result queue and the status registers

4 Results
=========

A whole sign-off run of ``rx_top_eco1`` at commit 268780f passed every
check but the record, which had no row yet, and one goal whose figure name
clashed. The ECO's figures against release 1.1's top (run release-1.1) are
given below.

====================================== ================= =================
Figure                                 Release 1.1 top   ECO top
====================================== ================= =================
Cells added, moved, removed            \-                21, 0, 0
Nets rerouted                          \-                53
Fill cells removed, added              \-                42, 8
Placed cells                           25,315            25,336
Cell area (um2)                        449,576           449,908
Wire length (um)                       2,216,100         2,221,870
Setup slack, slow (ns)                 +0.392            +0.392
Hold slack, fast (ns)                  +0.091            +0.091
Setup and hold into the 15 registers   \-                +1.262, +0.240
Workload power (mW)                    94.560            94.555
Static drop                            0.37%             0.37%
Mutants, all and control               26 of 30, 17/20   27 of 30, 17/20
Bench symbol cycles                    46,289            46,289
====================================== ================= =================

The slack into the fifteen registers is from the script's own report on
extracted wires (slow setup from ``res_ready`` through the keep select,
fast hold on the shift from entry 3 to entry 2). The worst paths of the
top did not change: setup is the ``u_comb`` read into
``u_combiner.stored_q[29]`` (+0.392 ns, limited by the memory's 7.39 ns
access at the slow corner), and hold is ``u_profile.prof_men`` into
``u_prof.u_mem`` at the fast corner (+0.091 ns, limited by the memory's
0.22 ns hold time). The workload's power differs by 0.005 mW, within the
patched bench's changed activity.

The frozen check counts no fill cell, so the 42 fill cells that gave way
need no exception (finding E3). Equivalence of the layout with the patched
synthesis (``equiv``) and with the patched RTL (``rtl``) passed, as did
structure, crossings, routing, antennas, DRC and LVS.

5 Not run
=========

The default mutant draw of the patched copy puts no mutant in the class
logic. That logic is checked by the bench's full compare of every beat and
``LAST_LOW`` read, which fails on RTL without the class, on two swapped
class bits and on a ``LAST_LOW`` that skips a lost beat.
