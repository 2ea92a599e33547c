.. ----------------------------------------------------------------------------
.. eco-03-sequencer.rst : ECO 3, sequencer mends and revision in metal alone
.. ----------------------------------------------------------------------------

=============================================================
eco-03: sequencer mends and design revision in metal alone
=============================================================

1 Change
========

Release 2.2's sequencer (``rx_seq``) had two faults that corrupt results on
legal input at the top's pins.

* At a ratio of 0.98, a frame dropped while a frame in buffer 1 wrote its
  overlap beats has ``alloc_buffer`` at 1 (buffer 0 is not free). Buffer
  1's write address register selected the new frame's address on
  ``new_write && new_write_buffer`` without ``new_write_drop``, so buffer
  1 took the older frame's last 10 or 11 beats at the dropped frame's beat
  numbers 0, 1, 2 and so on, while its enable came from the older frame.
  The older frame's first words were overwritten and its last words never
  written. Buffer 0 was never hit, because a dropped frame never names it.
* ``older_q`` was written only when a frame completed while the other
  buffer was not full. When a frame completed in a buffer freed by a start
  while the other buffer waited full, ``older_q`` kept naming the freed
  buffer, so the younger frame started first, against specification 3.1
  and rule 5.3.4.

Release 2.3 mends both and sets ``ID`` to 0x52580003. The change was made
on release 2.2's routed top, whose sources and scripts stay as they are.
The patches in ``eco/rx_top_eco3/`` follow ECO 2's on a copy of the frozen
sources (``make eco3-source``). ``flow/eco3/rx_top_eco3.tcl`` applies the
edit table ``flow/eco3/edits.tsv`` to release 2.2's final top database,
fill included (``make eco3``), after a check that the rebuilt release 2.2
top is the one the edits were made on (``flow/eco3/start.sha256``). Every
figure below comes from the build of commit a83b146 in the working tree
unless its line names another run.

2 RTL and plan
==============

``ctl_wr_addr0`` and ``ctl_wr_addr1`` take the new frame's address only on
``new_write && !new_write_drop``, the term that the write enables already
use. ``older_q`` is written at every completion, with the other buffer if
that one is full and otherwise with the completing one. No other address,
enable or state of ``rx_seq`` reads a dropped frame: the enables, the
buffer states, the phases and both completion terms already exclude it.

The patched RTL was synthesized with the frozen script and compared with
release 2.2's patched netlist (``make eco3-plan``).

.. code-block:: text

   cells          before   16917  after   16935  difference +18
   registers      before    3595  after    3595  added 0  removed 0
   registers whose input logic changed: 23
   u_seq.ctl_wr_addr0[0] ... [8]    sources gained u_seq.new_drop_q u_seq.state_q[1][0] u_seq.state_q[1][1]
   u_seq.ctl_wr_addr1[0] ... [8]    the same
   u_profile.run_energy_q[3..7][31], u_ring.state_q[2]   sources shared differently, logic unchanged

``older_q`` is not listed, since its sources do not change, and ``ID`` bit
0 is a constant. ``equiv`` proves the ECO layout against the patched
netlist, so the cones that synthesis shared differently are unchanged in
the layout.

3 Edits
=======

The edits were mapped by hand onto release 2.2's final netlist. The
address selects are two NAND gates of the netlist, ``_22392_`` for buffer
1 (``new_write_buffer`` and ``new_write``) and ``_22435_`` for buffer 0,
and the kept-write term ``_09150_`` (``new_write && !new_write_drop``)
already drives both enables. Moving each NAND's ``new_write`` input onto
``_09150_`` mends all 18 address registers with no new cell. The new
``older_q`` input is four multiplexers of gate island g17, 62 um from
``older_q``. The table holds 20 pin moves, each checked against the pin's
net in release 2.2 before it is made.

====================== ====================== ==============================================
Spare or cell          Pins and nets          Function
====================== ====================== ==============================================
``_22392_``,           B from ``_09076_`` to  address selects of buffers 1 and 0 on the
``_22435_``            ``_09150_``            kept new write
``spare_g17_mux2_0``   S ``_09153_``, A0      older buffer when the old writer completes:
                       ``_01430_``, A1        buffer 1 if the old writer is in buffer 0 and
                       ``_01459_``            buffer 1 is full, else its own
``spare_g17_mux2_1``   S ``_09074_``, A0, A1  the same for the new writer
                       as above
``spare_g17_mux2_2``   S ``net2922``, A0      ``older_q`` kept, or the new writer's choice
                       ``u_seq.older_q``
``spare_g17_mux2_3``   S ``_09369_``, A1      the old writer's choice first, into
                       ``eco3_older_old``     ``older_q``'s D in place of ``_13651_``
``_24541_``            B1 back to ``_11225_`` ``ID`` bit 0 set again
====================== ====================== ==============================================

Island g17 keeps 13 of its 17 gates, and no register island is used. The
new loads keep every net under the kit's fanout limit of 8 (``_09150_``
from 2 to 4 loads, ``_01430_`` from 4 to 6). The eight gates of
``older_q``'s former next-state logic stay in place with no load, since a
change in metal alone removes no cell.

4 Routing
=========

The trunks and the 186 nets with top-metal wiring or a routing rule were
handed to the router as fixed wires and written back, as in ECO 2, and
none differs from release 2.2. The changed nets were routed with 0
violations and 0 antenna faults. Every net whose wire differs from release
2.2 is listed below with its slack in ns.

.. code-block:: text

   Net                Reason    Layers before      Layers after        setup slow  fast  hold slow  fast
   _01430_            edited    M1,M2,M3,M4        M1,M2,M3,M4            4.756   6.538   0.923   0.346
   _01459_            edited    M1,M2,M3           M1,M2,M3               4.960   6.611   1.077   0.410
   _09074_            edited    M1,M2,M3,M4        M1,M2,M3,M4            2.657   5.662   1.076   0.433
   _09076_            edited    M1,M2,M3           M1,M2,M3,M4            2.711   5.694   1.055   0.415
   _09150_            edited    M1,M2,M3           M1,M2,M3               2.419   5.579   0.898   0.351
   _09153_            edited    M1,M2,M3,M4        M1,M2,M3,M4,M5         2.943   5.784   1.072   0.417
   _09369_            edited    M1,M2,M3           M1,M2,M3,M4            1.761   5.283   1.139   0.447
   _11225_            edited    M1,M2,M3           M1,M2,M3               4.467   6.398   1.546   0.614
   _13651_            edited    M1,M2,M3           none                    none    none    none    none
   u_seq.older_q      edited    M1,M2,M3,M4        M1,M2,M3,M4            5.832   6.969   0.598   0.199
   net2922            edited    M1,M2,M3,M4        M1,M2,M3,M4            2.426   5.580   1.200   0.472
   net3866            neighbour M1,M2,M3,M4,M5     M1,M2,M3,M4,M5         4.319   6.398   2.289   0.844
   scan_en_tree_0_53_n neighbour M1,M2,M3          M1,M2,M3,M4             none    none    none    none
   net6528            neighbour M1,M2,M3,M4,M5     M1,M2,M3,M4,M5         1.447   5.196   2.584   1.067
   net6614            neighbour M1,M2,M3,M4,M5     M1,M2,M3,M4,M5         2.557   5.614   1.914   0.835
   net6820            neighbour M1,M2,M3,M4,M5     M1,M2,M3,M4,M5         1.643   5.268   2.067   0.867
   net10536           neighbour M1,M2,M3,M4,M5     M1,M2,M3,M4,M5         2.425   5.568   1.714   0.732
   spare_r00_low_0    edited    M1,M2,M3           M1,M2,M3                none    none    none    none
   spare_g17_low_0    edited    M1,M2,M3           none                    none    none    none    none
   spare_g17_low_1    edited    M1,M2,M3           M1,M2,M3                none    none    none    none
   eco3_older_old     edited    none               M1,M2,M3               3.057   5.831   1.099   0.422
   eco3_older_new     edited    none               M1,M2,M3               2.853   5.751   1.270   0.492
   eco3_older_kept    edited    none               M1,M2,M3               2.512   5.627   0.995   0.375
   eco3_older_d       edited    none               M1,M2,M3,M4            2.028   5.404   0.995   0.375

24 nets were rerouted: 18 that the edits change and 6 whose pins did not
change. ``scan_en_tree_0_53_n`` runs beside island g17. The other five lie
on the Metal5 track at y = 556.9 um, 2.2 to 3.3 mm east of the edits,
where ECO 2's routing moved two of them (``net3866`` and ``net6528``)
too, and their cause was not traced. No net was routed above Metal5. ``_13651_`` and ``spare_g17_low_0`` keep only
their drivers.

.. image:: eco-03-area.png
   :width: 700
   :alt: ECO 3 area, island g17 at the bottom, the sequencer's gates above

The picture shows x = 700 to 880 um and y = 380 to 540 um, with island
g17's used multiplexers in red, its other spares in magenta, the existing
cells that the edits join in yellow and the changed nets in green. ``ID``
bit 0's move lies at ``u_regs``, outside the picture.

5 Masks
=======

``scripts/check_masks.py`` compared release 2.2's top GDS with release
2.3's (``make check-masks-eco3``).

.. code-block:: text

   MASK  Metal2.drawing          10/0   differs yes  xor       61.118 um2      53 polygons  allowed
   MASK  Via1.drawing            19/0   differs yes  xor        0.361 um2      10 polygons  allowed
   MASK  Via2.drawing            29/0   differs yes  xor        2.599 um2      72 polygons  allowed
   MASK  Metal3.drawing          30/0   differs yes  xor       83.522 um2      53 polygons  allowed
   MASK  Via3.drawing            49/0   differs yes  xor        1.263 um2      35 polygons  allowed
   MASK  Metal4.drawing          50/0   differs yes  xor      100.672 um2      22 polygons  allowed
   MASK  Via4.drawing            66/0   differs yes  xor        0.361 um2      10 polygons  allowed
   MASK  Metal5.drawing          67/0   differs yes  xor       15.104 um2       6 polygons  allowed
   MASKS PASS: 8 of 41 layers differ, all of them allowed; 0 of 6 base layers differ;
               438,896 of 438,945 top placements shared with 745 equal cells; no cell of one name differs

Against release 2.1's top GDS the same eight layers differ and no other
(0 of 6 base layers), so release 2.1's base layers and release 2.3's metal
masks make release 2.3.

6 Timing and power
==================

The ECO stage times every path through a changed pin on the extracted
wires. The lines below are from its log and the shift mode's report.

.. code-block:: text

   slow setup 2.028 hold 0.995                      (func, paths through the changed pins)
   fast setup 5.404 hold 0.375
   slow  setup wns_ns   4.893  changed_ns 34.028    (shift)
   fast  hold  wns_ns   0.044  changed_ns 0.375

The worst setup path through a changed pin runs from
``u_seq.next_sum_q[17]`` through the frame-end comparison and the old
writer's completion term into ``spare_g17_mux2_3`` and ``older_q``
(+2.028 ns at the slow corner). The tightest hold path through a changed
pin is ``older_q`` into itself through ``spare_g17_mux2_2`` and
``spare_g17_mux2_3`` (+0.375 ns at the fast corner).

The sign-off run and the project's flat check give the figures of the
whole top in the following table, against release 2.2 (run release-2.2).

============================================ ================ ================
Figure                                       Release 2.2      Release 2.3
============================================ ================ ================
Setup, hold, every mode and corner (ns)      +0.182, +0.086   +0.182, +0.086
Setup, hold through the changed pins (ns)    +2.578, +0.214   +2.028, +0.375
Power on the workload with partitions (mW)   102.502          102.502
Top's own logic in the breakdown (mW)        4.993            4.993
Spare cells in the breakdown                 1,284, 0.004 mW  1,280, 0.004 mW
Static IR drop                               0.40%            0.40%
Wire length (um)                             2,218,850        2,219,299
Flat insertion, skew (ns)                    2.830, 0.526     2.830, 0.526
Flat setup, hold at the slow corner (ns)     +0.078, +0.201   +0.079, +0.200
Result port setup, hold from the pin (ns)    +0.339, +2.502   +0.339, +2.502
Synthesized cells of the patched RTL         16,911           16,929
============================================ ================ ================

The worst setup and hold paths of the top are release 2.1's: the read of
``u_comb`` into ``u_combiner.stored_q[15]`` (+0.182 ns) and ``u_profile.
prof_ren`` into ``u_prof`` at the fast corner (+0.086 ns).

The whole sign-off run of the ECO top in the working build, which wrote its
figures to ``runs/signoff.csv`` with ``--record``, ended as below (16 min
36 s with 12 jobs, after a whole run of ``rx_partition`` in the same build
folder, which passed 31 checks).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 123 s
   PASS  slack        45 of 45 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  frozen       9 of 9 items passed, 212 s
   PASS  lvs          12 of 12 items passed, 719 s
   PASS  drc          3 of 3 items passed, 773 s
   PASS  mutants      2 of 2 items passed, 990 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rx_top_eco3: 32 passed; not applicable: faults, record
   figures: synth_cells=16929 wire_length_um=2.2193e+06 power_mw=102.5 setup_slack_ns=0.18168
            hold_slack_ns=0.086107 eco_nets_rerouted=24

7 Project checks
================

The project's own checks ran on the ECO top (``make checks-eco3``). The
checks that know the spares read ECO 2's and ECO 3's edit tables in order,
as moves from release 2.1's layout. Their results are given in the
following table.

========================= ===============================================================
Check                     Result on the ECO top
========================= ===============================================================
spare check               pass: 1,292 spares against 1,292 inserted by name, cell, place
                          and orientation, 12 used by the edits, every unused spare input
                          on its own island's tie, 1 used register island on its group's
                          gated clock (ECO 2's r00)
scan shift                pass: 9 chains, 14,791 scan flops, 101 spare flops held low in
                          14,855 shift cycles, 1 joined by the edits (ECO 2's ``hold``)
reset simulation          pass: 41 samples, 0 unknown, on the patched RTL and on the
                          ECO's final netlist
flat timing               pass in both modes at every corner (section 6)
clock layers              pass
pin order                 pass: 351 pins, 0 differences against the routed pins, the
                          committed table and release 2.1's table
floorplan                 pass (the boundary slack item skipped, as for ECO 2)
interface rules           pass: 12 of 12 runs with the rules bound, rule 5.3.4 with 3
                          both-full starts with buffer 0 older and 3 with buffer 1 older
unit tests                pass: loop sweep 245 of 245, top unit tests 11 of 11
masks                     pass: 8 of 41 layers differ, all allowed (section 5)
bad inputs                62 of 62 seen to fail, one of them new (a stale second edit
                          table)
========================= ===============================================================

8 Verification of the change
============================

The sign-off bench has the 12 runs that sign-off allows, so the new
cases joined two runs, each after a core reset, and everything those runs
checked before is unchanged.

============== =================================================================
Run            What it shows
============== =================================================================
range_low      at 0.98, a frame dropped while a frame in buffer 1 writes its
               overlap beats: ``DROPPED`` counts it and the older frame's result
               comes from its own frame
config         both buffers full at a start after an older frame waited across
               another symbol, with buffer 1 older and then buffer 0 older:
               ``STATUS`` after the start and the order of the results
============== =================================================================

On release 2.2's RTL with only ``ID`` set to 0x52580003, exactly these two
runs fail. range_low gives ``result 6 is 02860d98d80d8383, expected
029eb192d80d8383`` (the window sum, with the decision bits unchanged), and
config gives ``ring access 140 to 10: read 00000011, expected 00000009``
(``STATUS``) and then results 10 and 11 swapped. The mirrored order, which
config on release 2.2 does not reach before its error limit, failed alone
on release 2.2 (``read 00000009, expected 00000011``) and passes on release
2.3. With the interface rules bound, release 2.2 also fails rule 5.3.4's
assertion.

The reference model made the same choice of the older frame as the RTL, so
its patch comes with the vectors, and the generator stops on the unpatched
model (``config: frame 3 is not held in buffer 0 beside the older frame
1``). The model's dropped-frame addressing already matched specification
3.1. The framing cases of ``tests/unit/top`` compare both write addresses
and the start order cycle by cycle in four scenarios, one at the lowest
ratio where the older writer completes in the overlap, and give 787 errors
on release 2.2's sequencer and none on release 2.3's. Coverage of the ECO
top's bench is 99.33% of lines and 97.97% of branches, and its mutants
meet rx_top's bars (27 of 30 and 17 of 20, release 2.2's survivors).

``equiv`` proves the ECO layout against the patched RTL's synthesis. Run
against release 2.2's layout, it fails on exactly the 20 registers of the
change: ``u_regs.acc_rdata[0]`` (``ID`` bit 0), the 18 write address
registers and ``u_seq.older_q``.

9 Stricter antenna deck
=======================

The stricter copy of the kit's antenna deck (``make strict-antenna-top``)
ran once on release 2.3's top GDS, on one core beside other work.

.. code-block:: text

   PASS  antenna/rx_top  0 markers of 0 rules, 31 rules in the report, 1511 s, peak 6.36 GB

10 Weaknesses and not run
=========================

The sign-off bench holds the start order after a normal completion only,
and the unit framing case alone holds it where the older writer completes
in the overlap. The dropped-frame case relies on symbol 0 still running
when the dropped frame starts, with about 80 beats of margin, and shows on
release 2.2 as a wrong window sum only. Six neighbour nets were rerouted,
five of them far from the edits on one Metal5 track, and their cause was
not traced. Eight gates of ``older_q``'s former logic stay in the layout
with no load. The mirrored start order was seen to fail on release 2.2 in
a variant of config that is not committed. The kit's extra DRC rules were
not run on release 2.3's GDS.
