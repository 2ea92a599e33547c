.. ----------------------------------------------------------------------------
.. integration.rst : integration notes for the receiver block
.. ----------------------------------------------------------------------------

================================
Dardanelles-RX integration notes
================================

1 Design
========

``rx_top`` is handed to the SoC as one hard block. It holds four hardened
``rx_partition`` blocks in a row along its north edge and its own logic and
two memories in a spine along the south edge. The sample stream enters from
the north, and the clock, the resets, the result stream, the register ring
and the scan ports are on the west edge. Ports and registers are specified
in ``interface.rst``, and the design in ``spec.rst``.

The block is signed off (release 2.3, run release-2.3), and the weaknesses
that remain are listed in section 10. Figures
in these notes name the run in ``runs/`` that gave them, and each table of
figures is refreshed after the next whole sign-off run of its level.

1.1 Changes in release 2.0
--------------------------

Release 2.0 closes both levels at 125 MHz (``clk`` at 8.0 ns) at the same
long-life grade, and hands over ``rx_top`` again, with the reliability class
of release 1.2's ECO now in the RTL and in every layer of the layout. A layout
closed at 8.0 ns also serves an SoC that runs ``clk`` at 120 MHz. The changes
for the SoC are listed below.

* ``clk`` is 125 MHz in ``func``. The shift mode, ``ring_clk``, the port
  delays and the uncertainties are those of release 1.2, so the port
  budgets of section 3.4 are unchanged and count from the mean register
  arrival of section 3.2.
* The timing views (``views/rx_top/``) are new and replace release 1.2's
  ECO views (``views/rx_top_eco1/``), which leave the hand-off. Their
  insertion and the flat figures of section 3.2 are release 2.0's.
* Bits 9:7 of ``res_data`` and of ``LAST_LOW`` carry the reliability class
  as in release 1.2, now from the base layers, so no ECO is needed.
* Power on the workload rises with the clock (section 7.2).
* Ports, pin shapes, pin places and order, outline, supply pins and macro
  places are release 1.2's. The pin order tables equal release 1.2's at
  both levels (0 differences in side, layer, place or order).
* Scan chains, their ports and the reset scheme are release 1.2's. The
  chain lengths follow the new RTL (section 6).

1.2 Changes in release 2.1
--------------------------

Release 2.1 is a base spin of release 2.0 that adds islands of spare cells
to both levels, so that a later fault or change can be mended in the metal
and via layers alone (section 9). Nothing that the SoC sees at the pins
changes. The changes for the SoC are listed below.

* The base layers and the GDS of both levels are new. Outline, pins, pin
  shapes, places and order, supply pins and macro places are release
  2.0's (0 of 239 and 0 of 351 pins differ).
* The timing views (``views/rx_top/``, ``views/rx_partition/``) are
  rebuilt from the new layout. The port budgets, the modes and the clocks
  are release 2.0's, and the insertion and flat figures of section 3 are
  release 2.1's.
* The top memories' clocks were brought back into their planned offsets
  after routing (run clock-01-memory-offsets), which lowers the skew across
  the hierarchy.
* The spare cells are tied off and draw only leakage, except the register
  islands' clock gates, whose clock pins toggle (about 1 uW each).

1.3 Changes in release 2.2
--------------------------

Release 2.2 is a change in metal alone on release 2.1's routed top (ECO 2,
run eco-02). It adds one control bit and the design revision, and every
base layer of both levels is release 2.1's. The partitions do not change.
The changes for the SoC are listed below.

* ``CONTROL`` bit 1 (``hold``) holds the Doppler loop, ``STATUS`` bit 5
  reads it, and ``ID`` reads 0x52580002, whose low byte is the design
  revision (``interface.rst`` 4 gives the fields of both releases and rule
  5.1.8). Firmware that reads ``ID`` can tell the two metal revisions
  apart.
* The top's GDS differs from release 2.1's in eight masks alone, Metal2 to
  Metal5 and Via1 to Via4. Metal1, TopMetal1, TopMetal2, their vias and
  every base layer equal release 2.1's, as measured on the two GDS files
  (run eco-02). A wafer
  start from release 2.1's base layers can therefore be finished with
  release 2.2's metal masks.
* The timing views, netlists and parasitics of the top are rebuilt from
  the ECO layout (``views/rx_top_eco2/``), release 2.2's hand-off. Ports,
  pins, pin order, outline, supply pins and the partitions' views are
  release 2.1's (0 of 351 pins differ). Scan chain 3 is one flop longer
  (section 6).

1.4 Changes in release 2.3
--------------------------

Release 2.3 is a change in metal alone on release 2.2's routed top (ECO 3,
run eco-03). It mends two faults of the sequencer and raises the design
revision, and every base layer of both levels is still release 2.1's. The
changes for the SoC are listed below.

* A frame that is dropped while a frame in buffer 1 writes its overlap
  beats (ratio below 1) writes nothing, and the older frame's overlap beats
  go to their own addresses (specification 3.1). In release 2.2 they went
  to the dropped frame's addresses, which corrupted the older frame's
  result.
* With both buffers full, the older frame starts first in every order of
  completions and starts (rule 5.3.4). In release 2.2 a frame that
  completed in a freed buffer while an older one waited could start first.
* ``ID`` reads 0x52580003. Registers, fields, ports and timing are
  otherwise release 2.2's.
* The top's GDS differs from release 2.2's in Metal2 to Metal5 and Via1 to
  Via4 alone, and so from release 2.1's. The hand-off views are in
  ``views/rx_top_eco3/``. Pins, pin order and scan chains are release
  2.2's.

2 Outline and placement
=======================

2.1 Top
-------

The die measures 4,209.12 um by 2,105.46 um (run top-06-signoff). The core
is inset 10.08 um on the west, east and south sides and 5.04 um on the
north, where the sample bus buffers have rows above the partitions. The
block is placed R0. Its abstract obstructs Metal1 to TopMetal2 over the
whole die, so the SoC routes nothing across it. Signals route inside on
Metal2 to TopMetal1, and TopMetal2 carries only the supply straps.

The pins are placed as follows:

* ``clk`` on Metal5 at the southwest corner, 20.16 um up the west edge.
* The resets, the ring, the result stream and the scan ports on Metal3,
  northwards from ``clk`` at a pitch of about 4 um.
* ``smp_data`` on Metal4 along the north edge, each bit straight above the
  partition pin that it feeds, and ``smp_valid`` above the centre channel.

The order and position of every pin are given in
``views/rx_top/rx_top.pins.txt``. The instances inside the top are listed in
the following table (floorplan of the routed top of run top-06-signoff,
lower left corners).

============ ================================= =================== ============= ======================
Instance     Cell                              Position (um)       Orientation   Size (um)
============ ================================= =================== ============= ======================
``u_part0``  ``rx_partition``                  20.16, 566.16       R0            1,012.32 x 1,519.56
``u_part1``  ``rx_partition``                  1,072.32, 566.16    R0            1,012.32 x 1,519.56
``u_part2``  ``rx_partition``                  2,124.48, 566.16    R0            1,012.32 x 1,519.56
``u_part3``  ``rx_partition``                  3,176.64, 566.16    R0            1,012.32 x 1,519.56
``u_comb``   RM_IHPSG13_2P_512x32_c2_bm_bist   1,533.68, 11.34     MX            685.49 x 219.77
``u_prof``   RM_IHPSG13_1P_512x32_c2_bm_bist   2,259.30, 11.34     MX            416.64 x 191.34
============ ================================= =================== ============= ======================

The channels between partitions are 39.84 um wide, the north margin is
19.74 um and the spine is 566.16 um tall. Rows stop 10 um short of each
memory side and 2 um short of its top and bottom, and a further 10 um is kept
clear in front of each memory's pin edge.

2.2 Partition
-------------

The partition measures 1,012.32 um by 1,519.56 um, and its die equals its
core. It is placed R0 only, because its clock pin and trunk lane sit at the
east end of the south edge and its scan chains run west to east. Its
abstract obstructs Metal1 to TopMetal1 over the whole block, pins included,
so the top reaches each pin through a lane that its own flow opens in a copy
of the abstract. TopMetal2 above the partition carries the top's supply
straps. Signals inside route on Metal1 to Metal5.

The pins are placed as follows:

* ``clk`` on Metal4 at 799.36 um on the south edge, under the trunk lane.
* The ``ctl_``, ``cfg_`` and ``bin_`` ports, ``rst_n``, ``scan_en`` and
  ``scan_mode`` on Metal4 along the south edge of the east strip.
* ``smp_data`` on Metal4 along the north edge of the east strip.
* ``scan_in`` on Metal3 on the west edge and ``scan_out`` on Metal3 on the
  east edge, both in band C.

The memories stand against the west edge, as listed in the following table
(routed partition of run partition-11-signoff, lower left corners).

============ ================================= =================== =============
Instance     Macro                             Position (um)       Orientation
============ ================================= =================== =============
``u_sbuf0``  RM_IHPSG13_1P_512x64_c2_bm_bist   0.42, 1,326.78      R0
``u_sbuf1``  RM_IHPSG13_1P_512x64_c2_bm_bist   0.42, 846.72        MX
``u_work0``  RM_IHPSG13_1P_256x64_c2_bm_bist   0.42, 718.20        R0
``u_work1``  RM_IHPSG13_1P_256x64_c2_bm_bist   0.42, 215.46        MX
============ ================================= =================== =============

Some shapes of the partition's abstract reach past its outline, by at most
0.63 um, as listed in the following table (``views/rx_partition/rx_partition.lef``).
The top's channels of 39.84 um keep them clear of every other shape. An
integrator who places the partition elsewhere must keep 1 um free around
it.

========= ============= ==================================================
Pin       Layer         Shapes past the outline
========= ============= ==================================================
``clk``   Metal4        0.36 um past the south edge
``VDD``   TopMetal1     strap ends, 0.22 um past the south and north edges
``VSS``   TopMetal1     strap ends, up to 0.63 um past the south and north edges
``VSS``   Metal1        end rails, 0.22 um past the south and north edges
========= ============= ==================================================

Rows stop 10 um short of every memory. The east strip is about 227 um wide,
and its clock trunk lane (795.36 um to 803.36 um) holds the pre-routed
vertical Metal5 trunk and no grid shape on Metal5.

3 Clocks
========

3.1 Clock pins
--------------

The clock pins are listed in the following table.

============ ========== ========== ===================================================
Pin          Level      Frequency  Source and tree
============ ========== ========== ===================================================
``clk``      top        125 MHz    SoC clock buffer at the southwest corner, Metal5
                                   trunk east along the spine, TopMetal1 H to the
                                   four partition clock pins
``ring_clk`` top        25 MHz     asynchronous to ``clk``, own tree in the ring domain
``clk``      partition  125 MHz    a leaf of the top's H, Metal5 trunk north in the
                                   east strip, branches west into bands A, B and C
============ ========== ========== ===================================================

In the shift mode both top clocks run at 40 ns. The definitions of insertion
and skew are those of specification 4.2.

3.2 Insertion and skew at the top
---------------------------------

The figures of ``clk`` across the hierarchy, with every flop and memory of
the partitions as sinks, are given below, from the project's own flat check
on the routed top. The port budgets of the sign-off count from the mean
register arrival, which the committed SDC of each mode states per corner in
its header (``views/rx_top``).

============================== =========== =========== =========== ================================
Figure (ns)                    Slow        Typical     Fast        Run
============================== =========== =========== =========== ================================
Latest sink                    2.830       1.738       1.202       release-2.1
Earliest sink, early arrival   1.982       1.290       0.891       release-2.1
Skew across the hierarchy      0.526       0.313       0.217       release-2.1
Result registers               2.472       1.534       1.083       release-2.1
Result port setup from the pin 0.339       1.591       2.205       release-2.1
Result port hold from the pin  2.502       1.620       1.118       release-2.1
============================== =========== =========== =========== ================================

The limits are 5.1 ns of insertion and 0.7 ns of skew at every corner. The
result registers are read with the late derate.

3.3 Insertion and skew in the partition
---------------------------------------

The figures of the partition's ``clk``, counted from its clock pin, are
given below.

============================== =========== =========== =========== ================================
Figure (ns)                    Slow        Typical     Fast        Run
============================== =========== =========== =========== ================================
Latest sink, flops             1.559       0.928       0.623       release-2.1, own flat check
Latest sink, memories          1.167       0.713       0.485       release-2.1, own flat check
Earliest sink, early arrival   0.903       0.574       0.387       release-2.1, own flat check
Skew, with memories            0.507       0.293       0.195       release-2.1, own flat check
============================== =========== =========== =========== ================================

The budgets are 1.6 ns from the partition pin to the leaves and 0.6 ns of
skew inside a partition, memories included (specification 4.2). The sample
buffers are clocked 0.22 ns ahead of their read registers by design and are
the partition's earliest sinks.

3.4 Latency and port budgets
----------------------------

Every port budget counts from the mean clock arrival at the block's
registers, as sign-off times it. The SoC therefore balances the ``clk`` pin
of ``rx_top`` as a sink with the mean register arrival of section 3.2 as its
insertion, and the ``ring_clk`` pin alike, so that its launching and
capturing registers see the edge when the block's registers do. Inside the
top the same rule holds for the partitions, with the arrival of section 3.3.

The result stream is also timed from the ``clk`` pin itself, with no latency
credit, in the project's own flat check, because the SoC promises no clock
latency at that port. This check meets at every corner, with 0.339 ns of
setup at the slow corner (section 3.2).

The budgets of the top's ports are given in the following table. The
minimum input delay is the hold budget.

============================================ ======== =========== =========== =========================
Ports                                        Clock    Input (ns)  Output (ns) Counted from
============================================ ======== =========== =========== =========================
``smp_valid``, ``smp_data``                  clk      0.0 to 3.3  \-          mean arrival
``res_ready``                                clk      0.0 to 4.2  \-          mean arrival
``res_valid``, ``res_data``                  clk      \-          0.0 to 4.2  mean arrival, and the pin
``ring_si``, ``ring_en``, ``ring_upd``       ring_clk 0.0 to 18.0 \-          mean arrival
``ring_so``                                  ring_clk \-          0.0 to 18.0 mean arrival
``scan_in[7:0]``, ``scan_en``, ``scan_mode`` clk      0.0 to 4.0  \-          mean arrival
``scan_out[7:0]``                            clk      \-          0.0 to 4.0  mean arrival
``scan_in[8]``, ``scan_out[8]``              ring_clk 0.0 to 18.0 0.0 to 18.0 mean arrival
``rst_n``, ``ring_rst_n``                    none     8.0 at most \-          to the synchronizers
============================================ ======== =========== =========== =========================

Every partition input has 0.2 ns to 4.0 ns and every output 0.0 ns to 4.0 ns,
counted from the partition's own mean register arrival, with a
``sg13g2_buf_4`` as driver and 20 fF as load.

4 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in its own clock. Either reset may
be asserted alone, and both may be asserted together in any order. At
power-up both are held low for at least the minimum length while both
clocks run. The resets are listed in the
following table.

===================== ============ =================== ============ ========================================
Reset                 Clock        Synchronizer        Minimum      Outcome alone
===================== ============ =================== ============ ========================================
``rst_n``             clk          ``u_core_reset``    160 ns       all ``clk`` logic of the top and the
                                                                    four partitions cleared, ring accesses
                                                                    refused and any access in flight
                                                                    reported aborted
``ring_rst_n``        ring_clk     ``u_ring_reset``    160 ns       ring shift register, request and ring
                                                                    state cleared, ``clk`` logic unchanged
partition ``rst_n``   clk          the top's           160 ns       all partition logic cleared, memories
                                   ``u_core_reset``                 keep their contents
===================== ============ =================== ============ ========================================

The minimum length of four ``ring_clk`` periods and its derivation are given
in section 4.5 of ``interface.rst``, and it applies at both pins. After
``rst_n`` is released, the synchronized reset rises at the second ``clk``
edge, and a beat in the cycle that follows that edge is taken, and ring updates are refused until the ring side has seen
the core leave reset, two or three ``ring_clk`` edges later. After
``ring_rst_n`` rises, the ring side stays in reset for two ``ring_clk``
edges, where an update starts nothing and the word reads zero, and refuses
updates at the next two, because the synchronizer of ``core_in_reset``
restarts at 1. The first update after a ring reset comes at the fifth edge
or later. While ``scan_mode`` is 1 both synchronizers are bypassed, so the
reset pins reach the flops directly.

5 Register ring
===============

The ring is a daisy chain of 43-bit words in ``ring_clk``, with the word
format, the host procedure and the handshake given in section 4 of
``interface.rst``. Its pins are sampled at the rising edge of ``ring_clk``,
and ``ring_so`` leaves a flop. Inside the block every path between the two
clocks is bounded to one ``clk`` period (section 4.7 of ``interface.rst``).
The access times that follow from the bound of
section 4.3 are given in the following table.

=========================================== =================== =====================
Access                                      clk cycles D        ring_clk cycles
=========================================== =================== =====================
Register read or write                      2                   15 at most
``MEM_DATA`` read, memory free              6 or 7              16 at most
``MEM_DATA`` read of ``u_prof``, running    about 560           about 130
``MEM_DATA`` read of ``u_comb``, running    about 3,510         about 745
=========================================== =================== =====================

6 Scan
======

Every flop is a scan flop, and every clock gate opens while ``scan_en`` is
1. The chains are listed in the following table.

=========== =================== ================== =========== ======================================
Chain       Input               Output             Clock       Path
=========== =================== ================== =========== ======================================
0 to 7      ``scan_in[i]``      ``scan_out[i]``    clk         west pin, chain i of ``u_part0`` to
                                                               ``u_part3`` west to east through the
                                                               channels, back along the spine through
                                                               the top's own segment
8           ``scan_in[8]``      ``scan_out[8]``    ring_clk    the ring domain
=========== =================== ================== =========== ======================================

The partition has eight chains of its own, from ``scan_in`` on its west
edge to ``scan_out`` on its east edge. It holds 2,799 registers, and the
top's own logic 3,594 (run release-2.1). Release 2.2 adds ``hold`` to chain 3,
between ``u_regs.freeze`` and ``u_regs.overruns_q[0]``, so chain 3 holds
1,835 flops against 1,834 in release 2.1 (run eco-02).
The spare flops of both levels (18 in each partition and 30 in the top's
own logic, 29 in release 2.2) are on no chain.
No chain ends on a synchronizer's first stage.

The two modes are given in the following table.

=========== =========== ============= ================================================
Mode        ``scan_en`` ``scan_mode`` Clocks and resets
=========== =========== ============= ================================================
func        0           0             ``clk`` 125 MHz, ``ring_clk`` 25 MHz, resets
                                      through their synchronizers
shift       1           1             both clocks at 40 ns, resets straight from the
                                      pins, held high by the tester while shifting
=========== =========== ============= ================================================

7 Power
=======

7.1 Supply pins
---------------

Each level has one supply pair, ``VDD`` and ``VSS``, which also feeds the
memories' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. The pins and grids are
given in the following table.

=========== ============================== ===================================================
Level       Supply pins                    Grid inside
=========== ============================== ===================================================
Top         TopMetal2 straps across the    TopMetal1 straps of 5 um at a 50 um pitch in the
            die, east to west, 10 um wide  spine, joined to the partitions' TopMetal1 pins by
            at a 100 um pitch for each     the TopMetal2 straps, Metal5 straps over the
            net                            memories
Partition   TopMetal1 straps north to      Metal1 rails, Metal5 straps of 2.2 um at a
            south, 3 um wide at a 15 um    30.24 um pitch over the memories
            pitch for each net
=========== ============================== ===================================================

7.2 Static drop and power
-------------------------

The static drop limit of 3% for each rail is shared between the levels,
because their drops add. The partition may drop 1.5% from its TopMetal1 pins
to any cell, and the top 1.5% from its TopMetal2 pins to the partition pins
and its own cells. The SoC's grid must hold its own drop to the top's pins
within the SoC's budget. The measured figures on each level's workload are
given below.

=========== =============== ================= ========================= ======================
Level       Drop limit      Drop measured     Power on the workload     Run
=========== =============== ================= ========================= ======================
Partition   1.5%            0.02%             24.4 mW                   release-2.1
Top         1.5%            0.40%             102.5 mW                  release-2.1
=========== =============== ================= ========================= ======================

The top's power counts each partition with the 24.4 mW of its own run, and
its drop is read with the partitions and memories as black boxes.

7.3 Metal fill and density
--------------------------

Neither level's GDS carries metal fill. The rows are closed with the kit's
filler cells, which hold only the Metal1 rails, and no fill shape is drawn
on Activ, GatPoly or any metal layer. The kit's density rules fail at both
levels for want of fill (run drc-01-extra-rules), so the SoC's fill must
bring every layer over the block to the kit's density windows.

The sign-off parasitics were extracted without fill, so fill adds coupling
to every signal and clock wire over the block. The SoC's fill over the block
must therefore follow these rules:

- Keep fill out of the clock trunks' spacing, which is twice the layer's
  minimum on Metal5 and TopMetal1: the partition's trunk lane (795.36 um to
  803.36 um from its west edge, Metal5, the full height), and the top's
  Metal5 trunk along the spine and its TopMetal1 H to the four partition
  clock pins. Insertion and skew were measured without fill there.
- Use floating fill at the kit's default spacing to signal wires. Timing
  margins left for fill are the release's slacks (setup +0.109 ns in the
  partition and +0.182 ns at the top, hold +0.089 ns and +0.086 ns).
- Leave the memory macros' own layout unchanged, since their GDS is the
  kit's and was checked as placed.

7.4 The kit's extra DRC rules and antennas
------------------------------------------

The kit's DRC deck with its 292 extra rules, which the sign-off command
leaves out of a design of this size, found no marker at either level on
release 2.0's GDS, beside the density markers of section 7.3 (run
drc-01-extra-rules). On release 2.1's GDS it gave the same markers, rule by
rule, except one density window fewer at the top (run drc-02-extra-rules). Its off-grid table reports Metal1 pin boxes off the
5 nm grid inside the kit's SRAM macros, in their bit-line driver cell, as
the kit's own macro GDS gives them: 1,024 markers in each of the
partition's four macros and 512 in the top's single-port macro. An SoC DRC
run shows them too. They are the kit's and are waived; the block does not
change the macros.

A stricter copy of the kit's antenna deck, in which a diode protects only
its own net and a driver that only a higher metal joins is not counted,
found no marker on the top's GDS with its four partitions (same run).

8 Hand-off views
================

``make views`` builds the views of both levels under ``build/views/<level>/``
from the routed databases, and ``make views-commit`` copies the small ones
into ``views/<level>/``. ``views/rx_top/`` holds the top's hand-off views of
release 2.1. Each level's sign-off configuration lists the
committed ones under ``[[rebuilt]]``, so every whole sign-off run shows
that they equal the views just built. The views are listed in the
following table.

============================================ =========================================== =========
View                                         Files                                       Committed
============================================ =========================================== =========
Merged layout                                ``<level>.gds``                             no
Abstract                                     ``<level>.lef``                             yes
Timing, slow corner with the long-life grade ``<level>_slow.lib``                        yes
Timing, typical and fast corners             ``<level>_typ.lib``, ``<level>_fast.lib``   yes
Netlist with and without supply connections  ``<level>.pg.v``, ``<level>.v``             no
Parasitics, each corner                      ``<level>_<corner>.spef``                   no
Constraints, each mode, with clock insertion ``<level>.func.sdc``, ``<level>.shift.sdc`` yes
Pin order                                    ``<level>.pins.txt``                        yes
Clock layers and widths                      ``<level>.clock_layers.txt``                yes
============================================ =========================================== =========

Each timing view is written in a session with only its corner loaded, from
constraints without a driving cell, so the SoC's own drivers time the ports.
The top's views read the partition's view of the same corner.

9 Changes in metal alone
========================

Each level carries gate and register islands of spare cells, named
``spare_`` with their island and cell (specification 5.3). A fault or a late
change that needs a few gates or a new register group is mended by
rewiring the spares in the metal and via layers, so the base layer masks
of the release are kept. Such a change is delivered as follows.

1. The change is made in the RTL and the model, with a test that fails
   without it.
2. A scripted ECO stage on the released routed database takes cells of the
   nearest islands, cuts each used input off its tie net, connects inputs
   and outputs to their signals and routes only the changed nets with the
   router's incremental commands. No cell is added, moved or resized.
3. The sign-off configuration compares the result with the released
   database under ``[frozen]`` with ``base_layers``, and its equivalence
   checks prove the new netlist against the resynthesized RTL. Timing,
   DRC, LVS and antennas are signed off as for a release.
4. The SoC receives a new GDS whose base layers equal release 2.1's, with
   new timing views, netlists and parasitics, and the list of masks that
   differ. Pins and the pin order stay unchanged.

A new register takes a register island's flop. Its reset joins the core
reset on a leaf of the reset tree with room, it is stitched into the
nearest chain, and its island's clock gate takes the enable of the group
that it joins. The gate's own clock pin must then be on a free-running
leaf of ``clk`` or on the gated clock of that group, because most register
islands are behind a functional clock gate as placed (specification 5.3).
ECO 2 put ``hold`` on the gated clock of ``u_regs``' control group. The
island's second flop stays tied. ECO 3 added no register.

An SoC takes such a GDS on as follows. The new top GDS replaces release
2.1's in the SoC's merge, and its base layers are compared with those of
the wafers or masks already made (releases 2.2 and 2.3 differ in Metal2 to
Metal5 and Via1 to Via4 alone). The SoC's own timing reads the new views, and the
SoC's LVS reads the new netlist. Firmware checks the revision in ``ID``
where it uses a field that the change adds.

10 Open items
=============

No sign-off item is open. The weaknesses below stay listed, each with its
figure, in section 2 of ``design_review.rst`` until it is closed.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Item
     - Figure and cause
     - Tracked in
   * - Bench activity of the sample path
     - The power on the workload (24.4 mW a partition) rests on benches
       that hold ``smp_data`` between beats. An SoC that changes it between
       beats may see up to about 0.9 mW more in each partition.
     - design review, section 2
   * - Doppler loop rule
     - The rule passes its sweep (230 of 230 runs, and 688 of 690 with 15
       seeds, run loop-02). Findings R21, R22 and R26 of its second reading
       (drift register cleared by a zero drift, integrator wander from the
       early-late term at the largest step, drift read modulo four bins)
       are open, because each tried fix broke a sweep run.
     - design review, sections 1 and 2
   * - Top logic size
     - 16,901 cells against the planned 11,000, under the ceiling of
       22,000.
     - design review, section 2
   * - Decision slip during pull-in
     - Decisions after pull-in carry a constant offset (three symbol values
       in the pull-in run).
     - design review, section 2
   * - Held ring word without reset
     - The 41 flops of the held word are undefined after a random start
       until the first update.
     - design review, section 2
   * - Start order at the older writer's completion
     - The sign-off bench holds rule 5.3.4 after a normal completion only.
       Where the older writer completes in the overlap (ratio below 1),
       only the unit framing case holds it (run eco-03).
     - design review, section 2
