--- a/tb/rx_top_runs.txt
+++ b/tb/rx_top_runs.txt
@@ -10,11 +10,11 @@
 +test=doppler_low +ready_pct=10 +seed=2     R1 at 0.99, R7 random data under Doppler, every decision correct, hold set while the loop tracks a drift (symbols 4 and 5), the first held symbol returning the ratio to the integrator, cleared for symbol 6, which acts from the held integrator
 +test=doppler_high +ready_pct=50 +seed=3    R1 at 1.01, R7 random data under Doppler, every decision correct, a u_comb read issued in the last two passes of symbol 2 waits for the symbol's end and returns its final word, hold set for symbol 6 and across the fade of symbol 7 (noise alone), cleared for symbol 8, which acts from the held integrator
 +test=pullin                                case 1: true ratio 1.0125 from 1.0 with step 0.005 pulls in, every decision from symbol 5 on is the data plus one constant, with hold set during the pull-in (symbols 2 and 3) and cleared for symbol 4
-+test=range_low +ready_pct=70 +seed=11      R1 and R14 at 0.98: widest frame overlap, ratio and hypotheses at the clamp
++test=range_low +ready_pct=70 +seed=11      R1 and R14 at 0.98: widest frame overlap, ratio and hypotheses at the clamp, then after a core reset frame 0 held in buffer 0 by freeze until 100 beats into frame 1, so frame 2 is dropped while symbol 0 reads buffer 0 and frame 1 fills buffer 1, and frame 1's result needs its last 11 beats, which frame 2 overlaps, at addresses 501 to 511 of buffer 1 and nothing of frame 2 written (specification 3.1), DROPPED read at 1
 +test=range_high +ready_pct=70 +seed=12     R1 and R14 at 1.02: widest gap between frames, ratio and hypotheses at the clamp, then ratio 66591 at step 255 and WINDOW 1, where hypotheses 5 and 6 both clamp and tie in Q, and the tie order keeps the target at 5 and below the jump reach
 +test=noise +ready_pct=30 +seed=5           R7 noise alone leaves the ratio, case 2 neighbouring tone keeps the decision, then after a core reset, with LAST_LOW read at zero, a signal level sweep against noise of 800 rms gives classes 5 (first symbol after the reset), 1 (weak, not detected), 2, 3, 4, 0 (a fade), 6 and 7, and LAST_LOW is read after every result, with hold set across the fade (symbols 4 and 5), which leaves every class as it is
 +test=fullscale +ready_pct=20 +seed=6       R5 full-scale tones at M = 8, result queue of four, one lost result, LAST_LOW read while four results wait (class 5) and after the fifth is lost (class 7), then after a core reset a silent symbol (E(4) of 0, class 0) and a tone with sixteen tones of 0.06 its level at 1500 to 16000, across the power stage's clip, classes 7, 6, 4 and 1
 +test=reset_ring +ready_pct=40 +seed=7      R3 ring reset at 90 points of an access while symbols run with an access right after, then 160 ns ring resets with updates at edges 1 to 5 after release (ignored, ignored, refused, refused, done), shifts from edge 1 with edges 1 and 2 lost, a reset from every 8 ns of a write during beats followed by an update at the first accepted edge, and a reset from a random state of every port that changes no register, hold among them, and hold set before the sweep is still set after it
 +test=reset_core                            R3 and case 5 core reset at 72 points, both resets from random points, update refused in reset, R2 beat after reset, then 160 ns core resets with beats in every cycle taken only from edge 3, updates at ring edges 1 to 3 after release (refused, refused, done) and at edges 1 to 4 of the reset (aborted or refused, then refused), a reset from every 8 ns of a write during beats, both resets from every 8 ns released together, core first and ring first, and resets from a random state of every port, one with a result waiting and hold set, after which every register reads its reset value, the first sweep reset clearing hold, STATUS and CONTROL read at ring edges 1 to 3 after a core reset that cuts beats with hold set (refused, refused, zero) and hold written at edge 3, then a symbol cut by a core reset in each half of one clk cycle among the first A pass's bins, which must leave the same u_comb words written
 +test=overrun +ready_pct=5 +seed=9          R2 beats at the first edges after reset, input faster than 96 cycles, drops and overruns counted
-+test=config +ready_pct=50 +seed=10         R6 every setting written mid-symbol, case 6 freeze and release with the older held frame in buffer 0 and then in buffer 1, R15 memory read-back, then rule 5.1.3: after a core reset a RATIO write at offsets 4 to 0 clk edges from the frame's last beat, across the start decision, and every symbol that applies a new ratio is marked first, and LAST_LOW after each of those symbols is the beat taken; hold set before the new settings, so the RATIO write loads ratio and integrator under hold, hold with the first freeze (STATUS 0x3C) and kept through its release, cleared by the second freeze; rule 5.1.8: after a core reset a tone tracked with a drift of +1 at LOOP_KP 16, and a CONTROL write that toggles hold at clk cycles -2 to 2 of the loop's hold sample, acting on its own loop before the sample cycle and not from it
++test=config +ready_pct=50 +seed=10         R6 every setting written mid-symbol, case 6 freeze and release with the older held frame in buffer 0 and then in buffer 1, R15 memory read-back, then rule 5.1.3: after a core reset a RATIO write at offsets 4 to 0 clk edges from the frame's last beat, across the start decision, and every symbol that applies a new ratio is marked first, and LAST_LOW after each of those symbols is the beat taken; hold set before the new settings, so the RATIO write loads ratio and integrator under hold, hold with the first freeze (STATUS 0x3C) and kept through its release, cleared by the second freeze; rule 5.1.8: after a core reset a tone tracked with a drift of +1 at LOOP_KP 16, and a CONTROL write that toggles hold at clk cycles -2 to 2 of the loop's hold sample, acting on its own loop before the sample cycle and not from it; rule 5.3.4 with the older frame held across the start of another: after a core reset frames 0 and 1 held by freeze and frame 2 dropped, frame 0 released and freeze set again, frame 3 fills buffer 0 beside frame 1, and the release starts frame 1 (STATUS 0x09) before frame 3, then after a core reset the mirror, frame 1 in buffer 1 and frame 2 in buffer 0 held, frame 1 released from buffer 1, frame 3 fills buffer 1 beside frame 2, and the release starts frame 2 (STATUS 0x11) before frame 3
--- a/tb/rx_top_tb.sv
+++ b/tb/rx_top_tb.sv
@@ -691,7 +691,7 @@
   localparam logic [7:0] ADDRESS_CUR_RATIO = 8'h11;
   localparam logic [7:0] ADDRESS_MEM_ADDR  = 8'h20;
   localparam logic [31:0] HOLD_BIT         = 32'h2;
-  localparam logic [31:0] ID_VALUE         = 32'h52580002;
+  localparam logic [31:0] ID_VALUE         = 32'h52580003;
 
   localparam int LISTED_SIZE = 20;
   localparam int MAP_SIZE    = 27;
--- a/tests/cases/gen_top.py
+++ b/tests/cases/gen_top.py
@@ -13,7 +13,7 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
 sys.path.insert(0, ROOT)
 
-from model.top import Framer, TopModel  # noqa: E402
+from model.top import BUSY, FILL, FULL, Framer, TopModel  # noqa: E402
 from model.partition import partition_symbol  # noqa: E402
 
 OUT_DIR = os.path.join(ROOT, "tests", "cases", "top")
@@ -54,7 +54,7 @@
 }
 
 RESET_VALUE = {
-    "id": 0x52580002,
+    "id": 0x52580003,
     "control": 0,
     "step": 0,
     "chirp_freq": 0,
@@ -465,10 +465,13 @@
                 ring_read(self.run, "control", value & 3)
                 ring_read(self.run, "status", (value & 2) << 4 | (value & 1) << 2, mask=0x24)
 
-    def send(self, words, period, gate=True, lead=None, mark_frames=False, first_gap=None):
+    def send(self, words, period, gate=True, lead=None, mark_frames=False, first_gap=None,
+             until=None):
         """Sends words one every period cycles.  The first goes out lead cycles
         after the script's current point (period - 1 by default), and the
-        model takes first_gap as its distance from the last beat."""
+        model takes first_gap as its distance from the last beat.  With until
+        set, the words stop before the first beat at which until(receiver)
+        holds.  Returns the number of words sent."""
         run = self.run
         receiver = run.receiver
         first = len(run.beats)
@@ -478,6 +481,9 @@
         gap = period if first_gap is None else first_gap
         index = first
         while index < len(run.beats):
+            if until is not None and until(receiver):
+                del run.beats[index:]
+                break
             if index in self.write_beats:
                 if index > chunk_start:
                     run.stream_command(OP_SEND, chunk_start, index - chunk_start, period,
@@ -508,6 +514,7 @@
                 chunk_lead = period - 1
         if index > chunk_start:
             run.stream_command(OP_SEND, chunk_start, index - chunk_start, period, chunk_lead, 0)
+        return index - first
 
     def drain(self, last=True):
         while self.run.receiver.running is not None:
@@ -1060,7 +1067,9 @@
     the new settings, so the RATIO write is applied under hold, and stays set
     with the first freeze and through its release.  The second freeze clears
     it, and the loop acts again from the written ratio.  CUR_RATIO is read
-    after every symbol."""
+    after every symbol.  Then, after core resets, the release of two held
+    frames must start the older one when it has waited in its buffer across
+    the start of another frame, in buffer 1 and then in buffer 0."""
     rng = np.random.default_rng(seed)
     run = Run("config", DEFAULTS)
     configure(run, CONFIG_NAMES)
@@ -1141,6 +1150,171 @@
     feeder.send(words[9 * BINS:], MIN_GAP, first_gap=100000)
     feeder.drain()
     read_last_at_end(run)
+
+    held_in_buffer1(run, seed + 1)
+    held_in_buffer0(run, seed + 2)
+    return run
+
+
+# ----------------------------------------------------------------------------
+# Dropped and held frames
+# ----------------------------------------------------------------------------
+# Each part follows a core reset and stops its beats at a given beat of a
+# given frame, as the model counts them.
+RELEASE_BEATS = 100
+DROPPED_BEATS = 200
+HELD_DROPPED_BEATS = 5
+
+
+def frame_beats(frame, count):
+    """Condition that count beats of the given frame have been taken."""
+    def reached(receiver):
+        newest = receiver.frames - 1
+        return newest > frame or (newest == frame and receiver.framer.position >= count)
+    return reached
+
+
+def require(run, holds, what):
+    if not holds:
+        raise SystemExit(f"{run.name}: {what}")
+
+
+def status_word(receiver):
+    """STATUS of the model: running, ratio pending, freeze, buffer 0 full,
+    buffer 1 full and hold in bits 0 to 5."""
+    framer = receiver.framer
+    return (int(receiver.running is not None) | int(receiver.pending_ratio is not None) << 1 |
+            int(framer.freeze) << 2 | int(framer.state[0] == FULL) << 3 |
+            int(framer.state[1] == FULL) << 4 | (receiver.registers["control"] & 2) << 4)
+
+
+def release(run, freeze_again):
+    """CONTROL 0 after the last beat sent, STATUS read before and after it,
+    and CONTROL 1 again if asked."""
+    run.ring_command(OP_WAIT_BEATS, len(run.beats))
+    ring_read(run, "status", status_word(run.receiver))
+    ring_write(run, "control", 0)
+    ring_read(run, "status", status_word(run.receiver))
+    if freeze_again:
+        ring_write(run, "control", 1)
+    run.stream_command(OP_WAIT_RING, len(run.ring))
+
+
+def require_frames(run, frames, data):
+    """The part's results come from the given frames in that order, and each
+    decides its own frame's data."""
+    results = run.receiver.results
+    taken = [result.frame for result in results]
+    decisions = [result.decision for result in results]
+    require(run, taken == frames and decisions == [data[frame] for frame in frames],
+            f"results of frames {taken} with decisions {decisions}, planned frames {frames} "
+            f"with data {data}")
+
+
+def dropped_in_overlap(run, registers, seed):
+    """Frame 0 waits in buffer 0 under the freeze bit while frame 1 fills
+    buffer 1. The release 100 beats into frame 1 starts symbol 0 and applies
+    the ratio written at 0.98, so frame 2 starts 501 beats after frame 1
+    while symbol 0 still reads buffer 0, and is dropped whole. Its first 11
+    beats are the last of frame 1, which belong at addresses 501 to 511 of
+    buffer 1 alone. Symbol 0 ends some 80 beats into frame 2, and the beats
+    stop 200 beats into it, after frame 1's symbol has started."""
+    rng = np.random.default_rng(seed)
+    core_restart(run, registers)
+    ring_write(run, "control", 1)
+    run.stream_command(OP_WAIT_RING, len(run.ring))
+    receiver = run.receiver
+    framer = receiver.framer
+
+    # Frame 1 starts at beat 512 with phase 0, where the unit ratio's framing
+    # sends symbol 1.
+    data = [int(value) for value in rng.integers(0, 128, 3)]
+    words = signal_beats(data, 0.98, rng)
+    feeder = Feeder(run)
+    sent = feeder.send(words, MIN_GAP, until=frame_beats(1, RELEASE_BEATS))
+    require(run, framer.state == [FULL, FILL], "frame 0 is not held while frame 1 fills buffer 1")
+    release(run, False)
+
+    # no wait for symbol 0 before frame 2
+    feeder.send(words[sent:], MIN_GAP, gate=False, until=frame_beats(2, DROPPED_BEATS))
+    require(run, framer.dropped == 1 and framer.state == [BUSY, FULL],
+            "frame 2 is not dropped while symbol 0 reads buffer 0")
+    feeder.drain()
+    require_frames(run, [0, 1], data)
+    run.ring_command(OP_RING_WAIT_RESULTS, len(run.expected))
+    ring_read(run, "dropped", 1)
+    read_last(run, receiver.offered[-1])
+
+
+def held_in_buffer1(run, seed):
+    """The freeze bit holds frame 0 in buffer 0 and frame 1 in buffer 1 from
+    the first beat, and frame 2 is dropped. A release starts frame 0, and a
+    freeze right after it holds the next start, so frame 3 fills buffer 0
+    while frame 1 still waits in buffer 1. The next release must start
+    frame 1, which became full first."""
+    rng = np.random.default_rng(seed)
+    core_restart(run, DEFAULTS)
+    ring_write(run, "control", 1)
+    run.stream_command(OP_WAIT_RING, len(run.ring))
+    receiver = run.receiver
+    framer = receiver.framer
+    data = [int(value) for value in rng.integers(0, 128, 4)]
+    words = signal_beats(data, 1.0, rng)
+    feeder = Feeder(run)
+
+    sent = feeder.send(words, MIN_GAP, until=frame_beats(2, HELD_DROPPED_BEATS))
+    require(run, framer.state == [FULL, FULL] and framer.dropped == 1,
+            "frames 0 and 1 are not held with frame 2 dropped")
+    release(run, True)
+    require(run, receiver.running_frame == 0, "the first release does not start frame 0")
+    feeder.send(words[sent:], MIN_GAP, until=frame_beats(3, BINS))
+    require(run, framer.state == [FULL, FULL] and framer.older == 1,
+            "frame 3 is not held in buffer 0 beside the older frame 1")
+    release(run, False)
+    require(run, receiver.running_frame == 1, "the second release does not start frame 1")
+    feeder.drain()
+    require_frames(run, [0, 1, 3], data)
+    read_last_at_end(run)
+
+
+def held_in_buffer0(run, seed):
+    """Symbol 0 runs from buffer 0, so frame 1 takes buffer 1, and the freeze
+    bit set during frame 1 holds it and frame 2 in buffer 0. The release
+    starts frame 1 from buffer 1, and a freeze right after it holds the next
+    start, so frame 3 fills buffer 1 while frame 2 still waits in buffer 0.
+    The next release must start frame 2, which became full first."""
+    rng = np.random.default_rng(seed)
+    core_restart(run, DEFAULTS)
+    receiver = run.receiver
+    framer = receiver.framer
+    data = [int(value) for value in rng.integers(0, 128, 4)]
+    words = signal_beats(data, 1.0, rng)
+    feeder = Feeder(run)
+
+    sent = feeder.send(words, MIN_GAP, until=frame_beats(1, RELEASE_BEATS))
+    require(run, receiver.running_frame == 0 and framer.new.buffer == 1,
+            "frame 1 does not fill buffer 1 while symbol 0 runs")
+    run.ring_command(OP_WAIT_BEATS, len(run.beats))
+    ring_write(run, "control", 1)
+    run.stream_command(OP_WAIT_RING, len(run.ring))
+    sent += feeder.send(words[sent:], MIN_GAP, until=frame_beats(2, BINS))
+    require(run, framer.state == [FULL, FULL] and framer.older == 1,
+            "frames 1 and 2 are not held, frame 1 the older")
+    release(run, True)
+    require(run, receiver.running_frame == 1, "the first release does not start frame 1")
+    feeder.send(words[sent:], MIN_GAP, until=frame_beats(3, BINS))
+    require(run, framer.state == [FULL, FULL] and framer.older == 0,
+            "frame 3 is not held in buffer 1 beside the older frame 2")
+    release(run, False)
+    require(run, receiver.running_frame == 2, "the second release does not start frame 2")
+    feeder.drain()
+    require_frames(run, [0, 1, 2, 3], data)
+    read_last_at_end(run)
+
+
+def range_low_run():
+    run = doppler_run("range_low", 0.98, RATIO_MIN, 5, 15, step=327)
+    dropped_in_overlap(run, dict(DEFAULTS, ratio=RATIO_MIN, step=327), 17)
     return run
 
 
@@ -1154,7 +1328,7 @@
                                             fades=FADE_SYMBOLS),
         "pullin": lambda: doppler_run("pullin", 1.0125, UNITY, 12, 14, step=400, pulled_in=5,
                                       writes=HOLD_PULLIN),
-        "range_low": lambda: doppler_run("range_low", 0.98, RATIO_MIN, 5, 15, step=327),
+        "range_low": range_low_run,
         "range_high": lambda: doppler_run("range_high", 1.02, RATIO_MAX, 5, 16, step=327,
                                           tie=True),
         "fullscale": fullscale_run,
