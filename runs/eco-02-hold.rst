.. ----------------------------------------------------------------------------
.. eco-02-hold.rst : ECO 2, loop hold bit and revision in metal alone
.. ----------------------------------------------------------------------------

===========================================================
eco-02: loop hold bit and design revision in metal alone
===========================================================

1 Change
========

Release 2.2 adds ``CONTROL`` bit 1 (``hold``), which makes every symbol
update the Doppler loop as the "Neither" column of specification 3.6 does,
reads it in ``STATUS`` bit 5, and sets ``ID`` to 0x52580002. The change was
made on release 2.1's routed top, whose RTL and scripts stay frozen. The
patches in ``eco/rx_top_eco2/`` give the RTL, the model, the bench, the
vectors and the unit tests, and make applies them to a copy (``make
eco2-source``). ``flow/eco2/rx_top_eco2.tcl`` applies the edit table
``flow/eco2/edits.tsv`` to release 2.1's final top database, fill included
(``make eco2``). Every figure below comes from the build of commit ec4e9ef
unless its line names another run.

2 Plan
======

The patched RTL was synthesized with the frozen script and settings and
compared with release 2.1's netlist (``make eco2-plan``). The lines below
are from that comparison.

.. code-block:: text

   cells          before   16965  after   16917  difference -48
   registers      before    3594  after    3595  added 1  removed 0
   added register   u_regs.hold
   u_loop.update8_q                 0    1  u_regs.hold
   u_regs.acc_rdata[1]            105  119  u_regs.hold
   u_regs.acc_rdata[5]            109  109  u_regs.hold
   u_profile.run_energy_q[1][31]  164   14    lost u_combiner.total[0] ... and 54 more
   u_result.count_q[1]             11   11  u_result.count_q[2]
   u_ring.state_q[2]               24   17    lost u_ring.u_core_reset_sync.sync_q

The comparison counts cells of the whole netlist, and sign-off counts the
function's own (16,959 for release 2.1, 16,911 for the patched RTL). The
change is the ``hold`` register with its write, the read bits 1 and 5
of the register block, bit 0 of ``ID`` (a constant, which the comparison
does not list because ties count as constants) and the loop's update into
``update8_q``. Five other registers show other sources because synthesis
shared their unchanged logic differently. ``equiv`` proves the ECO layout
against the patched netlist, so those cones are unchanged in the layout.

The edits were mapped by hand onto release 2.1's final netlist. Register
island r00 lies 17 um from ``u_regs.freeze`` and holds every cell of the
register block's change. The loop's update goes through island r09 at
``u_loop``, about 100 um from ``update8_q``. Gate island g33 (230 um) was the
other candidate for it.

3 Edits
=======

The edit table holds 31 pin moves, each checked against the pin's net in
release 2.1 before it is made. They are summarised in the following table.

====================== ===================== ==============================================
Spare or cell          Pins and nets         Function
====================== ===================== ==============================================
``spare_r00_flop_0``   D ``net2142``,        ``hold``, written from bit 1 of the write data,
                       RESET_B               reset by the core reset, in the chain after
                       ``core_reset_tree_    ``u_regs.freeze``
                       0_85_n``, SCE
                       ``scan_en_tree_0_83_
                       n``, SCD ``net2088``,
                       Q ``eco2_hold``
``spare_r00_gate_0``   CLK ``clknet_leaf_1_  the island's clock gate, moved from the status
                       _00341_``, GATE       group's leaf onto the control group's gated
                       ``_11270_``, SCE      clock, enabled by a write to ``CONTROL``
                       ``scan_en_tree_0_83_
                       n``
``spare_r00_mux2_0``   S ``eco2_hold``, A1   ``hold`` while ``STATUS`` is addressed
                       ``_11272_``
``spare_r00_or2_0``    ``net2867``,          read bit 5 into ``_24700_``
                       ``eco2_status_hold``
``spare_r00_a21oi_0``, A1 ``_11270_``, A2    read bit 1 is set by ``ID`` or by ``hold``
``spare_r00_inv_0``,   ``eco2_hold``, B1     while ``CONTROL`` is addressed, or by the rest
``spare_r00_nand2_0``  ``_11225_``, inverter of release 2.1's bit 1 (``_11303_``), into
                       on ``_11303_``        ``_24619_``
``_24541_``            B1 moved to           bit 0 of ``ID`` cleared
                       ``spare_r00_low_0``
``spare_r09_mux2_0``   S ``eco2_hold``, A0   ``update8_q`` takes ``update7_q`` unless
                       ``u_loop.update7_q``  ``hold`` is set
====================== ===================== ==============================================

The spares used and those left in each island touched are given in the
following table. A register island holds 20 spares and 6 ties.

======== ====== ============================================================ =====
Island   Used   Cells                                                        Left
======== ====== ============================================================ =====
r00      7      ``flop_0``, ``gate_0``, ``mux2_0``, ``or2_0``, ``a21oi_0``,   13
                ``inv_0``, ``nand2_0``, and tie 0 as a constant for ID bit 0
r09      1      ``mux2_0``                                                   19
======== ====== ============================================================ =====

``spare_r00_flop_1`` stays a spare with every input on its tie. It is now
behind a used gate, so a later change can use it only as a register of the
control group. The cut tie branches are those of the moved spare inputs
(``spare_r00_low_0`` to ``_5`` and ``spare_r09_low_0``), and no tie net
carries more than 8 inputs. The new loads keep every net under the kit's
fanout limit of 8: the reset leaf goes from 4 to 5 loads, the scan enable
leaf from 4 to 6 and the control group's clock leaf from 4 to 5.

The reset tree keeps its levels, because the flop joins an existing leaf.
The scan chain that runs through ``u_regs`` grows by one flop, between
``u_regs.freeze`` and ``u_regs.overruns_q[0]``.

4 Clock of the new register
===========================

Release 2.1 joined each spare gate's clock pin to the nearest clock net
with room, so ``spare_r00_gate_0`` sat on a leaf of ``u_regs.u_status_gate``
(finding V1). ``hold`` on that clock would lose a ``CONTROL`` write in a
cycle without a status event. The free-running ``clk`` leaves with room
near r00 all feed clock gates, and one tried gave the flop an arrival of
1.73 ns at the slow corner, which failed the skew check. The gate was therefore moved onto the
gated clock of ``u_regs``' control group, which ``freeze`` and the other
``CONTROL`` registers use, and whose enable is the register block's write.
The flop's clock arrives at 2.18 ns at the slow corner, and its paths are
counted in the flat skew and in the hold of both modes (section 7).

5 Routing
=========

The trunks and the 186 nets with wiring on TopMetal1 or TopMetal2 or with
a routing rule are held from the router. A first trial that held them by
``dont_touch`` alone still saw the router move a Metal5 jog of
``clknet_0__00339_`` (a gated clock root with TopMetal1 wiring) beside an
edited net (finding V2). The stage now hands the held wires to the router
as fixed wires and writes them back with their own types after routing,
and stops if any of them differs from release 2.1 by one entry. The
changed nets were routed with the router's incremental commands, with 0
violations and 0 antenna faults.

Every net whose wire differs from release 2.1 is listed in the following
table, with its slack at both corners in ns (``none`` where no timed path
runs through it, as on ties, clock nets and the scan enable, which the
shift mode times).

.. code-block:: text

   Net                        Reason    Layers before      Layers after      setup slow  fast  hold slow  fast
   _11225_                    edited    M1,M2,M3           M1,M2,M3             4.532   6.425   1.521   0.603
   _11270_                    edited    M1,M2,M3           M1,M2,M3,M4          4.439   6.384   1.056   0.399
   _11272_                    edited    M1,M2,M3,M4        M1,M2,M3,M4          4.162   6.278   1.839   0.734
   _11303_                    edited    M1,M2,M3           M1,M2,M3             2.714   5.680   1.184   0.452
   u_loop.update7_q           edited    M1,M2,M3           M1,M2,M3,M4,M5       6.426   7.221   0.576   0.204
   net2088                    edited    M1,M2,M3,M4,M5     M1,M2,M3             5.293   6.747   0.613   0.214
   net2142                    edited    M1,M2,M3,M4        M1,M2,M3,M4          3.527   6.000   0.776   0.280
   net2867                    edited    M1,M2,M3,M4,M5     M1,M2,M3,M4          2.578   5.605   1.371   0.526
   net3866                    neighbour M1,M2,M3,M4,M5     M1,M2,M3,M4,M5       4.319   6.397   2.290   0.844
   core_reset_tree_0_85_n     edited    M1,M2,M3           M1,M2,M3,M4,M5       5.319   6.740   1.549   0.609
   scan_en_tree_0_83_n        edited    M1,M2,M3           M1,M2,M3,M4           none    none    none    none
   net6528                    neighbour M1,M2,M3,M4,M5     M1,M2,M3,M4,M5       1.446   5.195   2.584   1.067
   spare_r00_low_0 to _5      edited    M1,M2,M3           M1,M2,M3              none    none    none    none
   spare_r09_low_0            edited    M1,M2,M3           M1,M2,M3              none    none    none    none
   clknet_leaf_1__00341_      edited    M1,M2,M3           M1,M2,M3              none    none    none    none
   clknet_leaf_0__00356_      edited    M1,M2,M3           M1,M2,M3              none    none    none    none
   eco2_hold                  edited    none               M1,M2,M3,M4,M5       5.329   6.768   0.656   0.228
   eco2_status_hold           edited    none               M1,M2,M3             4.358   6.362   1.394   0.537
   eco2_read5                 edited    none               M1,M2,M3,M4          2.578   5.605   1.371   0.526
   eco2_read1_set_n           edited    none               M1,M2,M3             4.439   6.384   1.321   0.509
   eco2_read1_rest_n          edited    none               M1,M2,M3             2.714   5.680   1.184   0.452
   eco2_read1                 edited    none               M1,M2,M3             2.714   5.680   1.184   0.452
   eco2_update8_d             edited    none               M1,M2,M3,M4          5.991   7.027   0.711   0.248

28 nets were rerouted: 26 that the edits change and 2 whose pins did not
change. Both of those lie on the Metal5 track at y = 556.92 um, 1.7 and
2.7 mm east of the edits, where the detailed router's pass over the die
shortened a Metal5 run of ``net3866`` beside the ``clk_half_east`` trunk
and moved a Metal4 to Metal5 via of ``net6528`` by 0.96 um. Their cause
was not traced further. No edited net had top-metal wiring, and no net
was routed on a layer above Metal5.

The router's own wiring check lists three faults on fixed wire, as in
release 2.1's final top: ``clk_trunk_2``, ``clk_half_east`` and
``clk_hub`` each double back on themselves on Metal5. They are overlaps of
one net with itself, unchanged from release 2.1, and the sign-off DRC
passes.

.. image:: eco-02-area.png
   :width: 700
   :alt: ECO area, islands r00 (right) and r09 (left), used spares in red

The picture shows the ECO's area from x = 900 to 1300 um and y = 200 to
360 um, with the used spares in red, the other spares of r00 and r09 in
magenta, the existing cells that the edits join in yellow and the changed
nets in green.

6 Masks
=======

``scripts/check_masks.py`` compared release 2.1's top GDS with release
2.2's, layer by layer (``make check-masks-eco2``, 80 s on one core). The
lines below are from its report.

.. code-block:: text

   MASK  Metal2.drawing          10/0   differs yes  xor       58.864 um2      87 polygons  allowed
   MASK  Via1.drawing            19/0   differs yes  xor        0.614 um2      17 polygons  allowed
   MASK  Via2.drawing            29/0   differs yes  xor        4.043 um2     112 polygons  allowed
   MASK  Metal3.drawing          30/0   differs yes  xor      166.935 um2      69 polygons  allowed
   MASK  Via3.drawing            49/0   differs yes  xor        1.191 um2      33 polygons  allowed
   MASK  Metal4.drawing          50/0   differs yes  xor      127.143 um2      23 polygons  allowed
   MASK  Via4.drawing            66/0   differs yes  xor        0.505 um2      14 polygons  allowed
   MASK  Metal5.drawing          67/0   differs yes  xor       96.838 um2       7 polygons  allowed
   MASKS PASS: 8 of 41 layers differ, all of them allowed; 0 of 6 base layers differ;
               438,831 of 438,893 top placements shared with 745 equal cells; no cell of one name differs

Eight masks change: Metal2 to Metal5 and Via1 to Via4. Metal1 does not
change, because the new wires reach the cells' pins from Metal2. The base
layers (Activ, GatPoly, Cont, pSD, NWell and the SRAM marker), Metal1,
TopVia1, TopMetal1, TopVia2 and TopMetal2 show no difference, and no cell
of one name differs between the files, the partition included. No route
needed a layer outside the plan. The check fails on a GDS with one cell
moved by a site and on a cut file (bad inputs).

7 Timing and power
==================

The ECO stage times every path through a changed pin on the extracted
wires. The lines below are from its log and from the shift mode's report.

.. code-block:: text

   slow setup 2.578 hold 0.613                      (func, paths through the changed pins)
   fast setup 5.605 hold 0.214
   slow  setup wns_ns   4.893  changed_ns 5.353     (shift)
   fast  hold  wns_ns   0.044  changed_ns 0.214

The sign-off run and the project's flat check give the figures of the
whole top in the following table, against release 2.1's record (run
release-2.1).

============================================ ================ ================
Figure                                       Release 2.1      Release 2.2
============================================ ================ ================
Setup, hold, every mode and corner (ns)      +0.182, +0.086   +0.182, +0.086
Setup, hold through the changed pins (ns)    \-               +2.578, +0.214
Shift hold through the changed pins (ns)     \-               +0.214
Power on the workload with partitions (mW)   102.507          102.502
Top's own logic in the breakdown (mW)        \-               4.993
Spare cells in the breakdown                 1,292            1,284, 0.004 mW
Static IR drop                               0.40%            0.40%
Wire length (um)                             2,217,790        2,218,850
Flat insertion, skew (ns)                    2.830, 0.526     2.830, 0.526
Flat setup, hold at the slow corner (ns)     \-               +0.078, +0.201
Result port setup, hold from the pin (ns)    +0.339, +2.502   +0.339, +2.502
============================================ ================ ================

The worst setup and hold paths are release 2.1's. The worst setup path is
the read of ``u_comb`` into ``u_combiner.stored_q[15]`` (+0.182 ns), limited
by the memory's access time and its offset. The worst hold path is from
``u_profile.prof_ren`` into ``u_prof`` at the fast corner (+0.086 ns), a
memory's hold time. Through the changed pins, the worst setup path runs
from ``u_ring_cdc.acc_addr[7]`` through the address decode and
``spare_r00_or2_0`` into ``u_regs.acc_rdata[5]`` (+2.578 ns), and the
tightest hold path is the shift path from ``u_regs.freeze`` into ``hold``
(+0.214 ns at the fast corner), where the island's gate clocks ``hold``
0.14 ns after ``freeze``'s leaf.

The whole sign-off run of the ECO top in the working build, which wrote
its figures to ``runs/signoff.csv`` with ``--record``, ended as below
(22 min 34 s with 14 cores). Every check passed but ``levels``, which reads
the partition's run in the same build folder, and that run had failed only
on ``rebuilt`` because the partition's views had not been built there. The
clean build's runs are in run release-2.2.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        7 of 7 items passed
   FAIL  levels       0 of 1 items passed
           fail rx_partition: build/signoff/rx_partition/report.json says FAIL
   figures: synth_cells=16911 wire_length_um=2.2189e+06 power_mw=102.5 setup_slack_ns=0.18168
            hold_slack_ns=0.086107 eco_nets_rerouted=28

8 Project checks
================

The project's own checks ran on the ECO top (``make checks-eco2``). Their
results are given in the following table.

========================= ===============================================================
Check                     Result on the ECO top
========================= ===============================================================
spare check               pass: 31 pin moves on 8 spares and 5 design cells as the edit
                          table gives, 1,292 spares against 1,292 inserted by name, cell,
                          place and orientation, every unused spare input on its own
                          island's tie, 1 used register island on its group's gated clock
scan shift                pass: 9 chains, 14,791 scan flops (14,790 in release 2.1),
                          ``spare_r00_flop_0`` flop 1,725 of chain 3 (1,835 against
                          1,834), 101 spare flops held low in 14,855 shift cycles
reset simulation          pass: 41 samples, 0 unknown, on the patched RTL and on the
                          ECO's final netlist
flat timing               pass in every mode and corner (section 7)
clock layers              pass: 785 clock nets, 7 trunk nets
pin order                 pass: 351 pins, 0 differences against the routed pins, the
                          committed table and release 2.1's table
floorplan                 pass: 3,595 flops with scan, 29 spare flops apart, 9 of 9
                          chains
interface rules           pass: 12 of 12 runs with the rules bound, rule 5.1.8 included
unit tests                pass: loop sweep 245 of 245 (230 with ``hold`` low, identical
                          to release 2.1's), top unit tests 11 of 11
masks                     pass: 8 of 41 layers differ, all allowed (section 6)
bad inputs                61 of 61 seen to fail, 13 of them new for the ECO
========================= ===============================================================

The spare check lists the clock gate ahead of every register island. At
the top 13 of 15 register islands sit behind a functional clock gate in
release 2.1 (r10 and r12 are on free-running leaves), and in release 2.2
r00 is behind ``u_regs.u_control_gate.u_cell`` instead of
``u_regs.u_status_gate.u_cell``. In the partition 5 of 9 register islands
sit behind a functional clock gate.

9 Verification of the change
============================

The patched bench reads ``ID``, ``CONTROL`` and ``STATUS`` and checks them
with ``CUR_RATIO`` after every symbol against the patched model. Its runs
are given in the following table.

============== =================================================================
Run            What it shows
============== =================================================================
pullin         ``hold`` over symbols 2 and 3 of the pull-in, lock still reached
doppler_low    ``hold`` over symbols 4 and 5 while tracking a drift: the first
               held symbol returns the ratio to I >> 4, the next stays constant,
               and symbol 6 acts from the held integrator
doppler_high   ``hold`` over symbol 6 and the fade of symbol 7, decisions right
               after the fade
noise          ``hold`` over the class sweep's fade, every class unchanged
config         a ``RATIO`` write under ``hold``, ``hold`` with ``freeze``, and
               ``CONTROL`` writes at cycles -2 to +2 of the hold sample (rule
               5.1.8: writes up to cycle -1 act on their own loop, later ones
               from the next)
reset_core     ``rst_n`` alone in traffic with ``hold`` set, ``CONTROL`` and
               ``STATUS`` at the first ring edges after the reset
reset_ring     ``hold`` kept over 90 ring resets
============== =================================================================

Every ``CONTROL`` write of ``hold`` is read back with no status event
pending, which finding V1's gate clock would lose. Release 2.1's bench,
unchanged, fails on the ECO layout only at the ``ID`` read (0x52580002
against 0x52580001), in 3 of 12 runs, and passes on release 2.1's layout.
The patched bench fails on release 2.1's RTL at ``ID``, ``CONTROL`` and
``STATUS``, on RTL that clears the result's update flag under ``hold``, and
on RTL that samples ``hold`` a cycle late (rule 5.1.8's assertion).

``equiv`` proves the ECO layout against the patched RTL's synthesis and
fails on release 2.1's layout against it (``acc_rdata[0]``, ``[1]``,
``[5]``, ``update8_q``, and ``hold`` without a partner).

The mutants of the ECO configuration meet rx_top's bars (27 of 30 and 17
of 20). The six survivors are release 2.1's. ``u_ring``'s ``pending``
without its release state cannot be reached by a legal reset: a core reset
raises ``core_in_reset`` with the cleared acknowledge, through the same
kind of synchronizer, so the state after it sets the abort flag anyway, and
only a reset shorter than the 160 ns minimum would show it. The others
take their cleared input at the first edge of any reset, or change only an
unused memory read.

The unit tests' hold cases fail on RTL without the update change (10
errors), on ``hold`` sampled a cycle early or late, without ``STATUS`` bit
5 and without the model patch. Those failures were seen by hand and are not
among the project's bad inputs.

10 Stricter antenna deck
========================

The stricter copy of the kit's antenna deck is now written at run time by
``scripts/strict_antenna.py`` (``make strict-antenna``). The kit's deck
decides once, after joining every layer up to TopMetal2, whether a gate's
net has a diode, so a driver that only Metal5 joins still protects the
gate at Metal2. The copy decides it at each step of the layer loop, on the
net as joined up to that step's layer. It ran once on release 2.2's top
GDS and on release 2.1's partition GDS, one core each, beside other work.

.. code-block:: text

   PASS  antenna/rx_partition  0 markers of 0 rules, 31 rules in the report, 829 s, peak 3.25 GB
   PASS  antenna/rx_top  0 markers of 0 rules, 31 rules in the report, 2128 s, peak 6.36 GB

The kit's own deck gave no marker on either file. A one-off probe showed
that the copy does judge other gates than the kit's deck (at Metal4,
8,458 gates of the partition and 57,868 of the top not yet protected), and
that the worst cumulative ratio is 199.947 against the limit of 200, at
Metal4 near (624.5, 1030.2) um in ``rx_partition``. The copy fails on a
small layout with two gates on long Metal2 and Metal3 wires, one driven
through Metal4 alone (8 markers where the kit's deck gives 6).

11 Weaknesses and not run
=========================

The two neighbour nets that the router rerouted were not traced to a
cause. The spare check takes the group that the used gate joins from the
make file and checks that the named cell is a clock gate, not that the new
register belongs to its group, which ``equiv`` and the bench cover. The
bench holds rule 5.1.8 to the order of the writes around the sample, and
only the interface rule check catches a sample one cycle off. The unit
tests' hold cases were seen to fail on broken copies by hand only. The
kit's extra DRC rules were not run on release 2.2's GDS. The clock wire
load of the tree stage (0.086 against 0.126 fF/um extracted) is left for
the next base spin, since the base layers are frozen.
