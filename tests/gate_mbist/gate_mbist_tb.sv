module gate_mbist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 14;
  localparam real CLK_PERIOD_NS = 8.695;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real TCK_PHASE_NS = 3.3;
  localparam real TRST_LOW_NS = 100.0;
  localparam int CORE_RESET_CYCLES = 3;
  localparam int WORDS = 512;
  localparam int MARCH_ACCESSES = 10 * WORDS;
  localparam int RUN_CYCLES = 4 * MARCH_ACCESSES;
  localparam real RUN_LIMIT_NS = 2.0 * RUN_CYCLES * CLK_PERIOD_NS;
  localparam real WATCHDOG_NS = 8.0 * RUN_LIMIT_NS;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_ENGINE_STATUS = 4'hA;
  localparam logic [MACROS-1:0] ALL_PASS = '1;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  passaic_mfr dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  bit tck_stopped = 1'b0;

  initial begin
    #(TCK_PHASE_NS);
    forever #(TCK_PERIOD_NS / 2.0) tck = tck_stopped ? 1'b0 : ~tck;
  end

  int errors = 0;
  int failed_checks = 0;
  string failed_names = "";

  initial begin
    #(WATCHDOG_NS);
    $error("GATE MBIST FAIL: not finished after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  function automatic void fail(string text);
    $display("%0.1f ns: %s", $realtime, text);
    errors++;
  endfunction

  function automatic void result(string name, int first_error);
    if (errors == first_error) begin
      $display("CHECK %s: PASS", name);
    end else begin
      $display("CHECK %s: FAIL", name);
      failed_checks++;
      failed_names = failed_names == "" ? name : {failed_names, "; ", name};
    end
  endfunction

  // controller state as the bench expects it, with tdo at 0 outside the shift states
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  bit tap_armed = 1'b0;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SELECT_DR : RTI;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RTI;
      SELECT_IR: return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (tap_armed && $isunknown(tdo)) begin
        fail($sformatf("tdo unknown in %s", tap_state.name()));
      end else if (tap_armed && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
        fail($sformatf("tdo high in %s", tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // TAP access: driven on the falling edge of tck, tdo taken on the rising edge
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_steps(input logic mode, input int count);
    logic unused;
    repeat (count) tap_step(mode, 1'b0, unused);
  endtask

  // from Run-Test/Idle through Shift-IR or Shift-DR and back
  task automatic tap_scan(input bit instruction, input int width, input logic [31:0] value,
                          output logic [31:0] captured);
    logic unused;
    captured = '0;
    #1;
    if (tap_state != RTI) fail($sformatf("scan starts in %s", tap_state.name()));
    tap_steps(1'b1, instruction ? 2 : 1);
    tap_steps(1'b0, 2);
    for (int index = 0; index < width; index++) begin
      tap_step(index == width - 1, value[index], captured[index]);
    end
    tap_steps(1'b1, 1);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, 32'(code), captured);
    if (captured[3:0] !== IR_CAPTURE) fail($sformatf("IR captured %b, expected 0101", captured[3:0]));
  endtask

  task automatic check_bypass(input logic [3:0] code, input bit load);
    logic [31:0] captured;
    logic [7:0] pattern = 8'($urandom());
    if (load) tap_instruction(code);
    tap_scan(1'b0, 8, 32'(pattern), captured);
    if (captured[7:0] !== {pattern[6:0], 1'b0}) begin
      fail($sformatf("instruction %h: shifted %h, got %h, not a one-bit bypass", code, pattern, captured[7:0]));
    end
  endtask

  task automatic mbist_request(input logic value);
    logic [31:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 32'(value), captured);
  endtask

  // status reads until done, then the pass bits must match the expected ones
  task automatic mbist_run(input logic [MACROS-1:0] expected_pass);
    logic [31:0] captured;
    realtime start;
    mfr_fault_pkg::clear_bist_counts();
    mbist_request(1'b1);
    start = $realtime;
    tap_instruction(IR_ENGINE_STATUS);
    tap_scan(1'b0, 4, 32'h0, captured);
    tap_scan(1'b0, 4, 32'h0, captured);
    if (captured[3] !== 1'b1) fail($sformatf("ENGINE_STATUS %b, hold not set during MBIST", captured[3:0]));
    tap_instruction(IR_MBIST_STATUS);
    forever begin
      tap_scan(1'b0, MACROS + 1, 32'h0, captured);
      if ($isunknown(captured[MACROS:0])) begin
        fail($sformatf("MBIST status %b unknown", captured[MACROS:0]));
        break;
      end
      if (captured[0] === 1'b1) break;
      if (captured[MACROS:0] !== '0) fail($sformatf("MBIST status %b before done", captured[MACROS:0]));
      if ($realtime - start > RUN_LIMIT_NS) begin
        fail($sformatf("MBIST not done after %0.1f us", ($realtime - start) / 1000.0));
        break;
      end
    end
    $display("MBIST done after %0.1f us, pass bits %b (macro 13 to 0)", ($realtime - start) / 1000.0,
             captured[MACROS:1]);
    if (captured[MACROS:1] !== expected_pass) begin
      fail($sformatf("pass bits %b, expected %b", captured[MACROS:1], expected_pass));
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (mfr_fault_pkg::bist_accesses[macro] != MARCH_ACCESSES) begin
        fail($sformatf("macro %0d had %0d BIST accesses, expected %0d", macro,
                       mfr_fault_pkg::bist_accesses[macro], MARCH_ACCESSES));
      end
    end
    mbist_request(1'b0);
    tap_instruction(IR_ENGINE_STATUS);
    tap_scan(1'b0, 4, 32'h0, captured);
    tap_scan(1'b0, 4, 32'h0, captured);
    if (captured[3] !== 1'b0) fail($sformatf("ENGINE_STATUS %b, hold still set after MBIST", captured[3:0]));
  endtask

  // one stuck bit in one macro of each BIST group, both polarities
  typedef struct {
    int macro;
    int address;
    int data_bit;
    bit value;
  } fault_t;

  localparam fault_t GROUP_FAULTS[4] = '{
    '{macro: 0, address: 0, data_bit: 0, value: 1'b0},
    '{macro: 12, address: WORDS - 1, data_bit: 31, value: 1'b1},
    '{macro: 3, address: 100, data_bit: 3, value: 1'b1},
    '{macro: 7, address: 257, data_bit: 17, value: 1'b0}
  };

  function automatic int group_of(int macro);
    case (macro)
      0, 2, 8, 10: return 0;
      1, 4, 9, 12: return 1;
      3, 6, 11: return 2;
      default: return 3;
    endcase
  endfunction

  // power-up with trst_n never asserted and tck stopped
`ifdef NETLIST
  wire request_now = dut.\u_tap.mbist_request ;
  wire hold_now = dut.\u_mbist.hold ;

  // a flip-flop's storage is loaded through its cell's own clock and data nets, so the
  // value stays after the release
  `define DEPOSIT(cell, value) \
    force cell .delayed_D = value; \
    force cell .delayed_CLK = 1'b0; \
    #1 force cell .delayed_CLK = 1'b1; \
    #1 release cell .delayed_D; \
    release cell .delayed_CLK;

  // the gates keep an unknown TAP controller unknown under TMS, so on a netlist it starts
  // in Shift-IR, five TMS edges from Test-Logic-Reset on a path without Update-DR
  localparam logic [3:0] SHIFT_IR_CODE = 4'hB;
`else
  wire request_now = dut.u_tap.mbist_request;
  wire hold_now = dut.u_mbist.hold;
`endif

  task automatic deposit_request(input logic value);
`ifdef NETLIST
    `DEPOSIT(dut.\u_tap.mbist_request$_DFFE_NN0P_ , value)
    `DEPOSIT(dut.\u_tap.u_fsm.state[0]$_DFF_PN0_ , SHIFT_IR_CODE[0])
    `DEPOSIT(dut.\u_tap.u_fsm.state[1]$_DFF_PN0_ , SHIFT_IR_CODE[1])
    `DEPOSIT(dut.\u_tap.u_fsm.state[2]$_DFF_PN0_ , SHIFT_IR_CODE[2])
    `DEPOSIT(dut.\u_tap.u_fsm.state[3]$_DFF_PN0_ , SHIFT_IR_CODE[3])
`else
    force dut.u_tap.mbist_request = value;
    #1;
    release dut.u_tap.mbist_request;
`endif
    #1;
    if (request_now !== value) fail($sformatf("MBIST request %b after a deposit of %b", request_now, value));
  endtask

  task automatic powerup_case(input logic value);
    int first_error = errors;
    int accesses = 0;
    int hold_cycles = 0;
    int low_cycles = 0;
    tck_stopped = 1'b1;
    rst_n = 1'b0;
    deposit_request(value);
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    mfr_fault_pkg::clear_bist_counts();
    rst_n = 1'b1;

    // no run: the hold stays low and s_axis_tready rises as after any reset
    for (int cycle = 1; cycle <= 200; cycle++) begin
      @(negedge clk);
      if (hold_now !== 1'b0) hold_cycles++;
      if (cycle > 4 && s_axis_tready !== 1'b1) low_cycles++;
    end
    if (hold_cycles != 0) fail($sformatf("MBIST hold not low in %0d of 200 clk cycles after rst_n", hold_cycles));
    if (low_cycles != 0) fail($sformatf("s_axis_tready low in %0d of 196 clk cycles from the fifth after rst_n", low_cycles));
    for (int macro = 0; macro < MACROS; macro++) accesses += mfr_fault_pkg::bist_accesses[macro];
    if (accesses != 0) fail($sformatf("%0d BIST accesses after rst_n", accesses));
    if (request_now !== value) fail($sformatf("MBIST request %b, powered up as %b", request_now, value));
    result($sformatf("power-up with the request at %b, no MBIST run after rst_n", value), first_error);

    // Test-Logic-Reset by TMS, then a clean run with the status read only after the write
    first_error = errors;
    tck_stopped = 1'b0;
    tap_steps(1'b1, 5);
    if (request_now !== 1'b0) fail($sformatf("MBIST request %b in Test-Logic-Reset", request_now));
    tap_armed = 1'b1;
    tap_steps(1'b0, 1);
    mbist_run(ALL_PASS);
    result("test-logic-reset by tms, mbist clean after the request written as 1", first_error);
  endtask

  fault_t faults[$];
  string bad = "";

  function automatic void finish_run();
    if (failed_checks == 0 && errors == 0) begin
      $display("GATE MBIST PASS");
    end else begin
      $display("GATE MBIST FAIL: %s", failed_names);
    end
    $finish;
  endfunction

  initial begin
    int first_error;
    int fault_macro;
    int powerup;
    logic [31:0] captured;
    logic [MACROS-1:0] expected;
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      if (fault_macro < 0 || fault_macro >= MACROS) $fatal(1, "no macro %0d", fault_macro);
      faults.push_back('{macro: fault_macro, address: 100, data_bit: 3, value: 1'b1});
    end else begin
      foreach (GROUP_FAULTS[index]) faults.push_back(GROUP_FAULTS[index]);
    end
    void'($value$plusargs("bad=%s", bad));
    if (bad != "" && bad != "reset" && bad != "bypass" && bad != "clean" && bad != "fault") begin
      $fatal(1, "no check %s to make wrong", bad);
    end
    mfr_fault_pkg::checks_enabled = 1'b1;

    if ($value$plusargs("powerup=%d", powerup)) begin
      if (powerup != 0 && powerup != 1) $fatal(1, "no power-up value %0d", powerup);
      powerup_case(1'(powerup));
      finish_run();
    end

    // both resets from an unknown state, TMS high across the release of trst_n
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    #(TRST_LOW_NS - CORE_RESET_CYCLES * CLK_PERIOD_NS);
    trst_n = 1'b1;
    tap_armed = 1'b1;

    // the first edge after the release sees TMS high, then Shift-IR
    first_error = errors;
    tap_steps(1'b1, 1);
    if (tap_state != TLR) fail("TAP left Test-Logic-Reset with TMS high");
    tap_steps(1'b0, 1);
    tap_instruction(IR_BYPASS);
    mbist_request(1'b0);
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 32'h0, captured);
    if (captured[0] !== (bad == "reset")) fail($sformatf("MBIST request %b after trst_n", captured[0]));
    tap_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, MACROS + 1, 32'h0, captured);
    if (captured[MACROS:0] !== '0) fail($sformatf("MBIST status %b after trst_n", captured[MACROS:0]));
    result("tap reset release", first_error);

    // bypass from Test-Logic-Reset, then loaded and for unused codes
    first_error = errors;
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
    check_bypass(IR_BYPASS, 1'b0);
    check_bypass(IR_BYPASS, 1'b1);
    check_bypass(4'h0, 1'b1);
    check_bypass(4'h3, 1'b1);
    check_bypass(bad == "bypass" ? IR_MBIST_STATUS : 4'hE, 1'b1);
    result("bypass", first_error);

    // clean run
    first_error = errors;
    expected = ALL_PASS;
    if (bad == "clean") expected[0] = 1'b0;
    mbist_run(expected);
    result("mbist clean, all pass", first_error);

    // stuck bit in one word of one macro, seen only in that macro's pass bit
    foreach (faults[index]) begin
      fault_t fault;
      fault = faults[index];
      first_error = errors;
      mfr_fault_pkg::fault_macro = fault.macro;
      mfr_fault_pkg::fault_address = fault.address;
      mfr_fault_pkg::fault_bit = fault.data_bit;
      mfr_fault_pkg::fault_value = fault.value;
      expected = ALL_PASS;
      expected[bad == "fault" ? (fault.macro + 1) % MACROS : fault.macro] = 1'b0;
      mbist_run(expected);
      mfr_fault_pkg::clear_fault();
      result($sformatf("mbist fault in macro %0d (group G%0d, word %0d bit %0d stuck at %b)", fault.macro,
                       group_of(fault.macro), fault.address, fault.data_bit, fault.value),
             first_error);
    end

    finish_run();
  end

endmodule
