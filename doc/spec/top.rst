.. ----------------------------------------------------------------------------
.. top.rst : top-level logic specification
.. ----------------------------------------------------------------------------

The top cuts the sample stream into frames, sends each frame to the four
partitions, adds their bin energies over all eight hydrophones, forms the
path profile, decides the symbol and closes the Doppler loop. Its own units
are listed in the following table. ``model/top.py`` is the bit-accurate
reference of every step in this section.

======================= ======================= ==========================================================
Unit                    Module                  Function
======================= ======================= ==========================================================
Symbol sequencer        ``rx_seq``              framing, write commands, buffer states, symbol start
Combiner                ``rx_combiner``         sum of four partitions, hydrophone A plus B, ``u_comb``
Profile                 ``rx_profile``          window sums and window peaks, best window of a pass, ``u_prof``
Doppler loop            ``rx_doppler_loop``     best hypothesis, decision, drift, loop filter, ratio
Result                  ``rx_result``           result beat and four-entry queue
Registers               ``rx_regs``             configuration, shadows, status, counters, read-back
Reset synchronizers     ``rx_reset_sync``       release of ``rst_n`` and ``ring_rst_n``
======================= ======================= ==========================================================

The two memories of the top are given below.

============ ================================= ====================== ==========================================
Instance     Macro                             Wrapper                Content
============ ================================= ====================== ==========================================
``u_comb``   RM_IHPSG13_2P_512x32_c2_bm_bist   ``rx_sram_512x32_2p``  combined energy of every bin of one pass
``u_prof``   RM_IHPSG13_1P_512x32_c2_bm_bist   ``rx_sram_512x32``     window sum of every bin of one B pass
============ ================================= ====================== ==========================================

Every signal between the top and a partition is registered on the top side.
The write commands leave the sequencer's own register. ``ctl_start``,
``ctl_rbuf``, ``ctl_phase``, ``ctl_ratio`` and the ``cfg_`` values pass
through one broadcast register placed near the partition row. Bin energies
enter the combiner's input register.

3.1 Framing
-----------

The sequencer keeps a running frame start S in units of 2^-16 beats. The
first beat after reset starts frame 0 with S = 0. Each later frame starts
512 x ratio beats after the previous one, so S(k+1) = S(k) + (ratio << 9),
where ratio is the loop's current ratio. Frame k holds the 512 beats from beat
floor(S(k)) on, and the fraction S(k) - floor(S(k)) is the frame's starting
phase (``ctl_phase``).

The sequencer numbers the beats of the newest frame from 0, and F is the low
16 bits of its S. A beat starts the next frame when its number reaches
(F + (ratio << 9)) >> 16, and the new frame's F is the low 16 bits of
F + (ratio << 9). The comparison uses the ratio of two cycles earlier, so a
change of the ratio applies to beats that arrive two or more cycles after
it. If the ratio changes while the newest frame is already longer than the
new distance, the next beat starts the next frame.

The spacing of frames at the ends of the ratio range is given below.

============ =================== ================== =============================================
Ratio        Value (UQ2.16)      Frame spacing      Beats between frames
============ =================== ================== =============================================
0.98         64226               501 or 502 beats   10 or 11 beats overlap, written to both buffers
1.00         65536               512 beats          none
1.02         66846               522 or 523 beats   10 or 11 beats dropped
============ =================== ================== =============================================

Every accepted beat gets one write command, made of an enable for each
buffer (``ctl_wr_en``) and a word address in each (``ctl_wr_addr0``,
``ctl_wr_addr1``). Below a ratio of 1 a beat in the overlap is written to the
old frame's buffer at its address and to the new frame's buffer at its own
address in the same cycle. Beats between frames above a ratio of 1 get no
enable. The command leaves the sequencer's register two cycles after the beat
is on ``smp_valid`` and ``smp_data``, which the partitions match by delaying
``smp_data``, so all four partitions write the same beat in the same cycle.

Each sample buffer is in one of four states, as given in the following table.

========== ==================================================================
State      Meaning
========== ==================================================================
free       holds no frame that is needed
filling    receives the beats of a frame
full       holds a complete frame that waits for its symbol
reading    the partitions read it, until the symbol and its loop are done
========== ==================================================================

A new frame takes buffer 0 if it is free, else buffer 1 if it is free. If
neither is free when the frame's first beat arrives, the frame is dropped
whole. None of its beats is written, even if a buffer becomes free later,
the ``DROPPED`` counter counts it and the next result carries the dropped
flag. The framing goes on as if the frame had been taken, so S does not
slip. When both buffers are full, the older frame starts first.

Beats may arrive at most once every 96 cycles. A beat that arrives less than
96 cycles after the previous one is still accepted, and the ``OVERRUNS``
counter counts it. Faster input can only make frames find no free buffer,
which drops them whole, so no decision is formed from a mixed frame.

3.2 Symbol start
----------------

A symbol starts when a buffer is full, no symbol or loop is running and the
freeze bit is clear. The sequencer then pulses ``load`` for one cycle, which
copies the configuration registers into their shadows and applies a pending
ratio write to the loop. Four cycles later it raises ``ctl_start`` with the
buffer in ``ctl_rbuf`` and the frame's phase in ``ctl_phase``. By then the
ratio and the shadows have passed the broadcast register, the partition's
port register and the resampler's ratio register, so the symbol takes the
new values. The next symbol waits for the end of the Doppler loop (section
3.7), which is the cycle in which the new ratio is held in all four
resamplers. The loop therefore never changes the ratio of a running load.

A symbol is marked first when it is the first after reset or after the
freeze bit was set, or when its load applies a ratio write. The mark takes
the pending bit in the cycle of ``load``, so a ``RATIO`` write that the core
takes in the cycle of the start decision is applied to that symbol and marks
it first.

The ratio set by the loop of symbol n resamples symbol n + 1, which loads it
at its start. Its frame n + 1 has already started, so the new ratio first
sets a frame start at frame n + 2, S(n + 2) = S(n + 1) + (ratio << 9). This
holds while beats are at least 96 cycles apart. Symbol n and its loop take
about 484 beats and start at most 11 beats after frame n + 1 does, so the
loop ends before the 501 beats of the shortest frame spacing. The loop
gains of section 3.13 are judged with this latency.

A symbol ends with the last bin of its sixteenth pass. Its buffer returns to
free when the loop has finished.

3.3 Combining
-------------

All energies use one format, unsigned and 32 bits wide. The power stage
saturates at 2^26 - 1, and every sum in the top saturates at 2^32 - 1, so
sat(x) = min(x, 2^32 - 1) below. Eight hydrophones over eight bins stay
below 2^32, so saturation is reached only by energies that no power stage
gives. The partitions run in lockstep, and the combiner counts the passes
itself.

For bin k of pass p the combiner forms the sum of the four partitions,
S(p, k) = sat(E0 + E1 + E2 + E3). In a hydrophone A pass (p even) the sum is
written to ``u_comb`` at address k. In the following B pass the stored word is
read and the combined energy C(k) = sat(S(p, k) + u_comb[k]) is written back.
The read for bin k is issued one bin ahead, at the clock edge that captures
bin k in the input register, so the memory's read delay is not in the loop.
The read port is held by the pipeline from the end of an A pass to the end
of its B pass. After a symbol ``u_comb`` holds C(k) of hypothesis 7.

3.4 Profile
-----------

The profile of a hypothesis is the circular sum of the last M combined
energies, W(k) = sat(C(k) + C(k-1) + ... + C(k-M+1)), with bin numbers
taken modulo 512 and M from 1 to 8 (``WINDOW`` values of 0 count as 1 and
values above 8 as 8). The peak of window k is the bin with the largest C
among its M bins, and the lowest bin number wins a tie. Windows 0 to M - 2
wrap, so they include bins from the end of the pass.

Eight slots follow the stream of a B pass, each holding a sum and its
strongest bin. Slot 8 - M takes the newest bin alone and every higher slot
adds the newest bin to the slot below, so slot j holds the last j + M - 7
bins and slot 7 is the window ending at the newest bin. For j from 8 - M to
6, slot 7 holds the head of wrapped window 6 - j at bin 6 - j, which is kept.
After bin 511 slot j holds that window's tail, so every wrapped window is its
kept head plus a fixed slot, and all of them are formed in one cycle.

The best window of a pass has the largest W, and the lowest k wins a tie.
Window sums W(k) for k = M - 1 to 511 are written to ``u_prof`` as they form,
and the wrapped windows 0 to M - 2 are written in the cycles after bin 511,
so after a symbol ``u_prof`` holds W(k) of hypothesis 7.

The profile also adds up the combined energies of every B pass into the pass
energy E, which the loop uses to judge how concentrated each hypothesis is
(section 3.6).

3.5 Decision and drift
----------------------

The best hypothesis has the largest best-window sum, and the lowest
hypothesis wins a tie. Its best window gives the soft metric, the window sum
W, and detection. The decision and the drift are taken from the best window
of hypothesis 4, which resamples at the common ratio, and its peak bin P is
the strongest bin inside that window. Decisions use every fourth bin, so 128
symbol values are possible, and the drift e is the offset of P from the
decided bin 4D, except that a residual of 2 with e' = 0 gives a drift of 0
and rounds the decision up. The drift register e' holds the drift of the
last symbol that tracked (section 3.6), a drift of 0 included. It is cleared
by reset and by a first symbol, which decides with e' = 0. The decision and
the drift follow from the residual P mod 4 as given below.

============ ============ ======================= ==================================
P mod 4      Condition    Drift e                 Decision D
============ ============ ======================= ==================================
0                         0                       (P >> 2) mod 128
1                         +1                      ((P - 1) >> 2) mod 128
3                         -1                      ((P + 1) >> 2) mod 128
2            e' > 0       +2                      ((P - 2) >> 2) mod 128
2            e' < 0       -2                      ((P + 2) >> 2) mod 128
2            e' = 0       0                       ((P + 2) >> 2) mod 128
============ ============ ======================= ==================================

A residual of 2 lies halfway between two symbol values and carries no sign,
so it takes the sign of the last tracked drift. The frame timing moves
steadily while the loop pulls in, and a fixed sign at this point would push
the loop the wrong way on every second crossing.

Hypothesis h resamples at the common ratio plus (h - 4) x step, and its peak
lies about (h - 4) x step / 256 bins from that of hypothesis 4, because the
position error of a resampled frame grows across the symbol. Near lock a
neighbouring hypothesis often has the largest sum, and its peak would move the
decision and the drift by one or two bins, so neither is taken from the best
hypothesis.

The first symbol after reset, the symbol to which a ratio write is applied
and the first symbol after the freeze bit was set are not used by the loop,
because their frame start is not yet tracked. Section 3.2 gives the cycle in
which the mark is formed.

3.6 Loop filter
---------------

The loop is a proportional and integral filter with signed 16-bit gains
``LOOP_KP`` and ``LOOP_KI`` in units of 2^-20 ratio per bin of drift. The
integrator I holds the ratio in units of 2^-20 (UQ2.20). The step, the gains
and ``THRESHOLD`` are read from the shadow registers, so they are those of
the symbol's own start. The drift tracks the
frame timing. Two frequency terms, the hypothesis jump O and the early-late
term F, pull the ratio in from errors that the drift cannot see. Both are
taken from the concentration of each hypothesis, the share of the pass energy
that lies in its best window.

For every B pass the profile adds up the combined energies of all 512 bins,
E(h) = C(0) + ... + C(511), exactly in 41 bits. With W(h) the best-window
sum of hypothesis h, the concentration is Q(h) = floor(W(h) x 2^10 / E(h)),
or 0 when E(h) is 0. W(h) never exceeds E(h), so Q(h) lies from 0 to 1024
and takes 11 bits. The loop's quantities are given in the following table. s
is the step, and THRESHOLD is compared with unsigned 32-bit sums.

======================= ==========================================================================
Quantity                Definition
======================= ==========================================================================
Step s                  min(``STEP``, 327), in units of 2^-16
Detection               W > ``THRESHOLD``, with W the best hypothesis's window sum
Common detection        W(4) > ``THRESHOLD``
Target t                hypothesis of 0 to 6 with the largest Q(h), a tie goes to the
                        hypothesis nearest 4, the lower one first (4, 3, 5, 2, 6, 1, 0)
Concentrated            Q(t) >= 64
Jump                    detection, not a first symbol, concentrated,
                        abs(t - 4) x s >= 256 and Q(t) > Q(4) + (Q(4) >> 3)
Track                   common detection, not a first symbol and no jump
Offset O                (t - 4) x s on a jump, else 0
Neighbour gap G         abs(Q(5) - Q(3))
Early-late size         s >> 3 if G > (Q(4) >> 4) and max(Q(3), Q(5)) > Q(4),
                        else s >> 4 if G > (Q(4) >> 3), else 0
Early-late term F       on a concentrated tracking symbol, the size with the sign of
                        Q(5) - Q(3), else 0
Filter drift d          e on a tracking symbol, else 0
Integrator sum Si       I + ((O + F) << 4) + KI x d
Proportional sum Sp     Si + KP x d
======================= ==========================================================================

The registers change at the end of every loop as given below. A ratio write
applied at a symbol start, and reset, set the ratio to the written value R
(65536 after reset) and the integrator to R << 4. ``RATIO`` is clamped to
64226 to 66846 when it is written, so R lies in the same range as the loop's
ratio.

======================= ========================================== ======================================
Register                Jump or track (loop update)                Neither
======================= ========================================== ======================================
Integrator I            clamp(Si, 64226 << 4, 66846 << 4)          unchanged
Ratio                   clamp(Sp >> 4, 64226, 66846), arithmetic   I >> 4
                        shift
Drift register e'       e on a tracking symbol, else unchanged     unchanged, cleared by a first symbol
======================= ========================================== ======================================

The widths of the loop's registers are given below.

======================= ======= ==============================================================
Register                Bits    Format
======================= ======= ==============================================================
Ratio                   18      UQ2.16, 64226 to 66846
Integrator I            24      signed, units of 2^-20, 64226 << 4 to 66846 << 4
Sums Si and Sp          24      signed, units of 2^-20, before the clamp
Offset O + F            13      signed, units of 2^-16
Drift register e'       3       signed, -2 to +2
======================= ======= ==============================================================

The proportional part of the ratio is a timing correction for one frame, so
a symbol that updates nothing (a fade, noise, a first symbol) returns the
ratio to the integrator. Otherwise the correction would go on moving the frame
timing for every frame of the fade.

From release 2.2, ``CONTROL`` bit 1 (hold) lets the SoC's link layer keep the
loop still while the far node is silent, and lets production test run the
datapath at a fixed ratio. While hold is set, every symbol changes the
integrator and the ratio as in the "Neither" column above, so the integrator
keeps its value and the ratio returns to I >> 4. The first held symbol can
therefore still move ``CUR_RATIO`` by its proportional part, up to
(KP x d) >> 4, and from the end of that symbol's loop ``CUR_RATIO`` stays
constant. The decision, the drift, the drift register e', the class, the
window sum and every flag are formed as without hold, and the result beat's
flag 1 still says whether the rule jumped or tracked. A ``RATIO`` write is
applied at the next symbol start as usual and loads the ratio and the
integrator, with hold set too. Once hold is cleared, the next loop acts from
the held values. The loop takes hold at the clock edge of its cycle 8
(section 3.7), together with the filter sums, as ``u_loop.update8_q`` =
update and not hold.

Window sums cannot be compared between hypotheses directly. With two
interpolator taps the resampler's gain over a full-band chirp is
1 - 2mu(1 - mu) at fractional position mu, from 1 at whole samples to 0.5
halfway between them. A hypothesis whose ratio lies within about 128 units of
65536 keeps mu nearly constant over the frame, so its sums carry that gain,
while the other hypotheses average it to about 2/3. After reset the common
ratio is exactly 65536 and the frame phase 0, so hypothesis 4 gains half again
over every other hypothesis, and at a phase of one half it loses a quarter.
The same gain scales E(h), so the concentration Q(h) does not depend on it.

A jump and the early-late term need Q(t) of at least 64, so that a detected
symbol of noise alone moves the ratio only through the drift. On noise every
C(k) is the sum of eight hydrophone energies of similar size, so W(h) is
about 2M/1024 of E(h) on average and the best window lies a few standard
deviations above it. The sweep of section 3.13 gives Q(h) of 11 to 16 on
faded symbols at ``WINDOW`` 4, and a simulation of noise alone gives at most
25 at ``WINDOW`` 8. Detected signal symbols in the sweep have Q(4) of at
least 321 and Q(t) of at least 756. The limit of 64 is 2.5 times the noise at
the widest window and a fifth of the weakest signal.

Each partition clamps the ratio of hypothesis h, the common ratio plus
(h - 4) x s, to 64226 to 66846 before its pass. Near an end of the range the
outer hypotheses therefore resample at the end ratio. The jump offset is
still (t - 4) x s, and the clamp of the loop's ratio limits the result.

A jump is only taken where the drift cannot reach, at 256 units (two bins a
symbol) or more, and only to a hypothesis that is clearly more concentrated
than hypothesis 4. At a step of 40 no jump is possible, and at 327 a
neighbour may jump. Below that reach the drift and the early-late term pull
in. The early-late term compares the two neighbours of hypothesis 4, which
lie symmetrically about it. Its full size needs the stronger neighbour to
beat hypothesis 4 as well, because near lock the gap alone exceeds
Q(4) / 16 now and then, and a kick of s / 8 at a step of 327 moves the ratio
by 40 units. A tie in Q goes to the hypothesis nearest hypothesis 4, so that
a jump neither overshoots nor falls short more on one side than on the
other. Hypothesis 7 is left out of the jump because its concentration
is known only after the last pass, too late for a division within the loop.
A true ratio three steps above is reached by a jump to hypothesis 6 and then
by a neighbour jump or the early-late term.

The loop keeps no winner from one symbol to the next, so no rewrite of the
step, fade or first frame leaves a stale comparison behind. Only the drift
register e' crosses symbols.

3.7 Doppler loop stages
-----------------------

The loop is timed from cycle 0, the clock edge at which the combiner's input
register captures the last bin energy of the sixteenth pass, to the edge at
which all four resamplers' ratio registers (``u_partN.u_farrow.ratio_q``)
hold the new ratio. The limit is 14 cycles, and the design takes 12. Every
stage ends in a register, as listed below.

===== ====================================== =====================================================
Cycle Register                               Stage
===== ====================================== =====================================================
0     ``u_combiner.in_*_q``                  last bin energy of the four partitions
1     ``u_combiner.sum_q``                   sum of the four partitions
2     ``u_combiner.total``                   hydrophone A energy added, word read one bin ahead
3     ``u_profile.run_*_q``                  slots, including window 511
4     ``u_profile.wrap_*_q``                 wrapped windows 0 to M - 2
5     ``u_profile.cand_*``                   nine candidates of the pass reduced to three
6     ``u_loop.best_*_q``                    best window of the pass and of the earlier hypotheses
7     ``u_loop.result_*``, ``*_product_q``   decision, detection, jump and track, filter products
                                             (zero unless the symbol tracks), selected offset O + F
8     ``u_loop.sum_i_q``, ``sum_p_q``,       filter sums with the integrator, update flag with hold
      ``update8_q``                          (section 3.6)
9     ``u_loop.ratio``, ``integrator_q``     clamp, new ratio, or the integrator's ratio
10    ``bcast_ratio_q``                      broadcast register near the partition row
11    ``u_partN.ctl_ratio_q``                partition port register
12    ``u_partN.u_farrow.ratio_q``           resampler ratio register
===== ====================================== =====================================================

Everything that the frequency terms need comes from hypotheses 0 to 6, whose
passes end at least two passes (about 5,800 cycles) before cycle 0. The
following registers are added to hold it.

=========================== ======= ============================================================
Register                    Bits    Content and when it is written
=========================== ======= ============================================================
``u_profile.energy_low_q``  32      E(h), low bits accumulated over each B pass, cleared at its
                                    first bin
``u_profile.energy_high_q`` 9       E(h), high bits, which take the low bits' carry
                                    (``energy_carry_q``) one cycle later
divider state               53      remainder (``remainder_q``, loaded with W(h) as the pass
                                    ends) and quotient of Q(h), 11 steps after each pass end
``u_loop.share_*_q``        3 x 11  Q(3), Q(4), Q(5) (``share_lower_q``, ``share_common_q``,
                                    ``share_upper_q``), written as each of those passes ends
``u_loop.target_q``         3 + 11  t and Q(t) (``target_share_q``), updated after each pass 0
                                    to 6, a tie taken by the hypothesis nearest 4 (``closer``)
``u_loop.concentrated_q``   1       Q(t) >= 64, after pass 6
``u_loop.common_q``         1       W(4) > ``THRESHOLD``, written when pass 4 ends
``u_loop.jump_offset_q``    13      O of a jump, with its distance, margin and concentration test
                                    (``jump_ready_q``), after pass 6
``u_loop.early_q``          13      F of a tracking symbol, two cycles after pass 5's quotient,
                                    through ``early_gap_q``, ``early_fall_q`` and
                                    ``early_strong_q``
``u_loop.drift_q``          3       drift register e'
=========================== ======= ============================================================

The drift is read from the peak of hypothesis 4 (``u_loop.common_bin_q``),
registered when pass 4 ends, with e' for the tie. The jump offset and the
early-late term are ready long before cycle 0, so cycle 7 only selects among
them with detection, which adds a gate after the existing threshold compare
and replaces the former offset multiply. In cycle 7 the drift products are
registered as zero unless the symbol tracks, and in cycle 9 a loop without an update
loads the integrator's bits 21:4 into the ratio. The loop keeps its 12
cycles. It reports its end in cycle 12, and the sequencer can pulse ``load``
for the next symbol from cycle 14. No ring access delays any of these stages.

3.8 Result beat
---------------

Each symbol gives one 64-bit beat on ``res_data``. Its fields are given in
the following table.

======== ================ ===============================================================
Bits     Field            Meaning
======== ================ ===============================================================
63:32    window sum       soft metric, W of the best window (saturated)
31:23    peak bin         P, the peak of the best window of hypothesis 4
22:20    hypothesis       best hypothesis h
19:13    decision         D
12:10    drift            e, -2 to +2, two's complement
9:7      class            reliability class, min(Q(4) >> 7, 7), release 1.2 (zero in 1.1)
6        lost             results were lost to a full queue since the previous beat
5        overrun          beats arrived too fast since the previous beat
4        dropped          frames were dropped since the previous beat
3        saturated        the window sum is 2^32 - 1
2        first            first symbol after a start, not used by the loop
1        update           the symbol jumped or tracked (section 3.6)
0        detect           W is above ``THRESHOLD``
======== ================ ===============================================================

Beats enter a four-entry queue in cycle 8 of the loop table and leave on a
valid/ready handshake. ``res_data`` is driven by the queue's head register and
``res_valid`` by a register, and a beat is transferred in each cycle in which
both ``res_valid`` and ``res_ready`` are high. A beat offered to a full queue
is discarded, the ``LOST`` counter counts it and the next beat that enters
carries the lost flag. A beat offered in the cycle in which the head of a
full queue leaves is kept.

The reliability class tells the decoder how far to trust a decision, since
the window sum scales with the received level and the class does not. It is
taken from the concentration of hypothesis 4, Q(4) of section 3.6, which is
the hypothesis whose peak gives the decision and drift. The class is
min(Q(4) >> 7, 7), so class k covers Q(4) from 128k to 128k + 127 and class 7
everything from 896 up to 1024. Noise and faded symbols (Q(4) of 11 to 25)
give class 0, and detected signal symbols of the sweep (Q(4) of 321 or more)
give class 2 or above. A weak signal below ``THRESHOLD`` can give class 1.

The class enters the beat in cycle 8, together with the other fields, from
``u_loop.share_common_q``. That register is written when the divider ends the
symbol's own pass 4, 11 cycles after the pass, and is not written again before
the next symbol's pass 4, which cannot start before this symbol's loop has
ended. The class therefore belongs to the symbol whose decision the beat
carries, for a first symbol, a symbol that starts as the freeze bit is
released, a symbol after a ratio write and symbols that follow one another
closely alike. It is formed
on every symbol, detected or not, and does not depend on ``THRESHOLD``. After
reset the register, the queue and ``LAST_LOW`` hold class 0. A pass with E(4)
of 0 gives Q(4) = 0 and class 0.

The class is valid only below the power stage's clip. A bin energy that
reaches 2^26 - 1 is held there, so above the clip W(4) stops growing while the
bins outside the best window still do, and Q(4) and the class fall as the
received level rises. No field of the beat marks a clipped symbol, because
its window sum stays below 2^32 - 1, so the decoder must take the class of a
symbol near full scale as a lower bound. ``LAST_LOW`` bits 9:7 carry the same
class as the beat.

3.9 Resets
----------

``rst_n`` is released through ``u_core_reset`` in ``clk`` and ``ring_rst_n``
through ``u_ring_reset`` in ``ring_clk``. Each is a two-flop synchronizer on
``rx_sync_2ff`` and passes its pin straight through while ``scan_mode`` is
1. The synchronized core reset clears every ``clk`` flop of the top and of the
four partitions. The outcome of each reset on the top's own logic is given
below.

=============== =============================================================================
Reset           Outcome
=============== =============================================================================
``rst_n``       framing restarts with S = 0 at the next beat, both buffers free, queue empty
                and ``res_valid`` low, ratio 65536, configuration and counters at their
                reset values, the next symbol is a first symbol
``ring_rst_n``  no change in the ``clk`` logic, an access that the ring withdraws is
                abandoned by ``rx_regs`` before it changes anything
=============== =============================================================================

The sample port takes no beat while the core reset is asserted, because the
beat register is held clear. The first beat on the port in the cycle in which
the synchronized reset rises is accepted. Every reset must be held low for at
least 160 ns (four ``ring_clk`` periods), which clears both synchronizers and
the handshake. The top's ``clk`` logic alone needs three ``clk`` cycles.

3.10 Contention
---------------

The outcome of each case in which requests meet on one address or resource
is given in the following table.

====================================== ========================================================================
Case                                   Outcome
====================================== ========================================================================
Ring write to ``RATIO`` against the    The write goes to the ``RATIO`` register and sets the pending bit. The
loop's ratio update                    loop writes only its own ratio. At the next symbol start the written
                                       value replaces the loop's ratio and integrator, whatever the loop
                                       wrote in between, and that symbol is a first symbol. The order of the
                                       two in the same cycle is free.
Two ring writes to ``RATIO`` before    The later value is applied.
a symbol start
Ring read-back against the pipeline's  The read waits until the addressed memory is free (section 3.11). The
use of ``u_comb`` or ``u_prof``        pipeline never waits. The read returns the word as it is then.
Frame with no free buffer              Dropped whole and counted (section 3.1).
Result to a full queue                 Discarded and counted (section 3.8).
Configuration writes during a symbol   The register changes at once and reads back the new value. The
                                       shadows load it at the next symbol start, so every pass of a symbol
                                       uses one setting.
Freeze bit set during a symbol         The running symbol and its loop finish, and no new symbol starts.
Beat and symbol start in one cycle     Independent. A frame that completes in a cycle in which a buffer is
                                       freed waits for the next start decision.
====================================== ========================================================================

3.11 Memory read-back
---------------------

``u_comb`` is free for a read-back while no bin is in the combiner and the
next pass is an A pass. ``u_prof`` is free while no bin is in the combiner or
the profile and no wrapped window is being written. Both are free between
symbols. A read issued in a free cycle cannot meet a pipeline access,
because a bin that arrives later reaches the memory at least three cycles
after the read. With the freeze bit set both memories hold hypothesis 7 of
the last symbol for a complete read.

3.12 Reference model
--------------------

``model/top.py`` holds the framing model (``Framer``, one call per beat,
ratio change, symbol end and freeze) and the symbol model (``TopModel``, one
call per symbol with the 16 x 4 x 512 partition energies), which returns the
result beat and the new ratio and keeps the contents of ``u_comb`` and
``u_prof``. ``TopModel.decide`` holds the loop rule of sections 3.5 and 3.6
on its own, from the best window of each hypothesis. The unit tests in
``tests/unit/top/`` compare the RTL against the model.

3.13 Loop acquisition and tracking
----------------------------------

The loop must pull in from any true ratio within three steps of the common
ratio at the start, because the hypotheses cover three steps on either side,
and must then hold lock. It is judged on the model, through the same
transmit, multipath, Doppler and noise chain that generates the top
testbench's vectors, under the conditions below.

=========================== ========================================================
Condition                   Value
=========================== ========================================================
Common ratio at the start   65536, applied as a ratio write (first symbol)
True ratio                  start + k x step, k = 0, +-0.25, +-0.5, +-1, +-1.5, +-2, +-3
``STEP``                    40, 160 and 327
Signal                      a full-band chirp, symbol 0 arriving at beat 0, symbol 1
                            at the start of frame 1, later symbols 512 transmit
                            samples apart, three paths (delays 0, 1 and 2.5
                            samples, gains 1, 0.5 and 0.3, each path at a random
                            phase drawn once a run for each hydrophone), amplitude
                            5,000, noise 800 rms per rail
Settings                    ``WINDOW`` 4, ``LOOP_KP`` -1024, ``LOOP_KI`` -256,
                            ``THRESHOLD`` 2^20, ``SHIFT`` 20, ``CHIRP_FREQ`` -2^23,
                            ``CHIRP_RATE`` 2^15
Symbols                     40 a run, random data, seeds 1 to 5 of each point
=========================== ========================================================

Symbols are counted from 0, the first symbol after the start. The ratio error
is the magnitude of the ratio after a symbol minus the true ratio, in units
of 2^-16. A
decision slip is a change of the difference between decision and data
(modulo 128) from one data symbol to the next. A run passes when it meets the
criteria in the following table.

=========================== ========================================================
Criterion                   Limit
=========================== ========================================================
Settled                     at some symbol s of 0 to 16 the ratio error is at most
                            64, and from s on every criterion below holds
Lock                        ratio error at most 128 after every symbol from s on
Decisions                   no decision slip from s on
Track length                at least 24 symbols from s to the end of the run
=========================== ========================================================

Every run of seeds 1 to 5 passes. Other seeds miss the criteria in about one
run in 430 (18 of 7,800 runs with 200 seeds a point, run loop-04). The worst
point is ``STEP`` 160 with the true ratio two steps up, where about one run in
24 misses (17 of 400 runs with 400 seeds, run loop-04); two steps down, one
run in 80 misses (5 of 400).

A ratio error of 128 moves the frame timing by one bin a symbol, half the
reach of the drift. A slip during the pull-in is allowed, because without a
preamble no receiver can tell a frame timing that is off by whole symbol
values.

Three kinds of special run are made at five seeds each and held to the same
criteria. At each of the three steps a fade of four symbols (20 to 23)
carries noise alone, with the true ratio half a step from the start. The
decisions of faded symbols are not judged, and the difference between
decision and data must be the same after the fade as before it. ``STEP`` is
rewritten in the middle of symbol 20 from 160 to 40, from 40 to 327 and from
327 to 160, with the true ratio one step from the start. Runs of noise alone
(twelve symbols, ``STEP`` 160) must not move the ratio at all.

``tests/unit/loop/run.sh`` runs every case and fails if any run fails.
