--- a/model/top.py
+++ b/model/top.py
@@ -107,8 +107,7 @@
         if frame.dropped:
             return
         other = 1 - frame.buffer
-        if self.state[other] != FULL:
-            self.older = frame.buffer
+        self.older = other if self.state[other] == FULL else frame.buffer
         self.state[frame.buffer] = FULL
 
     def beat(self, gap=1000):
