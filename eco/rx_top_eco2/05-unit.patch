--- a/tests/unit/loop/sweep.py
+++ b/tests/unit/loop/sweep.py
@@ -46,6 +46,9 @@
 REWRITES = ((160, 40), (40, 327), (327, 160))
 REWRITE_AT = 20
 NOISE_SYMBOLS = 12
+HOLD_AT = 2
+HOLD_SYMBOLS = 6
+HOLD_OFFSET = 1
 
 
 class Case:
@@ -63,6 +66,9 @@
             return f"rewrite {self.step:3d}>{self.new_step:<3d} {self.offset:+5.2f} s{self.seed}"
         return f"{self.kind:<7s} {self.step:3d} {self.offset:+5.2f} s{self.seed}"
 
+    def held(self, symbol):
+        return self.kind == "hold" and HOLD_AT <= symbol < HOLD_AT + HOLD_SYMBOLS
+
 
 def all_cases(seeds=SEEDS):
     seeds = range(1, seeds + 1)
@@ -79,6 +85,9 @@
             cases.append(Case("rewrite", step, 1, seed, new_step))
     for seed in seeds:
         cases.append(Case("noise", 160, 0, seed))
+    for step in STEPS:
+        for seed in seeds:
+            cases.append(Case("hold", step, HOLD_OFFSET, seed))
     return cases
 
 
@@ -121,13 +130,15 @@
                 offset = (hypothesis - COMMON) * (step >> 1)
             else:
                 offset = (hypothesis - COMMON) * step
-        if update:
+        if update and not self.hold:
             low = bench.RATIO_MIN << 4
             high = bench.RATIO_MAX << 4
             sum_i = self.integrator + (offset << 4) + self.ki * drift
             sum_p = sum_i + self.kp * drift
             self.integrator = clamp(sum_i, low, high)
             self.ratio = clamp(sum_p >> 4, bench.RATIO_MIN, bench.RATIO_MAX)
+        elif self.hold:
+            self.ratio = self.integrator >> 4
 
         flags = (int(detect) | int(update) << 1 | int(self.first) << 2 |
                  int(window_sum == MAX32) << 3 | int(dropped) << 4 |
@@ -137,7 +148,8 @@
         beat = result_beat(window_sum, peak_bin, hypothesis, decision, drift, flags)
         return Result(beat=beat, ratio=self.ratio, window_sum=window_sum,
                       hypothesis=hypothesis, peak_bin=peak_bin, decision=decision,
-                      drift=drift, update=update, offset=offset)
+                      drift=drift, update=update, offset=offset,
+                      integrator=self.integrator)
 
 
 RULES = {"model": ModelRule, "repeat": RepeatRule}
@@ -172,7 +184,7 @@
 def stimulus(case):
     """Data symbols, hydrophone samples and the beat of the step rewrite."""
     rng = np.random.default_rng([case.seed, case.step, int(round(case.offset * 4)) & 0xFF,
-                                 ["settle", "fade", "rewrite", "noise"].index(case.kind)])
+                                 ["settle", "fade", "rewrite", "noise", "hold"].index(case.kind)])
     # spare symbols at the end keep the last judged frames filled after a slip
     count = RUN_SYMBOLS + SPARE_SYMBOLS
     if case.kind == "noise":
@@ -205,13 +217,16 @@
     for name in bench.CONFIG_NAMES:
         receiver.write(name, registers[name])
 
+    # hold is not shadowed, so it is set for the loop of the symbol that ends
     for index in range(len(samples)):
         if receiver.newer_frame_near_end():
+            receiver.top.hold = case.held(len(receiver.offered))
             receiver.finish_symbol()
         if index == rewrite:
             receiver.write("step", case.new_step)
         receiver.beat(index, gap=bench.MIN_GAP)
     while receiver.running is not None:
+        receiver.top.hold = case.held(len(receiver.offered))
         receiver.finish_symbol()
     return symbols, receiver.results
 
@@ -233,8 +248,48 @@
     return slips, difference
 
 
+def judge_hold(results):
+    """The held loop against the Neither column of the filter table, and the
+    first update after the hold against the held integrator.  Returns a list
+    of faults."""
+    last = HOLD_AT + HOLD_SYMBOLS
+    if len(results) <= last:
+        return [f"only {len(results)} results"]
+    held = results[HOLD_AT - 1].integrator
+    faults = []
+    for k in range(HOLD_AT, last):
+        if results[k].integrator != held:
+            faults.append(f"integrator moved at {k}")
+        if results[k].ratio != held >> 4:
+            faults.append(f"ratio {results[k].ratio} at {k}, held {held >> 4}")
+    if not any(results[k].update and (results[k].offset or results[k].drift)
+               for k in range(HOLD_AT, last)):
+        faults.append("no held symbol would have moved the loop")
+
+    after = next((k for k in range(last, len(results)) if results[k].update), None)
+    if after is None:
+        return faults + ["no update after the hold"]
+    if any(results[k].integrator != held for k in range(last, after)):
+        faults.append("integrator moved before the first update after the hold")
+    result = results[after]
+    kp = bench.signed(bench.DEFAULTS["kp"], 16)
+    ki = bench.signed(bench.DEFAULTS["ki"], 16)
+    # The earlier rule has no jump field, and it filters the drift on a jump too.
+    drift = 0 if getattr(result, "jump", False) else result.drift
+    sum_i = held + (result.offset << 4) + ki * drift
+    integrator = clamp(sum_i, bench.RATIO_MIN << 4, bench.RATIO_MAX << 4)
+    ratio = clamp((sum_i + kp * drift) >> 4, bench.RATIO_MIN, bench.RATIO_MAX)
+    if (result.integrator, result.ratio) != (integrator, ratio):
+        faults.append(f"update at {after} not from the held integrator")
+    return faults
+
+
 def judge(case, symbols, results):
     """Returns (passed, settle symbol, largest error from it on, text)."""
+    if case.kind == "hold":
+        faults = judge_hold(results)
+        if faults:
+            return False, None, None, ", ".join(faults[:3])
     errors = [abs(result.ratio - case.truth) for result in results]
 
     if case.kind == "noise":
--- a/tests/unit/top/gen_top.py
+++ b/tests/unit/top/gen_top.py
@@ -201,6 +201,38 @@
     return symbols
 
 
+def run_hold(rng):
+    """The hold bit over tracking, a jump and a ratio write, cleared in the
+    cycle of a hold sample and set in the cycle before one."""
+    base = dict(window=3, step=160, kp=(-1024) & 0xFFFF, ki=(-256) & 0xFFFF,
+                threshold=1 << 16, ratio=-1, hold=0)
+    symbols = []
+
+    def symbol(peak, config, jump=False):
+        energies = noise(rng, 64)
+        plant(energies, 4, peak, 1 << 18, spread=1)
+        # hypothesis 4 spread out, so that hypothesis 6 is a jump target
+        if jump:
+            plant(energies, 6, 300, 1 << 21, spread=0)
+            for side in (0, 1):
+                for p in range(4):
+                    energies[8 + side][p] = [e + 2000 for e in energies[8 + side][p]]
+        symbols.append((config, energies))
+
+    # a first symbol and a drift of +1, then three held loops
+    symbol(100, dict(base, ratio=65536))
+    symbol(101, dict(base))
+    symbol(103, dict(base, hold=1))
+    symbol(101, dict(base, hold=1), jump=True)
+    symbol(101, dict(base, hold=1, ratio=65700))
+
+    # cleared at the sample of symbol 5, set before the sample of symbol 7
+    symbol(101, dict(base, hold=1))
+    symbol(103, dict(base))
+    symbol(101, dict(base, hold=1))
+    return symbols, 6, 7
+
+
 def expect(model, config, energies, lost=False):
     model.step = config["step"]
     model.kp = config["kp"] - (1 << 16) if config["kp"] & 0x8000 else config["kp"]
@@ -209,10 +241,11 @@
     model.window = config["window"]
     if config["ratio"] >= 0:
         model.restart(config["ratio"])
+    model.hold = bool(config.get("hold", 0))
     return model.symbol(energies, lost=lost)
 
 
-def write(directory, symbols, held=0, reset_after=0, decision=-1):
+def write(directory, symbols, held=0, reset_after=0, decision=-1, hold_late=-1, hold_early=-1):
     os.makedirs(directory, exist_ok=True)
     model = TopModel()
     with open(os.path.join(directory, "energies.hex"), "w") as handle:
@@ -221,13 +254,13 @@
                 for part in pass_:
                     handle.write("".join(f"{e:08x}\n" for e in part))
     lines = ["# generated by tests/unit/top/gen_top.py"]
-    lines += ["C {window} {step} {kp} {ki} {threshold} {ratio}".format(**config)
+    lines += ["C {window} {step} {kp} {ki} {threshold} {ratio} {hold}".format(**{"hold": 0, **config})
               for config, _ in symbols]
 
     # a core reset during symbol reset_after starts the sequence again
     for config, energies in symbols[:reset_after]:
         result = expect(model, config, energies)
-        lines.append(f"E {result.beat:016x} {result.ratio} 1")
+        lines.append(f"E {result.beat:016x} {result.ratio} 1 {result.integrator}")
     if reset_after:
         model = TopModel()
 
@@ -235,12 +268,13 @@
         # with the port held, four results wait and the rest are lost
         lost = held > 0 and 4 <= s < held
         result = expect(model, config, energies, lost=(held > 0 and s == held))
-        lines.append(f"E {result.beat:016x} {result.ratio} {0 if lost else 1}")
+        lines.append(f"E {result.beat:016x} {result.ratio} {0 if lost else 1} {result.integrator}")
     lines += [f"M {value:08x}" for value in model.comb]
     lines += [f"M {value:08x}" for value in model.prof]
     lines.append(f"H {held}")
     lines.append(f"T {reset_after}")
     lines.append(f"W {decision}")
+    lines.append(f"K {hold_late} {hold_early}")
     with open(os.path.join(directory, "expect.txt"), "w") as handle:
         handle.write("\n".join(lines) + "\n")
 
@@ -256,6 +290,8 @@
     write(os.path.join(out, "share"), run_share(rng))
     write(os.path.join(out, "rule"), run_rule(rng))
     write(os.path.join(out, "decision"), run_decision(rng), decision=2)
+    symbols, late, early = run_hold(rng)
+    write(os.path.join(out, "hold"), symbols, hold_late=late, hold_early=early)
 
 
 if __name__ == "__main__":
--- a/tests/unit/top/run.sh
+++ b/tests/unit/top/run.sh
@@ -58,7 +58,7 @@
 verilator --binary -j 1 --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
   "$here/top_tb.sv" "$here"/doubles/*.sv "${top_files[@]}" "${models[@]}" \
   --top-module top_tb -Mdir "$work/top" > "$work/top.log" 2>&1
-for case in tracking wrap quiet backpressure reset share rule decision; do
+for case in tracking wrap quiet backpressure reset share rule decision hold; do
   extra=""
   if [ "$case" = tracking ]; then
     extra=+need_latency
@@ -78,4 +78,4 @@
 "$work/loop/Vloop_tb" | tee "$work/loop_run.log" | grep -E "loop_tb|FIGURE"
 grep -q "loop_tb PASSED" "$work/loop_run.log"
 
-echo "unit tests of the top: 10 passed, 0 failed"
+echo "unit tests of the top: 11 passed, 0 failed"
--- a/tests/unit/top/top_tb.sv
+++ b/tests/unit/top/top_tb.sv
@@ -48,13 +48,19 @@
   int          config_ki [$];
   longint      config_threshold [$];
   int          config_ratio [$];
+  bit          config_hold [$];
   logic [63:0] expect_beat [$];
   int          expect_ratio [$];
+  int          expect_integrator [$];
   bit          expect_kept [$];
   int          held;
   int          reset_after;
   int          decision_symbol = -1;
   int          decision_writes;
+  int          hold_late = -1;
+  int          hold_early = -1;
+  int          hold_sample_writes;
+  int          hold_sample_expected;
   int          lost_expected;
   logic [31:0] expect_mem [$];
   int          errors;
@@ -66,7 +72,7 @@
     int    file;
     int    code;
     logic [63:0] word;
-    int    a, b, c, d, f;
+    int    a, b, c, d, f, g;
     longint e;
     if (!$value$plusargs("expect=%s", path)) $fatal(1, "no +expect");
     file = $fopen(path, "r");
@@ -76,18 +82,20 @@
       code = $fscanf(file, "%s", op);
       if (code != 1) break;
       if (op == "C") begin
-        code = $fscanf(file, "%d %d %d %d %d %d\n", a, b, c, d, e, f);
+        code = $fscanf(file, "%d %d %d %d %d %d %d\n", a, b, c, d, e, f, g);
         config_window.push_back(a);
         config_step.push_back(b);
         config_kp.push_back(c);
         config_ki.push_back(d);
         config_threshold.push_back(e);
         config_ratio.push_back(f);
+        config_hold.push_back(g != 0);
       end else if (op == "E") begin
-        code = $fscanf(file, "%h %d %d\n", word, a, b);
+        code = $fscanf(file, "%h %d %d %d\n", word, a, b, g);
         if (b != 0) expect_beat.push_back(word);
         if (b == 0) lost_expected++;
         expect_ratio.push_back(a);
+        expect_integrator.push_back(g);
       end else if (op == "M") begin
         code = $fscanf(file, "%h\n", word);
         expect_mem.push_back(word[31:0]);
@@ -97,6 +105,8 @@
         code = $fscanf(file, "%d\n", reset_after);
       end else if (op == "W") begin
         code = $fscanf(file, "%d\n", decision_symbol);
+      end else if (op == "K") begin
+        code = $fscanf(file, "%d %d\n", hold_late, hold_early);
       end else begin
         code = $fscanf(file, "%d\n", a);
       end
@@ -155,6 +165,45 @@
     @(negedge clk);
   endtask
 
+  // Hold bit, written and read back where its value changes
+  bit hold_written;
+
+  task automatic set_hold(input bit hold);
+    logic [31:0] value;
+    if (hold == hold_written) return;
+    write_reg(8'h01, {30'd0, hold, 1'b0});
+    hold_written = hold;
+    access(1'b0, 8'h01, 32'd0, value);
+    if (value != {30'd0, hold, 1'b0}) begin
+      errors++;
+      $display("CONTROL read %h after writing hold %0d", value, hold);
+    end
+    access(1'b0, 8'h10, 32'd0, value);
+    if (value[5] != hold) begin
+      errors++;
+      $display("STATUS bit 5 reads %0d with hold %0d", value[5], hold);
+    end
+  endtask
+
+  // CONTROL write taken by rx_regs in the cycle of the loop's hold sample,
+  // or in the cycle before it when early is set
+  task automatic set_hold_at_sample(input bit hold, input bit early);
+    @(negedge clk);
+    while (!((early ? dut.u_loop.decide_q : dut.u_loop.result_valid) && (dut.u_regs.phase_q == 2'd0)))
+      @(negedge clk);
+    dut.u_ring_cdc.drive_write = 1'b1;
+    dut.u_ring_cdc.drive_addr  = 8'h01;
+    dut.u_ring_cdc.drive_wdata = {30'd0, hold, 1'b0};
+    dut.u_ring_cdc.drive_valid = 1'b1;
+    #1;
+    if (dut.u_regs.take && (early ? dut.u_loop.decide_q : dut.u_loop.result_valid)) hold_sample_writes++;
+    do @(posedge clk); while (!dut.acc_done);
+    @(negedge clk);
+    dut.u_ring_cdc.drive_valid = 1'b0;
+    @(negedge clk);
+    hold_written = hold;
+  endtask
+
   // ==========================================================================
   // Beats, one every 96 cycles
   // ==========================================================================
@@ -218,6 +267,11 @@
         $display("ratio after symbol %0d: %0d, expected %0d", checked, dut.u_loop.ratio,
                  expect_ratio[checked]);
       end
+      if (32'(dut.u_loop.integrator_q) != expect_integrator[checked]) begin
+        errors++;
+        $display("integrator after symbol %0d: %0d, expected %0d", checked,
+                 dut.u_loop.integrator_q, expect_integrator[checked]);
+      end
       checked <= checked + 1;
     end
   end
@@ -245,6 +299,10 @@
       timing = 1'b0;
       latency_count++;
       if (int'(cycle - last_bin_cycle) > latency_max) latency_max = int'(cycle - last_bin_cycle);
+    end else if (timing && dut.loop_done) begin
+      // a held loop can leave the ratio as it was, so a later ratio write
+      // must not be timed as this loop's update
+      timing = 1'b0;
     end
     if (rst_n && dut.u_part0.start_q && (dut.u_part0.u_farrow.ratio_q != dut.u_loop.ratio)) begin
       errors++;
@@ -270,6 +328,7 @@
     ring_rst_n = 1'b1;
     repeat (5) @(negedge clk);
     configure(0);
+    set_hold(config_hold[0]);
     feeding = 1'b1;
 
     // a core reset in the middle of a symbol, then an access in the first
@@ -286,7 +345,7 @@
       symbols = 0;
     end
 
-    // next symbol's settings are written while the current one runs
+    // next symbol's settings, and the running one's hold, are written while it runs
     for (s = 1; s < symbols; s++) begin
       wait (starts == s);
       repeat (3000) @(negedge clk);
@@ -296,8 +355,19 @@
         write_reg(8'h20, 32'h205);
         access(1'b0, 8'h21, 32'd0, value);
       end
+      if (s - 1 != hold_early) set_hold(config_hold[s - 1]);
       configure(s);
       if (s == decision_symbol) write_at_decision(32'(config_ratio[s]));
+      if (s == hold_late) set_hold_at_sample(config_hold[s], 1'b0);
+      if (s - 1 == hold_early) set_hold_at_sample(config_hold[s - 1], 1'b1);
+    end
+
+    // hold for the last symbol's loop
+    if (symbols > 0 && (config_hold[symbols - 1] != hold_written || symbols - 1 == hold_early)) begin
+      wait (starts == symbols);
+      repeat (3000) @(negedge clk);
+      if (symbols - 1 == hold_early) set_hold_at_sample(config_hold[symbols - 1], 1'b1);
+      else set_hold(config_hold[symbols - 1]);
     end
 
     limit = 0;
@@ -323,6 +393,12 @@
       end
     end
 
+    access(1'b0, 8'h00, 32'd0, value);
+    if (value != 32'h5258_0002) begin
+      errors++;
+      $display("ID %h, expected 52580002", value);
+    end
+
     access(1'b0, 8'h17, 32'd0, value);
     if (value != 32'(lost_expected)) begin
       errors++;
@@ -340,6 +416,13 @@
       $display("RATIO write missed the start decision of symbol %0d", decision_symbol);
     end
 
+    hold_sample_expected = int'(hold_late >= 0) + int'(hold_early >= 0);
+    if (hold_sample_writes != hold_sample_expected) begin
+      errors++;
+      $display("%0d of %0d hold writes taken at their cycle", hold_sample_writes, hold_sample_expected);
+    end
+
+    if (hold_sample_expected > 0) $display("top_tb: %0d hold writes at the loop's hold sample", hold_sample_writes);
     $display("FIGURE loop_cycles %0d", latency_max);
     if ($test$plusargs("need_latency") && latency_count == 0) begin
       errors++;
