# ----------------------------------------------------------------------------
# 02-model.patch : reliability class in the reference model
# ----------------------------------------------------------------------------

diff --git a/model/top.py b/model/top.py
index 018c369..d83ff6a 100644
--- a/model/top.py
+++ b/model/top.py
@@ -210,9 +210,16 @@ class Result:
 Best = namedtuple("Best", "sum window peak energy")
 
 
-def result_beat(window_sum, peak_bin, hypothesis, decision, drift, flags):
+def result_beat(window_sum, peak_bin, hypothesis, decision, drift, flags,
+                reliability=0):
     return ((window_sum << 32) | (peak_bin << 23) | (hypothesis << 20) |
-            (decision << 13) | ((drift & 7) << 10) | flags)
+            (decision << 13) | ((drift & 7) << 10) | (reliability << 7) |
+            flags)
+
+
+def reliability_class(share):
+    """Class of bits 9:7, min(Q(4) >> 7, 7)."""
+    return min(share >> 7, 7)
 
 
 def windows(total, size):
@@ -358,10 +365,12 @@ class TopModel:
                  int(window_sum == MAX32) << 3 | int(dropped) << 4 |
                  int(overrun) << 5 | int(lost) << 6)
         self.first = False
+        reliability = reliability_class(share[COMMON])
         beat = result_beat(window_sum, peak_bin, hypothesis, decision, drift,
-                           flags)
+                           flags, reliability)
         return Result(beat=beat, ratio=self.ratio, window_sum=window_sum,
                       hypothesis=hypothesis, peak_bin=peak_bin,
                       decision=decision, drift=drift, update=update,
+                      reliability=reliability, share=share[COMMON],
                       offset=offset + early, jump=jump, target=target,
                       integrator=self.integrator)
