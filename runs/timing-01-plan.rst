.. ----------------------------------------------------------------------------
.. timing-01-plan.rst : release 1.2's layouts timed at 8.0 ns, by cause
.. ----------------------------------------------------------------------------

===============================================================
timing-01: release 1.2's routed layouts timed at 8.0 ns
===============================================================

1 Runs
======

Release 1.2's sign-off netlists and parasitics (built from commit 0108497)
were timed again with the constraints of commit b1d96a1, which give ``clk``
8.0 ns and are unchanged at f1ecff4. The partition was timed alone and the
ECO top (``rx_top_eco1``) flat, with the partition's netlist and parasitics
in each of its four copies. Each session reads one corner (slow, typical or
fast) and one mode (``func`` or ``shift``), with the long-life grade and
propagated clocks. No layout was built.

.. code-block:: text

   make timing-plan PLAN_BUILD=<release 1.2 build> PLAN_TOP=<release 1.2 build>/signoff/rx_top_eco1 THREADS=1
   python3 scripts/check_flat_timing.py --level rx_top \
       --netlist <release 1.2 build>/signoff/rx_top_eco1/layout/final.v \
       --spef '<release 1.2 build>/signoff/rx_top_eco1/parasitics/{corner}.spef' \
       --block-netlist <release 1.2 build>/signoff/rx_partition/layout/final.v \
       --block-spef '<release 1.2 build>/signoff/rx_partition/parasitics/{corner}.spef' \
       --timer 'sta -no_splash -exit {script}' --out build/checks/flat/rx_top_eco1

The report script is ``flow/common/timing_plan.tcl`` and its target is in
``flow/plan.mk``. Its 12 sessions took 37 s on one core, and ``make
timing-plan`` gave the same ``classes.txt`` twice. It lists every endpoint
below +0.3 ns of setup and every one below +0.1 ns of hold with its cause
class, and writes the worst path of each class in full. The top's port
budgets count from the mean clock arrival at the top's own registers, as
sign-off counts them with the partitions as cells.

The flat check of the ECO top took 5 min 15 s. ``make check-flat`` stops
after the partition's line fails, so the top's line was run by itself with
the same arguments. Both wrote into the working build folder and left
release 1.2's build unchanged.

The script was first run with the period set back to 8.333 ns. It gave
+0.219 ns for the partition and +0.390 ns for the ``u_comb`` read, against
sign-off's +0.221 and +0.392 ns, so its figures stand for sign-off's within
2 ps.

2 Classes at 8.0 ns
===================

Setup falls below +0.3 ns only in ``func`` at the slow corner. The table
gives the endpoints below +0.3 ns and the worst slack of each class there.
The top's counts include the four partitions.

====================================== ======== ========= ======== =========
Class                                  Partition          Flat top
-------------------------------------- ------------------ ------------------
\                                      Count    Worst ns  Count    Worst ns
====================================== ======== ========= ======== =========
Butterfly twiddle multiply             13       -0.114    52       -0.114
Butterfly sum and scaling              7        -0.004    28       -0.004
Sample buffer reads (``u_sbuf*``)      107      +0.004    428      +0.004
Resampler multiply (``u_farrow``)      14       +0.010    56       +0.010
Butterfly operand select               3        +0.012    12       +0.012
Top memory reads                       \-       \-        63       +0.057
Power stage                            1        +0.285    4        +0.285
Partition ports (sample gate enable)   1        +0.293    \-       \-
Sample stream input                    \-       \-        0        +0.442
Top-to-partition boundary              \-       \-        0        +0.487
Result port (sign-off reference)       \-       \-        0        +0.571
Doppler loop and ratio broadcast       \-       \-        0        +0.704
Working memory reads (``u_work*``)     0        +1.327    0        +1.328
====================================== ======== ========= ======== =========

Four partition endpoints fail, three in the twiddle multiply and one in the
butterfly sum, with a TNS of -0.258 ns. The flat check, in its own timer,
gives -0.112 ns on the same path and -1.007 ns of TNS for the four copies.
The worst setup of every other session follows.

============== ========== ========== ========== ==========
Level          func typ   func fast  shift slow shift fast
============== ========== ========== ========== ==========
rx_partition   +1.794     +2.532     +31.886    +34.532
rx_top_eco1    +1.903     +2.461     +3.554     +6.055
============== ========== ========== ========== ==========

Hold does not depend on the period. Below +0.1 ns there are only the fast
corner's enables of ``u_work0`` in each copy and of ``u_prof`` (+0.088 to
+0.092 ns, one endpoint in the partition and six at the top) and
``res_valid`` (+0.098 ns), in both modes.

The worst twiddle path shows the multiply's depth between two registers of
the butterfly:

.. code-block:: text

   0.002    1.387 ^ u_fft.u_butterfly.b_i[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.400    1.786 v u_fft.u_butterfly.b_i[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.467    2.707 v rebuffer3128/Y (sg13g2_inv_1)
   ...      (30 cells)
   0.244    8.740 ^ _21045_/X (sg13g2_xor2_1)
   0.000    8.740 ^ u_fft.u_butterfly.low_q[24]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
  -0.336    8.626   library setup time
           -0.114   slack (VIOLATED)

3 Memory clocks
===============

The table gives the late clock arrival at each memory's read clock pin and
at its read registers, from the clock pin of the level, at the slow corner.
Access is from the macro's clock pin to its output, and the next column
from the output to the read register's input. The four partition copies at
the top lie within 0.02 ns of ``u_part0``.

================== ================ ======= ============= ======= ======= ============================ ========
Memory             Macro            Clock   Read          Access  Output  Cells between output and     Worst
                                    ns      registers ns  ns      to D ns register                     read ns
================== ================ ======= ============= ======= ======= ============================ ========
u_sbuf0            1P 512x64        1.238   1.404 - 1.533 7.275   0.157   buf_1 on 22 of 64 reads      +0.117
u_sbuf1            1P 512x64        1.239   1.339 - 1.519 7.260   0.149   inv_4 and inv_8 on 12 of 64  +0.004
u_work0            1P 256x64        1.033   1.402 - 1.450 5.822   0.207   buf_1 on 5 of 64             +1.625
u_work1            1P 256x64        1.151   1.420 - 1.461 5.845   0.314   buf_1 on 14 of 64            +1.327
u_comb (port A)    2P 512x32        2.509   2.755 - 2.800 7.393   0.125   inv_4 and inv_8 on 1 of 32   +0.057
u_prof             1P 512x32        2.438   2.710 - 2.792 7.204   0.233   inv_4 and inv_8 on 32 of 32  +0.089
u_part0/u_sbuf0    1P 512x64        2.671   2.837 - 2.965 7.275   0.157   as in the partition          +0.117
u_part0/u_sbuf1    1P 512x64        2.671   2.772 - 2.951 7.260   0.149   as in the partition          +0.004
u_part0/u_work0    1P 256x64        2.465   2.835 - 2.883 5.822   0.207   as in the partition          +1.625
u_part0/u_work1    1P 256x64        2.583   2.852 - 2.894 5.845   0.314   as in the partition          +1.328
================== ================ ======= ============= ======= ======= ============================ ========

The write port of ``u_comb`` (``B_CLK``) is clocked at 2.692 ns. The flat
check counts 14,480 sinks from 2.438 ns (``u_prof``) to 2.965 ns (flops of
``u_part1``), a skew of 0.527 ns, so 0.173 ns is left against the 0.7 ns
target. Any memory clock taken earlier than ``u_prof``'s adds to the skew
one for one.

One more session of the flat top at the slow corner, with ideal clocks on
the same routed netlists, gave -0.038 ns for the ``u_comb`` read, -0.009 ns
for ``u_prof`` and +0.026 ns for ``u_sbuf0``. The top's reads thus depend on
the 0.25 to 0.29 ns by which the tree clocks each macro ahead of its read
registers.

4 Result port
=============

The flat check times ``res_data`` and ``res_valid`` from the ``clk`` pin
with no latency credit. At the slow corner two of 65 ports miss:

.. code-block:: text

   FAIL  flat/rx_top/func/slow  setup -0.112 (TNS -1.007), hold 0.240, 14480 sinks, insertion to flops 2.965,
         to memories 2.692, minimum 2.096, skew 0.527, result registers at 2.707, result port setup -0.016
         and hold 2.718
   PASS  flat/rx_top/func/typical  ... result registers at 1.681, result port setup 1.381 and hold 1.745
   PASS  flat/rx_top/func/fast  ... result registers at 1.168, result port setup 2.074 and hold 1.184

The worst port path is the following:

.. code-block:: text

   0.2502    2.1055 ^ u_result.g_entry[0].u_entry_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.1766    2.2820 ^ clkbuf_0__00318_/X (sg13g2_buf_16)
   0.1497    2.4318 ^ clkbuf_1_0_0__00318_/X (sg13g2_buf_16)
   0.1418    2.5736 ^ clkbuf_2_1__f__00318_/X (sg13g2_buf_16)
   0.1322    2.7057 ^ clkbuf_leaf_4__00318_/X (sg13g2_buf_16)
   0.5548    3.2611 ^ u_result.g_entry[0].word_q[35]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.3038    3.5649 ^ output4564/X (sg13g2_buf_4)
  -4.2000    3.5500   output external delay
            -0.0159   slack (VIOLATED)

The output delay leaves 8.0 - 0.25 - 4.2 = 3.55 ns for the register's
clock, its clock to output (0.555 ns), the port buffer (0.304 ns) and the
wire. The result registers' clock must therefore arrive by 2.69 ns at the
slow corner, and by 2.54 ns to keep the 0.15 ns that routing and sign-off
took in release 1.2. That is 0.17 ns earlier than now and still later than
``u_prof`` (2.438 ns), so the skew stays 0.527 ns.

5 Fix at each cause
===================

The causes and fixes are as follows.

Butterfly twiddle multiply (-0.114 ns)
  The operand registers feed the whole multiply and its carry chain in one
  cycle, 6.95 ns from the register's output to ``D``. The partial products
  are registered and summed with the butterfly's own sum in one carry-save
  tree for each output (commit f1ecff4), which keeps the pipeline depth and
  every cycle figure of release 1.2.

Butterfly sum and scaling (-0.004 ns) and operand select (+0.012 ns)
  These are the stage after the multiply and the stage decode in front of
  it. The carry-save sum above replaces the first, and the stage decode is
  registered for the operand select (commit 5062ada).

Sample buffer reads (+0.004 ns)
  The access is 7.26 ns at the slow corner with the aging derate, and an
  inverter pair (0.136 ns) or a ``buf_1`` sits between the macro and 12 and
  22 of the 64 read registers. The fix places the read registers at the
  macro's output pins with no cell between. Commit ce8d6ac clocks each
  buffer through buffers of its own, 0.32 ns ahead of its read registers,
  with the offset counted in the partition's skew budget.

Resampler multiply (+0.010 ns)
  Each Horner step multiplies its operand by an 8-bit half of ``mu`` in one
  cycle, and the ``mu`` register drives both rails' multipliers (0.58 ns
  from clock to output). Splitting each half into two 4-bit partial
  products, added in the step's existing sum stage, shortens the multiply
  with no cycle added. A copy of the ``mu`` register for each rail halves
  its load.

Top memory reads (+0.057 ns ``u_comb``, +0.089 ns ``u_prof``)
  The 512x32 macros' access (7.39 and 7.20 ns) sets these paths, and no RTL
  change moves them. ``u_prof`` also has the inverter pair on all 32 reads
  (0.233 ns from output to register). The fix is a planned clock offset of
  at least 0.25 ns ahead of the read registers, given as latency in a
  placement-only constraint, with the read registers at the output pins.
  Because ``u_prof`` is already the earliest sink, every 0.01 ns taken from
  it costs 0.01 ns of the remaining 0.173 ns of skew.

Result port (-0.016 ns from the ``clk`` pin)
  The result registers hang four buffer levels (0.60 ns) below their entry
  clock gate, each level 0.13 to 0.18 ns. A leaf two levels higher in that
  gated tree still shares the trunk and the gate with the rest of the tree
  and brings the registers close to 2.54 ns. A faster register
  (``sg13g2_sdfrbpq_2``) and port buffer can cover the rest. The branch
  from the pin tried in run top-07 is not repeated.

Doppler loop and ratio broadcast (+0.704 ns)
  The worst path is ``bcast_ratio_q`` into the clock gate enable in
  ``u_part3``. No endpoint is below +0.3 ns, and the loop keeps its 12
  cycles.

Top-to-partition boundary (+0.487 ns)
  The worst path is ``u_seq.ctl_wr_en[1]`` into ``u_part3`` across the die
  through 15 repeaters. No endpoint is below +0.3 ns. The boundary budgets
  are derived again from 8.0 ns with this figure.

Power stage, partition ports, sample stream input
  These stay above +0.28 ns and need no change at 8.0 ns.

6 Estimates checked
===================

The table compares each estimate drawn from release 1.2's reports at
8.333 ns with the figure measured here.

============================================ ================ ========================= =============
Figure                                       Estimate         Measured at 8.0 ns        Result
============================================ ================ ========================= =============
Partition worst (twiddle multiply)           about -0.11 ns   -0.114 ns                 confirmed
Sample buffer access after macro clock       7.27 ns          7.260 and 7.275 ns        confirmed
Sample buffer data at the read register      8.43 ns          8.648 ns                  not confirmed
Sample buffer read slack                     near zero        +0.004 and +0.117 ns      confirmed
Cells between macro and read register        none             on 12 and 22 of 64 reads  corrected
Gain without the inverter pair               about 0.14 ns    0.136 ns                  confirmed
``u_comb`` read                              about +0.06 ns   +0.057 ns                 confirmed
``u_comb`` clock against read registers      2.36 against     2.509 against             offset
                                             2.61 - 2.67 ns   2.755 - 2.800 ns          confirmed
``u_comb`` read with ideal clocks            about -0.14 ns   -0.038 ns (routed)        sign confirmed
Result port from the ``clk`` pin             about -0.016 ns  -0.0159 ns                confirmed
Result registers' clock arrival              2.70 ns          2.707 ns                  confirmed
Top-to-partition boundary                    +1.22 ns         +0.487 ns                 not confirmed
Sample feed (into the sample gate enable)    +0.59 ns         +0.442 ns                 lower
============================================ ================ ========================= =============

The memory arrivals of sign-off extraction are 0.15 ns later than the
estimates, while the offsets between macro and read registers agree. The
ideal-clock estimate of -0.14 ns was made at placement, which was not
rerun here.

7 Not run
=========

The placed netlists were not timed, and neither were the crossings between
``clk`` and ``ring_clk``. The frozen top ``rx_top`` was not timed apart from
the ECO top. Unannotated drivers in every session are unused pins with no
wire (the ``B_DOUT`` pins of ``u_comb``, leaf buffers with no load and
``scan_mode``). The fast corner uses the memories' -55 C views beside the
cells' -40 C.
