--- a/tests/gate_mbist/gate_mbist_tb.sv
+++ b/tests/gate_mbist/gate_mbist_tb.sv
@@ -69,9 +69,11 @@
 
   always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
 
+  bit tck_stopped = 1'b0;
+
   initial begin
     #(TCK_PHASE_NS);
-    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
+    forever #(TCK_PERIOD_NS / 2.0) tck = tck_stopped ? 1'b0 : ~tck;
   end
 
   int errors = 0;
@@ -261,12 +263,96 @@
     endcase
   endfunction
 
+  // power-up with trst_n never asserted and tck stopped
+`ifdef NETLIST
+  wire request_now = dut.\u_tap.mbist_request ;
+  wire hold_now = dut.\u_mbist.hold ;
+
+  // a flip-flop's storage is loaded through its cell's own clock and data nets, so the
+  // value stays after the release
+  `define DEPOSIT(cell, value) \
+    force cell .delayed_D = value; \
+    force cell .delayed_CLK = 1'b0; \
+    #1 force cell .delayed_CLK = 1'b1; \
+    #1 release cell .delayed_D; \
+    release cell .delayed_CLK;
+
+  // the gates keep an unknown TAP controller unknown under TMS, so on a netlist it starts
+  // in Shift-IR, five TMS edges from Test-Logic-Reset on a path without Update-DR
+  localparam logic [3:0] SHIFT_IR_CODE = 4'hB;
+`else
+  wire request_now = dut.u_tap.mbist_request;
+  wire hold_now = dut.u_mbist.hold;
+`endif
+
+  task automatic deposit_request(input logic value);
+`ifdef NETLIST
+    `DEPOSIT(dut.\u_tap.mbist_request$_DFFE_NN0P_ , value)
+    `DEPOSIT(dut.\u_tap.u_fsm.state[0]$_DFF_PN0_ , SHIFT_IR_CODE[0])
+    `DEPOSIT(dut.\u_tap.u_fsm.state[1]$_DFF_PN0_ , SHIFT_IR_CODE[1])
+    `DEPOSIT(dut.\u_tap.u_fsm.state[2]$_DFF_PN0_ , SHIFT_IR_CODE[2])
+    `DEPOSIT(dut.\u_tap.u_fsm.state[3]$_DFF_PN0_ , SHIFT_IR_CODE[3])
+`else
+    force dut.u_tap.mbist_request = value;
+    #1;
+    release dut.u_tap.mbist_request;
+`endif
+    #1;
+    if (request_now !== value) fail($sformatf("MBIST request %b after a deposit of %b", request_now, value));
+  endtask
+
+  task automatic powerup_case(input logic value);
+    int first_error = errors;
+    int accesses = 0;
+    int hold_cycles = 0;
+    int low_cycles = 0;
+    tck_stopped = 1'b1;
+    rst_n = 1'b0;
+    deposit_request(value);
+    repeat (CORE_RESET_CYCLES) @(negedge clk);
+    mfr_fault_pkg::clear_bist_counts();
+    rst_n = 1'b1;
+
+    // no run: the hold stays low and s_axis_tready rises as after any reset
+    for (int cycle = 1; cycle <= 200; cycle++) begin
+      @(negedge clk);
+      if (hold_now !== 1'b0) hold_cycles++;
+      if (cycle > 4 && s_axis_tready !== 1'b1) low_cycles++;
+    end
+    if (hold_cycles != 0) fail($sformatf("MBIST hold not low in %0d of 200 clk cycles after rst_n", hold_cycles));
+    if (low_cycles != 0) fail($sformatf("s_axis_tready low in %0d of 196 clk cycles from the fifth after rst_n", low_cycles));
+    for (int macro = 0; macro < MACROS; macro++) accesses += mfr_fault_pkg::bist_accesses[macro];
+    if (accesses != 0) fail($sformatf("%0d BIST accesses after rst_n", accesses));
+    if (request_now !== value) fail($sformatf("MBIST request %b, powered up as %b", request_now, value));
+    result($sformatf("power-up with the request at %b, no MBIST run after rst_n", value), first_error);
+
+    // Test-Logic-Reset by TMS, then a clean run with the status read only after the write
+    first_error = errors;
+    tck_stopped = 1'b0;
+    tap_steps(1'b1, 5);
+    if (request_now !== 1'b0) fail($sformatf("MBIST request %b in Test-Logic-Reset", request_now));
+    tap_armed = 1'b1;
+    tap_steps(1'b0, 1);
+    mbist_run(ALL_PASS);
+    result("test-logic-reset by tms, mbist clean after the request written as 1", first_error);
+  endtask
+
   fault_t faults[$];
   string bad = "";
 
+  function automatic void finish_run();
+    if (failed_checks == 0 && errors == 0) begin
+      $display("GATE MBIST PASS");
+    end else begin
+      $display("GATE MBIST FAIL: %s", failed_names);
+    end
+    $finish;
+  endfunction
+
   initial begin
     int first_error;
     int fault_macro;
+    int powerup;
     logic [31:0] captured;
     logic [MACROS-1:0] expected;
     if ($value$plusargs("fault_macro=%d", fault_macro)) begin
@@ -281,6 +367,12 @@
     end
     mfr_fault_pkg::checks_enabled = 1'b1;
 
+    if ($value$plusargs("powerup=%d", powerup)) begin
+      if (powerup != 0 && powerup != 1) $fatal(1, "no power-up value %0d", powerup);
+      powerup_case(1'(powerup));
+      finish_run();
+    end
+
     // both resets from an unknown state, TMS high across the release of trst_n
     repeat (5) @(negedge clk);
     rst_n = 1'b0;
@@ -342,12 +434,7 @@
              first_error);
     end
 
-    if (failed_checks == 0 && errors == 0) begin
-      $display("GATE MBIST PASS");
-    end else begin
-      $display("GATE MBIST FAIL: %s", failed_names);
-    end
-    $finish;
+    finish_run();
   end
 
 endmodule
--- a/tests/gate_mbist/run.sh
+++ b/tests/gate_mbist/run.sh
@@ -51,21 +51,34 @@
     fi
 done
 
-# simulation
-log=$work/gate_mbist.log
+# simulations: both resets from an unknown state, then a power-up with the request at 1
+# and one at 0, each from a start of its own
+defines=()
+if [ "$design" != rtl ]; then
+    defines+=(+define+NETLIST)
+fi
 limit=${SIM_TIMEOUT_S:-300}
 start=$(date +%s.%N)
-timeout "$limit" tools/sim.sh gate_mbist_tb "$list" "${plusargs[@]}" > "$log" 2>&1
-status=$?
-seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
-grep -E ' ns: |^CHECK|^MBIST|: error:|ERROR|FATAL|FAIL|PASS' "$log" | grep -v '^GATE MBIST' | head -40
-if [ $status -eq 124 ]; then
-    echo "GATE MBIST FAIL on $shown: the simulation took longer than $limit s"
-    exit 1
-fi
-if [ $status -ne 0 ] || ! grep -q '^GATE MBIST PASS' "$log"; then
-    failed=$(sed -n 's/^GATE MBIST FAIL: //p' "$log" | head -1)
-    echo "GATE MBIST FAIL on $shown: ${failed:-exit $status} (simulator $seconds s, log $log)"
-    exit 1
-fi
+for run in resets powerup=1 powerup=0; do
+    if [ "$run" = resets ]; then
+        log=$work/gate_mbist.log
+        extra=()
+    else
+        log=$work/gate_mbist_${run/=/_}.log
+        extra=("+$run")
+    fi
+    timeout "$limit" tools/sim.sh gate_mbist_tb "$list" "${defines[@]}" "${plusargs[@]}" "${extra[@]}" > "$log" 2>&1
+    status=$?
+    seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
+    grep -E ' ns: |^CHECK|^MBIST|: error:|ERROR|FATAL|FAIL|PASS' "$log" | grep -v '^GATE MBIST' | head -40
+    if [ $status -eq 124 ]; then
+        echo "GATE MBIST FAIL on $shown: the simulation took longer than $limit s"
+        exit 1
+    fi
+    if [ $status -ne 0 ] || ! grep -q '^GATE MBIST PASS' "$log"; then
+        failed=$(sed -n 's/^GATE MBIST FAIL: //p' "$log" | head -1)
+        echo "GATE MBIST FAIL on $shown: ${failed:-exit $status} (simulator $seconds s, log $log)"
+        exit 1
+    fi
+done
 echo "GATE MBIST PASS on $shown (simulator $seconds s)"
