module gate_tap_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 14;
  localparam real CLK_PERIOD_NS = 8.695;
  localparam real TCK_HALF_NS = 25.0;
  localparam real TRST_LOW_NS = 100.0;
  localparam int CORE_RESET_CYCLES = 3;
  localparam real PAUSE_NS = 400.0;
  localparam int STEER_WORDS = 6144;
  localparam int CHANNELS = 32;
  localparam int RESULT_TIMEOUT_CYCLES = 6000;
  localparam real RUN_LIMIT_NS = 2.0 * 4 * 10 * 512 * CLK_PERIOD_NS;
  localparam real WATCHDOG_NS = 5.0e6;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_ENGINE_STATUS = 4'hA;
  localparam int STATUS_BITS = MACROS + 1;
  localparam logic [15:0] MARKER = 16'hB271;
  localparam int SCAN_BITS = STATUS_BITS + 16;
  localparam int FAULT_MACRO = 1;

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
  logic m_axis_tready = 1'b0;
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

  string bad = "";
  int errors = 0;
  int tdo_errors = 0;
  int failed_checks = 0;
  string failed_names = "";

  initial begin
    #(WATCHDOG_NS);
    $display("GATE TAP FAIL: not finished after %0.0f ns", WATCHDOG_NS);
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

  // controller state as the bench expects it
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

  function automatic void tdo_fail(string text);
    if (tdo_errors < 10) $display("%0.1f ns: %s", $realtime, text);
    tdo_errors++;
  endfunction

  // tck is driven only here, so it can stop high or low in any state
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;

  task automatic tck_rise(output logic data_out);
    data_out = tdo;
    if (tap_armed && $isunknown(tdo)) begin
      tdo_fail($sformatf("tdo unknown in %s", tap_state.name()));
    end else if (tap_armed && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
      tdo_fail($sformatf("tdo high in %s", tap_state.name()));
    end
    last_rise = $realtime;
    tck = 1'b1;
    tap_state = tap_next(tap_state, tms);
  endtask

  task automatic tck_fall();
    last_fall = $realtime;
    tck = 1'b0;
  endtask

  task automatic tap_cycle(input logic mode, input logic data_in, output logic data_out);
    tms = mode;
    tdi = data_in;
    #(TCK_HALF_NS);
    tck_rise(data_out);
    #(TCK_HALF_NS);
    tck_fall();
  endtask

  task automatic tap_steps(input logic mode, input int count);
    logic unused;
    repeat (count) tap_cycle(mode, 1'b0, unused);
  endtask

  // tdo may change only at a falling tck edge while trst_n is high
  always @(tdo) begin
    if (tap_armed && trst_n === 1'b1) begin
      if (bad == "tdo" ? $realtime != last_rise : $realtime != last_fall) begin
        tdo_fail($sformatf("tdo changed to %b in %s, %0.1f ns after the falling tck edge", tdo, tap_state.name(),
                           $realtime - last_fall));
      end
    end
  end

  realtime tready_changed = 0.0;
  always @(s_axis_tready) tready_changed = $realtime;

  // scans from Run-Test/Idle back to it, bit 0 shifted first
  task automatic scan(input bit instruction, input int width, input logic [63:0] value,
                      output logic [63:0] captured);
    logic unused;
    captured = '0;
    if (tap_state != RTI) fail($sformatf("scan starts in %s", tap_state.name()));
    tap_steps(1'b1, instruction ? 2 : 1);
    tap_steps(1'b0, 2);
    for (int index = 0; index < width; index++) begin
      tap_cycle(index == width - 1, value[index], captured[index]);
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  // eight bits through the IR, the code last, so the first four return behind 0101
  task automatic load(input logic [3:0] code);
    logic [63:0] captured;
    logic [3:0] leading = 4'($urandom());
    int length = bad == "ir" ? 5 : 4;
    logic [63:0] expected = {code, leading} << length | 64'(IR_CAPTURE);
    scan(1'b1, 8, 64'({code, leading}), captured);
    if (captured[7:0] !== expected[7:0]) begin
      fail($sformatf("IR scan of %h: tdo %b, expected %b (last bit first)", code, captured[7:0], expected[7:0]));
    end
  endtask

  function automatic string bit_string(input logic [63:0] value, input int count);
    string text = "";
    for (int index = count - 1; index >= 0; index--) begin
      text = {text, value[index] === 1'b1 ? "1" : value[index] === 1'b0 ? "0" : "x"};
    end
    return text;
  endfunction

  task automatic idle(input int cycles);
    tap_steps(1'b0, cycles);
  endtask

  // the request and the status copies as the specification has them
  logic request_model = 1'b0;
  logic done_model = 1'b0;
  logic [MACROS-1:0] pass_model = '0;
  logic [3:0] engine_model = '0;

  function automatic int register_length(input logic [3:0] code);
    case (code)
      IR_MBIST_CTRL: return 1;
      IR_MBIST_STATUS: return STATUS_BITS;
      IR_ENGINE_STATUS: return 4;
      default: return 1;
    endcase
  endfunction

  function automatic logic [STATUS_BITS-1:0] register_capture(input logic [3:0] code);
    case (code)
      IR_MBIST_CTRL: return STATUS_BITS'(request_model);
      IR_MBIST_STATUS: return {pass_model, done_model};
      IR_ENGINE_STATUS: return STATUS_BITS'(engine_model);
      default: return '0;
    endcase
  endfunction

  // a marker behind the capture shows the length, and the fill bit is what the update writes
  task automatic check_register(input logic [3:0] code, input bit with_load, input logic fill);
    logic [63:0] captured;
    logic [63:0] value = {{(SCAN_BITS - 16){fill}}, MARKER};
    int length = register_length(code);
    logic [STATUS_BITS-1:0] capture = register_capture(code);
    logic [63:0] expected;
    int measured = -1;
    if (bad == "length" && code == IR_MBIST_STATUS) length--;
    if (with_load) load(code);
    scan(1'b0, SCAN_BITS, value, captured);
    expected = value << length | 64'(capture & ((STATUS_BITS'(1) << length) - 1));
    for (int shift = SCAN_BITS - 16; shift >= 0; shift--) begin
      if (captured[shift +: 16] === MARKER) measured = shift;
    end
    if (captured[SCAN_BITS-1:0] !== expected[SCAN_BITS-1:0]) begin
      fail($sformatf("instruction %h: %0d bits capturing %s, expected %0d bits capturing %s", code, measured,
                     bit_string(captured, measured), length, bit_string(64'(capture), length)));
    end
    if (code == IR_MBIST_CTRL) begin
      if (fill) begin
        done_model = 1'b0;
        pass_model = '0;
      end
      request_model = fill;
    end
  endtask

  // every code from 4'hF down, so MBIST_STATUS is read before MBIST_CTRL is written
  task automatic check_instructions(input logic fill);
    for (int code = 15; code >= 0; code--) check_register(4'(code), 1'b1, fill);
  endtask

  task automatic check_engine_status(input string what);
    logic [63:0] captured;
    idle(4);
    load(IR_ENGINE_STATUS);
    scan(1'b0, 4, '0, captured);
    if (captured[3:0] !== engine_model) begin
      fail($sformatf("ENGINE_STATUS %b %s, expected %b", captured[3:0], what, engine_model));
    end
  endtask

  // the request is seen at the ports through the MBIST hold, which keeps s_axis_tready low
  // while the request is 1. tck stops for PAUSE_NS high after the rising edge into
  // Update-DR and again low after the falling edge, and s_axis_tready must keep its level
  // through the first stop and reach the new one within the second
  task automatic write_request(input logic value, input bit edge_check);
    logic unused;
    int first_error = errors;
    realtime rise_time;
    realtime fall_time;
    logic high_level;
    logic low_level;
    logic level_before = !request_model;
    logic level_after = !value;
    bit swap = bad == "update";
    load(IR_MBIST_CTRL);
    if (s_axis_tready !== level_before) fail($sformatf("s_axis_tready %b before the request write", s_axis_tready));
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    tap_cycle(1'b1, value, unused);

    // Exit1-DR to Update-DR, held high, then held low
    tms = 1'b1;
    #(TCK_HALF_NS);
    tck_rise(unused);
    rise_time = $realtime;
    #(edge_check ? PAUSE_NS : TCK_HALF_NS);
    high_level = s_axis_tready;
    tck_fall();
    fall_time = $realtime;
    tms = 1'b0;
    #(edge_check ? PAUSE_NS : TCK_HALF_NS);
    low_level = s_axis_tready;
    tck_rise(unused);
    #(TCK_HALF_NS);
    tck_fall();

    if (edge_check) begin
      if (high_level !== (swap ? level_after : level_before)) begin
        fail($sformatf("request %b taken with tck high in Update-DR, before its falling edge", value));
      end
      if (low_level !== (swap ? level_before : level_after)) begin
        fail($sformatf("request %b not taken within %0.0f ns of the falling tck edge in Update-DR", value, PAUSE_NS));
      end
    end
    repeat (20) @(posedge clk);
    if (s_axis_tready !== level_after) fail($sformatf("request %b without effect on s_axis_tready", value));
    if (edge_check && tready_changed > rise_time) begin
      $display("request %b reached s_axis_tready %0.1f ns after the falling tck edge in Update-DR", value,
               tready_changed - fall_time);
    end
    request_model = value;
    if (value) begin
      done_model = 1'b0;
      pass_model = '0;
    end
    engine_model[3] = value;
    if (value) engine_model[1] = 1'b0;
    if (edge_check) result($sformatf("mbist_ctrl written as %b on the falling tck edge in Update-DR", value), first_error);
  endtask

  task automatic wait_done();
    logic [63:0] captured;
    realtime start = $realtime;
    load(IR_MBIST_STATUS);
    forever begin
      scan(1'b0, STATUS_BITS, '0, captured);
      if ($isunknown(captured[STATUS_BITS-1:0])) begin
        fail($sformatf("MBIST status %b unknown", captured[STATUS_BITS-1:0]));
        break;
      end
      if (captured[0] === 1'b1) break;
      if ($realtime - start > RUN_LIMIT_NS) begin
        fail("MBIST not done");
        break;
      end
    end
  endtask

  // stream source, driven on the falling edge of clk
  task automatic send(logic [31:0] data, logic [7:0] user, logic last);
    logic ready;
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    forever begin
      ready = s_axis_tready;
      @(posedge clk);
      if (ready === 1'b1) break;
      @(negedge clk);
    end
  endtask

  task automatic stream_stop();
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    int first_error;
    logic [63:0] captured;
    logic unused;
    logic [MACROS-1:0] expected_pass;
    void'($value$plusargs("bad=%s", bad));
    if (bad != "" && bad != "release" && bad != "ir" && bad != "length" && bad != "engine" && bad != "update"
        && bad != "running" && bad != "done" && bad != "tlr" && bad != "tdo") begin
      $fatal(1, "no check %s to make wrong", bad);
    end
    mfr_fault_pkg::checks_enabled = 1'b1;

    // both resets from an unknown state with tck stopped low and TMS high
    first_error = errors;
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    trst_n = 1'b0;
    tap_state = TLR;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    #(TRST_LOW_NS - CORE_RESET_CYCLES * CLK_PERIOD_NS);
    if (tdo !== 1'b0) fail($sformatf("tdo %b during trst_n", tdo));
    trst_n = 1'b1;
    tap_armed = 1'b1;

    // the first edge after the release already takes TMS 0, so 0, 1, 1, 0, 0 reach Shift-IR
    #(TCK_HALF_NS / 2.0);
    tap_steps(1'b0, 1);
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    if (tap_state != SHIFT_IR) fail($sformatf("bench in %s, not Shift-IR", tap_state.name()));
    for (int index = 0; index < 4; index++) begin
      tap_cycle(index == 3, IR_BYPASS[index], captured[index]);
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    if (captured[3:0] !== (bad == "release" ? ~IR_CAPTURE : IR_CAPTURE)) begin
      fail($sformatf("first IR scan after trst_n captured %b", captured[3:0]));
    end
    result("trst_n release, then tms 0, 1, 1, 0, 0 to Shift-IR", first_error);

    // IR length and order, and BYPASS selected by Test-Logic-Reset
    first_error = errors;
    load(IR_ENGINE_STATUS);
    check_register(IR_ENGINE_STATUS, 1'b0, 1'b0);
    load(IR_MBIST_CTRL);
    check_register(IR_MBIST_CTRL, 1'b0, 1'b0);
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
    check_register(IR_BYPASS, 1'b0, 1'b0);
    result("instruction register of 4 bits, capture 0101, bit 0 first", first_error);

    // every code with the request clear
    first_error = errors;
    check_instructions(1'b0);
    result("register length and capture of all 16 codes, idle", first_error);

    // engine status bit by bit: a header with a wrong signature, a full table, a result held back
    first_error = errors;
    send({4'h1, 4'h5, 24'h0}, 8'h00, 1'b1);
    stream_stop();
    engine_model[bad == "engine" ? 3 : 0] = 1'b1;
    check_engine_status("after a bad header");
    send({4'h3, 4'hA, 24'h0}, 8'h00, 1'b0);
    for (int address = 0; address < STEER_WORDS; address++) begin
      send($urandom(), 8'h00, address == STEER_WORDS - 1);
    end
    stream_stop();
    engine_model[1] = 1'b1;
    check_engine_status("after the steering table");
    send({4'h1, 4'hA, 24'h0}, 8'h3C, 1'b0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      send($urandom() & 32'h0FFF_0FFF, 8'h00, channel == CHANNELS - 1);
    end
    stream_stop();
    for (int cycle = 0; cycle < RESULT_TIMEOUT_CYCLES && m_axis_tvalid !== 1'b1; cycle++) @(posedge clk);
    if (m_axis_tvalid !== 1'b1) fail("no result");
    engine_model[2] = 1'b1;
    check_engine_status("with a result held back");
    result("engine_status bits 0 to 3", first_error);

    // MBIST with one faulty macro, the request taken on the falling edge
    idle(1);
    mfr_fault_pkg::fault_macro = FAULT_MACRO;
    mfr_fault_pkg::fault_address = 300;
    mfr_fault_pkg::fault_bit = 9;
    mfr_fault_pkg::fault_value = 1'b1;
    write_request(1'b1, 1'b1);

    // during the run, with MBIST_CTRL left alone because each scan of it writes it
    first_error = errors;
    check_engine_status("during MBIST");
    if (bad == "running") done_model = 1'b1;
    check_register(IR_MBIST_STATUS, 1'b1, 1'b0);
    done_model = 1'b0;
    result("mbist_status and engine_status during MBIST", first_error);

    // after done, then the copies cleared by a second write of 1
    first_error = errors;
    wait_done();
    mfr_fault_pkg::clear_fault();
    expected_pass = '1;
    expected_pass[bad == "done" ? FAULT_MACRO + 1 : FAULT_MACRO] = 1'b0;
    done_model = 1'b1;
    pass_model = expected_pass;
    idle(1);
    check_instructions(1'b1);
    check_register(IR_MBIST_STATUS, 1'b1, 1'b1);
    result("register length and capture of all 16 codes, MBIST done", first_error);

    // request cleared, the hold released and the result delivered
    idle(1);
    write_request(1'b0, 1'b1);
    first_error = errors;
    check_engine_status("after MBIST");
    @(negedge clk);
    m_axis_tready = 1'b1;
    repeat (4) @(posedge clk);
    engine_model[2] = 1'b0;
    check_engine_status("after the result");
    result("engine_status after MBIST", first_error);

    // a clean run, then Test-Logic-Reset through TMS, held high and low as in Update-DR
    idle(1);
    write_request(1'b1, 1'b0);
    wait_done();
    done_model = 1'b1;
    pass_model = '1;
    idle(1);
    first_error = errors;
    begin
      realtime fall_time;
      logic high_level;
      logic low_level;
      bit swap;
      swap = bad == "tlr";
      tap_steps(1'b1, 2);
      tms = 1'b1;
      #(TCK_HALF_NS);
      tck_rise(unused);
      #(PAUSE_NS);
      high_level = s_axis_tready;
      tck_fall();
      fall_time = $realtime;
      #(PAUSE_NS);
      low_level = s_axis_tready;
      tck_rise(unused);
      #(TCK_HALF_NS);
      tck_fall();
      if (high_level !== swap) fail("request cleared with tck high on entering Test-Logic-Reset");
      if (low_level !== !swap) begin
        fail($sformatf("request not cleared within %0.0f ns of the falling tck edge in Test-Logic-Reset", PAUSE_NS));
      end
      if (tready_changed > fall_time) begin
        $display("Test-Logic-Reset reached s_axis_tready %0.1f ns after its first falling tck edge",
                 tready_changed - fall_time);
      end
    end
    result("mbist_ctrl cleared on the falling tck edge in Test-Logic-Reset", first_error);

    // BYPASS selected, the copies kept
    first_error = errors;
    request_model = 1'b0;
    engine_model[3] = 1'b0;
    repeat (20) @(posedge clk);
    if (s_axis_tready !== 1'b1) fail("Test-Logic-Reset left the MBIST hold set");
    tap_steps(1'b0, 1);
    check_register(IR_BYPASS, 1'b0, 1'b0);
    check_register(IR_MBIST_STATUS, 1'b1, 1'b0);
    check_register(IR_MBIST_CTRL, 1'b1, 1'b0);
    result("test-logic-reset selects bypass and keeps the copies", first_error);

    idle(2);
    if (tdo_errors == 0) begin
      $display("CHECK tdo known, changed on falling tck edges only, 0 outside Shift-IR and Shift-DR: PASS");
    end else begin
      $display("CHECK tdo known, changed on falling tck edges only, 0 outside Shift-IR and Shift-DR: FAIL (%0d)",
               tdo_errors);
      failed_checks++;
      failed_names = failed_names == "" ? "tdo" : {failed_names, "; tdo"};
    end

    if (failed_checks == 0 && errors == 0) begin
      $display("GATE TAP PASS");
    end else begin
      $display("GATE TAP FAIL: %s", failed_names);
    end
    $finish;
  end

endmodule
