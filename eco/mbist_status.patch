--- rtl/mfr_mbist.sv
+++ rtl/mfr_mbist.sv
@@ -128,17 +128,18 @@
       func_en <= 1'b1;
       bist_on <= 1'b0;
       done <= 1'b0;
-      pass <= '0;
       bus_clear <= 1'b0;
     end else begin
       bus_clear <= 1'b0;
+      // done rises one edge after the pass bits are loaded, from the
+      // registered state, and falls with FINISHED's exit as before
+      done <= state == FINISHED && request_sync;
       case (state)
         IDLE: begin
           if (run_request) begin
             state <= ENTER;
             step <= '0;
             hold <= 1'b1;
-            pass <= '0;
             bus_clear <= 1'b1;
           end
         end
@@ -173,8 +174,6 @@
             step <= '0;
           end else if (step == CHECK_LATENCY) begin
             state <= FINISHED;
-            done <= 1'b1;
-            pass <= ~bist_fail;
           end
         end
 
@@ -182,7 +181,6 @@
           if (!request_sync) begin
             state <= LEAVE;
             step <= '0;
-            done <= 1'b0;
           end
         end
 
@@ -205,6 +203,21 @@
     end
   end
 
+  // pass register
+  // It has no reset, so that a core reset never clears a finished run's bits
+  // before the TAP copies them. Its data inputs are constant in FINISHED and
+  // through a reset from FINISHED: the load decodes DRAIN, which a reset from
+  // FINISHED never passes, and the clear is the registered bus_clear, which is
+  // 0 in FINISHED and resets to 0. Its value is unknown after power-up until
+  // the first run clears it, one edge into ENTER.
+  always_ff @(posedge controller_clk) begin
+    if (state == DRAIN && request_sync && step == CHECK_LATENCY) begin
+      pass <= ~bist_fail;
+    end else if (bus_clear) begin
+      pass <= '0;
+    end
+  end
+
   // March C- address generator
   always_ff @(posedge controller_clk or negedge rst_n) begin
     if (!rst_n) begin
