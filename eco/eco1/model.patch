--- a/model/engine.py
+++ b/model/engine.py
@@ -40,7 +40,7 @@
 # DISTANCE AND PACKING
 
 def distance(phase, scale):
-    return ((phase & 0xFFFF) * (scale & 0xFFFF)) >> 16
+    return ((phase & 0xFFFF) * (scale & 0xFFFF) + 0x8000) >> 16
 
 
 def pack(phase, amplitude, scale, first_in_frame, first_in_row, frequency):
