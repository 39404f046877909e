--- a/model/scd_model_pkg.sv
+++ b/model/scd_model_pkg.sv
@@ -262,7 +262,8 @@
 
       // Drop the block in progress on an early or long frame
       if (beat_count != BINS) begin
-        dropped = dropped + 1;
+        if (dropped != 16'hFFFF)
+          dropped = dropped + 1;
         frame_count = 0;
         beat_count = 0;
         return;
