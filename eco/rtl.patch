--- a/rtl/mfr_mbist.sv
+++ b/rtl/mfr_mbist.sv
@@ -37,6 +37,8 @@
   mbist_state_t state;
   logic [2:0] step;
   logic request_sync;
+  logic sync_filled;
+  logic armed;
 
   // March C- position
   logic [1:0] group;
@@ -73,6 +75,22 @@
     .q(request_sync)
   );
 
+  // request seen low since reset
+  // the synchronizer resets to 0, so its output is taken only from the third
+  // edge after the release, when it holds a request sampled after the reset.
+  // a request that is high at the release is then ignored until it falls
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sync_filled <= 1'b0;
+      armed <= 1'b0;
+    end else begin
+      sync_filled <= out_of_reset;
+      if (sync_filled && !request_sync) begin
+        armed <= 1'b1;
+      end
+    end
+  end
+
   // element decode
   // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
   assign descending = element == 3'd3 || element == 3'd4;
@@ -98,7 +116,7 @@
       bus_clear <= 1'b0;
       case (state)
         IDLE: begin
-          if (request_sync) begin
+          if (request_sync && armed) begin
             state <= ENTER;
             step <= '0;
             hold <= 1'b1;
