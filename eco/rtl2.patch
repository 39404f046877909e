diff --git a/rtl/scd_ahb_slave.sv b/rtl/scd_ahb_slave.sv
index 1cf0ce0..bb032cf 100644
--- a/rtl/scd_ahb_slave.sv
+++ b/rtl/scd_ahb_slave.sv
@@ -110,6 +110,8 @@ module scd_ahb_slave #(
   logic [10:0] request_arg;
   logic [10:0] request_arg_next;
   logic        fabric_alive;
+  logic        fabric_echo;
+  logic        realigned;
 
   logic        pending_start;
   logic        length_valid;
@@ -140,6 +142,7 @@ module scd_ahb_slave #(
   logic        response_error;
   logic        core_ready;
   logic [1:0]  done_count;
+  logic        fabric_alive_sync;
 
   // Core reset as seen by the fabric
   // The flag is set asynchronously by rst_n and cleared only after its synchronized copy has been
@@ -200,7 +203,22 @@ module scd_ahb_slave #(
     done_sync_last <= done_sync;
   end
 
-  assign channel_idle = ~request & ~ack_sync;
+  // Echo the core's copy of the fabric-alive level
+  // fabric_alive falls with hresetn and rises only once the core's copy reads low here, so the core
+  // sees every fabric reset, however short and at any ratio of the clocks. The handshake counts as
+  // realigned once the copy reads high again. The core holds its acknowledge low from the first
+  // cycle in which it sees the reset, at least one clk cycle before its copy can rise again, so the
+  // acknowledge reads low here no later than the echo reads high, and an acknowledge from before the
+  // reset never completes a later request. Like the synchronizers above, this one takes no reset.
+  scd_sync u_sync_fabric_echo (
+    .clk   (hclk),
+    .rst_n (1'b1),
+    .d     (fabric_alive_sync),
+    .q     (fabric_echo)
+  );
+
+  assign realigned = fabric_alive & fabric_echo;
+  assign channel_idle = ~request & ~ack_sync & realigned;
 
   // Step the Gray count by one
   function automatic logic [1:0] gray_next(input logic [1:0] value);
@@ -431,11 +449,11 @@ module scd_ahb_slave #(
     end
   end
 
-  // Mark the fabric as out of reset for the core
+  // Mark the fabric as out of reset for the core, once the core has seen the reset
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       fabric_alive <= 1'b0;
-    end else begin
+    end else if (!fabric_echo) begin
       fabric_alive <= 1'b1;
     end
   end
@@ -443,7 +461,6 @@ module scd_ahb_slave #(
   // Core domain signals
   core_state_t core_state;
   logic        request_sync;
-  logic        fabric_alive_sync;
   request_t    core_kind;
   logic [10:0] core_arg;
   logic [1:0]  check_count;
@@ -600,6 +617,15 @@ module scd_ahb_slave #(
           end
         end
       endcase
+
+      // Drop the request served at a fabric reset
+      // The request line may show the reset one cycle after fabric_reset does. From the first cycle
+      // of fabric_reset the acknowledge stays low, and the fabric sees it low before it sees the
+      // echo of fabric_reset end.
+      if (fabric_reset) begin
+        ack <= 1'b0;
+        core_state <= CORE_IDLE;
+      end
     end
   end
 
