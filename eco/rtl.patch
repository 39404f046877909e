--- a/rtl/scd_ingest.sv
+++ b/rtl/scd_ingest.sv
@@ -106,7 +106,8 @@
     end else if (accept && block_beat) begin
       if (bad_frame) begin
         in_block <= 1'b0;
-        dropped <= dropped + 16'd1;
+        if (dropped != 16'hFFFF)
+          dropped <= dropped + 16'd1;
       end else if (good_end && (block_frame == 3'd7)) begin
         in_block <= 1'b0;
         write_slot <= !write_slot;
