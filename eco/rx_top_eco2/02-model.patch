--- a/model/top.py
+++ b/model/top.py
@@ -26,7 +26,8 @@
                                      # peak, energy) of hypothesis h
 
 Settings are the attributes step, kp, ki (signed), threshold and window; set
-them before the symbol that uses them.
+them before the symbol that uses them. The attribute hold (``CONTROL`` bit 1)
+is not shadowed: the symbol whose loop runs while it is set updates nothing.
 
 A symbol after construction or after ``top.restart(ratio)`` (an applied
 ratio write) does not update the loop. ``framing_arithmetic(ratio, frames)``
@@ -268,6 +269,7 @@
         self.ratio = ratio
         self.integrator = ratio << 4
         self.first = True
+        self.hold = False
         self.last_drift = 0
         self.comb = [0] * BINS
         self.prof = [0] * BINS
@@ -354,7 +356,7 @@
 
         offset = distance * step if jump else 0
         update = jump or track
-        if update:
+        if update and not self.hold:
             self.filter(offset + early, drift if track else 0)
         else:
             self.ratio = self.integrator >> 4
