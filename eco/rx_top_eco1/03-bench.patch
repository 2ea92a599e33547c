# ----------------------------------------------------------------------------
# 03-bench.patch : reliability class checks of the top testbench
# ----------------------------------------------------------------------------

diff --git a/tb/rx_top_rules.sv b/tb/rx_top_rules.sv
index 4e6d687..754938d 100644
--- a/tb/rx_top_rules.sv
+++ b/tb/rx_top_rules.sv
@@ -754,6 +754,74 @@ module rx_result_rules (
 
 endmodule
 
+// ============================================================================
+// Last result registers (5.1.7)
+// ============================================================================
+// LAST_LOW lives in rx_regs and the beat in rx_result, so this checker is
+// bound into rx_top and runs on the RTL alone.
+module rx_last_result_rules (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        push,
+  input logic        full,
+  input logic [63:0] beat,
+  input logic [31:0] last_low_q,
+  input logic [31:0] last_sum_q
+);
+
+  bit          seen_reset = 1'b0;
+  bit          was_checking = 1'b0;
+  bit          offered_before = 1'b0;
+  logic [63:0] beat_before;
+
+  int unsigned offered_count = 0;
+  int unsigned lost_count    = 0;
+  int unsigned class_count [8] = '{default: 0};
+
+  always @(posedge clk) begin
+    bit checking;
+
+    if (!rst_n) begin
+      seen_reset = 1'b1;
+    end
+    checking = seen_reset && rst_n;
+
+    if (checking && was_checking) begin
+      // 5.1.7 LAST_LOW and LAST_SUM take every beat offered, lost or not,
+      // with bits 6:4 of LAST_LOW at zero
+      if (offered_before) begin
+        rule_5_1_6_beat : assert (last_low_q == {beat_before[31:7], 3'd0, beat_before[3:0]} &&
+                                  last_sum_q == beat_before[63:32])
+          else $error("rule 5.1.7: LAST_LOW %h and LAST_SUM %h after the beat %h was offered",
+                      last_low_q, last_sum_q, beat_before);
+      end
+      rule_5_1_6_zero : assert (last_low_q[6:4] == 3'd0)
+        else $error("rule 5.1.7: LAST_LOW %h has bits 6:4 set", last_low_q);
+
+      if (push) begin
+        offered_count++;
+        class_count[beat[9:7]]++;
+        if (full) begin
+          lost_count++;
+        end
+      end
+    end
+
+    offered_before = push;
+    beat_before    = beat;
+    was_checking   = checking;
+  end
+
+  final begin
+    $display("RULE 5.1.7 beats offered to LAST_LOW:          %0d, %0d of them lost", offered_count,
+             lost_count);
+    $display("RULE 5.1.7 classes 0 to 7 offered:             %0d %0d %0d %0d %0d %0d %0d %0d",
+             class_count[0], class_count[1], class_count[2], class_count[3], class_count[4],
+             class_count[5], class_count[6], class_count[7]);
+  end
+
+endmodule
+
 // ============================================================================
 // Ring side of the handshake (5.5.1, 5.5.2, 5.6.2)
 // ============================================================================
@@ -1061,6 +1129,16 @@ bind rx_result rx_result_rules u_rules (
   .lost_q        (lost_q)
 );
 
+bind rx_top rx_last_result_rules u_last_result_rules (
+  .clk        (clk),
+  .rst_n      (core_rst_n),
+  .push       (u_result.push),
+  .full       (u_result.full),
+  .beat       (u_result.beat),
+  .last_low_q (u_regs.last_low_q),
+  .last_sum_q (u_regs.last_sum_q)
+);
+
 bind rx_ring rx_ring_rules u_rules (
   .ring_clk        (ring_clk),
   .ring_rst_n      (ring_rst_n),
diff --git a/tb/rx_top_runs.txt b/tb/rx_top_runs.txt
index 7d121c7..9997139 100644
--- a/tb/rx_top_runs.txt
+++ b/tb/rx_top_runs.txt
@@ -1,6 +1,8 @@
 # ----------------------------------------------------------------------------
 # rx_top_runs.txt : runs of the top testbench and what each covers
 # ----------------------------------------------------------------------------
+# Every run compares each result in full, the class in bits 9:7 included, and
+# reads LAST_LOW and LAST_SUM against the last beat offered.
 # plusargs                                  covers
 +test=workload                              workload: five symbols at one beat per 96 cycles, FIGURE symbol_cycles
 +test=doppler_low +ready_pct=10 +seed=2     R1 at 0.99, R7 random data under Doppler, every decision correct
@@ -8,9 +10,9 @@
 +test=pullin                                case 1: true ratio 1.0125 from 1.0 with step 0.005 pulls in, every decision from symbol 4 on is the data plus one constant
 +test=range_low +ready_pct=70 +seed=11      R1 and R14 at 0.98: widest frame overlap, ratio and hypotheses at the clamp
 +test=range_high +ready_pct=70 +seed=12     R1 and R14 at 1.02: widest gap between frames, ratio and hypotheses at the clamp, then ratio 66591 at step 255 and WINDOW 1, where hypotheses 5 and 6 both clamp and tie in Q, and the tie order keeps the target at 5 and below the jump reach
-+test=noise +ready_pct=30 +seed=5           R7 noise alone leaves the ratio, case 2 neighbouring tone keeps the decision
-+test=fullscale +ready_pct=20 +seed=6       R5 full-scale tones at M = 8, result queue of four, one lost result
++test=noise +ready_pct=30 +seed=5           R7 noise alone leaves the ratio, case 2 neighbouring tone keeps the decision, then after a core reset, with LAST_LOW read at zero, a signal level sweep against noise of 800 rms gives classes 5 (first symbol after the reset), 1 (weak, not detected), 2, 3, 4, 0 (a fade), 6 and 7, and LAST_LOW is read after every result
++test=fullscale +ready_pct=20 +seed=6       R5 full-scale tones at M = 8, result queue of four, one lost result, LAST_LOW read while four results wait (class 5) and after the fifth is lost (class 7), then after a core reset a silent symbol (E(4) of 0, class 0) and a tone with sixteen tones of 0.06 its level at 1500 to 16000, across the power stage's clip, classes 7, 6, 4 and 1
 +test=reset_ring +ready_pct=40 +seed=7      R3 ring reset at 90 points of an access while symbols run with an access right after, then 160 ns ring resets with updates at edges 1 to 5 after release (ignored, ignored, refused, refused, done), shifts from edge 1 with edges 1 and 2 lost, a reset from every 8 ns of a write during beats followed by an update at the first accepted edge, and a reset from a random state of every port that changes no register
 +test=reset_core                            R3 and case 5 core reset at 72 points, both resets from random points, update refused in reset, R2 beat after reset, then 160 ns core resets with beats in every cycle taken only from edge 3, updates at ring edges 1 to 3 after release (refused, refused, done) and at edges 1 to 4 of the reset (aborted or refused, then refused), a reset from every 8 ns of a write during beats, both resets from every 8 ns released together, core first and ring first, and resets from a random state of every port, one with a result waiting, after which every register reads its reset value, then a symbol cut by a core reset in each half of one clk cycle among the first A pass's bins, which must leave the same u_comb words written
 +test=overrun +ready_pct=5 +seed=9          R2 beats at the first edges after reset, input faster than 96 cycles, drops and overruns counted
-+test=config +ready_pct=50 +seed=10         R6 every setting written mid-symbol, case 6 freeze and release with the older held frame in buffer 0 and then in buffer 1, R15 memory read-back, then rule 5.1.3: after a core reset a RATIO write at offsets 4 to 0 clk edges from the frame's last beat, across the start decision, and every symbol that applies a new ratio is marked first
++test=config +ready_pct=50 +seed=10         R6 every setting written mid-symbol, case 6 freeze and release with the older held frame in buffer 0 and then in buffer 1, R15 memory read-back, then rule 5.1.3: after a core reset a RATIO write at offsets 4 to 0 clk edges from the frame's last beat, across the start decision, and every symbol that applies a new ratio is marked first, and LAST_LOW after each of those symbols is the beat taken
diff --git a/tb/rx_top_tb.sv b/tb/rx_top_tb.sv
index 5c97fb5..795d41a 100644
--- a/tb/rx_top_tb.sv
+++ b/tb/rx_top_tb.sv
@@ -111,6 +111,7 @@ module rx_top_tb;
   longint  result_rise_cycle   = 0;
   longint  symbol_cycles_max   = 0;
   int      symbol_cycles_count = 0;
+  int      class_count [8]     = '{default: 0};
 
   function automatic void fail(input string message);
     error_count++;
@@ -348,6 +349,9 @@ module rx_top_tb;
     end else begin
       $display("result %0d %h at cycle %0d", results_seen, data, cycle);
     end
+    if (!$isunknown(data[9:7])) begin
+      class_count[data[9:7]]++;
+    end
 
     if (frame_end_cycle[results_seen] > 0) begin
       span = result_rise_cycle - frame_end_cycle[results_seen];
@@ -1303,6 +1307,7 @@ module rx_top_tb;
   localparam int         DECISION_OFFSETS      = 5;
   localparam logic [7:0] ADDRESS_STATUS        = 8'h10;
   localparam logic [7:0] ADDRESS_CUR_RATIO     = 8'h11;
+  localparam logic [7:0] ADDRESS_LAST_LOW      = 8'h12;
 
   bit     feeder_on       = 1'b0;
   int     feeder_beats    = 0;
@@ -1378,6 +1383,7 @@ module rx_top_tb;
     logic [31:0] last_ratio;
     logic [31:0] ratio;
     logic [31:0] status_word;
+    logic [31:0] last_low;
     logic [RING_WORD_BITS-1:0] shifted_out;
     int          frame;
     int          offset;
@@ -1420,6 +1426,12 @@ module rx_top_tb;
       wait (free_results >= frame + 1);
       host_access(1'b0, ADDRESS_STATUS, 0, status, status_word, name);
       host_access(1'b0, ADDRESS_CUR_RATIO, 0, status, ratio, name);
+
+      // LAST_LOW holds the beat just taken, bits 6:4 read as zero
+      host_access(1'b0, ADDRESS_LAST_LOW, 0, status, last_low, name);
+      check_report($sformatf("LAST_LOW after the ratio write at offset %0d", offset), status, last_low,
+                   name, status_set(RING_STATUS_DONE), 1'b0, ADDRESS_LAST_LOW,
+                   {free_last[31:7], 3'd0, free_last[3:0]}, 32'hFFFFFFFF);
       $display("ratio write %0d at offset %0d: ratio %0d to %0d, pending %b, result %h",
                value, offset, last_ratio, ratio, status_word[1], free_last);
       if (status_word[1]) begin
@@ -1685,6 +1697,9 @@ module rx_top_tb;
     if (symbol_cycles_count > 0) begin
       $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
     end
+    $display("classes 0 to 7 of the checked results: %0d %0d %0d %0d %0d %0d %0d %0d",
+             class_count[0], class_count[1], class_count[2], class_count[3], class_count[4],
+             class_count[5], class_count[6], class_count[7]);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
diff --git a/tests/cases/gen_top.py b/tests/cases/gen_top.py
index a8b50d4..62c34eb 100644
--- a/tests/cases/gen_top.py
+++ b/tests/cases/gen_top.py
@@ -250,6 +250,7 @@ class Receiver:
         self.restart_next = False
         self.running = None
         self.results = []
+        self.offered = []
         self.dropped_seen = 0
         self.overruns_seen = 0
         self.lost_flag = False
@@ -341,6 +342,7 @@ class Receiver:
         result = self.top.symbol(energies, dropped=dropped, overrun=overrun,
                                  lost=self.lost_flag and not full)
         result.frame = self.running_frame
+        self.offered.append(result)
         self.memories = (list(self.top.comb), list(self.top.prof))
         self.memory_history.append(self.memories)
         self.framer.set_ratio(result.ratio)
@@ -414,9 +416,10 @@ class Feeder:
     waits for that symbol's result, so the model sees the same order of
     events whatever the symbol's length."""
 
-    def __init__(self, run, waits=True):
+    def __init__(self, run, waits=True, reads_last=False):
         self.run = run
         self.waits = waits
+        self.reads_last = reads_last
         self.awaited = len(run.expected)
 
     def wait_symbol(self):
@@ -427,6 +430,9 @@ class Feeder:
         self.awaited += 1
         if self.waits:
             self.run.stream_command(OP_WAIT_RESULTS, self.awaited)
+        if self.reads_last:
+            self.run.ring_command(OP_RING_WAIT_RESULTS, self.awaited)
+            read_last(self.run, result)
         self.run.expected.append((MASK64, result.beat))
         return result
 
@@ -472,6 +478,9 @@ class Feeder:
 MASK64 = (1 << 64) - 1
 MASK32 = (1 << 32) - 1
 
+# LAST_LOW carries bits 31:7 and 3:0 of the beat, and reads bits 6:4 as zero.
+LAST_LOW_FIELDS = 0xFFFFFF8F
+
 
 # ----------------------------------------------------------------------------
 # Register access
@@ -514,6 +523,48 @@ def configure(run, names):
         ring_write(run, name, run.registers[name])
 
 
+def read_last(run, result):
+    """LAST_LOW and LAST_SUM, which hold the last beat offered to the queue."""
+    ring_read(run, "last_low", result.beat & LAST_LOW_FIELDS)
+    ring_read(run, "last_sum", result.beat >> 32)
+
+
+def read_last_at_end(run):
+    run.ring_command(OP_RING_WAIT_RESULTS, len(run.expected))
+    read_last(run, run.receiver.offered[-1])
+
+
+# shortest legal reset
+RESET_LENGTH_PS = 160000
+
+STATUS_RESET_VALUE = {
+    "status": 0,
+    "cur_ratio": UNITY,
+    "last_low": 0,
+    "last_sum": 0,
+    "symbols": 0,
+    "dropped": 0,
+    "overruns": 0,
+    "lost": 0,
+}
+
+
+def core_restart(run, registers):
+    """Core reset between two parts of a run, with the queue empty and no
+    symbol running.  Before any beat arrives the ring reads every status and
+    counter register at its reset value, then writes the settings again, and
+    the model starts afresh."""
+    run.stream_command(OP_WAIT_RING, len(run.ring))
+    run.stream_command(OP_RESET, RESET_CORE, 0, RESET_LENGTH_PS)
+    run.ring_command(OP_WAIT_STREAM, len(run.stream))
+    for name, value in STATUS_RESET_VALUE.items():
+        ring_read(run, name, value)
+    run.registers = dict(registers)
+    run.receiver = Receiver()
+    configure(run, CONFIG_NAMES)
+    run.stream_command(OP_WAIT_RING, len(run.ring))
+
+
 # ----------------------------------------------------------------------------
 # Runs
 # ----------------------------------------------------------------------------
@@ -532,11 +583,14 @@ def second_frame(ratio):
 
 
 def signal_beats(data, scale, rng, ratio=UNITY, amplitude=5000, noise=800, paths=PATHS,
-                 tail=32):
+                 tail=32, gains=None):
     """Hydrophone beats of a run.  Symbol 1 is sent so that it arrives where
     the receiver's frame 1 starts, and later symbols follow at 512 transmit
-    samples, so the receiver sees the true scale from there on."""
+    samples, so the receiver sees the true scale from there on.  Gains, one
+    a symbol, scale the signal and leave the noise as it is."""
     parts = transmit(data, CHIRP_FREQ, CHIRP_RATE)
+    if gains is not None:
+        parts = [part * gain for part, gain in zip(parts, gains)]
     first = second_frame(ratio) / scale
     starts = [0.0] + [first + BINS * (k - 1) for k in range(1, len(data))]
     count = int(np.ceil((starts[-1] + BINS) * scale)) + tail
@@ -614,6 +668,7 @@ def doppler_run(name, scale, ratio, symbols, seed, step=160, window=4, pulled_in
     results = run.receiver.results
     run.ring_command(OP_RING_WAIT_RESULTS, len(results))
     ring_read(run, "cur_ratio", results[-1].ratio)
+    read_last(run, run.receiver.offered[-1])
     return run
 
 
@@ -665,6 +720,7 @@ def ring_reset_run(seed=21):
                    other=new)
         else:
             access(run, False, SWEEP_REGISTER, expect=new, mask=MASK32)
+    read_last_at_end(run)
     return run
 
 
@@ -729,16 +785,42 @@ def core_reset_run(seed=22):
     feeder = Feeder(run)
     feeder.send(signal_beats(data, 1.0, rng), MIN_GAP)
     feeder.drain()
+    read_last_at_end(run)
     return run
 
 
+# Clip sweep. A tone on a multiple of four bins and sixteen tones of 0.06 of
+# its level at least 88 bins away, so below the clip Q(4) is about
+# 1024 / (1 + 16 x 0.06^2) = 968. Above the clip the tone's bin stays at
+# 2^26 - 1 while the other sixteen still grow, so Q(4) falls with the level.
+# The first symbol is silent, so every pass of it has E(h) = 0.
+CLIP_SPREAD = 0.06
+CLIP_LEVELS = [0, 1500, 3500, 7000, 16000]
+CLIP_CLASSES = [0, 7, 6, 4, 1]
+
+# LAST_LOW is read this many beats after the start of the next symbol, by
+# which time the previous result has been offered.
+LAST_READ_BEATS = 4
+
+
+def clip_symbol(index, level):
+    if not level:
+        return []
+    main = 4 * (20 + 9 * index)
+    spread = [((main + 64 + 24 * tone) % BINS, level * CLIP_SPREAD) for tone in range(16)]
+    return [(main, level)] + spread
+
+
 def fullscale_run():
     """Full-scale tones on all eight hydrophones with an eight-bin window: a
     comb that fills the window saturates the sums, a single tone saturates
     the power stage.  The result stream is held off, so four results wait
     in the queue, the fifth is lost and the sixth carries the lost flag.
+    LAST_LOW follows the fourth and the fifth while they are offered.
     Beats come at the highest rate without waits for results, because a
-    symbol ends before the next frame but one begins."""
+    symbol ends before the next frame but one begins.  After a core reset
+    a silent symbol and a tone at rising levels across the power stage's
+    clip give falling classes."""
     registers = dict(DEFAULTS, window=8, shift=14, step=0)
     run = Run("fullscale", registers)
     configure(run, CONFIG_NAMES)
@@ -753,6 +835,15 @@ def fullscale_run():
     feeder = Feeder(run, waits=False)
     feeder.send(words + words[-16:], MIN_GAP)
 
+    # LAST_LOW while four results wait, then after the fifth is lost
+    receiver = run.receiver
+    for index in (3, 4):
+        beats = receiver.start_beats[index + 1] + LAST_READ_BEATS
+        if beats > len(run.beats):
+            raise SystemExit(f"fullscale: symbol {index + 1} starts too late for a LAST_LOW read")
+        run.ring_command(OP_WAIT_BEATS, beats)
+        read_last(run, receiver.offered[index])
+
     # symbol 4 has been lost and symbol 5 is running
     run.stream_command(OP_IDLE, 20000)
     run.stream_command(OP_READY, READY_RANDOM)
@@ -760,19 +851,38 @@ def fullscale_run():
     run.receiver.queued = 0
     feeder.drain()
 
-    receiver = run.receiver
     if receiver.lost != 1 or len(receiver.results) != 5:
         raise SystemExit("fullscale: the queue does not lose exactly one result")
     run.ring_command(OP_RING_WAIT_RESULTS, len(receiver.results))
     ring_read(run, "lost", 1)
     ring_read(run, "symbols", 6)
+    read_last(run, receiver.offered[-1])
+
+    # clip sweep from a fresh start, so that frames and symbols align
+    core_restart(run, registers)
+    symbols = [clip_symbol(index, level) for index, level in enumerate(CLIP_LEVELS)]
+    feeder = Feeder(run, reads_last=True)
+    feeder.send(tone_beats(symbols, 1.0, CHIRP_FREQ, CHIRP_RATE), MIN_GAP)
+    feeder.drain()
+    classes = [result.reliability for result in run.receiver.results]
+    if classes != CLIP_CLASSES:
+        raise SystemExit(f"fullscale: clip sweep classes {classes}, planned {CLIP_CLASSES}")
     return run
 
 
+# Class sweep. Signal gains against the fixed noise of 800 rms and the class
+# that each gives, a fade of noise alone among them. The first symbol after
+# the reset is in the middle of the range.
+CLASS_SWEEP = [(0.3, 5), (0.095, 1), (0.13, 2), (0.175, 3), (0.22, 4), (0.0, 0), (0.42, 6),
+               (1.0, 7)]
+
+
 def noise_run(seed=31):
     """Noise alone moves no ratio.  Then a weaker tone three bins above each
     symbol's tone moves the best window, but not the decision, which comes
-    from the strongest bin inside the window.  A window of 9 counts as 8."""
+    from the strongest bin inside the window.  A window of 9 counts as 8.
+    After a core reset the signal level sweeps Q(4) through every class,
+    and LAST_LOW is read after every result."""
     rng = np.random.default_rng(seed)
     registers = dict(DEFAULTS, ratio=65400, step=16, window=9)
     run = Run("noise", registers)
@@ -793,6 +903,20 @@ def noise_run(seed=31):
         raise SystemExit(f"noise: decisions {decisions} with a neighbouring tone, data {data}")
     run.ring_command(OP_RING_WAIT_RESULTS, 3)
     ring_read(run, "cur_ratio", registers["ratio"])
+    read_last_at_end(run)
+
+    # class sweep
+    core_restart(run, DEFAULTS)
+    gains = [gain for gain, _ in CLASS_SWEEP]
+    data = [int(value) for value in rng.integers(0, 128, len(CLASS_SWEEP))]
+    symbols = [value if gain else None for value, gain in zip(data, gains)]
+    feeder = Feeder(run, reads_last=True)
+    feeder.send(signal_beats(symbols, 1.0, rng, gains=gains), MIN_GAP)
+    feeder.drain()
+    classes = [result.reliability for result in run.receiver.results]
+    planned = [kind for _, kind in CLASS_SWEEP]
+    if classes != planned:
+        raise SystemExit(f"noise: class sweep classes {classes}, planned {planned}")
     return run
 
 
@@ -836,9 +960,7 @@ def overrun_run(seed=41):
     ring_read(run, "dropped", framer.dropped)
     ring_read(run, "overruns", framer.overruns)
     ring_read(run, "lost", 0)
-    last = results[-1].beat
-    ring_read(run, "last_low", last & 0xFFFFFC0F)
-    ring_read(run, "last_sum", last >> 32)
+    read_last(run, results[-1])
     return run
 
 
@@ -937,7 +1059,7 @@ def config_run(seed=51):
     run.stream_command(OP_WAIT_RING, len(run.ring))
     feeder.send(words[9 * BINS:], MIN_GAP, first_gap=100000)
     feeder.drain()
-
+    read_last_at_end(run)
     return run
 
 
