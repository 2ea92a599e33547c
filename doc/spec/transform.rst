.. ----------------------------------------------------------------------------
.. transform.rst : transform and power stage specification
.. ----------------------------------------------------------------------------

2.5 Transform and power stage
-----------------------------

``rx_fft_ctrl`` dechirps the 512 resampled points of a pass and transforms
them with a radix-2 decimation-in-time transform in block floating point.
One complex multiplier in ``rx_butterfly`` serves both the dechirp and the
twiddle products, and ``rx_twiddle`` supplies the twiddle factors from an
octant table. The transform alternates between the two 256x64 working
memories ``u_work0`` and ``u_work1``, which ``rx_fft_ctrl`` drives through
their wrappers. The bins leave in natural order, one a cycle, into ``rx_power``,
which turns each bin into an energy. ``model/fft.py`` is the bit-accurate
reference of every step (``fft_pass`` and ``power``).

2.5.1 Ports
~~~~~~~~~~~

The ports of ``rx_fft_ctrl`` are listed below. Every output is a register,
except the two bit masks, which are tied high.

=============================== ===== ===== ===================================================
Port                            Dir   Width Function
=============================== ===== ===== ===================================================
``clk``, ``rst_n``              in    1     clock, asynchronous reset (low)
``scan_en``                     in    1     test enable of the clock gates
``pass_start``                  in    1     one-cycle pulse, taken when idle (from the cycle after ``pass_done``)
``ld_valid``                    in    1     a point is on ``ld_*``, taken from the cycle after ``pass_start``
``ld_i``, ``ld_q``              in    16    resampled point, signed
``ld_ci``, ``ld_cq``            in    16    conjugate chirp sample of the same point, signed
``wk0_*``, ``wk1_*``            out   \-    ``men``, ``wen``, ``ren``, ``addr`` (8), ``din`` (64), ``bm`` (64)
``wk0_dout``, ``wk1_dout``      in    64    read data of ``u_work0`` and ``u_work1``
``out_valid``                   out   1     a bin is on ``out_i``, ``out_q``
``out_i``, ``out_q``            out   16    bin, signed
``out_index``                   out   9     bin number, 0 to 511 in order
``out_exp``                     out   4     block exponent of the pass, valid with ``out_valid``
``pass_done``                   out   1     one-cycle pulse in the cycle after bin 511
=============================== ===== ===== ===================================================

The ports of ``rx_power`` follow. Its outputs appear exactly four cycles after
the inputs that ``in_valid`` marks, and ``cfg_shift`` is taken with each bin.

=============================== ===== ===== ===================================================
Port                            Dir   Width Function
=============================== ===== ===== ===================================================
``clk``, ``rst_n``              in    1     clock, asynchronous reset (low)
``in_valid``                    in    1     a bin is on the inputs
``in_i``, ``in_q``              in    16    bin, signed
``in_index``                    in    9     bin number
``in_exp``                      in    4     block exponent
``cfg_shift``                   in    5     energy right shift
``out_valid``                   out   1     an energy is on ``out_energy``
``out_energy``                  out   32    energy, bits 31:26 zero
``out_index``                   out   9     bin number of the energy
=============================== ===== ===== ===================================================

2.5.2 Pass sequence
~~~~~~~~~~~~~~~~~~~

A pass has a load and eight butterfly stages. The load takes the points in
order, at most one a cycle and with any gaps. Each point is multiplied by its
chirp sample. Points 0 to 255 are stored in ``u_work0``. Each of the points 256
to 511 is combined at once with the stored point 256 lower, which is the
unit-twiddle first stage of the transform, and both results go to
``u_work1``. Stages 1 to 8 then alternate between the memories. Odd stages read
``u_work1`` and write ``u_work0``, and even stages read ``u_work0`` and write
``u_work1``. Stage 8 writes nothing but reads every word twice, first giving
bins 0 to 255 and then bins 256 to 511.

A stage starts only after the previous stage has written its last word,
because its shift is decided from all of the previous stage's results. Each
stage reads one word and writes one word a cycle, without stalls. Points that
arrive after the 512th, and a ``pass_start`` while a pass runs, are ignored.

2.5.3 Arithmetic
~~~~~~~~~~~~~~~~

All values are two's complement integers. The complex product of a point b and
a multiplier w is exact, with PI = bI wI - bQ wQ and PQ = bI wQ + bQ wI. It is
formed from three real products, wI (bI + bQ), bI (wQ - wI) and bQ (wI + wQ),
each split at bit 8 of its 17-bit sum. The six partial products of 16 by 9
bits are registered in the first multiplier stage. In the second, each of
the four butterfly outputs is one sum of its base, its rounding constant and
the four partial products of its product, reduced by carry-save adders to
two words and joined by one carry-propagate adder. A subtracted partial
product enters inverted, and its carry of one is added to the rounding
constant. The multiply and the sum of two partial products did not fit one
cycle at 8.0 ns at the slow corner with the aging derate. Every scaling rounds to nearest
with ties toward minus infinity, that is r(v, S) = (v + 2^(S-1) - 1) >> S with
an arithmetic shift. The three kinds of result are defined in the next table,
where d = x c is the dechirp product of point x and chirp sample c, and the
rule is applied to I and Q alike.

================================= =========================================
Result                            Value
================================= =========================================
Stored point n (0 to 255)         a = r(d, 16)
Load outputs for point n + 256    r(2 a 2^15 + d, 17), r(2 a 2^15 - d, 17)
Stage outputs                     r(a 2^15 + P, S), r(a 2^15 - P, S)
================================= =========================================

In a stage, a and b are the two inputs of the butterfly, P is the product of b
and the twiddle factor, and S = 15 + s with the stage shift s of section
2.5.4. A stored point lies in -32766 to 32767, because the magnitude of xI cI
- xQ cQ is at most 2^31 - 2^15 for any 16-bit inputs, and the load outputs lie
in -32767 to 32767. The chirp sample is taken as Q1.15, so the dechirp has
unit gain before these shifts, and the load contributes two shifts to the
exponent.

The twiddle factor W^e = exp(-j 2 pi e / 512) for e = 0 to 255 is signed
Q1.15. It is built from a table of 65 entries, where entry g holds
C(g) = round(32768 cos(pi g / 256)) and S(g) = round(32768 sin(pi g / 256)),
and C(0) is held at 32767. The rounding adds one half and truncates. With
f = e mod 128, the pair (cos, sin) is (C(f), S(f)) for f up to 64 and
(S(128 - f), C(128 - f)) above. W^e is then (cos, -sin) for e below 128 and
(-sin, -cos) from 128 on.

2.5.4 Block floating point
~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift s of a stage is set by the largest results of the stage before it
(the load outputs for stage 1). It is 2 if any component lies outside -16384
to 16383, otherwise 1 if any lies outside -8192 to 8191, and otherwise 0. The
block exponent of the pass is ``out_exp`` = 2 + s1 + ... + s8, so that a bin
X_out equals the transform of x c / 2^15 divided by 2^out_exp, within
rounding.

No stage can overflow. Let M be the largest component magnitude of the stage
inputs, so M is at most 2^(13 + s). A table entry exceeds the true value by at
most one half in each part, so the magnitude of W is below 32768.71, and that
of b is at most 1.415 M. Each component of a 2^15 + P or a 2^15 - P is then
below M (32768 + 1.415 x 32768.71) < 2.4143 x 2^15 M, and after the shift each
output component is below 2.4143 x 2^13 + 1, or 19,780.

``out_exp`` stays below 16. The energy of the stage-1 inputs, the sum of
I^2 + Q^2 over 512 points, is below 2^40. A butterfly doubles the energy of
its pair, so a stage with shift s multiplies the energy by about 2 / 4^s.
A shift s needs a component of at least 2^(12 + s) and so an energy of at
least 2^(24 + 2s) at that stage. Applied to the last stage J with a shift, the
sum of the stage shifts T obeys 40 + (J - 1) - 2 (T - s) >= 24 + 2s, so
2T <= 15 + J <= 23, T <= 11 and ``out_exp`` <= 13. Full-scale inputs give 11.

2.5.5 Working-memory layout and orders
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages use a constant-geometry form of the transform. A_s is the array of
512 values before stage s, with A_1 the load outputs, and stage s computes the
following for i = 0 to 255::

    A_(s+1)[2i]     = A_s[i] + W^e A_s[i + 256]
    A_(s+1)[2i + 1] = A_s[i] - W^e A_s[i + 256]

Here e = bitrev8(i mod 2^s), where bitrevN reverses the order of the low N
bits. The load gives A_1[2i] and A_1[2i + 1] from points i and i + 256, and
bin k is A_9[bitrev9(k)]. Each memory word holds two points, the first in bits
63:32 and the second in bits 31:0, each as I in the upper and Q in the lower
16 bits. The contents of the words are given in the next table.

=========================== ============ ==================================================
Data                        Memory       Word w holds
=========================== ============ ==================================================
Stored points               ``u_work0``  points 2w and 2w + 1, w = 0 to 127
Load outputs                ``u_work1``  A_1[2w], A_1[2w + 1]
Outputs of stage s (1 to 7) see above    A_(s+1)[w], A_(s+1)[w + 256]
=========================== ============ ==================================================

The load writes the stored points in pairs and its outputs one word a point,
in point order. Every stage writes its words in address order 0 to 255, one a
cycle, from the butterflies of cycles 2m and 2m + 1. Word 2m takes their first
outputs and word 2m + 1 their second outputs. Cycle t of a stage reads the word
and runs the butterfly given in the next table (t counts from 0, and {..}
concatenates bits).

========= ================================= ================================= =====================
Stage     Address of read t                 Butterfly i of cycle t            Twiddle exponent e
========= ================================= ================================= =====================
1         {t[1:0], t[7:2]}                  {t[0], t[7:2], t[1]}              128 t[1]
2 to 7    {t[0], t[7:1]}                    equal to the address              bitrev8(i mod 2^s)
8         bitrev8(t mod 256), t = 0 to 511  equal to the address              t mod 256
========= ================================= ================================= =====================

In stage 1 a word holds two points of two butterflies, so the butterflies of
cycles 4m to 4m + 3 take their points from the four words read in those
cycles (addresses m, m + 64, m + 128, m + 192). The read data is held for up
to four cycles, and the stage-1 butterflies run two cycles behind their reads.
In stage 8 the butterfly of read t gives bin t, the sum for t below 256 and the
difference from 256 on.

During the load, word j of ``u_work0`` is read when point 255 (j = 0) or an
odd point 255 + 2j (j = 1 to 127) arrives, so a word is at hand before its
first partner arrives at full rate. A read has priority over a stored pair,
which is then written one cycle later.

2.5.6 Pipeline and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline of a stage is given below, counted from the cycle c in which a
read address is at the memory. Stage 1 runs the butterfly part two cycles
later.

========= =============================================================================
Cycle     Step
========= =============================================================================
c         address and read command at the macro, twiddle exponent registered at c + 1
c + 2     read data in the read register of its memory, twiddle table entry registered
c + 3     operands and twiddle in the operand registers of ``rx_butterfly``
c + 4     six partial products and the first input registered (first multiplier stage)
c + 5     butterfly outputs summed and registered, bin at ``out_valid`` in stage 8
c + 6     first word of the butterfly pair at the macro (odd cycles)
c + 7     second word of the pair at the macro
========= =============================================================================

A point taken in cycle T is in the input register at T + 1, and its load
results are registered at T + 4 and written at T + 5. A stored pair that meets
a read is written at T + 6. The read-to-write latency L is therefore 7 cycles
for stages 2 to 7 and 9 for stage 1, and the next stage reads from the cycle
after the last write. The cycle budget of one pass is given in the next table,
with the load as the resampler delivers it at a ratio of 1.02.

==================================================== =========
Phase                                                Cycles
==================================================== =========
``pass_start`` to the last point, at most            536
Last point to the first read of stage 1              6
Stage 1, 256 + 9                                     265
Stages 2 to 7, 6 x (256 + 7)                         1,578
Stage 8, first read to bin 511 at ``out_valid``      517
Power stage                                          4
One pass, ``pass_start`` to the last energy          2,906 (limit 3,000)
==================================================== =========

2.5.7 Power stage
~~~~~~~~~~~~~~~~~

The energy of a bin is ((I^2 + Q^2) << 2 ``in_exp``) >> ``cfg_shift``,
saturated to 2^26 - 1, in bits 25:0 of ``out_energy``. The pipeline takes the
magnitudes of I and Q in its input register, forms the three byte products
of each square in the next stage, adds them in the third, and shifts and
saturates in the last.

2.5.8 Clock gating
~~~~~~~~~~~~~~~~~~

Register banks that idle for most of a pass are clocked through
``rx_clock_gate``, with ``scan_en`` as test enable. The gated banks are listed
below.

========================== ======= ===================================================
Bank                       Bits    Enable
========================== ======= ===================================================
Load input register        73      a point is taken
``u_work0`` read register  64      ``u_work0`` was read in the previous cycle
``u_work1`` read register  64      ``u_work1`` was read in the previous cycle
Stage-1 delay line         192     stage 1 runs
========================== ======= ===================================================

2.5.9 Verification
~~~~~~~~~~~~~~~~~~

The unit testbench in ``tests/unit/transform`` runs ``rx_fft_ctrl``,
``rx_power`` and both memory wrappers with the kit's SRAM models against
vectors from the model. Its eight passes cover random points with random and
quadratic chirps, full-scale points and chirp, zero input, tones on and
between bins, a chirp that dechirps to one bin and small values, with load
gaps at the resampler's rate, at full rate, at random and around point 256.
It compares every memory write (address and word) stage by stage, every bin,
the exponent and every energy, and a second power stage takes 4,096 direct
cases, a quarter of them saturated. A pass cut short by reset in stage 5
comes first, and one pass takes three points past the 512th and a
``pass_start`` in mid-pass. The measured pass is 2,882 cycles at full rate
and 2,901 cycles with 11 gaps and the first point eight cycles after
``pass_start``. Scan is not covered by this testbench.
