.. ----------------------------------------------------------------------------
.. design_review.rst : review findings of the plan and their cover
.. ----------------------------------------------------------------------------

=========================
Design review of the plan
=========================

1 Findings
==========

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. A second reading of the plan and the
requirements added the cases S1 to S6. The plan and this specification were
corrected before the RTL was written. The findings are listed in the
following table, with the test or run that covers each. Bench runs are named
by their plusargs (``partition:`` for the partition bench, ``top:`` for the
top bench).

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Frames were fixed 512-beat blocks resampled from sample 0. At a true
       scale of 1.01 a symbol spans 517.1 beats, so the peak moved 5 bins a
       symbol whatever the ratio, and the integrator ran to the clamp.
     - ``rx_seq`` keeps a running frame start S advanced by 512 times the
       ratio. Frames start at floor(S), and the fraction seeds the resampler
       phase. Overlapping beats go to both buffers below a ratio of 1, and
       beats between frames are dropped above it.
     - top: Doppler runs at 0.99 and 1.01; tests/unit/top framing test at
       0.98 and 1.02
   * - R2
     - high
     - The buffer state had two owners, so a beat in the first cycle after
       reset was counted by one and not the other, and a fast input
       overwrote a frame still being loaded.
     - ``rx_seq`` alone owns the framing and sends each beat's write command
       to all partitions through equal pipelines. A frame with no free
       buffer is dropped whole and counted. Beats arrive at most once every
       96 cycles.
     - top: beat in the first cycle after reset, overrun run;
       partition: reset run
   * - R3
     - high
     - A core reset after the acknowledge rose let the ring complete a read
       with cleared data, a ring reset cleared the held word while the core
       still saw the request, and updates were accepted during a core reset.
     - The ring reset clears only the request and ring state. A synchronized
       core-in-reset flag refuses updates and marks overlapping accesses as
       aborted. The core abandons an access whose request falls.
     - top: reset runs in every handshake phase; tests/unit/ring
   * - R4
     - high
     - A decimation-in-frequency pass took 3,208 cycles against the
       3,000-cycle limit.
     - A decimation-in-time transform merges its unit-twiddle first stage
       into the load, where the multiplier does the dechirp.
     - partition: workload (FIGURE pass_cycles and symbol_cycles, held by
       the limits)
   * - R5
     - medium
     - Energy sums overflowed 32 bits, so a full-scale peak wrapped to a
       small value.
     - One energy format, saturated at 26 bits by the power stage and at 32
       bits by the top's sums. The lowest bin wins a tie.
     - top: full-scale tones on all eight hydrophones at M = 8
   * - R6
     - medium
     - Ring writes took effect mid-symbol, so the A and B passes of one
       hypothesis used different settings.
     - Configuration and the ratio sit in shadows loaded at ``ctl_start``.
     - top: configuration writes mid-symbol; partition: configuration change
       mid-symbol
   * - R7
     - medium
     - Data symbols moved the peak by whole symbol values, so the ratio
       wandered. The first frame after a start and noise-only frames fed the
       loop a random peak.
     - Decisions use every fourth bin and the drift is the residual. The
       loop updates only above a threshold and never on the first frame.
     - top: random data under Doppler; noise-only run
   * - R8
     - medium
     - The two-port 512x32 read keeps about 0.4 ns at the slow corner, less
       than the skew allowed between a memory and its read register.
     - Each memory and its read registers hang on one leaf buffer, and the
       memory is never clocked later.
     - post-tree timing report of every memory read path (runs/)
   * - R9
     - medium
     - No layer crosses the partition's macro column north to south, so the
       central clock trunk and the bus over the macros could not be routed.
     - Every north-south bus and the clock trunk run in the east strip, and
       only horizontal Metal5 wires pass over the macros.
     - global route with no overflow; clock layer and width report
   * - R10
     - medium
     - With the derates on about 3 ns of unshared path, skew between two
       partitions reached about 0.96 ns against the 0.7 ns limit.
     - Insertion and skew are measured per corner with one derate on all
       sinks, the structural budgets are cut, and boundary paths need 1.0 ns
       of slack at placement.
     - the flat-timing and skew script at every corner; placement report of
       boundary paths
   * - R11
     - low
     - The pass interval measured across a symbol boundary includes the wait
       for the next frame.
     - The pass figure is taken within a symbol.
     - partition: workload
   * - R12
     - low
     - With natural read order a stage needs two masked writes a cycle.
     - The specification states every stage's read and write order.
     - tests/unit/transform, stage by stage against the model
   * - R13
     - low
     - The I/Q order in a sample lane was undefined.
     - I is the upper half of each 32-bit lane.
     - bench vectors from the model
   * - R14
     - low
     - The hypothesis step was unbounded, and position -1 wrapped to sample
       511.
     - The step is at most 0.005, ratios are clamped to 0.98 to 1.02, and
       positions outside the frame read as zero.
     - partition: range ends; tests/unit/front
   * - R15
     - low
     - Memory read-back had no defined content, and a two-port read of an
       address being written returns undefined data.
     - Read-back waits until the pipeline leaves the memory, and a freeze
       bit holds the memories for a complete read.
     - top: read-back over the ring while frames run
   * - S1
     - high
     - Common ratio 1.0, step 0.005, true ratio 1.0125: hypothesis 6 matched,
       but only the residual to the nearest fourth bin entered the loop, so
       the ratio stayed near 1.0 and decisions kept sliding. The offsets
       (h - 3.5) x step also never tested the common ratio itself.
     - Offsets are (h - 4) x step, and the loop adds the winning
       hypothesis's offset to the integrator and the new ratio. A full
       offset on every win then made the ratio cycle around the true value,
       so the offset is used only for a winner that repeats, neighbours add
       half a step, and the decision and drift come from hypothesis 4. A
       true ratio about one step from the start still fails to settle in 3
       of 5 seeds at 0.995 and 1.005 (model sweep, doc/spec/top.rst 3.6),
       which stands open.
     - top: pull-in run at 1.0125 (every decision from symbol 4 on equals
       the data plus one constant); tests/unit/top share case
   * - S2
     - medium
     - M = 8, energy 10,000 in bin 100 and noise of 1 in bin 107: the window
       sum peaked at 107, so the decision was 108 instead of 100.
     - The window is chosen by its sum, but the decision and drift take the
       strongest combined bin inside that window.
     - top: neighbouring-bin noise run; tests/unit/top profile test
   * - S3
     - high
     - Clocking the spine's flops to match the partition leaves at 4.6 ns
       left no time for the result outputs' 4.2 ns delay.
     - The clock budget is derived from the result pins: result registers
       at about 3.0 ns, every other sink within 0.7 ns of them.
     - the project's insertion, skew and pin-timing check after the tree
   * - S4
     - medium
     - The grade requires clock trunks on Metal5 and TopMetal1, but the
       partition's vertical trunk had no such layer in the east strip.
     - A lane of the east strip is reserved for a pre-routed vertical Metal5
       trunk, free of straps and buses.
     - clock layer and width report
   * - S5
     - high
     - A core reset just after the acknowledge rose cleared the read data
       before the ring side saw the core-in-reset flag, so a read of zeros
       was reported as done.
     - The ring side holds the access for three more ring_clk edges after it
       captures the data, and reports done only if the flag is still low.
     - top: reset runs in every handshake phase; tests/unit/ring
   * - S6
     - medium
     - With a frame already waiting, the next symbol started before the
       Doppler loop had written the new ratio, so it ran on the old ratio or
       changed it during its load.
     - ``rx_seq`` holds ``ctl_start`` and the shadow load until the new ratio
       is held in all four resamplers.
     - top: freeze-and-release run

The loop rule of the first RTL was read again by a reader who had only the
requirements and the rule (R16 to R20). Each finding was reproduced on the
model first, and the committed sweep of ``tests/unit/loop`` fails on that
rule (121 of 230 runs pass, run loop-01). The revised rule passes 230 of 230
and is the one in the specification (sections 3.5, 3.6 and 3.13) and the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R16
     - high
     - Below a step of about 256 units the window sums hardly differ between
       hypotheses, so a repeated noise winner added up to three steps of
       offset and lock was lost in tracking (step 160 near lock: 11 of 20
       runs lost lock).
     - Hypotheses are compared by concentration Q = W x 2^10 / E, and a jump
       is taken only beyond the drift's reach (256 units) with a margin of
       one eighth over hypothesis 4. No winner is kept between symbols.
     - loop sweep (tests/unit/loop), acquisition at steps 40, 160 and 327
   * - R17
     - high
     - The drift read a residual of +2 as -2: a true ratio 100 units below
       the start swung from 65456 to 65712 and never settled, while the
       mirror case settled.
     - A residual of 2 takes the sign of the last tracked drift, or 0.
     - loop sweep, both sides of the start; tests/unit/top share case
   * - R18
     - high
     - The half step of a repeated neighbour parked the ratio on the boundary
       between hypotheses 4 and 5, 164 units from the truth at step 327,
       beyond the drift's reach.
     - An early-late term of s / 8 or s / 16 from Q(5) against Q(3) on each
       tracking symbol replaces the half step.
     - loop sweep at 0.5 to 3 steps
   * - R19
     - medium
     - The repeat test trusted undetected symbols and survived a step
       rewrite, so a fade near lock kicked the ratio half a step (6 of 15
       fades and 4 of 15 rewrites passed).
     - Nothing about the winner is kept between symbols, and a symbol without
       an update returns the ratio to the integrator.
     - loop sweep, fade of four symbols and step rewritten mid-stream
   * - R20
     - medium
     - Detection used the best hypothesis's window while the drift came from
       hypothesis 4, so an undetected hypothesis 4 fed random drifts to the
       filter in the pull-in vector.
     - The drift terms need hypothesis 4's own window above the threshold and
       no jump in the same symbol.
     - loop sweep, noise alone; top: pullin

The revised rule was then read by two more readers, given only the
requirements and the rule, who worked cases through it by hand and with
models of their own. Their findings are listed below with the outcome of
each. Where a reader's own model disagrees with the project's sweep, the
case is listed as the reader showed it. The fixes of R23 to R25, R27 and
R28 are in the specification, the model and the RTL together, and each
has a case in the top's unit tests (``tests/unit/top``, cases rule and
decision) that fails on the rule before it. The sweep gives 230 of 230
runs before and after them, and 688 of 690 runs with 15 seeds before and
after, with the same two misses.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - Id
     - Severity
     - Case
     - Proposed fix
     - Outcome
   * - R21
     - high
     - The drift register e' takes every tracked drift, so a residual of 0
       clears it, and a timing that wanders to a residual of 2 then reads
       no drift at all (reader's model, step 327, half a step, fade: the
       decision offset changes across the fade). A residual of 2 with e' = 0
       also contradicts the definition of e.
     - Update e' only with a drift that is not 0, and state the exception
       in the definition.
     - Open. Alone, the change cures the fade miss of seed 12 but breaks
       the sweep run settle 327 at -1 step, seed 3 (a stale e' of -1 signs a
       residual of 2 wrongly, error up to 267 units), so it was not taken.
       Specification 3.5 now states that e' takes every tracked drift.
   * - R22
     - high
     - At step 327 the early-late term enters the integrator at 20 or 40
       units on up to 23 of 30 locked symbols, while the drift pushes back
       by at most 32, so the integrator wanders by up to 112 units and a
       four-symbol fade slips a symbol in 2 of 5 runs of the reader's
       model. The project's sweep passes 15 of 15 fades.
     - Apply F only after two symbols without drift, or at s / 32 while
       Q(4) is the highest.
     - Open. Tried on the model with 15 seeds: F only after two symbols
       without drift gives 683 of 690 runs, F at s / 32 gives 688 of 690 but
       breaks settle 327 at -1 step, seed 3. The rule is unchanged.
   * - R23
     - high
     - The rule does not state whether the loop of symbol n sets the frame
       of symbol n + 1 or of n + 2. With the later framing the reader's
       linear loop has a pole of 0.97 and fails 19 of 30 pull-ins at step
       160.
     - State the latency from a new ratio to the framing and the
       resampling, and size the gains for it.
     - Stated in specification 3.2 and 3.7. The ratio of symbol n's loop
       resamples symbol n + 1 and first sets the start of frame n + 2.
   * - R24
     - medium
     - On noise alone Q(h) is 11 to 14, so the margin of one eighth is one
       LSB and a detected noise symbol jumps in 23 to 31% of cases. Only
       ``THRESHOLD`` guards against it, and its margin over the noise is not
       derived.
     - Require a least Q(t), such as 64, before a jump or F acts, and
       derive ``THRESHOLD`` from a stated false detection rate.
     - Fixed. A jump and F need Q(t) of at least 64, derived in
       specification 3.6 (noise at most 25, detected symbols at least 756).
       Unit test rule, symbols 5 and 6.
   * - R25
     - medium
     - With the common ratio at a clamp and step 327, hypothesis 0 or 7
       runs at 0.960 or 1.035, outside the ratio range.
     - Clamp each hypothesis's ratio, or limit the step by the distance to
       the clamp.
     - Stated. Each hypothesis's pass ratio is already clamped to the
       ratio range in the partition's sequencer (specification 3.6).
   * - R26
     - medium
     - The drift measures timing modulo four bins, so an error of 256 to
       512 units reads with the wrong sign. With jumps and F off, step 327
       at one step settles falsely at 440 to 600 units. Pull-in at step 327
       relies on the jump margin and F.
     - Allow neighbour jumps with a smaller margin, or cap the step at 255.
     - Open. A neighbour jump margin of 1/16 gives 687 of 690 runs; a step
       cap at 255 was not tried, because it changes the step limit and the
       pull-in criterion. The rule is unchanged.
   * - R27
     - low
     - Ties in Q go to the lowest hypothesis, which is asymmetric (at step
       327 and -1.5 steps the jump overshoots, at +1.5 it falls short), and
       a written ratio is not clamped.
     - Break ties toward hypothesis 4 and clamp a written ratio.
     - Fixed. Ties go to hypothesis 4, then 3, 5, 2, 6, 1, 0, and the model
       clamps a written ratio as the RTL does. Unit test rule, symbol 4.
   * - R28
     - low
     - Unstated widths and sources: the ratio and sum registers, whether
       the step and gains come from the shadow registers, the reset value
       of e', and the slot range of section 3.4 (j up to 6, not 7).
     - State each in sections 3.4 to 3.7.
     - Stated in specification 3.4 to 3.7 (width table, shadow sources,
       reset value of e', slots j = 8 - M to 6).

The plan of the clock gating work (release 1.1) was read against the
requirements, the specification and the released RTL by a reader who had
no part in it. The findings are listed below with the test or run on the gated RTL or
layout that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - Id
     - Severity
     - Case
     - Fix
     - Covered by
   * - P1
     - high
     - ``core_in_reset`` in ``rx_ring_cdc`` clears only at the first ``clk``
       edge after reset, while every load condition of the module is built
       from ``req_sync``, ``acc_valid`` or ``core_ack``. Behind a gate the
       edge never comes and every update is refused. ``acc_done`` and
       ``core_ack`` clear on edges where their own load is false.
     - Only the word registers (``acc_write``, ``acc_addr``, ``acc_wdata``,
       ``core_rdata``) are gated, on their own load branches. The
       synchronizers, flags and pulses stay free-running.
     - tests/unit/ring, test core_idle: a core reset alone with the ring
       idle, then a write and a read-back in a row, 20 rounds; fails with
       ``core_in_reset`` behind the word gate (update refused)
   * - P2
     - high
     - ``bcast_ratio_q``, ``ctl_ratio_q`` and ``u_farrow.ratio_q`` carry loop
       cycles 10 to 12. Gated on ``ctl_start`` the pass sequencer takes the
       previous ratio and the loop exceeds 14 cycles. A strobe gated on its
       own start captures the 1 and never the 0.
     - ``bcast_ratio_q`` stays free-running, ``ctl_ratio_q`` and
       ``u_farrow.ratio_q`` are gated on a change of D, and every strobe and
       valid pipeline stays free-running.
     - tests/unit/top loop test (12 cycles); top: config (RATIO writes
       across the start decision); loop sweep
   * - P3
     - medium
     - The ``u_comb`` read of bin 0 is issued at the edge that captures bin
       0. An enable of ``pass_q[0] && in_valid_q`` drops that read, so every
       hypothesis takes a stale C(0).
     - Word 0 is read at the edge that ends the A pass and held by the
       macro until bin 0 of the B pass, with an assertion that no read-back
       falls between.
     - tests/unit/top tracking case (fails with the dropped read: result 1
       and the ratio after symbol 1 differ from the model); every top bench
       run
   * - P4
     - medium
     - ``rd0_q`` and ``rd1_q`` of ``u_sample_buffer`` read the 512-word
       memories from the macro's own leaf with 0.41 ns of slack on a shared
       leaf. Behind a gate the register skew could take it negative. Gating
       ``u_profile.readback_data`` leaves the top's tree without a leaf for
       ``u_prof``.
     - Registers that read a memory in every cycle stay free-running
       (specification 4.6), so each memory keeps its leaf ahead of its read
       registers.
     - sign-off slack at both levels (run release-1.1)
   * - P5
     - medium
     - A fanout tree built before repair is how the reset chains formed: the
       partition's rebuilt reset tree had -0.29 ns of recovery before repair
       and +1.41 ns after it had been rebuffered.
     - The reset and scan enable nets are held from before global placement
       and built as planned trees by span and fanout after it, then held
       against every repair.
     - reports/STAGE/net_trees.txt of both flows; run release-1.1

The plan of release 1.2, which adds the reliability class to the
result beat as an ECO on the routed top, was read against the requirements,
the architecture and release 1.1's RTL, views, flow and run records by a reader who
had no part in it. The findings are listed below with the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - Id
     - Severity
     - Case
     - Fix
     - Covered by
   * - E1
     - medium
     - ``res_data[9:7]`` are not tied off in release 1.1. The timing view
       gives bits 8 and 7 ``same_signal`` of bit 9, read as one constant
       head register of ``g_entry[0]`` behind all three pins, so the ECO
       would have to split it and move held port nets.
     - None needed. Release 1.1's final netlist holds ``word_q[7]``,
       ``word_q[8]`` and ``word_q[9]`` of every entry and
       ``u_regs.last_low_q[9:7]`` as scan flops of their own, because
       synthesis keeps registers that are constant from reset. Each head
       register drives its own held port buffer (``output4597`` to
       ``output4599``). The view's ``same_signal`` groups pins whose arcs are
       equal. The ECO keeps every register, buffer and chain and changes only
       the D logic.
     - own flat check of the result port on the ECO top, and the ECO's slack
       in every mode and corner (run eco-01)
   * - E2
     - medium
     - ``LAST_LOW`` bits clocked by a queue entry's gate miss updates: with
       four beats waiting and a fifth offered, no entry gate opens but
       ``u_status_gate`` does, so bits 9:7 would keep symbol 4's class.
     - The ECO feeds the existing ``u_regs.last_low_q[9:7]``, which stay
       on ``u_status_gate`` with the rest of ``LAST_LOW``. Their select is
       the register's own load condition.
     - patched bench, full-queue run (``LAST_LOW`` read while beats wait);
       interface rules run on the patched copy; ``equiv``
   * - E3
     - medium
     - A ``[frozen]`` start on the router's database cannot be read, and a
       start before fill would count every fill cell of the refilled die
       as added.
     - The start is release 1.1's final DEF with its fill. Only the fill
       under a new cell is removed, and the rest of its run is filled again.
       The sign-off's frozen check counts no fill cell: 42 fill cells gave
       way and 8 were added, with 21 cells added, none moved or removed
       (run eco-01). The fill that gave way is listed in the ECO's report,
       and no exception is needed.
     - ``frozen`` and ``goals`` of ``rx_top_eco1``
   * - E4
     - medium
     - CI with the ECO's mutants on top of release 1.1's would take about
       1,900 s against the aim of 20 minutes.
     - The frozen top's RTL, bench and vectors are locked, so CI runs its
       bench alone (lock, design, bench), and coverage and mutants on the
       ECO's patched copy.
     - CI time in runs/table.rst
   * - E5
     - medium
     - Q(4) falls with the received level once the power stage clips, and
       no field of the beat says so.
     - Specification 3.8 states that the class of a symbol near full scale
       is a lower bound. No hardware flag is added, because the window sum
       stays below its saturation.
     - patched bench, fullscale run against the patched model

The plan of release 2.0, which closes both levels at 8.0 ns, was read
against the requirements, the architecture, the locked files and release
1.2's RTL, flow, reports and records by a reader who had no part in it. The
findings are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - Id
     - Severity
     - Case
     - Fix
     - Covered by
   * - T1
     - high
     - The result port misses at 8.0 ns from the ``clk`` pin. Release 1.2's
       layout gives -0.016 ns (2 of 65 ports), with the result registers
       clocked at 2.707 ns against the 3.55 ns that the 4.2 ns output delay
       leaves (run timing-01-plan).
     - The result registers are two-drive flops and drive their pins
       through ``sg13g2_buf_8`` (about 0.1 ns), and the die's tree is about
       0.05 ns faster. An earlier branch for the gated result registers, one
       tree level up, took 0.18 ns off but failed the port's hold against the
       mean clock arrival at the fast corner by 0.03 ns, and was taken out.
     - own flat check of the result port at every corner with every offset
       in the skew (run release-2.0)
   * - T2
     - high
     - The memory reads cannot meet 8.0 ns with ideal clocks whatever the
       RTL (``u_comb`` -0.038 ns with ideal clocks on release 1.2's routed
       netlist, run timing-01-plan), so an RTL loop judged at placement
       would never end.
     - Logic paths are judged at placement (worst +0.279 ns, run rtl-01) and
       the reads after the tree. Each read register sits at its data pin, and
       each memory's read clock is planned between a least and a most offset
       ahead of its read registers (``u_comb`` 0.25 to 0.32 ns, ``u_prof``
       0.15 to 0.30 ns, sample buffers 0.22 ns), so that no top memory is
       the die's earliest sink.
     - the flow's tree and read reports, the sign-off slack and the flat
       check's skew (run release-2.0)
   * - T3
     - medium
     - At exactly 8.0 ns every edge of the bench's 40 ns ``ring_clk`` falls at
       one ``clk`` phase, so the crossing and reset sweeps hit that phase
       alone.
     - Every run of the top bench runs again at 7.97 ns with a monitor of
       each crossing's phase in 16 bins of the capturing clock.
     - ``make check-crossing`` in CI (run crossing-01-period: at 7.97 ns
       every crossing reaches its bar, at 8.0 ns ``ring_word`` hits 1 bin of
       16)

The plan of release 2.1, which adds spare cells to both levels and brings
the top memories' clock offsets back into their planned ranges, was read
against the requirements, the plan, release 2.0's RTL, flow, checks,
reports and records and the sign-off command's help by a reader who had no
part in it. The findings are listed below with the test or run that covers
each.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - Id
     - Severity
     - Case
     - Fix
     - Covered by
   * - U1
     - high
     - A spare flop with a tied clock pin is an unclocked register for the
       sign-off timer's setup check, which ``constrained`` requires to be
       clean, and a case analysis on the pin does not change that.
     - Each register island's flops are clocked through the island's own
       clock gate, whose enable and test enable are tied low and whose
       clock pin is on the tree (specification 5.3). The flow's timer takes
       the tied enable as a constant and lists those flops as unclocked, so
       the flow's own constraint check passes over them by name.
     - ``constrained`` on the partition's first layout with spares (19 of
       19 items, run spares-01) and in the whole runs of release 2.1
   * - U2
     - medium
     - Bringing ``u_prof`` into its range alone gains about 0.03 ns of
       skew, because ``u_comb`` (0.35 ns ahead) then becomes the earliest
       sink, and a later ``u_prof`` clock takes from the top's worst hold
       path.
     - Both memories are moved on the extracted wires in the ECO stage, and
       the final reports stop if either ends outside its range.
     - the flat check's skew and each memory's read setup and write hold
       before and after (run clock-01-memory-offsets)
   * - U3
     - medium
     - Thirty islands of about 350 um2 would take the partition from 54.4%
       past the floorplan check's 55%.
     - Each island stands where it overlaps the fewest legalized cells, and
       the count is what the reach of every register needs. The floorplan
       check gives the utilization with and without the spares.
     - ``check-floorplan`` (54.9% with and 54.4% without the spares, runs
       spares-01 and release-2.1)
   * - U4
     - medium
     - A straight distance passes a register in band C whose nearest island
       is in band B, 140 um away across ``u_work1``, while the wire must run
       about 1,500 um around through the east strip.
     - The planner and the spare check both measure around the macros and
       partitions.
     - the spare check's bad input with band C's islands removed (148 um
       straight, about 960 um around), seen to fail
   * - U5
     - medium
     - The scan shift check counts every scan flop instance and fails when
       the chains hold fewer, and the full-scan and clock checks are alike.
     - The scan shift, floorplan, flat timing and power breakdown checks
       count spares apart, known by name and island wiring.
     - each check's bad input with an unnamed extra flop, seen to fail
       (``make check-bad-inputs``, 46 of 46)
   * - U6
     - medium
     - A release build compared with release 2.0's record can fail on cell
       area, which the planned islands raise by about 1.6% in the partition
       and 2.2% at the top, against the record check's 2%.
     - ``runs/signoff.csv`` is renewed with ``--record`` from whole runs of
       the spare layout before the release build.
     - run release-2.1, section 1

The work order of release 2.2, a change in metal alone on release 2.1's
routed top that adds the loop's ``hold`` bit and the design revision in
``ID``, was read against the requirements, the plan, release 2.1's RTL,
flow, checks and records, a fresh build of release 2.1's layout and the
sign-off command's help, by a reader who had no part in it. The findings
are listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - Id
     - Severity
     - Case
     - Fix
     - Covered by
   * - V1
     - high
     - 13 of the top's 15 register islands are clocked through a
       functional clock gate, because each spare gate's clock pin joined
       the nearest clock net with room. ``hold`` on island r00 would be
       clocked through ``u_regs.u_status_gate``, so a ``CONTROL`` write in
       a cycle with no status event would be lost.
     - The used gate ``spare_r00_gate_0`` moves, in metal, onto the gated
       clock of ``u_regs``' control group, whose enable is a write of the
       register block and which ``freeze`` already uses. No free-running
       leaf with room near r00 suits a register: those with room feed
       clock gates, and one tried gave an arrival of 1.73 ns at the slow
       corner, which failed the skew check. Specification 5.3 and the integration notes say where an
       island's gate is clocked, and the spare check lists the gate ahead
       of every register island's spare gate.
     - the patched bench's ``CONTROL`` write and read-back with no status
       event, ``equiv`` of the ECO layout against the patched RTL, the
       spare check's bad input with a used island behind a foreign gate
       (run eco-02)
   * - V2
     - medium
     - The router's incremental commands reroute nets whose pins did not
       change, among them a gated clock root with wiring on TopMetal1, so
       "only the changed nets" cannot hold, and a rerouted net on TopMetal1
       would fail ``[frozen]`` ``layers``.
     - The trunks and the 186 nets with top-metal wiring or a routing rule
       are handed to the router as fixed wires and written back with their
       own types, and the stage stops if any of them differs from release
       2.1. Every rerouted net is listed with its reason, its layers before
       and after and its slack.
     - the ECO stage's rerouted-net list (28 nets, 26 edited and 2
       neighbours, none with top-metal wiring), ``frozen`` with ``layers``,
       the clock layer check (run eco-02)
   * - V3
     - medium
     - ``scripts/spares.py`` knows a spare flop by its island gate's spare
       wiring, so a used gate makes the island's tied second flop count as
       a function flop, and the scan shift check and the floorplan check's
       chains item fail a correct ECO.
     - Spares are known from the insertion table and the ECO's edit
       table.
     - both checks on the ECO top, and the spare check's bad input with a
       used spare that the edit table does not list (run eco-02)

The work order of release 2.3 mends two faults of the sequencer in metal on
release 2.2's routed top. It changes no architecture, so it had no review
of its own. The faults, and what the work found while mending them, are
listed below with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - Id
     - Severity
     - Case
     - Fix
     - Covered by
   * - W1
     - high
     - At a ratio of 0.98 a frame that is dropped while a frame in buffer 1
       writes its overlap beats has ``alloc_buffer`` at 1, and buffer 1's
       write address followed the dropped frame's beat numbers while its
       enable came from the older frame, so the older frame's last words
       overwrote its first ones.
     - Both address selects of ``rx_seq`` take the new frame's address
       only when its write is kept, the term that the enables already use.
     - top bench run range_low (fails on release 2.2 at that frame's
       result), the framing cases of ``tests/unit/top``, ``equiv`` against
       the patched RTL (run eco-03)
   * - W2
     - high
     - With both buffers full, ``older_q`` named the buffer of a frame that
       had started, when a new frame completed in that buffer while the
       other one waited full, so the younger frame started first (rule
       5.3.4).
     - Every completion writes ``older_q``, with the other buffer if it is
       full and otherwise its own.
     - top bench run config with buffer 1 and then buffer 0 older (fails
       on release 2.2 at ``STATUS`` and the result order), rule 5.3.4's
       assertion, the unit framing case at the lowest ratio, where the
       older writer completes in the overlap (run eco-03)
   * - W3
     - medium
     - The reference model chose the older frame as the RTL did, so vectors
       generated from it would have expected the fault.
     - The model writes its choice at every completion, and the generator
       stops when a case's frames are not held as the case intends.
     - the patched model's vectors, the generator's own stop on the
       unpatched model (run eco-03)
   * - W4
     - medium
     - The spare, scan, floorplan, flat timing and power checks read one
       edit table, while release 2.3's layout holds the moves of both ECOs,
       one of them (``ID`` bit 0) moved back by ECO 3.
     - The checks read the ECOs' tables in order as moves from release
       2.1's layout, and stop when a later table moves a pin from a net
       that the earlier one did not leave it on.
     - the spare check on a table split in two (``check-eco3-cases``) and
       its bad input with a stale second table, seen to fail

2 Known weaknesses
==================

The weaknesses below were found by tests, reasoning or measurement after
the review. Each stays listed until a fix lands.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Weakness
     - Case and figure
     - Where it is tracked
   * - Doppler loop rule
     - The revised rule passes the sweep (230 of 230 runs), but 2 of 690 runs
       with 15 seeds miss at step 327 near lock (a slip at symbol 36, and
       132 units after a fade), and R21, R22 and R26 of the second reading
       are open (run loop-02).
     - doc/design_review.rst 1 (R21, R22, R26)
   * - Decision slip during pull-in
     - While frames are spaced at the old ratio, the frame start slips, so
       decisions after pull-in carry a constant offset (three symbol values
       in the pull-in run). No receiver can remove it without a known
       preamble.
     - top bench run pullin
   * - Held ring word without reset
     - The 41 flops of the held word keep their value through ``ring_rst_n``
       by design, so a random start leaves them undefined until the first
       update. The core never acts on them without a request.
     - doc/spec/ring.rst
   * - Mutant survivors
     - Three partition mutants survive of 30 (``u_fft.in_cq``,
       ``u_fft.u_twiddle.exponent_reg`` and ``u_fft.result_valid`` without
       reset), and the project's own proofs (make prove-mutants) show that
       none of them changes an output or memory pin. Two control mutants
       survive (``u_sample_buffer.ren0_q`` stuck at 1, which matters only
       while a write is not under way, and ``u_fft.pass_done`` without
       reset, rebuilt at the first edge of any reset). At the top three of
       30 survive (the ring's ``pending`` missing its release state, and
       ``ctl_wr_en_q`` and ``bcast_start_q`` without reset) and three
       control mutants in the partitions' logic (``store_deferred`` stuck at 0, ``read0_landing``
       without reset, and a ``wk0_ren`` read term stuck at 1). The patched
       bench of release 2.2 resets the core at every 8 ns of a ring access
       and the ring's survivor still lives: the core reset raises
       ``core_in_reset`` with the cleared acknowledge through the same kind
       of synchronizer, so the state after it sets the abort flag anyway,
       and only a reset shorter than the 160 ns minimum would show it (run
       eco-02). The bit 8 survivor of ``DROPPED`` of release 1.1 is caught by
       the bench of release 2.0. Both levels meet their bars (27 of 30 and
       18 of 20, 27 of 30 and 17 of 20, run release-2.0), and so does the
       ECO top of release 2.2 (27 of 30 and 17 of 20, the same survivors).
     - doc/release.rst 3.6
   * - Top logic size after the loop revision
     - The revised loop adds about 1,850 cells (divider and shares), so
       the top's own logic is 17,048 cells (release-1.0) against the planned 11,000 and
       the ceiling of 22,000, 16,733 cells after the clock gating of
       release 1.1 (release-1.1), and 16,901 with the reliability class in
       release 2.0 (release-2.0).
     - doc/spec.rst 8
   * - Bench activity of the sample path
     - Both benches hold ``smp_data`` between beats, which the interface
       does not promise. The partition's sample word and beat delay
       registers (192 flops) are gated on a change of their input, so an SoC
       that changes ``smp_data`` between beats saves up to about 0.9 mW less
       in each partition than the workload shows (run power-02-gating).
     - runs/power-02-gating.rst
   * - Skew across the hierarchy at 8.0 ns
     - The memories are clocked ahead of their read registers by design, so
       the skew across the hierarchy is 0.526 ns against the limit of
       0.7 ns (run release-2.1, own flat check). Release 2.0's 0.629 ns came
       from ``u_prof`` and ``u_comb`` ending 0.36 ns ahead after routing;
       the ECO stage now brings both into their planned offsets (run
       clock-01-memory-offsets), and the partitions' working memories are
       the die's earliest sinks.
     - doc/spec.rst 4.2
   * - Clock wire load in the tree stage
     - The tree stage prices clock wires at Metal5's 0.086 fF/um against
       0.126 fF/um extracted, so the top memories' offsets are mended after
       routing by the ECO stage's re-balance (run clock-01-memory-offsets).
       That works round the estimate. The base layers are frozen since
       release 2.1, so the tree stage is to take its clock wire parasitics
       from the extracted layout at the next base spin.
     - doc/release.rst 1.6
   * - Spare gate clocks
     - 13 of the top's 15 register islands sit behind a functional clock
       gate (finding V1). A register that joins another group needs a free
       clock net of its own group, as ``hold`` found in ``u_regs``' control
       group. At the next base spin each register island's gate should
       join a free-running leaf.
     - doc/spec.rst 5.3, run eco-02
   * - Start order at the older writer's completion
     - The sign-off bench holds the start order after a normal completion
       only. A frame that completes during the next frame's overlap (ratio
       below 1) while the other buffer waits full is held by the unit
       framing case at the lowest ratio alone, so an RTL that mended only
       the new writer's path passes the sign-off bench. The bench has the
       12 runs that sign-off allows, so release 2.3's cases joined
       range_low and config.
     - ``tests/unit/top``, run eco-03
   * - Dropped-frame case in range_low
     - On release 2.2 the case shows as a wrong window sum of the older
       frame's result, with the decision unchanged. It relies on symbol 0
       still running when the dropped frame starts (about 80 beats of
       margin) and on its end about 120 beats before the script waits for
       its result.
     - top bench run range_low
   * - Interface rule assertions 5.3.1 and 5.7.3
     - The assertion of rule 5.7.3 checks that a write in the cycle of a
       read is lost, not that a write in another cycle is taken, and that
       of rule 5.3.1 checks the beat at loop edge 12, not that a beat at
       edge 13 gets the freed buffer.
     - ``tb/rx_top_rules.sv``, ``tb/rx_partition_rules.sv``
   * - Replaced logic left in the layout
     - ECO 3 leaves the 8 gates of ``older_q``'s former next-state logic in
       place with no load (``_26962_`` to ``_26966_``, ``_22685_``,
       ``_22686_``, ``rebuffer10333``), since a change in metal alone
       removes no cell. They draw leakage only.
     - run eco-03
   * - Sample buffer comment in the frozen RTL
     - The frozen ``rx_sample_buffer.sv`` says that a write to the buffer
       that a symbol reads would be lost. Only a write in the cycle of a
       read is (interface 5.7.3). The ECO copy's comment says so, and the
       frozen file stays as release 2.1 has it.
     - ``eco/rx_top_eco3/01-rtl.patch``
