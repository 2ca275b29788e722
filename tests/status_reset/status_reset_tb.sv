module status_reset_tb;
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
  localparam real TRST_LOW_NS = 100.0;
  localparam int CORE_RESET_CYCLES = 3;
  localparam real RUN_LIMIT_NS = 2.0 * RUN_CYCLES * CLK_PERIOD_NS;

  // the copy is taken on the third tck edge after done rises, so the last early
  // offset must reach beyond three tck periods
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET = 18;
  localparam int LATE_TCK[3] = '{5, 20, 100};
  localparam int CASES = LAST_OFFSET - FIRST_OFFSET + 1 + 3;
  localparam int READS = 6;
  localparam int READ_GAP_TCK = 20;
  localparam real WATCHDOG_NS = (CASES + 3) * RUN_LIMIT_NS;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  // steering bank 4
  localparam int FAULT_MACRO = 6;
  localparam int FAULT_ADDRESS = 257;
  localparam int FAULT_BIT = 17;

  localparam logic [MACROS-1:0] TRUE_PASS = ~(MACROS'(1) << FAULT_MACRO);
  localparam logic [MACROS:0] TRUE_STATUS = {TRUE_PASS, 1'b1};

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
    $error("STATUS RESET FAIL: not finished after %0.0f ns", WATCHDOG_NS);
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

  // the core's done is the one internal net the bench reads. The reference run
  // gives the clk edge of its rise, counted from the request write, and every
  // case places its reset by that count. The count is the same in every run,
  // because the request is sampled at the first clk edge after the write.
`ifdef NETLIST
  wire done_now = dut.\u_mbist.done ;
`else
  wire done_now = dut.u_mbist.done;
`endif

  int clk_edges = 0;
  realtime clk_rise_at = 0.0;

  always @(posedge clk) begin
    clk_edges++;
    clk_rise_at = $realtime;
  end

  // done's rise and the TAP's copy edge, the third rising tck edge after it
  int done_edge = -1;
  realtime done_rise_at = 0.0;
  realtime copy_at = 0.0;

  // done is taken 1 ps after its rise, so that the count holds the clk edge
  // that raised it whatever the order of the two events
  always @(posedge done_now) begin
    #0.001;
    done_edge = clk_edges;
    done_rise_at = clk_rise_at;
    repeat (3) @(posedge tck);
    copy_at = $realtime;
  end

  // core reset for the minimum three clk cycles, from a falling clk edge
  realtime reset_at = 0.0;

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    reset_at = $realtime;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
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

  // request write, with the clk edge count taken at the falling tck edge of
  // Update-DR, where the request register loads
  int written_edges = 0;

  task automatic write_request(input logic value);
    logic unused;
    tap_instruction(IR_MBIST_CTRL);
    #1;
    if (tap_state != RTI) fail($sformatf("scan starts in %s", tap_state.name()));
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    tap_step(1'b1, value, unused);
    tap_steps(1'b1, 1);
    @(negedge tck);
    if (clk_rise_at == $realtime) fail("request written at a rising clk edge, the edge count is ambiguous");
    written_edges = clk_edges;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic read_status(output logic [MACROS:0] status);
    logic [31:0] captured;
    tap_scan(1'b0, STATUS_WIDTH, 32'h0, captured);
    status = captured[MACROS:0];
  endtask

  function automatic string status_text(logic [MACROS:0] status);
    if (status === '0) return "0";
    if (status === TRUE_STATUS) return "done, true bits";
    return $sformatf("done %b, pass %b", status[0], status[MACROS:1]);
  endfunction

  // every read of a case against the rules, with the reads kept as text
  bit done_seen;
  int same_reads;
  logic [MACROS:0] last_status;
  string reads_text;

  function automatic void start_reads();
    done_seen = 1'b0;
    same_reads = 0;
    last_status = 'x;
    reads_text = "";
  endfunction

  function automatic void note_read(logic [MACROS:0] status);
    if (same_reads > 0 && status === last_status) begin
      same_reads++;
      return;
    end
    if (same_reads > 0) reads_text = {reads_text, $sformatf("%s x%0d, ", status_text(last_status), same_reads)};
    last_status = status;
    same_reads = 1;
  endfunction

  function automatic string end_reads();
    if (same_reads > 0) reads_text = {reads_text, $sformatf("%s x%0d", status_text(last_status), same_reads)};
    return reads_text;
  endfunction

  // a read against the rules, "" when it may be seen
  function automatic string judge(logic [MACROS:0] status, bit after_copy);
    note_read(status);
    if ($isunknown(status)) return $sformatf("MBIST_STATUS %b unknown", status);
    if (status === TRUE_STATUS) begin
      done_seen = 1'b1;
      return "";
    end
    if (status === '0) begin
      if (done_seen) return "MBIST_STATUS back to 0 after done with the true bits";
      if (after_copy) return "MBIST_STATUS 0 after a reset that came after the copy";
      return "";
    end
    if (status[0] === 1'b0) return $sformatf("MBIST_STATUS pass bits %b with done low", status[MACROS:1]);
    return $sformatf("MBIST_STATUS done with pass bits %b, true bits %b", status[MACROS:1], TRUE_PASS);
  endfunction

  // only the first false read of a case is printed
  task automatic check_read(input bit after_copy, ref int false_reads);
    logic [MACROS:0] status;
    string problem;
    read_status(status);
    problem = judge(status, after_copy);
    if (problem != "") begin
      if (false_reads == 0) fail(problem);
      false_reads++;
    end
  endtask

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  // one case: a run, the core reset at the chosen clk cycle, status reads,
  // then the request written as 0 so that the next case can start a run
  int done_cycles = 0;
  int false_cases = 0;
  string false_offsets = "";

  task automatic run_case(input bit late, input int offset);
    int first_error = errors;
    int false_reads = 0;
    bit after_copy;
    string name;
    string where;
    real after_done;
    logic [MACROS:0] status;

    name = late ? $sformatf("tck +%0d after the copy", offset) : $sformatf("clk %s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    mfr_fault_pkg::clear_bist_counts();
    done_edge = -1;
    copy_at = 0.0;
    write_request(1'b1);

    // the write of 1 clears the copies
    tap_instruction(IR_MBIST_STATUS);
    read_status(status);
    if (status !== '0) fail($sformatf("MBIST_STATUS %b after the request written as 1", status));

    if (late) begin
      fork
        wait (copy_at > 0.0);
        #(RUN_LIMIT_NS);
      join_any
      disable fork;
      if (copy_at == 0.0) fail("done did not rise");
      repeat (offset) @(posedge tck);
    end else begin
      wait (clk_edges >= written_edges + done_cycles + offset);
    end
    core_reset();

    // run as in the reference run until the reset
    if (done_edge >= 0 && done_edge != written_edges + done_cycles) begin
      fail($sformatf("done rose %0d clk edges after the request write, %0d in the reference run",
                     done_edge - written_edges, done_cycles));
    end
    if (!late && offset < 0 && done_edge >= 0) fail("done rose after a reset that came before it");
    if ((late || offset >= 0) && done_edge < 0) fail("done did not rise before the reset");
    for (int macro = 0; macro < MACROS; macro++) begin
      int accesses = mfr_fault_pkg::bist_accesses[macro];
      if (accesses == 0 || accesses > MARCH_ACCESSES[macro] || (done_edge >= 0 && accesses != MARCH_ACCESSES[macro])) begin
        fail($sformatf("macro %0d had %0d BIST accesses", macro, accesses));
      end
    end

    after_copy = copy_at > 0.0 && reset_at > copy_at;

    // reads until the next run
    start_reads();
    repeat (READS) begin
      tap_steps(1'b0, READ_GAP_TCK);
      check_read(after_copy, false_reads);
    end
    write_request(1'b0);
    tap_instruction(IR_MBIST_STATUS);
    repeat (2) check_read(after_copy, false_reads);

    // the copy edge is known by now
    if (done_edge >= 0) begin
      after_done = reset_at - done_rise_at;
      where = $sformatf("rst_n %0.1f ns after done, %s the copy at %0.1f ns", after_done,
                        after_copy ? "after" : "before", copy_at - done_rise_at);
    end else begin
      where = "rst_n before done";
    end
    $display("CASE %s %s read %s", padded(name, 24), padded(where, 58), end_reads());
    if (false_reads > 0) begin
      false_cases++;
      false_offsets = false_offsets == "" ? name : {false_offsets, ", ", name};
    end
    result($sformatf("reset at %s", name), first_error);
  endtask

  // run without a reset, status read until done
  task automatic full_run(input string name, output int cycles);
    int first_error = errors;
    logic [MACROS:0] status;
    realtime start;
    mfr_fault_pkg::clear_bist_counts();
    done_edge = -1;
    write_request(1'b1);
    start = $realtime;
    tap_instruction(IR_MBIST_STATUS);
    forever begin
      read_status(status);
      if ($isunknown(status)) begin
        fail($sformatf("MBIST_STATUS %b unknown", status));
        break;
      end
      if (status[0] === 1'b1) break;
      if (status !== '0) fail($sformatf("MBIST_STATUS %b before done", status));
      if ($realtime - start > RUN_LIMIT_NS) begin
        fail($sformatf("MBIST not done after %0.1f us", ($realtime - start) / 1000.0));
        break;
      end
    end
    if (status !== TRUE_STATUS) fail($sformatf("MBIST_STATUS %s, expected done with pass %b", status_text(status), TRUE_PASS));
    for (int macro = 0; macro < MACROS; macro++) begin
      if (mfr_fault_pkg::bist_accesses[macro] != MARCH_ACCESSES[macro]) begin
        fail($sformatf("macro %0d had %0d BIST accesses, expected %0d", macro,
                       mfr_fault_pkg::bist_accesses[macro], MARCH_ACCESSES[macro]));
      end
    end
    if (done_edge < 0) fail("done not seen on the core's net");
    cycles = done_edge < 0 ? -1 : done_edge - written_edges;
    $display("RUN %s: done %0d clk edges after the request write, read %s", name, cycles, status_text(status));
    write_request(1'b0);
    result(name, first_error);
  endtask

  initial begin
    int first_error;
    int cycles;
    logic [MACROS:0] status;
    mfr_fault_pkg::checks_enabled = 1'b1;
    mfr_fault_pkg::fault_macro = FAULT_MACRO;
    mfr_fault_pkg::fault_address = FAULT_ADDRESS;
    mfr_fault_pkg::fault_bit = FAULT_BIT;
    mfr_fault_pkg::fault_value = 1'b0;

    // both resets from an unknown state, TMS high across the release of trst_n
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    #(TRST_LOW_NS - CORE_RESET_CYCLES * CLK_PERIOD_NS);
    trst_n = 1'b1;
    tap_armed = 1'b1;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);

    first_error = errors;
    tap_instruction(IR_MBIST_STATUS);
    read_status(status);
    if (status !== '0) fail($sformatf("MBIST_STATUS %b after trst_n", status));
    result("status 0 after both resets", first_error);

    // reference run, which also sets the clk edge count of done
    full_run($sformatf("reference run, macro %0d failing", FAULT_MACRO), done_cycles);
    if (done_cycles < 0) begin
      $display("STATUS RESET FAIL: no reference run");
      $finish;
    end

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) run_case(1'b0, offset);
    foreach (LATE_TCK[index]) run_case(1'b1, LATE_TCK[index]);

    full_run("run after the last reset", cycles);
    if (cycles != done_cycles) fail($sformatf("done %0d clk edges after the request write in the last run", cycles));

    $display("SUMMARY %0d cases, %0d with a false status (%s)", CASES, false_cases,
             false_cases == 0 ? "none" : false_offsets);
    if (failed_checks == 0 && errors == 0) begin
      $display("STATUS RESET PASS");
    end else if (false_cases > 0) begin
      $display("STATUS RESET FAIL: false status after a core reset at %s", false_offsets);
    end else begin
      $display("STATUS RESET FAIL: %s", failed_names);
    end
    $finish;
  end

endmodule
