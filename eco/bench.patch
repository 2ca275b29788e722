--- a/tb/tb_passaic_mfr.sv
+++ b/tb/tb_passaic_mfr.sv
@@ -743,7 +743,6 @@
   // no transfer is accepted in reset, nor at the first edge after its release
   bit tready_forbidden = 1'b0;
   longint tready_high_cycle = -1;
-  bit request_model = 1'b0;
 
   initial begin : input_rules
     static logic reset_before = 1'b1;
@@ -971,7 +970,6 @@
     tms <= 1'b1;
     #5;
     trst_n = 1'b0;
-    request_model = 1'b0;
     #(TRST_LOW_NS);
     trst_n = 1'b1;
   endtask
@@ -997,7 +995,6 @@
     logic [31:0] captured;
     tap_instruction(IR_MBIST_CTRL);
     tap_data(1, {31'b0, value}, captured, pause_at);
-    request_model = value;
     request_time = update_fall_time;
   endtask
 
@@ -1007,9 +1004,8 @@
     status = captured[14:0];
   endtask
 
-  // status reads until done; a done with a faulty macro passing is a false pass, and
-  // after a core reset a finished run may show as failing until the next run ends
-  task automatic wait_mbist_done(input logic [13:0] expected_pass, input bit after_reset = 1'b0);
+  // status reads until done; a done with a faulty macro passing is a false pass
+  task automatic wait_mbist_done(input logic [13:0] expected_pass);
     logic [14:0] status;
     longint start = cycle;
     longint timeout_cycles = 3 * MBIST_GROUPS * MBIST_ACCESSES;
@@ -1019,11 +1015,8 @@
       if (status[0] === 1'b1) begin
         if ((status[14:1] & ~expected_pass) !== '0) fail($sformatf("false MBIST pass: status %b", status));
         if (status[14:1] === expected_pass) return;
-        note($sformatf("MBIST status %b after a core reset", status));
-        if (!after_reset) begin
-          fail($sformatf("MBIST status %b, expected pass %b", status, expected_pass));
-          return;
-        end
+        fail($sformatf("MBIST status %b, expected pass %b", status, expected_pass));
+        return;
       end else if (status !== '0) begin
         fail($sformatf("MBIST status %b before done", status));
       end
@@ -1105,6 +1098,41 @@
     end
   endtask
 
+  function automatic int bist_access_total();
+    int total = 0;
+    for (int macro = 0; macro < MACROS; macro++) total += mfr_fault_pkg::bist_accesses[macro];
+    return total;
+  endfunction
+
+  // no MBIST run since the last core reset: with the stream idle s_axis_tready stays high,
+  // no macro sees a BIST access and ENGINE_STATUS shows no hold
+  localparam int NO_RUN_CYCLES = 100;
+
+  task automatic check_no_run(input string what, input bit read_hold = 1'b1);
+    logic [3:0] engine;
+    int low_cycles = 0;
+    for (int edge_number = 0; edge_number < NO_RUN_CYCLES; edge_number++) begin
+      @(negedge clk);
+      if (s_axis_tready !== 1'b1) low_cycles++;
+    end
+    if (low_cycles != 0) fail($sformatf("s_axis_tready low in %0d of %0d clk cycles %s", low_cycles, NO_RUN_CYCLES, what));
+    if (bist_access_total() != 0) fail($sformatf("%0d BIST accesses %s", bist_access_total(), what));
+    if (read_hold) begin
+      read_engine_status(engine);
+      if (engine[STATUS_HOLD] !== 1'b0) fail($sformatf("ENGINE_STATUS %b %s", engine, what));
+    end
+  endtask
+
+  // a request still high after a core reset is ignored: a second write of 1 starts no run,
+  // a write of 0 and then 1 starts a complete one
+  task automatic mbist_restart(int faulty_macro);
+    mbist_request(1'b1);
+    check_no_run("with the request written as 1 again after rst_n");
+    mbist_request(1'b0);
+    check_no_run("with the request written as 0 after rst_n");
+    mbist_run(faulty_macro);
+  endtask
+
   // the checks start after the first edge of each clock, because a reset that is low
   // from time 0 may act only at that edge
   task automatic power_up();
@@ -1112,7 +1140,6 @@
     trst_n = 1'b0;
     tms = 1'b1;
     traffic.core_reset_model();
-    request_model = 1'b0;
     fork
       begin
         @(posedge clk);
@@ -1470,7 +1497,6 @@
   endtask
 
   task automatic check_ready_after_reset();
-    if (request_model) return;
     for (int edge_number = 1; edge_number <= RESET_READY_CYCLES + 1; edge_number++) begin
       @(negedge clk);
       if (s_axis_tready === 1'b1) return;
@@ -1487,6 +1513,7 @@
     if (upstream_too) upstream_reset();
     traffic.core_reset_model();
     #(CORE_RESET_CYCLES * clk_period_ns);
+    mfr_fault_pkg::clear_bist_counts();
     rst_n = 1'b1;
     check_ready_after_reset();
   endtask
@@ -1503,7 +1530,6 @@
     mfr_fault_pkg::checks_enabled = 1'b1;
     if (upstream_too) upstream_reset();
     traffic.core_reset_model();
-    request_model = 1'b0;
     fork
       begin
         #(CORE_RESET_CYCLES * clk_period_ns);
@@ -2028,7 +2054,8 @@
     wait_mbist_done(pass_without(0));
     mbist_finish();
 
-    // rst_n in each tck cycle of a status read never shows a false pass
+    // rst_n in each tck cycle of a status read never shows a false pass, and the request
+    // left high starts no run again
     set_fault(13, 511, 31, 1'b1);
     mbist_start();
     wait_mbist_hold();
@@ -2046,21 +2073,34 @@
         fail($sformatf("MBIST status %b with rst_n in tck cycle %0d of the read", status, offset));
       end
     end
-    idle(MBIST_GROUPS * MBIST_ACCESSES + 200);
-    wait_mbist_done(pass_without(13));
-    mbist_finish(1'b0);
+    check_no_run("after rst_n with the request high");
+    tap_instruction(IR_MBIST_STATUS);
+    read_mbist_status(status);
+    if (status !== {pass_without(13), 1'b1}) fail($sformatf("MBIST status %b after the resets", status));
+    mbist_restart(13);
 
-    // rst_n in each tck cycle around done
+    // rst_n in each tck cycle around done ends the run. the copy is either clear or done
+    // with no false pass, and it stays so until a new run
     for (int offset = -2; offset <= 4; offset++) begin
       realtime moment;
+      logic [14:0] later;
       set_fault(5, 200, 17, 1'b1);
       mbist_start();
       moment = request_time + done_delay + offset * TCK_PERIOD_NS;
       wait_mbist_hold();
       while ($realtime < moment) @(negedge clk);
       core_reset_now();
-      wait_mbist_done(pass_without(5), 1'b1);
-      mbist_finish(1'b0);
+      tap_instruction(IR_MBIST_STATUS);
+      read_mbist_status(status);
+      note($sformatf("MBIST status %b with rst_n %0d tck cycles from done", status, offset));
+      if (status !== '0 && (status[0] !== 1'b1 || (status[14:1] & ~pass_without(5)) !== '0)) begin
+        fail($sformatf("MBIST status %b with rst_n %0d tck cycles from done", status, offset));
+      end
+      check_no_run($sformatf("after rst_n %0d tck cycles from done", offset));
+      tap_instruction(IR_MBIST_STATUS);
+      read_mbist_status(later);
+      if (later !== status) fail($sformatf("MBIST status %b, then %b with no run", status, later));
+      mbist_restart(5);
     end
     mfr_fault_pkg::clear_fault();
     reload_and_probe();
@@ -2153,7 +2193,6 @@
       tready_high_cycle = -1;
       tms <= 1'b1;
       trst_n = 1'b0;
-      request_model = 1'b0;
       first_edge = cycle;
       fork
         begin
@@ -2195,7 +2234,6 @@
       tready_forbidden = 1'b0;
       tms <= 1'b1;
       trst_n = 1'b0;
-      request_model = 1'b0;
       first_edge = cycle;
       fork
         begin
@@ -2259,14 +2297,16 @@
     if (engine[STATUS_HOLD] !== 1'b0) fail("mbist_hold still set after trst_n");
     reload_and_probe();
 
-    // rst_n during a run: the run starts again while the request stays high
+    // rst_n during a run ends it, and the request left high starts no run again
     mbist_start();
     wait_mbist_hold();
     idle(5000);
     core_reset_now();
-    wait_mbist_hold();
-    wait_mbist_done(ALL_PASS);
-    mbist_finish(1'b0);
+    check_no_run("after rst_n during a run");
+    tap_instruction(IR_MBIST_STATUS);
+    read_mbist_status(status);
+    if (status !== '0) fail($sformatf("MBIST status %b after rst_n during a run", status));
+    mbist_restart(-1);
     reload_and_probe();
   endtask
 
@@ -2307,7 +2347,6 @@
         tck_stop_armed = 1'b0;
       end
     join
-    request_model = value;
   endtask
 
   task automatic test_tap();
@@ -2396,7 +2435,6 @@
     tap_steps(1'b1, 3);
     first_edge = tap_posedge_cycle;
     tready_forbidden = 1'b0;
-    request_model = 1'b0;
     fork
       tap_steps(1'b1, 3);
       check_exit(first_edge, first_edge + 6);
@@ -2562,6 +2600,53 @@
     wait_quiet();
   endtask
 
+  // power-up with trst_n never asserted. the request flop cannot be reached from the ports,
+  // so while rst_n is low the TAP is reset by TMS, MBIST_CTRL is written with the value and
+  // tck is stopped. the core then sees a request that powered up with that value.
+  task automatic test_powerup();
+    int deposit = -1;
+    if (!$value$plusargs("deposit=%d", deposit) || deposit < 0 || deposit > 1) begin
+      fail("powerup needs +deposit=0 or +deposit=1");
+      return;
+    end
+    rst_n = 1'b0;
+    tms = 1'b1;
+    traffic.core_reset_model();
+    @(posedge clk);
+    #1;
+    ports_armed = 1'b1;
+    mfr_fault_pkg::checks_enabled = 1'b1;
+
+    // request set under rst_n, tck stopped in Run-Test/Idle
+    tap_steps(1'b1, 5);
+    tap_armed = 1'b1;
+    tap_idle_from_reset();
+    mbist_request(1'(deposit));
+    tck_stop_state = RTI;
+    tck_stop_armed = 1'b1;
+    @(negedge tck);
+    idle(CORE_RESET_CYCLES);
+    mfr_fault_pkg::clear_bist_counts();
+    rst_n = 1'b1;
+    check_ready_after_reset();
+    check_no_run($sformatf("after power-up with the request at %0d", deposit), 1'b0);
+
+    // workload with the request as it powered up
+    setup_traffic(49'h400_0000_0000);
+    repeat (4) void'(traffic.queue_random_snapshot());
+    wait_quiet();
+    if (bist_access_total() != 0) begin
+      fail($sformatf("%0d BIST accesses with the request at %0d since power-up", bist_access_total(), deposit));
+    end
+
+    // Test-Logic-Reset by TMS and a write of 1 start a run, whose status is read only after it
+    tck_stop_armed = 1'b0;
+    tap_steps(1'b1, 5);
+    tap_idle_from_reset();
+    mbist_run(-1);
+    reload_and_probe();
+  endtask
+
   // run selection
   function automatic longint run_budget();
     case (test_name)
@@ -2575,6 +2660,7 @@
       "tap": return 10 * SNAPSHOT_CYCLES + 3 * MBIST_GROUPS * MBIST_ACCESSES + 60000;
       "cases": return 35 * SNAPSHOT_CYCLES + 60000;
       "table": return 20 * SNAPSHOT_CYCLES + 3 * MBIST_GROUPS * MBIST_ACCESSES + 100000;
+      "powerup": return 15 * SNAPSHOT_CYCLES + 2 * MBIST_GROUPS * MBIST_ACCESSES + 40000;
       default: return 0;
     endcase
   endfunction
@@ -2609,6 +2695,7 @@
       "tap": test_tap();
       "cases": test_cases();
       "table": test_table();
+      "powerup": test_powerup();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
   endtask
