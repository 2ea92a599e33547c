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
       the data plus one constant); tests/unit/top repeat case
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
   * - Doppler pull-in near one step
     - From a common ratio of 1.0 at a step of 0.005, true ratios of 0.995
       and 1.005 settle in only 2 of 5 seeds in the model sweep, because a
       repeated neighbour's half step lands about 160 units of 2^-16 from the
       truth, beyond the drift's reach of about 130. A frequency term from
       successive drifts would be needed.
     - doc/spec/top.rst 3.6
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
   * - Partition clock budget
     - The partition's tree measures 1.32 ns of insertion and 0.27 ns of
       register skew at sign-off, against budgets of 1.3 ns and 0.25 ns.
     - doc/spec.rst 4.2
   * - Top logic size
     - The top's own logic is 15,482 cells against the planned 11,000,
       mostly in the profile's per-window peak tracking.
     - doc/spec.rst 8
   * - Mutant survivors
     - Five partition mutants survive (the resampler's lane register start
       condition, three lost resets of registers flushed in the first clock
       of reset, and a pass counter bit flipped only while idle), so the
       partition reaches 25 of 30 against the bar of 26. At the top, a
       mutant that pins the older-frame flag to 0 survives because the
       freeze run holds the older frame only in buffer 0.
     - signoff/pending (rx_partition:mutants)
   * - Result port against the clock pin
     - The result registers are clocked at 3.13 ns with the late derate
       against the 3.0 ns of the budget, so the result port misses by
       0.20 ns when timed from the clock pin with no latency credit.
     - signoff/pending (flat/rx_top/func/slow)
