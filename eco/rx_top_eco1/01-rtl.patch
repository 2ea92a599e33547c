# ----------------------------------------------------------------------------
# 01-rtl.patch : reliability class into the result beat and LAST_LOW
# ----------------------------------------------------------------------------

diff --git a/rtl/rx_doppler_loop.sv b/rtl/rx_doppler_loop.sv
index 7768d46..6824df3 100644
--- a/rtl/rx_doppler_loop.sv
+++ b/rtl/rx_doppler_loop.sv
@@ -33,7 +33,8 @@ module rx_doppler_loop (
   output logic [2:0]  result_hypothesis,
   output logic [6:0]  result_decision,
   output logic [2:0]  result_drift,
-  output logic [3:0]  result_flags
+  output logic [3:0]  result_flags,
+  output logic [2:0]  result_class
 );
 
   localparam logic [17:0] RATIO_MIN = 18'd64226;
@@ -511,6 +512,9 @@ module rx_doppler_loop (
 
   assign result_valid = c7_q;
 
+  // Q(4) stays in share_common_q until the next symbol's pass 4.
+  assign result_class = share_common_q[10] ? 3'd7 : share_common_q[9:7];
+
   // ==========================================================================
   // Filter sums (cycle 8)
   // ==========================================================================
diff --git a/rtl/rx_result.sv b/rtl/rx_result.sv
index 453a1c9..9747c76 100644
--- a/rtl/rx_result.sv
+++ b/rtl/rx_result.sv
@@ -13,6 +13,7 @@ module rx_result (
   input  logic [6:0]  decision,
   input  logic [2:0]  drift,
   input  logic [3:0]  loop_flags,
+  input  logic [2:0]  reliability,
   input  logic        dropped_event,
   input  logic        overrun_event,
 
@@ -45,7 +46,7 @@ module rx_result (
 
   logic [63:0] beat;
 
-  assign beat = {window_sum, peak_bin, hypothesis, decision, drift, 3'd0,
+  assign beat = {window_sum, peak_bin, hypothesis, decision, drift, reliability,
                  lost_q, overrun_q, dropped_q, loop_flags};
 
   // ==========================================================================
diff --git a/rtl/rx_top.sv b/rtl/rx_top.sv
index 5446517..38eeaa0 100644
--- a/rtl/rx_top.sv
+++ b/rtl/rx_top.sv
@@ -123,6 +123,7 @@ module rx_top (
   logic [6:0]  result_decision;
   logic [2:0]  result_drift;
   logic [3:0]  result_flags;
+  logic [2:0]  result_class;
   logic        dropped_event;
   logic        overrun_event;
   logic        lost_event;
@@ -162,7 +163,7 @@ module rx_top (
     .result_valid       (result_valid),
     .result_sum         (result_sum),
     .result_low         ({result_bin, result_hypothesis, result_decision, result_drift,
-                          6'd0, result_flags}),
+                          result_class, 3'd0, result_flags}),
     .dropped_event      (dropped_event),
     .overrun_event      (overrun_event),
     .lost_event         (lost_event),
@@ -550,7 +551,8 @@ module rx_top (
     .result_hypothesis (result_hypothesis),
     .result_decision   (result_decision),
     .result_drift      (result_drift),
-    .result_flags      (result_flags)
+    .result_flags      (result_flags),
+    .result_class      (result_class)
   );
 
   // ==========================================================================
@@ -567,6 +569,7 @@ module rx_top (
     .decision      (result_decision),
     .drift         (result_drift),
     .loop_flags    (result_flags),
+    .reliability   (result_class),
     .dropped_event (dropped_event),
     .overrun_event (overrun_event),
     .res_valid     (res_valid),
