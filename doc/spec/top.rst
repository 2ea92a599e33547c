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
bins and slot 7 is the window ending at the newest bin. At bin 6 - j
(j >= 8 - M) slot 7 holds the head of wrapped window 6 - j, which is kept.
After bin 511 slot j holds that window's tail, so every wrapped window is its
kept head plus a fixed slot, and all of them are formed in one cycle.

The best window of a pass has the largest W, and the lowest k wins a tie.
Window sums W(k) for k = M - 1 to 511 are written to ``u_prof`` as they form,
and the wrapped windows 0 to M - 2 are written in the cycles after bin 511,
so after a symbol ``u_prof`` holds W(k) of hypothesis 7.

3.5 Decision and drift
----------------------

The best hypothesis has the largest best-window sum, and the lowest
hypothesis wins a tie. Its best window gives the soft metric, the window sum
W. The decision and the drift are taken from the best window of hypothesis 4,
which resamples at the common ratio, and its peak bin P is the strongest bin
inside that window. Decisions use every fourth bin, so 128 symbol values are
possible. The decision and the drift are given below.

=================== =========================================================
Quantity            Definition
=================== =========================================================
Decision D          ((P + 2) >> 2) mod 128
Drift e             ((P + 2) mod 4) - 2, which is -2, -1, 0 or 1 bin
Detection           W > ``THRESHOLD``
Loop update         detection, and not the first symbol after a start
=================== =========================================================

The peak of hypothesis h lies about (h - 4) x step / 256 bins from that of
hypothesis 4, because the position error of a resampled frame grows across
the symbol. Near lock a neighbouring hypothesis often wins on noise, and its
peak would move the decision and the drift by one or two bins, so neither is
taken from the best hypothesis.

The first symbol after reset, the symbol to which a ratio write is applied
and the first symbol after the freeze bit was set are not used by the loop,
because their frame start is not yet tracked.

3.6 Loop filter
---------------

The loop is a proportional and integral filter with signed 16-bit gains
``LOOP_KP`` and ``LOOP_KI`` in units of 2^-20 ratio per bin of drift. The
integrator I holds the ratio in units of 2^-20 (UQ2.20). The drift tracks the
frame timing, and the hypothesis offset O pulls the ratio in from errors that
the drift cannot see. O is added to the integrator and to the new ratio. On a
loop update the registers change as follows, and otherwise they keep their
values.

======================= ======================================================================
Quantity                Definition
======================= ======================================================================
Step s                  min(``STEP``, 327), in units of 2^-16
Repeated winner         h is not 4, and h was also the best hypothesis of the previous symbol
Offset O                (h - 4) x s for h = 0 to 2 and 6, 7, (h - 4) x (s >> 1) for h = 3
                        and 5, each only for a repeated winner, else 0
Integrator sum Si       I + (O << 4) + KI x e
Proportional sum Sp     Si + KP x e
New integrator          clamp(Si, 64226 << 4, 66846 << 4)
New ratio               clamp(Sp >> 4, 64226, 66846), with an arithmetic shift
======================= ======================================================================

The previous symbol's best hypothesis is kept for every symbol, including
symbols that do not update the loop, and is 4 after reset.

The offset is limited because neighbouring hypotheses differ little in
window sum. At a step of 327 and a window of four bins, a true ratio between
two hypotheses lets each of them win about as often, and noise alone makes a
hypothesis two steps away win now and then. A full step added on every win
moved the ratio across the true value and back. For a true scale of 1.0125
from a start at 1.0, the ratio cycled through 66126, 66437, 66581 and 66270
around 66355, because the drift adds at most 32 units of 2^-16 to the
integrator in a symbol at a ``LOOP_KI`` of -256, against 327 from one offset.
A single win on noise therefore moves nothing, and a neighbour moves the
ratio by half a step, which leaves the last part of the pull-in to the drift.

Reset and an applied ratio write R set the ratio to R (65536 after reset)
and the integrator to R << 4.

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
7     ``u_loop.result_*``, ``*_product_q``   decision, detection, filter products, hypothesis offset
8     ``u_loop.sum_i_q``, ``sum_p_q``        filter sums with the integrator
9     ``u_loop.ratio``, ``integrator_q``     clamp, new ratio
10    ``bcast_ratio_q``                      broadcast register near the partition row
11    ``u_partN.ctl_ratio_q``                partition port register
12    ``u_partN.u_farrow.ratio_q``           resampler ratio register
===== ====================================== =====================================================

The drift is read from bits 1:0 of the peak bin, so the filter multiply
starts from a register in cycle 7 and takes two stages, the products and
then their sum with the integrator. The peak of hypothesis 4
(``u_loop.common_bin_q``) is registered when pass 4 ends, long before cycle
0, and the offset rule adds one 3-bit compare to cycle 7, so the loop keeps
its 12 cycles. The loop reports its end in cycle 12, and the sequencer can
pulse ``load`` for the next symbol from cycle 14. No ring access delays any
of these stages.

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
12:10    drift            e, two's complement
9:7      reserved         zero
6        lost             results were lost to a full queue since the previous beat
5        overrun          beats arrived too fast since the previous beat
4        dropped          frames were dropped since the previous beat
3        saturated        the window sum is 2^32 - 1
2        first            first symbol after a start, not used by the loop
1        update           the loop updated the ratio with this symbol
0        detect           W is above ``THRESHOLD``
======== ================ ===============================================================

Beats enter a four-entry queue in cycle 8 of the loop table and leave on a
valid/ready handshake. ``res_data`` is driven by the queue's head register and
``res_valid`` by a register, and a beat is transferred in each cycle in which
both ``res_valid`` and ``res_ready`` are high. A beat offered to a full queue
is discarded, the ``LOST`` counter counts it and the next beat that enters
carries the lost flag. A beat offered in the cycle in which the head of a
full queue leaves is kept.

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
``u_prof``. The unit tests in ``tests/unit/top/`` compare the RTL against it.
