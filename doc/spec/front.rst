.. ----------------------------------------------------------------------------
.. front.rst : partition front end and pass sequence
.. ----------------------------------------------------------------------------

2.4 Front end and pass sequence
-------------------------------

The front end turns one buffered frame into the load stream of a pass. The
pass sequencer ``rx_pass_ctrl`` holds the symbol's settings, gives each pass
its hypothesis ratio and hydrophone, and starts the resampler ``rx_farrow``,
the chirp generator ``rx_chirp_gen`` and the transform together. The
resampler reads the selected buffer through ``rx_sample_buffer`` one word a
cycle and delivers at most one point a cycle, and the chirp generator delivers
the conjugate reference of the same point in the same cycle. ``rx_partition``
holds the port registers, every unit and the four memory wrappers.
``model/front.py`` and ``model/partition.py`` are the bit-accurate reference
of this section.

2.4.1 Port registers and symbol settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input is captured in a port register in every cycle, and every output
leaves from a register. The paths behind the port registers are listed in
the following table.

=================================== ============================================================
Input                               Path
=================================== ============================================================
``smp_data``                        port register, two delay registers, write data register
``ctl_wr_en``, ``ctl_wr_addr*``     port register, memory command register
``ctl_ratio``                       ``ctl_ratio_q``, then ``u_farrow.ratio_q`` (18 bits), both loaded every cycle
``ctl_start``                       port register, then the sequencer
``ctl_rbuf``, ``ctl_phase``         port register, then a symbol shadow register
``cfg_step``, ``cfg_chirp_*``       port register, then a symbol shadow register
``cfg_shift``                       port register, then a symbol shadow register
=================================== ============================================================

The shadow registers load in the cycle in which the registered start is seen
while the sequencer is idle, and hold for the whole symbol. The ratio shadow
loads from ``u_farrow.ratio_q`` in that cycle, so the symbol uses the value
that was on ``ctl_ratio`` in the cycle before ``ctl_start``, or 65536, the
reset value of both registers, if that cycle was in reset. The step is
clamped to 327 as it is loaded. The output registers hold the power
stage's valid, energy and index, and ``bin_last``.

2.4.2 Sample buffer
~~~~~~~~~~~~~~~~~~~

A beat waits in two registers after its port register and then meets its
write command, which has passed only its port register, at the write
register. The write register drives the data inputs of both macros, and a
memory command register for each macro drives its enables and address. A
write of a beat to both buffers writes the same word into both macros in the
same cycle.

A read of the symbol's buffer takes the macro in its cycle. The top never
writes the buffer that a running symbol reads, and a write in the cycle of
such a read would be lost. Each macro output goes straight into its own
64-bit read register, loaded every cycle, and the symbol's buffer is
selected after those registers. A read request from the resampler returns
its word three cycles later.

2.4.3 Resampler positions
~~~~~~~~~~~~~~~~~~~~~~~~~

Output point n of a pass (n = 0 to 511) is interpolated at P(n) = phase + n x
ratio_h in UQ10.16. Its sample index is k = floor(P(n)) and its fraction is
mu = P(n) mod 2^16, an unsigned 16-bit value. The interpolator of ``TAPS``
taps uses the samples k - o to k - o + TAPS - 1, where o = floor((TAPS - 1) /
2), and a sample whose index lies outside 0 to 511 reads as zero. The tap
window is listed for each tap count below.

==== ========================== ======================
TAPS Window                     Polynomial order
==== ========================== ======================
2    k, k + 1                   1 (linear)
3    k - 1 to k + 1             2
4    k - 1 to k + 2             3 (cubic)
5    k - 2 to k + 2             4
6    k - 2 to k + 3             5
==== ========================== ======================

The partition is built with two taps, the default of ``TAPS``. The first
synthesis gave 17,592 cells with two taps and 21,831 with three, against the
planned 19,000 (run partition-01-synthesis), so two taps come nearest. The
tap count changes neither the pass order nor the throughput.

The position logic keeps a window of the last ``TAPS`` samples, cleared to
zero at the pass start, and the index of the next sample to enter it, which
starts at 0. In each cycle it does one of two things. If the next sample is
not beyond the last tap of point n, the sample enters the window (read from
the buffer when its index is at most 511, otherwise zero), and point n is
given in the same cycle if that sample was its last tap. Otherwise point n is
given from the window as it stands. A step of two samples between points
therefore costs one cycle without a point, and a ratio below 1 gives a point
without a read now and then. The busy cycles of one pass are given by
``load_cycles`` in the model, at most 525 for four taps at a ratio of 1.02 and
a phase of 0xFFFF.

2.4.4 Interpolation arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator is a Farrow structure for the Lagrange polynomial through
the window. The Lagrange coefficients are scaled by their common denominator
D, so every weight N[m][j] is an integer, and the coefficient of mu^m is
c_m = sum over j of N[m][j] x[j], exact in integers. The weights are computed
at elaboration by a constant function and repeated by ``lagrange_weights``
in the model. Each rail (I and Q) is then evaluated by Horner's rule with G
extra fraction bits:

- a = c_(TAPS-1) x 2^G
- for m = TAPS - 2 down to 0: a = floor((a x mu + c_m x 2^(G+16) + 2^15) / 2^16)
- y = floor((a x K + 2^(S+G-1)) / 2^(S+G)), saturated to -32768 to 32767

Here S = 16 + ceil(log2 D) and K = round(2^S / D), so K x 2^-S is the
reciprocal of D to within 2^-17. Each product a x mu is formed as two
partial products with the upper and lower bytes of mu in one stage and added
with the next coefficient and the rounding constant in the next stage. No
intermediate value overflows its register, so the model needs no widths. The
constants are listed below.

==== ===== === ====== ==== ============ ============= =========
TAPS D     G   K      S    Coefficient  Accumulator   Latency
==== ===== === ====== ==== ============ ============= =========
2    1     2   65536  16   18 bits      21 bits       9
3    2     2   65536  17   19 bits      22 bits       11
4    6     0   87381  19   21 bits      23 bits       13
5    24    0   87381  21   23 bits      25 bits       15
6    120   0   69905  23   26 bits      27 bits       17
==== ===== === ====== ==== ============ ============= =========

The latency runs from the cycle in which the position logic gives a point to
the cycle in which the point is on ``ld_i`` and ``ld_q``. It is 7 + 2 x
(TAPS - 1) cycles: three for the buffer read, one for the window, one for
the coefficients, two for each Horner step and two for the scaling and
saturation.

2.4.5 Chirp generator
~~~~~~~~~~~~~~~~~~~~~

At the pass start the phase accumulator is cleared and the frequency
register is loaded with ``cfg_chirp_freq``. For each point the generator
takes phase(n), then adds the frequency to the phase and the sign-extended
``cfg_chirp_rate`` to the frequency, both modulo 2^24. The generator steps
three cycles ahead of the resampler's output and its result meets point n on
``ld_ci`` and ``ld_cq``.

The reference is conj(exp(j 2 pi phase / 2^24)) quantised from a
quarter-wave table. The table index p is bits 23:14 of the phase, and the
value is taken at the centre of that interval, (p + 0.5) x 2 pi / 1024, so
the phase error is at most pi / 1024 and has no bias. The table holds
T(i) = round(32767 sin(pi (2i + 1) / 1024)) for i = 0 to 255, computed at
elaboration from a Taylor series in 30-bit fixed point (``sine_entry`` in the
model). With the quadrant q = p[9:8], i = p[7:0], a = T(i) and b = T(255 - i),
the output is given in the following table.

======== ========== ==========
Quadrant I (ld_ci)  Q (ld_cq)
======== ========== ==========
0        b          -a
1        -a         -b
2        -b         a
3        a          b
======== ========== ==========

The magnitude never exceeds 32767, so no value saturates.

2.4.6 Pass sequence
~~~~~~~~~~~~~~~~~~~

A registered start while the sequencer is idle loads the shadows and begins
pass 0. Before each pass the sequencer forms the pass ratio
clamp(ratio + (h - 4) x step) within 64226 to 66846 into a register, and in
the next cycle pulses ``pass_start`` to the transform, the resampler and the
chirp generator together. The lane is A for even and B for odd passes, and h
is the pass number divided by two. The sequencer waits for ``pass_done`` and
then prepares the next pass, so passes do not overlap. The next
``pass_start`` comes two cycles after ``pass_done``. After the sixteenth
``pass_done`` it waits until the power stage has given the sixteenth bin 511,
marks that bin with ``bin_last`` and returns to idle. ``bin_last`` is taken
from a count of bins 511 at the power stage output, because the last bins of
a pass leave the power stage after the next pass has started.

2.4.7 Clock gating
~~~~~~~~~~~~~~~~~~

The banks that are idle most of the time are clocked through ``rx_clock_gate``
with ``scan_en`` as test enable. They are listed below.

=========================== =============================================================
Bank                        Enabled while
=========================== =============================================================
Write data register         a write command is in its port register
Symbol shadow registers     a start is taken
Resampler datapath          a pass starts, the position logic runs or a point is in flight
Chirp datapath              a pass starts, the generator steps or a sample is in flight
=========================== =============================================================

The read registers are not gated, so that each shares its macro's clock leaf.

2.4.8 Measured cycles
~~~~~~~~~~~~~~~~~~~~~

The front-end unit testbench (``tests/unit/front``) compares every load
point of 24 symbols with the model, at ratios 0.98, 1.0 and 1.02, phases 0
and 0xFFFF, steps 0, 100, 327 and 511 and four chirp settings, for each tap
count from 2 to 6. It measures the load from ``pass_start`` to the 512th
point. The partition smoke run compares all 8,192 energies of one symbol with
the model and measures the pass and symbol figures of section 2.3 (pass
figure as the largest interval between last bins, the first pass counted
from ``ctl_start``, and symbol figure from ``ctl_start`` to ``bin_last``).
The results for four taps are given below.

======================================================= ========== =========
Run                                                     Figure     Limit
======================================================= ========== =========
Load, ratio 1.02, phase 0xFFFF                          539        \-
Pass, ratio 1.0040, step 200, phase 0x9000              2,903      3,000
Symbol, ratio 1.0040, step 200, phase 0x9000            46,379     48,000
Pass, ratio 1.02, step 0, phase 0xFFFF                  2,912      3,000
Symbol, ratio 1.02, step 0, phase 0xFFFF                46,517     48,000
======================================================= ========== =========

The worst load for 2, 3, 5 and 6 taps is 534, 536, 541 and 544 cycles.
With six taps at a ratio of 1.02 and a phase of 0xFFFF, the pass figure is
2,917 cycles and the symbol figure 46,597. With the two taps that the
partition is built with, the partition testbench's workload gives a pass
figure of 2,907 cycles and a symbol figure of 46,437.
