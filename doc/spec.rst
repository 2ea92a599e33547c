.. ----------------------------------------------------------------------------
.. spec.rst : Dardanelles-RX receiver specification
.. ----------------------------------------------------------------------------

=====================================
Dardanelles-RX receiver specification
=====================================

1 Design
========

Dardanelles-RX is the acquisition and tracking receiver of a subsea acoustic
modem SoC. It takes eight hydrophone channels of 16-bit complex samples,
resamples them with a common Doppler scale ratio, dechirps and transforms each
symbol, and combines the bin energies of all eight channels into a path
profile. The drift of the profile peak from symbol to symbol closes the
resampling loop. One decision and soft-metric beat a symbol leaves on the
result stream.

The design has two levels. ``rx_partition`` is a hardened block that serves
two hydrophones. ``rx_top`` holds four copies of it (``u_part0`` to
``u_part3``, west to east) and the framing, combining, tracking, result and
configuration logic. Both levels are closed on the IHP SG13G2 kit at 125 MHz at
the long-life grade. Ports and registers are specified in ``interface.rst``.

The fixed names are given in the following table.

======================== ==================================================
Item                     Name
======================== ==================================================
Levels                   ``rx_partition``, ``rx_top``
Main clock               ``clk``, 125 MHz (8.0 ns)
Ring clock               ``ring_clk``, 25 MHz (40 ns), asynchronous to clk
Resets                   ``rst_n`` (main), ``ring_rst_n`` (ring), active low
Modes                    ``func``, ``shift`` (both clocks at 40 ns, scan_en 1)
Throughput figures       ``FIGURE pass_cycles N``, ``FIGURE symbol_cycles N``
======================== ==================================================

2 Partition
===========

2.1 Units
---------

A partition processes one frame of 512 samples of its two hydrophones (A and
B) as 16 passes, one for each of eight Doppler hypotheses and each hydrophone,
in the order hypothesis 0 A, hypothesis 0 B, hypothesis 1 A and so on. Passes
do not overlap. The units are listed in data-flow order.

================== ======================= =====================================================
Unit               Module                  Function
================== ======================= =====================================================
Sample buffer      ``rx_sample_buffer``    writes beats as the top's write commands direct, reads the selected buffer
Resampler          ``rx_farrow``           Farrow interpolator with ``TAPS`` taps, one point a cycle
Chirp generator    ``rx_chirp_gen``        quadratic-phase conjugate reference, one sample a cycle
Butterfly engine   ``rx_fft_ctrl``,        radix-2 decimation in time, 512 points, block floating
                   ``rx_butterfly``        point, one butterfly a cycle
Power stage        ``rx_power``            bin energy with the block exponent and shift applied
Pass sequencer     ``rx_pass_ctrl``        hypothesis ratio, hydrophone, pass order, memory roles
================== ======================= =====================================================

The dechirp multiply uses the butterfly engine's complex multiplier. The first
stage of the transform pairs points n and n+256 with unit twiddles, so it is
merged into the load, where the multiplier is free for the dechirp.

2.2 Memories
------------

Each partition holds four single-port macros behind wrappers.

============================ ================================= ==================== ============================
Instance                     Macro                             Wrapper              Use
============================ ================================= ==================== ============================
``u_sbuf0``, ``u_sbuf1``     RM_IHPSG13_1P_512x64_c2_bm_bist   ``rx_sram_512x64``   sample buffer, one frame each
``u_work0``, ``u_work1``     RM_IHPSG13_1P_256x64_c2_bm_bist   ``rx_sram_256x64``   transform ping-pong memory
============================ ================================= ==================== ============================

A sample-buffer word holds sample n of both hydrophones as
``{A_I, A_Q, B_I, B_Q}``, 16 bits each. A working-memory word holds two
complex points of one transform.

2.3 Number formats
------------------

The formats shared by the partition and the top are given below. The
arithmetic of each unit is defined in the sections that follow and, bit for
bit, in the reference model (``model/``).

==================== ============================================================================
Quantity             Format
==================== ============================================================================
Sample lane          32 bits, I in bits 31:16 and Q in bits 15:0, two's complement
Ratio                unsigned UQ2.16 in 18 bits, legal range 64226 (0.98) to 66846 (1.02), clamped
Hypothesis step      unsigned, 9 bits, in units of 2^-16, clamped to 327 (0.005)
Hypothesis h ratio   clamp(ratio + (h - 4) x step) for h = 0 to 7
Starting phase       unsigned UQ0.16, a fraction of a sample
Resampler position   P(n) = phase + n x ratio_h in UQ10.16
Chirp phase          24-bit accumulator in cycles x 2^24, start frequency signed 24 bits, rate signed 18 bits
Energy               unsigned, saturated to 2^26 - 1 by the power stage and to 2^32 - 1 by the top's sums
==================== ============================================================================

Hypothesis 4 uses the common ratio itself, so the hypotheses test the common
ratio and three or four steps on each side of it.

.. include:: spec/front.rst

.. include:: spec/transform.rst

3 Top
=====

.. include:: spec/top.rst

4 Clocks, resets and test
=========================

4.1 Clock structure
-------------------

The ``clk`` pin sits at the southwest corner. At the top a trunk runs east
along the spine on Metal5 to the die centre and divides into a balanced H on
TopMetal1 to the four partition clock pins at the south end of each
partition's east strip. Inside a partition no layer crosses the macro column
north to south, because the macros block Metal1 to Metal4 and Metal5 runs
east to west. The partition's trunk therefore rises in a reserved lane of the
east strip, a pre-routed vertical Metal5 wire on the double-width and
double-spacing rule, kept free of Metal5 straps and buses, and feeds Metal5
branches westward into bands A, B and C.

A memory's read takes 7.2 ns (the single-port macros) to 7.43 ns (the
two-port ``u_comb``) of the 8.0 ns period at the slow corner with the aging
derate, so each memory is clocked a planned offset ahead of its read
registers, and each read register stands at its memory's data pin with
nothing between them. The offsets are given in the following table. The
memories are then the earliest sinks of their level, so every offset counts
against the skew budget of section 4.2 and is held to what the read needs.
The working memories read into gated registers, so they hang on a
free-running net of their own ahead of those gates. On a shared leaf the
router's wiring once left a memory 37 ps later than some of its read
registers (run partition-07-route), which is why no memory shares a leaf
with its read registers.

========================= ======================================== ===============================
Memory                    Clock                                    Planned offset
========================= ======================================== ===============================
``u_sbuf0``, ``u_sbuf1``  own chain of ``sg13g2_buf_8`` from the   0.22 ns
                          band A branch
``u_work0``, ``u_work1``  a free-running net of the band's tree    none (reads take 5.8 ns)
``u_comb`` (port A)       a spine net, with small buffers of its   0.25 to 0.32 ns
                          own where that net is too early
``u_prof``                a spine net                              0.15 to 0.30 ns
========================= ======================================== ===============================

4.2 Clock budget
----------------

The budget is derived from the result pins. A result bit must reach its pin
8.0 - 0.25 - 4.2 = 3.55 ns after the edge at the ``clk`` pin. With about
0.55 ns of clock-to-output delay of the two-drive result flop at the slow
corner with the aging derate and about 0.2 ns of ``sg13g2_buf_8`` port
buffer and wire, the result registers must be clocked no later than about
2.8 ns. The skew limit of 0.7 ns then bounds every other sink to 3.5 ns,
well inside the insertion limit of 5.1 ns. The memories are clocked their
planned offsets ahead of their read registers (section 4.1) and are the
earliest sinks, so the skew inside a partition now counts the sample
buffers' 0.22 ns offset, and its budget is the hierarchy's less the 0.1 ns
that the partitions' pins and the top's memories may add. The budget at the
slow corner is given below with the measured figures of release 2.0's
release build (run release-2.0, own flat check).

=========================================== ============================ ==========
Segment                                     Budget                       Measured
=========================================== ============================ ==========
Corner pin to partition clock pin           1.4 ns                       1.38 ns
Partition clock pin to leaf                 1.6 ns                       1.59 ns
Insertion to any flop or memory             3.5 ns (limit 5.1 ns)        3.02 ns
Result registers                            2.8 ns                       2.78 ns
Skew inside a partition, memories included  0.6 ns                       0.53 ns
Skew between partition clock pins           0.15 ns                      0.01 ns
Skew across the hierarchy                   0.7 ns (limit 0.7 ns)        0.63 ns
=========================================== ============================ ==========

The corner-to-pin figure is the routed top's own report
(``reports/final/clock_slow.txt`` of the top flow), and the others come from
the flat check at the slow corner with the aging derate.

Insertion and skew are measured flat across the hierarchy at the slow corner
with the aging derate, at the typical corner and at the fast corner. Every
flop and memory clock pin of ``clk`` is a sink, the result registers and the
partitions' memories included. A sink has a late arrival, which carries the
corner's late cell and net derates, and an early arrival, which carries the
early ones. Both are the propagated arrival of the rising edge at the sink,
counted from the same edge at the ``clk`` pin. The figures are defined below.

=============================== =====================================================
Figure                          Definition
=============================== =====================================================
Insertion to flops              latest late arrival at a flop
Insertion to memories           latest late arrival at a memory
Insertion minimum               earliest early arrival at any sink
Skew across the hierarchy       latest late arrival minus earliest late arrival
Result register arrival         latest late arrival at a register with a path to
                                ``res_valid`` or ``res_data``
Result port setup               late launch against the result stream's output delay
Result port hold                early launch against an output delay of 0 ns
=============================== =====================================================

Skew compares late arrivals only, and the shared trunk cancels out of it. The
spread between the late and early derates on that trunk is taken back by
pessimism removal on every timed path, so it is not counted as skew.
The result ports are timed against the ``clk`` pin itself with no latency
credit, because the SoC promises no clock latency at that port. A sink
without an arrival or a figure that cannot be computed fails the check.

4.3 Long-life grade
-------------------

One build script (``constraints/grade.tcl``) applies the grade to the kit. It
sets a late cell derate of 1.05 x 1.06 = 1.113 at the slow corner on top of
the 5% on-chip variation, limits transitions to 0.8 ns on data nets and
0.4 ns on clock nets, and defines the clock trunk rule of double width and
double spacing on Metal5 and TopMetal1. Every mode's constraints take their
values from that script.

4.4 Resets
----------

``rst_n`` is asserted asynchronously and released through one two-flop
synchronizer at the top. Its output resets the top's ``clk`` logic and is
distributed to the four partitions' ``rst_n`` ports, so all four leave reset
in the same cycle and stay in lockstep. The partition times ``rst_n`` as a
``clk`` input. ``ring_rst_n`` has its own synchronizer in ``ring_clk``. In
scan mode both synchronizers are bypassed. Either reset may be asserted alone.
The outcomes, and the minimum reset length of 160 ns (four ring_clk periods),
are given in ``interface.rst``.

4.5 Scan and clock gating
-------------------------

Every flop is a scan flop. Eight ``clk`` chains each run from a west pin
through the four partitions' chain of the same index, west to east through
the channels, and back along the spine through the top's own segment. One
``ring_clk`` chain holds the ring domain. Clock gates are the kit's gate with
a test enable, instantiated through ``rx_clock_gate`` and driven by
``scan_en``. Synchronizers use ``rx_sync_2ff``. No chain ends on a
synchronizer's first stage.

4.6 Gated register groups
-------------------------

A register group is clocked through ``rx_clock_gate`` only where the RTL
gives it a load condition that is false in most cycles of the workload. The
gate's enable is that load condition, taken from registers or ports of
``clk``, and the rule below holds for every gated group.

- The enable is asserted at every edge at which any member of the group
  would change if it were clocked. This includes the clear of a pulse, the
  return of a flag to idle, and the first edge after a reset, at which a
  register that leaves its reset value on its own must be clocked.
- A group whose load condition cannot be stated is either kept free-running
  or gated on a change of its input (the enable is asserted when D differs
  from Q), which holds exactly the values of a free-running group.
- With the enable low, every member keeps its value, so the gated group and
  its free-running form hold the same values at every edge, from reset on.
- In scan shift the test enable holds every gate open.

The following registers stay free-running whatever their activity, because
a missed edge loses a value or a handshake:

- the synchronizers (``rx_sync_2ff``) and the reset-release flags
- handshake flags and one-cycle pulses (request, acknowledge, done)
- valid and start strobes and their pipelines
- the registers that read a memory's output in every cycle, which are
  clocked from the memory's own leaf (section 4.1)

A gate costs its own latch and a clock buffer of the gated branch, which
toggle in every cycle. It saves the clock pin power of each member in every
cycle in which the enable is low, so a group is gated only from eight
flops on, one full leaf of the tree, with its enable low in most cycles of
the workload.

A memory's enable is asserted only in a cycle whose write is kept or whose
read data is used. Every read whose data is used is still issued in its
cycle.

5 Floorplan
===========

5.1 Partition
-------------

The partition is 1.5 times as tall as it is wide, at 52% utilization counting
cells and macros. The planned figures give the core's size: 19,000 cells of
about 20 um2 make 380,000 um2, and the four macros 2 x 784.48 x 191.34 +
2 x 784.48 x 118.78 = 486,568 um2, so the core holds 866,568 / 0.52 =
1,666,478 um2, or about 1,054 um by 1,581 um. The outline is recomputed from
the placed cell area of the first synthesis (section 8). The macros are
784 um wide, so they are stacked against the west edge and leave a strip of
about 270 um on the east side. The stack is given below, from north to south.

=================================== ================================================
Row                                 Contents
=================================== ================================================
``u_sbuf0``, R0, pins facing south  sample buffer
Band A                              buffer write and read registers, resampler
``u_sbuf1``, MX, pins facing north  sample buffer
``u_work0``, R0, pins facing south  working memory
Band B                              chirp generator, butterfly engine, control
``u_work1``, MX, pins facing north  working memory
Band C, at the south edge           power stage, pass sequencer, port registers
=================================== ================================================

Every north-south bus runs in the east strip: the sample bus and write
commands down to band A, the resampler output to band B, and the ratio up
from the south pins. Signals route on Metal1 to Metal5, and only horizontal
Metal5 wires pass over the macros. The grid uses Metal5 straps, which also
cross the macros' Metal4 supply pins, and TopMetal1 straps, which are the
partition's supply pins.

5.2 Top
-------

The top is twice as wide as it is tall. The four partitions stand in a row
along the north edge with 40 um channels and a 20 um north margin, so the die
is about 4 x 1,054 + 3 x 40 + 2 x 22 = 4,380 um wide and 2,190 um tall. The
spine along the south edge is about 550 um tall. Its memories sit against
the south edge at the centre with pins facing north, and the combiner,
profile and loop logic lie between them and the partitions. The ring, the
crossing, the registers and the result queue sit at the west end beside
their pins. ``smp_valid`` comes down the centre channel from its north pin to
``rx_seq``, and the scan chains cross the other channels. Signals route up to
TopMetal1 and do not cross the partitions. The grid uses TopMetal1 straps in
the spine and TopMetal2 straps across the die, which join the partitions'
TopMetal1 pins.

5.3 Spare cells
---------------

Both levels carry islands of spare cells in their base layers, so that a
fault or a late change found after the base layers are released can be
mended by rewiring in the metal and via layers alone. An island is a compact
group of cells in two or three adjacent rows. The mix follows the changes
that the block can expect. ECO 1 of release 1.2 used 15 ``mux2``, 3 ``or2``
and 3 buffers beside existing registers, so multiplexers are the largest
share. A new register group needs scan flops of the design's own type, a
clock gate with a test enable and a few gates for its next state and its
enable, which a register island provides. The two kinds are given in the
following table, with their tie cells.

=================== ============================================ ======= ===========
Island              Cells                                        Ties    Area (um2)
=================== ============================================ ======= ===========
Gate island         4 ``mux2_1``, 2 ``nand2_1``, 2 ``nor2_1``,   5       217.7
                    2 ``inv_1``, ``xor2_1``, ``a21oi_1``,
                    ``o21ai_1``, ``and2_1``, ``or2_1``,
                    2 ``buf_2`` (17 cells in two rows)
Register island     the gate island's cells, 2 ``sdfrbpq_1``     6       382.8
                    and ``slgcp_1`` (20 cells in three rows)
=================== ============================================ ======= ===========

Every spare input is held by an ``sg13g2_tielo`` of its own island, with at
most eight inputs on a tie, so that a change in metal cuts the tie's branch
and connects a signal. No spare input is on a supply net, and every output
is left open. In a register island both flops are clocked through the
island's own clock gate, whose enable and test enable are tied low. After
the tree is built, the gate's clock pin is joined to the nearest buffered
clock net with room under the fanout limit. That net can be the gated clock
of a functional group, and at the top 13 of the 15 register islands sit
behind a functional clock gate (run eco-02 lists the gate ahead of every
register island of both levels). Each flop's data,
scan input, scan enable and reset are tied low too, so it is held in reset
with Q low. A flop with a tied clock pin would be an unclocked register for
the timer, while a flop behind a gate with a tied-low enable is clocked and
has no path. The gate's clock pin switches in every cycle, at about 3 uW at
the typical corner, which bounds the number of register islands in the
partition by its power goal.

Spares are named ``spare_`` followed by the island and the cell, as below.

=========================== ===================================================
Name                        Object
=========================== ===================================================
``spare_gNN``               gate island NN
``spare_rNN``               register island NN
``spare_ISLAND_FUNCTION_K`` cell K of one function (``mux2``, ``nand2``,
                            ``nor2``, ``inv``, ``xor2``, ``a21oi``, ``o21ai``,
                            ``and2``, ``or2``, ``buf``, ``flop``, ``gate``,
                            ``tie``)
``spare_ISLAND_low_K``      the net of tie K
``spare_rNN_gclk``          the gated clock of register island NN
=========================== ===================================================

Every register must lie within 200 um of an island and within 400 um of a
register island. The distance is the routed length around the macros and,
at the top, the partitions, within the register's own region (the
partition's bands A, B and C with the east strip, and the top's spine),
never a straight line across a macro that no wire crosses. The islands are
placed by query of the placed rows and logic: first the fewest sites that
bring every register within reach, with 20 um of the reach kept for an
island that stands off its site, then further sites by the density of the
placed cells, up to one island for every 900 placed cells and one register
island for every 2,600. In the partition the utilization band of section 5.1
holds where it conflicts with the distance rule. The counts that the layout
gives are in run spares-01.

The islands go in after global placement and scan stitching and before
legalization, so that the logic is legalized around them and no spare
joins a scan chain. They are placed fixed, and every spare cell but the
flops and the clock gate is held from repair, resizing and buffer removal,
since the tree builder stops on a held flop. Fill is placed around them.
The scan chains keep the lengths of release 2.0, and every project check
that counts flops or clock gates counts the spares apart.

A change in metal alone uses the nearest island with enough free cells of
the kinds needed. The tie branch of each input that the change uses is cut
and the input is connected to its signal, and the output is connected to
its loads. A new register takes a register island's flop, with its reset
joined to the register's reset net and its scan input and scan enable
either left tied, in which case the flop is listed as outside scan, or
joined to a chain. The island's clock gate takes the group's enable on its
``GATE`` pin and ``scan_en`` on its ``SCE`` pin, and its clock pin moves,
in metal, onto a free-running ``clk`` leaf with room or onto the gated clock
of the group that the new register joins. Behind another group's clock gate
the new register would load only in that group's cycles. The moved gate's
arrival counts in the skew and in the hold of both modes. The changed layout is
compared with the released one by sign-off's frozen check on the base
layers, and the netlist again by the equivalence checks.

6 Timing budgets
================

6.1 Memory reads
----------------

Each memory read goes straight into a register next to the macro pins. At the
slow corner the 512-word reads take about 6.45 ns (1P 512x64) and 6.64 ns (2P
512x32) before derates, or 7.2 ns and 7.4 ns with the 1.113 derate. With a
scan flop's setup of 0.27 ns and local variation, the 2P read keeps only
about 0.4 ns of the 8.08 ns left after uncertainty, which is why each memory
and its read registers share a leaf. Nothing else may sit on those paths. The
256x64 read takes about 5.7 ns derated. These figures rest on the kit's
Liberty views of the macros.

6.2 Partition ports
-------------------

Every partition input and output is registered at the partition edge. The
partition's port budgets, against the mean clock arrival, are given below.

=============================== =========== ===========
Ports                           Max (ns)    Min (ns)
=============================== =========== ===========
Inputs (ctl\_, cfg\_, rst_n)    4.0         0.2
``smp_data``                    4.0         0.2
Outputs (bin\_)                 4.0         0.0
=============================== =========== ===========

``smp_data`` comes straight from the top's north port (3.3 ns) over the
20 um margin and one buffer, so 4.0 ns leaves about 0.5 ns for that wire.
Paths between the top and a partition diverge at the die centre and carry
the derates on about 3 ns of unshared clock path, so they must have at least
1.0 ns of slack at placement, checked again after the tree.

6.3 Doppler loop
----------------

The specification allows 14 cycles from the last bin energy entering the top
to the new ratio held in all four resamplers. The stages are given in section
3, and the loop leaves two cycles of margin.

7 Power
=======

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The partition may drop 1.5% from its TopMetal1 pins to any
cell, and the top 1.5% from its supply pins to the partition pins and its own
cells.

8 Measured sizes
================

The first synthesis and placement give the sizes below. Cells are counted
without buffers and ties. The partition's outline is recomputed from its
placed cell area at 52% utilization and 1.5:1, counting each flop at its scan
flop's area, and the top's die follows from the partition row.

=============================== ================ ================== ==========================
Figure                          Planned          Measured           Run
=============================== ================ ================== ==========================
Partition cells (two taps)      19,000           17,592             partition-01-synthesis
Top cells, own logic            11,000           15,482             top-01-boundary
Top cells, revised loop         11,000           17,124             top-07-closure
Top cells, second revision      11,000           17,048             release-1.0
Top cells, gated registers      11,000           16,733             release-1.1
Top cells, ECO 1                11,000           16,733 + 21        release-1.2
Partition core (um)             1,054 x 1,581    1,012.3 x 1,519.6  partition-03-outline
Top die (um)                    4,380 x 2,190    4,209.1 x 2,105.5  top-04-route    
=============================== ================ ================== ==========================

These outlines, 1,012.32 um by 1,519.56 um for the partition and
4,209.12 um by 2,105.46 um for the top, are the ones that the utilization and
aspect targets give for the RTL frozen at commit 6d75da2. The top's die
follows from four partitions with 40 um channels and the spine, which is
smaller than planned because the partition is.

The top's own logic is 41% over its planned size, mostly in the profile,
which tracks the strongest bin of every window length alongside the window
sums and forms the wrapped windows in one cycle to keep the Doppler loop at
12 cycles. The revised Doppler loop (section 3.6) adds about 1,850 cells,
mostly its divider of the concentrations, which brings the top's own logic
to 17,124 cells, 56% over plan and still under the limit of 22,000 cells.

9 Verification
==============

.. include:: spec/verification.rst
