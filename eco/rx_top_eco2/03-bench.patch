--- a/tb/rx_top_rules.sv
+++ b/tb/rx_top_rules.sv
@@ -26,6 +26,7 @@
   input logic [123:0] config_value,
   input logic [123:0] shadow_value,
   input logic         freeze,
+  input logic         hold,
   input logic         ratio_pending,
   input logic [17:0]  ratio_value,
   input logic [9:0]   mem_addr_q,
@@ -74,6 +75,7 @@
   bit          valid_before;
   logic [123:0] held_config;
   bit          held_freeze;
+  bit          held_hold;
   logic [17:0] held_ratio_value;
   logic [9:0]  held_mem_addr;
   logic [15:0] symbols_before;
@@ -112,7 +114,7 @@
 
   function automatic logic [31:0] status_value(input logic [7:0] address);
     case (address)
-      8'h10:   return {27'd0, buffer_full, freeze, ratio_pending, running};
+      8'h10:   return {26'd0, hold, buffer_full, freeze, ratio_pending, running};
       8'h11:   return {14'd0, ratio};
       8'h12:   return last_low_q;
       8'h13:   return last_sum_q;
@@ -165,7 +167,7 @@
 
       // 5.5.3 nothing changes in a cycle without a request
       if (!valid_before) begin
-        rule_5_5_3 : assert (config_value == held_config && freeze == held_freeze &&
+        rule_5_5_3 : assert (config_value == held_config && freeze == held_freeze && hold == held_hold &&
                                    ratio_value == held_ratio_value && mem_addr_q == held_mem_addr)
           else $error("rule 5.5.3: a register changed in a cycle without acc_valid");
       end
@@ -221,6 +223,7 @@
     valid_before          = acc_valid;
     held_config           = config_value;
     held_freeze           = freeze;
+    held_hold             = hold;
     held_ratio_value      = ratio_value;
     held_mem_addr         = mem_addr_q;
     symbols_before        = symbols_q;
@@ -823,6 +826,112 @@
 endmodule
 
 // ============================================================================
+// Hold sample of the loop (5.1.8)
+// ============================================================================
+// The hold register lives in rx_regs and its sample in rx_doppler_loop, so
+// this checker is bound into rx_top. The sample edge ends the cycle in which
+// result_valid is high, and the loop's update flag then carries the rule's
+// jump or track with hold as it stood in that cycle.
+module rx_hold_rules (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        write_now,
+  input logic [7:0]  acc_addr,
+  input logic [31:0] acc_wdata,
+  input logic        hold,
+  input logic        freeze,
+  input logic        result_valid,
+  input logic [3:0]  result_flags,
+  input logic        c8_q,
+  input logic        update8_q
+);
+
+  localparam logic [7:0] ADDR_CONTROL = 8'h01;
+  localparam int         NEAR         = 3;
+
+  bit          seen_reset     = 1'b0;
+  bit          was_checking   = 1'b0;
+  bit          written_before = 1'b0;
+  logic [1:0]  written_value;
+  bit          sample_before  = 1'b0;
+  bit          update_before;
+  bit          hold_before;
+  longint      clock_count    = 0;
+  longint      last_write     = -1000;
+  longint      last_sample    = -1000;
+
+  int unsigned write_count [2*NEAR+1] = '{default: 0};
+  int unsigned sample_count           = 0;
+  int unsigned held_count             = 0;
+
+  always @(posedge clk) begin
+    bit checking;
+    bit written;
+
+    if (!rst_n) begin
+      seen_reset = 1'b1;
+    end
+    checking = seen_reset && rst_n;
+    written  = write_now && acc_addr == ADDR_CONTROL;
+
+    if (checking && was_checking) begin
+      // 5.1.8 hold and freeze take a CONTROL write at the edge that ends its
+      // cycle, and change at no other edge
+      if (written_before) begin
+        rule_5_1_8_write : assert (hold == written_value[1] && freeze == written_value[0])
+          else $error("rule 5.1.8: hold %b and freeze %b after a CONTROL write of %b", hold, freeze,
+                      written_value);
+      end else begin
+        rule_5_1_8_still : assert (hold == hold_before)
+          else $error("rule 5.1.8: hold changed to %b without a CONTROL write", hold);
+      end
+
+      // 5.1.8 the loop samples hold as it stood before a write in the same cycle
+      if (sample_before) begin
+        rule_5_1_8_sample : assert (c8_q && update8_q == (update_before && !hold_before))
+          else $error("rule 5.1.8: update flag %b after a sample of update %b with hold %b", update8_q,
+                      update_before, hold_before);
+      end
+    end
+
+    // writes near a sample, by their cycle less the sample's
+    if (checking) begin
+      clock_count++;
+      if (result_valid) begin
+        sample_count++;
+        if (result_flags[1] && hold) begin
+          held_count++;
+        end
+        last_sample = clock_count;
+        if (clock_count - last_write <= NEAR) begin
+          write_count[NEAR - int'(clock_count - last_write)]++;
+        end
+      end
+      if (written) begin
+        last_write = clock_count;
+        if (clock_count - last_sample <= NEAR) begin
+          write_count[NEAR + int'(clock_count - last_sample)]++;
+        end
+      end
+    end
+
+    written_before = written;
+    written_value  = acc_wdata[1:0];
+    sample_before  = result_valid;
+    update_before  = result_flags[1];
+    hold_before    = hold;
+    was_checking   = checking;
+  end
+
+  final begin
+    $display("RULE 5.1.8 CONTROL write at the hold sample:   %0d %0d %0d [%0d] %0d %0d %0d (cycles -3 to 3), %0d held of %0d samples",
+             write_count[0], write_count[1], write_count[2], write_count[3], write_count[4], write_count[5],
+             write_count[6], held_count, sample_count);
+  end
+
+endmodule
+
+// ============================================================================
 // Ring side of the handshake (5.5.1, 5.5.2, 5.6.2)
 // ============================================================================
 module rx_ring_rules (
@@ -1023,6 +1132,7 @@
   .shadow_value   ({cfg_step, cfg_chirp_freq, cfg_chirp_rate, cfg_shift, cfg_window, cfg_threshold,
                     cfg_kp, cfg_ki}),
   .freeze         (freeze),
+  .hold           (hold),
   .ratio_pending  (ratio_pending),
   .ratio_value    (ratio_value),
   .mem_addr_q     (mem_addr_q),
@@ -1129,6 +1239,20 @@
   .lost_q        (lost_q)
 );
 
+bind rx_top rx_hold_rules u_hold_rules (
+  .clk          (clk),
+  .rst_n        (core_rst_n),
+  .write_now    (u_regs.write_now),
+  .acc_addr     (u_regs.acc_addr),
+  .acc_wdata    (u_regs.acc_wdata),
+  .hold         (u_regs.hold),
+  .freeze       (u_regs.freeze),
+  .result_valid (u_loop.result_valid),
+  .result_flags (u_loop.result_flags),
+  .c8_q         (u_loop.c8_q),
+  .update8_q    (u_loop.update8_q)
+);
+
 bind rx_top rx_last_result_rules u_last_result_rules (
   .clk        (clk),
   .rst_n      (core_rst_n),
--- a/tb/rx_top_runs.txt
+++ b/tb/rx_top_runs.txt
@@ -2,17 +2,19 @@
 # rx_top_runs.txt : runs of the top testbench and what each covers
 # ----------------------------------------------------------------------------
 # Every run compares each result in full, the class in bits 9:7 included, and
-# reads LAST_LOW and LAST_SUM against the last beat offered.
+# reads LAST_LOW and LAST_SUM against the last beat offered. The Doppler runs,
+# noise's class sweep and config read CUR_RATIO after every symbol, and every
+# CONTROL write that sets or clears hold is read back in CONTROL and STATUS.
 # plusargs                                  covers
 +test=workload                              workload: five symbols at one beat per 96 cycles, FIGURE symbol_cycles
-+test=doppler_low +ready_pct=10 +seed=2     R1 at 0.99, R7 random data under Doppler, every decision correct
-+test=doppler_high +ready_pct=50 +seed=3    R1 at 1.01, R7 random data under Doppler, every decision correct, a u_comb read issued in the last two passes of symbol 2 waits for the symbol's end and returns its final word
-+test=pullin                                case 1: true ratio 1.0125 from 1.0 with step 0.005 pulls in, every decision from symbol 4 on is the data plus one constant
++test=doppler_low +ready_pct=10 +seed=2     R1 at 0.99, R7 random data under Doppler, every decision correct, hold set while the loop tracks a drift (symbols 4 and 5), the first held symbol returning the ratio to the integrator, cleared for symbol 6, which acts from the held integrator
++test=doppler_high +ready_pct=50 +seed=3    R1 at 1.01, R7 random data under Doppler, every decision correct, a u_comb read issued in the last two passes of symbol 2 waits for the symbol's end and returns its final word, hold set for symbol 6 and across the fade of symbol 7 (noise alone), cleared for symbol 8, which acts from the held integrator
++test=pullin                                case 1: true ratio 1.0125 from 1.0 with step 0.005 pulls in, every decision from symbol 5 on is the data plus one constant, with hold set during the pull-in (symbols 2 and 3) and cleared for symbol 4
 +test=range_low +ready_pct=70 +seed=11      R1 and R14 at 0.98: widest frame overlap, ratio and hypotheses at the clamp
 +test=range_high +ready_pct=70 +seed=12     R1 and R14 at 1.02: widest gap between frames, ratio and hypotheses at the clamp, then ratio 66591 at step 255 and WINDOW 1, where hypotheses 5 and 6 both clamp and tie in Q, and the tie order keeps the target at 5 and below the jump reach
-+test=noise +ready_pct=30 +seed=5           R7 noise alone leaves the ratio, case 2 neighbouring tone keeps the decision, then after a core reset, with LAST_LOW read at zero, a signal level sweep against noise of 800 rms gives classes 5 (first symbol after the reset), 1 (weak, not detected), 2, 3, 4, 0 (a fade), 6 and 7, and LAST_LOW is read after every result
++test=noise +ready_pct=30 +seed=5           R7 noise alone leaves the ratio, case 2 neighbouring tone keeps the decision, then after a core reset, with LAST_LOW read at zero, a signal level sweep against noise of 800 rms gives classes 5 (first symbol after the reset), 1 (weak, not detected), 2, 3, 4, 0 (a fade), 6 and 7, and LAST_LOW is read after every result, with hold set across the fade (symbols 4 and 5), which leaves every class as it is
 +test=fullscale +ready_pct=20 +seed=6       R5 full-scale tones at M = 8, result queue of four, one lost result, LAST_LOW read while four results wait (class 5) and after the fifth is lost (class 7), then after a core reset a silent symbol (E(4) of 0, class 0) and a tone with sixteen tones of 0.06 its level at 1500 to 16000, across the power stage's clip, classes 7, 6, 4 and 1
-+test=reset_ring +ready_pct=40 +seed=7      R3 ring reset at 90 points of an access while symbols run with an access right after, then 160 ns ring resets with updates at edges 1 to 5 after release (ignored, ignored, refused, refused, done), shifts from edge 1 with edges 1 and 2 lost, a reset from every 8 ns of a write during beats followed by an update at the first accepted edge, and a reset from a random state of every port that changes no register
-+test=reset_core                            R3 and case 5 core reset at 72 points, both resets from random points, update refused in reset, R2 beat after reset, then 160 ns core resets with beats in every cycle taken only from edge 3, updates at ring edges 1 to 3 after release (refused, refused, done) and at edges 1 to 4 of the reset (aborted or refused, then refused), a reset from every 8 ns of a write during beats, both resets from every 8 ns released together, core first and ring first, and resets from a random state of every port, one with a result waiting, after which every register reads its reset value, then a symbol cut by a core reset in each half of one clk cycle among the first A pass's bins, which must leave the same u_comb words written
++test=reset_ring +ready_pct=40 +seed=7      R3 ring reset at 90 points of an access while symbols run with an access right after, then 160 ns ring resets with updates at edges 1 to 5 after release (ignored, ignored, refused, refused, done), shifts from edge 1 with edges 1 and 2 lost, a reset from every 8 ns of a write during beats followed by an update at the first accepted edge, and a reset from a random state of every port that changes no register, hold among them, and hold set before the sweep is still set after it
++test=reset_core                            R3 and case 5 core reset at 72 points, both resets from random points, update refused in reset, R2 beat after reset, then 160 ns core resets with beats in every cycle taken only from edge 3, updates at ring edges 1 to 3 after release (refused, refused, done) and at edges 1 to 4 of the reset (aborted or refused, then refused), a reset from every 8 ns of a write during beats, both resets from every 8 ns released together, core first and ring first, and resets from a random state of every port, one with a result waiting and hold set, after which every register reads its reset value, the first sweep reset clearing hold, STATUS and CONTROL read at ring edges 1 to 3 after a core reset that cuts beats with hold set (refused, refused, zero) and hold written at edge 3, then a symbol cut by a core reset in each half of one clk cycle among the first A pass's bins, which must leave the same u_comb words written
 +test=overrun +ready_pct=5 +seed=9          R2 beats at the first edges after reset, input faster than 96 cycles, drops and overruns counted
-+test=config +ready_pct=50 +seed=10         R6 every setting written mid-symbol, case 6 freeze and release with the older held frame in buffer 0 and then in buffer 1, R15 memory read-back, then rule 5.1.3: after a core reset a RATIO write at offsets 4 to 0 clk edges from the frame's last beat, across the start decision, and every symbol that applies a new ratio is marked first, and LAST_LOW after each of those symbols is the beat taken
++test=config +ready_pct=50 +seed=10         R6 every setting written mid-symbol, case 6 freeze and release with the older held frame in buffer 0 and then in buffer 1, R15 memory read-back, then rule 5.1.3: after a core reset a RATIO write at offsets 4 to 0 clk edges from the frame's last beat, across the start decision, and every symbol that applies a new ratio is marked first, and LAST_LOW after each of those symbols is the beat taken; hold set before the new settings, so the RATIO write loads ratio and integrator under hold, hold with the first freeze (STATUS 0x3C) and kept through its release, cleared by the second freeze; rule 5.1.8: after a core reset a tone tracked with a drift of +1 at LOOP_KP 16, and a CONTROL write that toggles hold at clk cycles -2 to 2 of the loop's hold sample, acting on its own loop before the sample cycle and not from it
--- a/tb/rx_top_tb.sv
+++ b/tb/rx_top_tb.sv
@@ -109,6 +109,7 @@
   int      ready_mode          = READY_RANDOM;
   longint  frame_end_cycle [RESULT_WORDS];
   longint  result_rise_cycle   = 0;
+  realtime result_rise_ns      = 0.0;
   longint  symbol_cycles_max   = 0;
   int      symbol_cycles_count = 0;
   int      class_count [8]     = '{default: 0};
@@ -312,6 +313,7 @@
 
       if (res_valid === 1'b1 && !held_valid) begin
         result_rise_cycle = cycle;
+        result_rise_ns    = $realtime;
       end
 
       // transfer at the coming rising edge
@@ -685,8 +687,11 @@
   localparam logic [7:0] ADDRESS_THRESHOLD = 8'h07;
   localparam logic [7:0] ADDRESS_RATIO     = 8'h0A;
   localparam logic [7:0] ADDRESS_OVERRUNS  = 8'h16;
+  localparam logic [7:0] ADDRESS_STATUS    = 8'h10;
+  localparam logic [7:0] ADDRESS_CUR_RATIO = 8'h11;
   localparam logic [7:0] ADDRESS_MEM_ADDR  = 8'h20;
-  localparam logic [31:0] ID_VALUE         = 32'h52580001;
+  localparam logic [31:0] HOLD_BIT         = 32'h2;
+  localparam logic [31:0] ID_VALUE         = 32'h52580002;
 
   localparam int LISTED_SIZE = 20;
   localparam int MAP_SIZE    = 27;
@@ -711,7 +716,7 @@
 
   function automatic logic [31:0] register_written(input logic [7:0] address, input logic [31:0] data);
     case (address)
-      8'h01:   return data & 32'h1;
+      8'h01:   return data & 32'h3;
       8'h02:   return data & 32'h1FF;
       8'h03:   return data & 32'hFFFFFF;
       8'h04:   return data & 32'h3FFFF;
@@ -1033,9 +1038,54 @@
     host_access(1'b0, ADDRESS_THRESHOLD, 0, status, rdata, name);
     check_report("read after the write at edge 3", status, rdata, name, status_set(RING_STATUS_DONE),
                  1'b0, ADDRESS_THRESHOLD, value, 32'hFFFFFFFF);
+
+    // STATUS and CONTROL at the first edges after a core reset that cuts a
+    // flood of beats with hold set, then hold set again at edge 3
+    hold_reset_access(1, 1'b0, ADDRESS_STATUS, 0, 0);
+    hold_reset_access(2, 1'b0, ADDRESS_CONTROL, 0, 0);
+    hold_reset_access(3, 1'b0, ADDRESS_STATUS, 0, 0);
+    hold_reset_access(3, 1'b0, ADDRESS_CONTROL, 0, 0);
+    hold_reset_access(3, 1'b1, ADDRESS_CONTROL, HOLD_BIT, HOLD_BIT);
+    host_access(1'b0, ADDRESS_STATUS, 0, status, rdata, name);
+    check_report("STATUS after hold set at edge 3", status, rdata, name, status_set(RING_STATUS_DONE),
+                 1'b0, ADDRESS_STATUS, 32'h20, 32'hFFFFFFFF);
+    host_access(1'b1, ADDRESS_CONTROL, 0, status, rdata, name);
     results_quiet = 1'b0;
   endtask
 
+  // One access updated at the given ring_clk edge after a core reset, with
+  // hold set before the reset. Edges 1 and 2 are refused.
+  task automatic hold_reset_access(input int edge_index, input logic write, input logic [7:0] address,
+                                   input logic [31:0] wdata, input logic [31:0] expected);
+    logic [RING_WORD_BITS-1:0] answer;
+    logic [RING_WORD_BITS-1:0] shifted_out;
+    int                        status;
+    logic [31:0]               rdata;
+    logic [8:0]                name;
+    string                     what;
+
+    what = $sformatf("%s of %h at edge %0d after a core reset with hold set", write ? "write" : "read",
+                     address, edge_index);
+    host_access(1'b1, ADDRESS_CONTROL, HOLD_BIT, status, rdata, name);
+    check_report("hold set before a core reset", status, rdata, name, status_set(RING_STATUS_DONE), 1'b1,
+                 ADDRESS_CONTROL, HOLD_BIT, 32'hFFFFFFFF);
+    host_shift(ring_pack(write, address, wdata), shifted_out);
+    traffic_mode = TRAFFIC_FLOOD;
+    reset_at_ring_edge(2'b01, 1'b0);
+    repeat (edge_index - 1) @(negedge ring_clk);
+    ring_update(2'b00, 0, 0, 0);
+    if (edge_index <= 2) begin
+      host_shift(ring_blank_word(), answer);
+      check_report(what, ring_status(answer), ring_rdata(answer), ring_name(answer),
+                   status_set(RING_STATUS_REFUSED), write, address, wdata, 32'hFFFFFFFF);
+    end else begin
+      host_poll(RING_SETTLE_CYCLES, status, rdata, name);
+      check_report(what, status, rdata, name, status_set(RING_STATUS_DONE), write, address, expected,
+                   32'hFFFFFFFF);
+    end
+    progress();
+  endtask
+
   // Core resets of the minimum length from every 8 ns of a write access. The
   // access is aborted if the reset can reach the ring side before the
   // decision (at least nine ring_clk edges after the update), and done if
@@ -1128,7 +1178,7 @@
     end while (!register_writable(address));
     value = $urandom;
     if (address == ADDRESS_CONTROL) begin
-      value = ($urandom_range(3, 0) == 0);
+      value = {$urandom_range(1, 0), $urandom_range(3, 0) == 0};
     end else if (address == ADDRESS_RATIO) begin
       value = $urandom_range(67000, 64000);
     end
@@ -1236,11 +1286,11 @@
     end
 
     // With max_ready_pct at 0 the round goes on until a result waits on the
-    // port, so that the reset meets a full queue. The freeze bit is cleared
-    // first, because a random write may have set it.
+    // port, so that the reset meets a full queue with hold set. The freeze
+    // bit is cleared first, because a random write may have set it.
     if (max_ready_pct == 0) begin
-      host_access(1'b1, ADDRESS_CONTROL, 0, status, rdata, name);
-      register_value[ADDRESS_CONTROL] = 0;
+      host_access(1'b1, ADDRESS_CONTROL, HOLD_BIT, status, rdata, name);
+      register_value[ADDRESS_CONTROL] = HOLD_BIT;
       round_end = cycle + RESULT_WAIT_LIMIT;
       while (res_valid !== 1'b1 && cycle < round_end) begin
         random_read();
@@ -1305,11 +1355,11 @@
   // for the next symbol would mark that symbol first for another reason.
   localparam int         DECISION_FIRST_OFFSET = 4;
   localparam int         DECISION_OFFSETS      = 5;
-  localparam logic [7:0] ADDRESS_STATUS        = 8'h10;
-  localparam logic [7:0] ADDRESS_CUR_RATIO     = 8'h11;
   localparam logic [7:0] ADDRESS_LAST_LOW      = 8'h12;
 
   bit     feeder_on       = 1'b0;
+  bit     feeder_tone     = 1'b0;
+  realtime held_beat_ns   = 0.0;
   int     feeder_beats    = 0;
   int     feeder_wait     = 0;
   int     feeder_hold_at  = -1;
@@ -1339,6 +1389,12 @@
                                || (feeder_armed && rises_since_arm == feeder_target - 1))) begin
         smp_valid    = 1'b1;
         smp_data     = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
+        if (feeder_tone) begin
+          smp_data = tone_beat(feeder_beats);
+        end
+        if (feeder_armed) begin
+          held_beat_ns = $realtime + rise_period_ns / 2.0;
+        end
         if (debug && feeder_armed) begin
           $display("held beat %0d at the rising edge of %0.3f ns", feeder_beats, $realtime + rise_period_ns / 2.0);
         end
@@ -1456,6 +1512,187 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // CONTROL write at the loop's hold sample
+  // --------------------------------------------------------------------------
+  // After a core reset the feeder sends a tone at bin 129 on every
+  // hydrophone, which each symbol decides with a drift of +1 and tracks. With
+  // LOOP_KP at 16 and the integrator at 65536 << 4, a loop that acts leaves
+  // CUR_RATIO at 65537 and a held one at 65536, so frames stay 512 beats
+  // long. The first symbol measures the time from the frame's last beat to
+  // the rise of res_valid. Each later symbol toggles hold with a write
+  // updated a given number of clk cycles from that rise, which is placed by
+  // holding back the frame's last beat by up to two ring_clk periods. At a
+  // clk period of 8 ns, offsets -2 to 2 put the write's take at cycles -2 to
+  // 2 of the loop's hold sample, as the count of rule 5.1.8 shows. The bench
+  // itself requires only that the writes act on their own loop up to some
+  // offset and not from it on.
+  localparam int          SAMPLE_OFFSETS  = 5;
+  localparam int          SAMPLE_FIRST    = -2;
+  localparam int          SAMPLE_BASE     = -4;
+  localparam int          SAMPLE_LEADS    = 10;
+  localparam logic [7:0]  ADDRESS_LOOP_KP = 8'h08;
+  localparam logic [31:0] SAMPLE_KP       = 32'd16;
+  localparam logic [31:0] RATIO_ACTED     = 32'd65537;
+  localparam logic [31:0] RATIO_HELD      = 32'd65536;
+  localparam int          TONE_BIN        = 129;
+  localparam real         TONE_AMPLITUDE  = 8000.0;
+  localparam real         PI              = 3.14159265358979;
+
+  function automatic logic [255:0] tone_beat(input int index);
+    real         angle;
+    logic [15:0] in_phase;
+    logic [15:0] quadrature;
+
+    angle      = 2.0 * PI * real'((TONE_BIN * index) % 512) / 512.0;
+    in_phase   = 16'($rtoi(TONE_AMPLITUDE * $cos(angle)));
+    quadrature = 16'($rtoi(TONE_AMPLITUDE * $sin(angle)));
+    return {8{in_phase, quadrature}};
+  endfunction
+
+  // Ring update edge for a held beat taken at rising clk edge lead + 2 after
+  // the last one, or 0.0 if no ring_clk edge lies within half a cycle of the
+  // target.
+  function automatic realtime sample_update_ns(input int lead, input realtime delay_ns, input int offset);
+    realtime beat_ns;
+    realtime target_ns;
+    realtime edge_ns;
+    realtime first_edge_ns;
+
+    beat_ns       = last_rise_ns + real'(lead + 2) * rise_period_ns;
+    target_ns     = beat_ns + delay_ns + real'(SAMPLE_BASE + offset) * rise_period_ns;
+    first_edge_ns = RING_OFFSET_NS + RING_PERIOD_NS / 2.0;
+    edge_ns       = first_edge_ns + RING_PERIOD_NS * $floor((target_ns - first_edge_ns) / RING_PERIOD_NS + 0.5);
+    if (edge_ns - target_ns >= rise_period_ns / 2.0 || target_ns - edge_ns > rise_period_ns / 2.0) begin
+      return 0.0;
+    end
+    return edge_ns;
+  endfunction
+
+  task automatic hold_sample_sweep();
+    int          status;
+    logic [31:0] rdata;
+    logic [8:0]  name;
+    logic [31:0] ratio;
+    logic [31:0] written;
+    logic [RING_WORD_BITS-1:0] shifted_out;
+    realtime     delay_ns;
+    realtime     update_ns;
+    int          lead;
+    int          offset;
+    bit          hold_now;
+    bit          applied;
+    int          applied_count;
+    int          late_count;
+
+    $display("CONTROL write at the hold sample: from cycle %0d", cycle);
+    results_free  = 1'b1;
+    ready_mode    = READY_RANDOM;
+    applied_count = 0;
+    late_count    = 0;
+    hold_now      = 1'b0;
+    pulse_reset(2'b01, RESET_LENGTH_PS);
+    repeat (4) @(negedge clk);
+    free_results = 0;
+    host_access(1'b1, ADDRESS_LOOP_KP, SAMPLE_KP, status, rdata, name);
+    check_report("LOOP_KP for the hold sample", status, rdata, name, status_set(RING_STATUS_DONE), 1'b1,
+                 ADDRESS_LOOP_KP, SAMPLE_KP, 32'hFFFFFFFF);
+    feeder_beats   = 0;
+    feeder_wait    = 0;
+    feeder_hold_at = 511;
+    feeder_tone    = 1'b1;
+    feeder_on      = 1'b1;
+
+    // first symbol: delay from the frame's last beat to res_valid
+    while (!(feeder_beats == feeder_hold_at && feeder_wait == 0)) begin
+      @(negedge ring_clk);
+    end
+    rises_since_arm = 0;
+    feeder_target   = 2;
+    feeder_armed    = 1'b1;
+    wait (free_results >= 1);
+    delay_ns = result_rise_ns - held_beat_ns;
+    $display("hold sample: res_valid rises %0.3f ns after the frame's last beat", delay_ns);
+
+    for (int symbol = 1; symbol <= SAMPLE_OFFSETS; symbol++) begin
+      offset         = SAMPLE_FIRST + symbol - 1;
+      written        = hold_now ? 32'd0 : HOLD_BIT;
+      feeder_hold_at = 512 * (symbol + 1) - 1;
+      while (!(feeder_beats == feeder_hold_at && feeder_wait == 0)) begin
+        @(negedge ring_clk);
+      end
+
+      // the beat that places the update edge
+      lead      = 0;
+      update_ns = sample_update_ns(lead, delay_ns, offset);
+      while (update_ns == 0.0 && lead < SAMPLE_LEADS) begin
+        lead++;
+        update_ns = sample_update_ns(lead, delay_ns, offset);
+      end
+      if (update_ns == 0.0) begin
+        fail($sformatf("hold sample: no ring_clk edge at offset %0d", offset));
+        break;
+      end
+      rises_since_arm = 0;
+      feeder_target   = lead + 2;
+      feeder_armed    = 1'b1;
+
+      // the write, updated at that edge
+      host_shift(ring_pack(1'b1, ADDRESS_CONTROL, written), shifted_out);
+      while ($realtime + RING_PERIOD_NS < update_ns) begin
+        @(negedge ring_clk);
+      end
+      ring_upd = 1'b1;
+      @(posedge ring_clk);
+      if ($realtime - update_ns > 0.01 || update_ns - $realtime > 0.01) begin
+        fail($sformatf("hold sample: update at %0.3f ns, planned at %0.3f ns", $realtime, update_ns));
+      end
+      @(negedge ring_clk);
+      ring_upd = 1'b0;
+      host_poll(RING_SETTLE_CYCLES, status, rdata, name);
+      check_report($sformatf("hold write at offset %0d", offset), status, rdata, name,
+                   status_set(RING_STATUS_DONE), 1'b1, ADDRESS_CONTROL, written, 32'hFFFFFFFF);
+
+      // the symbol's beat and ratio, then hold as it now reads
+      wait (free_results >= symbol + 1);
+      host_access(1'b0, ADDRESS_CUR_RATIO, 0, status, ratio, name);
+      if (free_last[2:0] !== 3'b011 || free_last[12:10] !== 3'd1) begin
+        fail($sformatf("hold sample: result %h at offset %0d does not track a drift of +1", free_last, offset));
+      end
+      if (ratio !== RATIO_ACTED && ratio !== RATIO_HELD) begin
+        fail($sformatf("hold sample: CUR_RATIO %0d at offset %0d", ratio, offset));
+      end
+      applied = ((ratio === RATIO_HELD) == written[1]);
+      $display("hold sample: write of hold %0d at offset %0d, CUR_RATIO %0d, %0s", written[1], offset, ratio,
+               applied ? "acted on its symbol's loop" : "left its symbol's loop as before");
+      if (applied) begin
+        applied_count++;
+        if (late_count > 0) begin
+          fail($sformatf("hold sample: the write at offset %0d acts after a write at an earlier offset missed",
+                         offset));
+        end
+      end else begin
+        late_count++;
+      end
+      hold_now = written[1];
+      host_access(1'b0, ADDRESS_CONTROL, 0, status, rdata, name);
+      check_report("CONTROL after a hold write", status, rdata, name, status_set(RING_STATUS_DONE), 1'b0,
+                   ADDRESS_CONTROL, written, 32'hFFFFFFFF);
+      host_access(1'b0, ADDRESS_STATUS, 0, status, rdata, name);
+      check_report("STATUS after a hold write", status, rdata, name, status_set(RING_STATUS_DONE), 1'b0,
+                   ADDRESS_STATUS, {26'd0, written[1], 5'd0}, 32'h24);
+    end
+
+    if (applied_count == 0 || late_count == 0) begin
+      fail($sformatf("the hold writes do not straddle the loop's sample (%0d act, %0d miss)", applied_count,
+                     late_count));
+    end
+    feeder_on   = 1'b0;
+    feeder_tone = 1'b0;
+    @(negedge clk);
+    smp_valid = 1'b0;
+  endtask
+
+  // --------------------------------------------------------------------------
   // Combined-energy memory at a core reset
   // --------------------------------------------------------------------------
   // The same symbol is cut twice by a core reset in one clk cycle, once in
@@ -1689,6 +1926,7 @@
     run_reset_phases();
     if (test_name == "config") begin
       ratio_decision_sweep();
+      hold_sample_sweep();
     end
 
     if (results_seen != results_expected) begin
