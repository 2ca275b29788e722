module collar_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // memory figures of the released organization (0) and the deep-bank one (1),
  // macros in the order of the pass bits
  localparam int ORGANIZATION = `BENCH_ORGANIZATION;
  localparam int MACROS_OF [2] = '{14, 8};
  localparam int STEER_BANKS_OF [2] = '{12, 6};
  localparam int MBIST_GROUPS = 4;
  localparam int GROUP_OF [2][14] = '{
    '{0, 1, 0, 2, 1, 3, 2, 3, 0, 1, 0, 2, 1, 3},
    '{0, 1, 2, 3, 2, 3, 2, 3, -1, -1, -1, -1, -1, -1}
  };
  localparam int WORDS_OF [2][14] = '{
    '{512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 512},
    '{512, 512, 1024, 1024, 1024, 1024, 1024, 1024, 0, 0, 0, 0, 0, 0}
  };
  localparam int ACCESSES_OF [2][14] = '{
    '{5120, 5120, 5120, 5120, 5120, 5120, 5120, 5120, 5120, 5120, 5120, 5120, 5120, 5120},
    '{5120, 5120, 10240, 10240, 10240, 10240, 10240, 10240, 0, 0, 0, 0, 0, 0}
  };
  localparam int STATUS_WIDTH_OF [2] = '{15, 9};
  localparam int RUN_CYCLES_OF [2] = '{20480, 30720};

  localparam int MACROS = MACROS_OF[ORGANIZATION];
  localparam int STEER_BANKS = STEER_BANKS_OF[ORGANIZATION];
  localparam int WORDS [14] = WORDS_OF[ORGANIZATION];
  localparam int MARCH_ACCESSES [14] = ACCESSES_OF[ORGANIZATION];
  localparam int STATUS_WIDTH = STATUS_WIDTH_OF[ORGANIZATION];
  localparam int RUN_CYCLES = RUN_CYCLES_OF[ORGANIZATION];

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real TCK_PHASE_NS = 3.3;
  localparam int CORE_RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 10;
  localparam real RUN_LIMIT_NS = 2.0 * RUN_CYCLES * CLK_PERIOD_NS;
  localparam real WATCHDOG_NS = 8.0 * RUN_LIMIT_NS;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [MACROS-1:0] ALL_PASS = '1;

  // steering bank 2, the collar of sign-off's lost reset
  localparam int FAULT_MACRO = 4;
  localparam int FAULT_ADDRESS = 100;
  localparam int FAULT_BIT = 3;

  if (ORGANIZATION != 0 && ORGANIZATION != 1) begin : gen_unknown_organization
    $fatal(1, "organization %0d: BENCH_ORGANIZATION is 0 (released) or 1 (deep-bank)", ORGANIZATION);
  end

  // the design's package must have the figures of the organization
  if (mfr_pkg::MACROS != MACROS || mfr_pkg::STEER_BANKS != STEER_BANKS || mfr_pkg::BANK_WORDS != WORDS[2]
      || mfr_pkg::MBIST_GROUPS != MBIST_GROUPS) begin : gen_wrong_memories
    $fatal(1, "organization %0d: the bench has %0d macros, %0d steering banks of %0d words and %0d groups, the design %0d, %0d of %0d and %0d",
           ORGANIZATION, MACROS, STEER_BANKS, WORDS[2], MBIST_GROUPS, mfr_pkg::MACROS, mfr_pkg::STEER_BANKS,
           mfr_pkg::BANK_WORDS, mfr_pkg::MBIST_GROUPS);
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro_figures
    if (mfr_pkg::mbist_group_of(macro) != GROUP_OF[ORGANIZATION][macro]) begin : gen_wrong_group
      $fatal(1, "organization %0d: macro %0d is in group %0d in the bench, %0d in the design", ORGANIZATION, macro,
             GROUP_OF[ORGANIZATION][macro], mfr_pkg::mbist_group_of(macro));
    end
    if (MARCH_ACCESSES[macro] != 10 * WORDS[macro]) begin : gen_wrong_accesses
      $fatal(1, "organization %0d: macro %0d has %0d words and %0d accesses", ORGANIZATION, macro, WORDS[macro],
             MARCH_ACCESSES[macro]);
    end
  end

  if (STATUS_WIDTH != MACROS + 1 || FAULT_MACRO >= MACROS || FAULT_ADDRESS >= WORDS[FAULT_MACRO]) begin : gen_wrong_table
    $fatal(1, "organization %0d: status of %0d bits for %0d macros, fault in macro %0d word %0d", ORGANIZATION,
           STATUS_WIDTH, MACROS, FAULT_MACRO, FAULT_ADDRESS);
  end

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

  initial begin
    #(TCK_PHASE_NS);
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  int errors = 0;
  int failed_checks = 0;
  string failed_names = "";

  initial begin
    #(WATCHDOG_NS);
    $error("COLLAR RESET FAIL: not finished after %0.0f ns", WATCHDOG_NS);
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

  // collar probes, in the order of the pass bits
  logic [MACROS-1:0] collar_fail;
  bit deposit = 1'b0;

  assign collar_fail[0] = dut.u_snapshot_buffer.u_sram_0.bist_fail;
  assign collar_fail[1] = dut.u_snapshot_buffer.u_sram_1.bist_fail;

  always @(posedge deposit) begin
    force dut.u_snapshot_buffer.u_sram_0.bist_fail = 1'b1;
    force dut.u_snapshot_buffer.u_sram_1.bist_fail = 1'b1;
  end

  always @(negedge deposit) begin
    release dut.u_snapshot_buffer.u_sram_0.bist_fail;
    release dut.u_snapshot_buffer.u_sram_1.bist_fail;
  end

  for (genvar bank = 0; bank < STEER_BANKS; bank++) begin : gen_probe
    assign collar_fail[2 + bank] = dut.u_engine.gen_bank[bank].u_bank.u_sram.bist_fail;

    always @(posedge deposit) force dut.u_engine.gen_bank[bank].u_bank.u_sram.bist_fail = 1'b1;
    always @(negedge deposit) release dut.u_engine.gen_bank[bank].u_bank.u_sram.bist_fail;
  end

  // power-up value of every collar's fail flag, kept after the release of the force
  task automatic deposit_fail();
    deposit = 1'b1;
    #1;
    deposit = 1'b0;
    #1;
    if (collar_fail !== ALL_PASS) fail($sformatf("bist_fail %b after a deposit of 1 in every collar", collar_fail));
  endtask

  // rst_n low for the minimum three cycles, trst_n with it when asked and released ten cycles
  // after rst_n, over the minimum of 100 ns. every flag must be 0 at each falling edge
  task automatic core_reset(input bit with_trst);
    logic [MACROS-1:0] seen = '0;
    rst_n = 1'b0;
    if (with_trst) trst_n = 1'b0;
    for (int cycle = 1; cycle <= CORE_RESET_CYCLES + SETTLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == CORE_RESET_CYCLES) rst_n = 1'b1;
      seen |= collar_fail;
    end
    trst_n = 1'b1;
    if (seen !== '0) fail($sformatf("bist_fail %b kept through the core reset (macro %0d to 0)", seen, MACROS - 1));
  endtask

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

  task automatic mbist_request(input logic value);
    logic [31:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 32'(value), captured);
  endtask

  task automatic read_status(output logic [MACROS:0] status);
    logic [31:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, STATUS_WIDTH, 32'h0, captured);
    status = captured[MACROS:0];
  endtask

  // request, status reads until done, pass bits, request cleared
  task automatic mbist_run(input logic [MACROS-1:0] expected_pass);
    logic [MACROS:0] status;
    realtime start;
    mfr_fault_pkg::clear_bist_counts();
    mbist_request(1'b1);
    start = $realtime;
    forever begin
      read_status(status);
      if ($isunknown(status)) begin
        fail($sformatf("MBIST status %b unknown", status));
        break;
      end
      if (status[0] === 1'b1) break;
      if (status !== '0) fail($sformatf("MBIST status %b before done", status));
      if ($realtime - start > RUN_LIMIT_NS) begin
        fail($sformatf("MBIST not done after %0.1f us", ($realtime - start) / 1000.0));
        break;
      end
    end
    $display("MBIST done after %0.1f us, pass bits %b (macro %0d to 0)", ($realtime - start) / 1000.0,
             status[MACROS:1], MACROS - 1);
    if (status[MACROS:1] !== expected_pass) begin
      fail($sformatf("pass bits %b, expected %b", status[MACROS:1], expected_pass));
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (mfr_fault_pkg::bist_accesses[macro] != MARCH_ACCESSES[macro]) begin
        fail($sformatf("macro %0d had %0d BIST accesses, expected %0d", macro,
                       mfr_fault_pkg::bist_accesses[macro], MARCH_ACCESSES[macro]));
      end
    end
    mbist_request(1'b0);
  endtask

  task automatic set_fault();
    mfr_fault_pkg::fault_macro = FAULT_MACRO;
    mfr_fault_pkg::fault_address = FAULT_ADDRESS;
    mfr_fault_pkg::fault_bit = FAULT_BIT;
    mfr_fault_pkg::fault_value = 1'b1;
  endtask

  function automatic void finish_run();
    if (failed_checks == 0 && errors == 0) begin
      $display("COLLAR RESET PASS");
    end else begin
      $display("COLLAR RESET FAIL: %s", failed_names);
    end
    $finish;
  endfunction

  initial begin
    int first_error;
    logic [MACROS:0] status;
    logic [MACROS-1:0] expected;
    expected = ALL_PASS;
    expected[FAULT_MACRO] = 1'b0;
    mfr_fault_pkg::checks_enabled = 1'b1;

    // power-up with every flag at 1, then both resets as at power-up.
    // the deposit comes before rst_n falls, because the reset branch acts only on that edge
    // and a flag forced while rst_n is low would stay at 1 in the correct RTL as well
    repeat (5) @(negedge clk);
    deposit_fail();
    first_error = errors;
    core_reset(1'b1);
    result("power-up, both resets: every bist_fail cleared (probe)", first_error);

    first_error = errors;
    tap_armed = 1'b1;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    read_status(status);
    if (status !== '0) fail($sformatf("MBIST status %b after both resets", status));
    mbist_run(ALL_PASS);
    result("power-up, both resets: status 0, then a clean run with all pass bits 1 (ports)", first_error);

    // a failing run, then a core reset alone
    first_error = errors;
    set_fault();
    mbist_run(expected);
    mfr_fault_pkg::clear_fault();
    result($sformatf("failing run: pass bit %0d at 0 (ports)", FAULT_MACRO), first_error);

    first_error = errors;
    if (collar_fail !== (MACROS'(1) << FAULT_MACRO)) begin
      fail($sformatf("bist_fail %b after the failing run, expected macro %0d alone", collar_fail, FAULT_MACRO));
    end
    core_reset(1'b0);
    result("failing run, then a core reset: every bist_fail cleared (probe)", first_error);

    first_error = errors;
    read_status(status);
    if (status !== {expected, 1'b1}) begin
      fail($sformatf("MBIST status %b after the core reset, expected the copy %b", status, {expected, 1'b1}));
    end
    mbist_run(ALL_PASS);
    result("failing run, then a core reset: copy kept, then a clean run with all pass bits 1 (ports)",
           first_error);

    // a core reset in a run, after the collar has seen the fault
    first_error = errors;
    set_fault();
    mbist_request(1'b1);
    wait (collar_fail[FAULT_MACRO] === 1'b1);
    mfr_fault_pkg::clear_fault();
    repeat (SETTLE_CYCLES) @(negedge clk);
    core_reset(1'b0);
    result("core reset in a failing run: every bist_fail cleared (probe)", first_error);

    first_error = errors;
    read_status(status);
    if (status !== '0) fail($sformatf("MBIST status %b after a core reset in a run", status));
    mbist_request(1'b0);
    mbist_run(ALL_PASS);
    result("core reset in a failing run: status 0, then a clean run with all pass bits 1 (ports)",
           first_error);

    finish_run();
  end

endmodule
