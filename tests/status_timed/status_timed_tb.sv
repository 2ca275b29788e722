module status_timed_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 14;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real TCK_PHASE_NS = 3.3;
  localparam real TRST_LOW_NS = 100.0;
  localparam int CORE_RESET_CYCLES = 3;
  localparam int READS = 4;
  localparam int WORDS = 512;
  localparam int RUN_CYCLES = 4 * 10 * WORDS;
  localparam real ARRIVAL_WAIT_NS = 40.0;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [MACROS-1:0] ALL_PASS = '1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
  logic trst_n = 1'b0;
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

  function automatic longint to_ps(realtime value);
    return longint'(value * 1000.0 + 0.5);
  endfunction

  // clocks
  // The clk halves are whole picoseconds, so every edge of the calibration
  // run falls at exactly the same time in every sweep run.
  int clk_period_ps = 8695;
  longint last_clk_ps = -1;

  initial begin
    int low_ps;
    void'($value$plusargs("clk_period_ps=%d", clk_period_ps));
    low_ps = clk_period_ps / 2;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      last_clk_ps = to_ps($realtime);
      #((clk_period_ps - low_ps) * 1ps) clk = 1'b0;
    end
  end

  // With tck_edge_at_ps, one low phase of tck is stretched so that a rising
  // edge falls at that time. The TAP idles in Run-Test/Idle then, and the clk
  // side no longer reads the TAP, so no clk edge moves.
  initial begin
    longint edge_at_ps = -1;
    void'($value$plusargs("tck_edge_at_ps=%d", edge_at_ps));
    #(TCK_PHASE_NS);
    forever begin
      #(TCK_PERIOD_NS / 2.0) tck = ~tck;
      if (!tck && edge_at_ps - to_ps($realtime) >= 25_000 && edge_at_ps - to_ps($realtime) < 75_000) begin
        #((edge_at_ps - to_ps($realtime)) * 1ps) tck = 1'b1;
      end
    end
  end

  int errors = 0;

  function automatic void fail(string text);
    $display("%0.3f ns: %s", $realtime, text);
    errors++;
  endfunction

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

  // controller, collar and TAP registers of the netlist
  // run.sh lists them from the netlist, so that the bench follows the
  // register names of any release.
  bit run_started = 1'b0;
  bit arrival_armed = 1'b0;
  longint pass_load_ps = -1;
  longint done_rise_ps = -1;
  longint done_q_ps = -1;
  longint sync_rise_ps = -1;
  longint copy_rise_ps = -1;
  realtime arrival_from = 0.0;

  `define PROBE(index, name, reset_pin, clock_pin) \
    initial probe_names[index] = name; \
    always @(negedge reset_pin) if (arrival_armed && reset_arrival[index] < 0) reset_arrival[index] = to_ps($realtime - arrival_from); \
    always @(posedge clock_pin) if (run_started) clock_latency[index] = to_ps($realtime) - last_clk_ps;
  `define PASS_FLOP(q) always @(posedge q) if (run_started && pass_load_ps < 0) pass_load_ps = last_clk_ps;
  `define DONE_FLOP(q) always @(posedge q) if (run_started && done_rise_ps < 0) begin \
    done_rise_ps = last_clk_ps; \
    done_q_ps = to_ps($realtime); \
  end
  `define SYNC_FLOP(q) always @(posedge q) if (run_started && sync_rise_ps < 0) sync_rise_ps = to_ps($realtime);
  `define COPY_FLOP(q) always @(posedge q) if (run_started && copy_rise_ps < 0) copy_rise_ps = to_ps($realtime);

  `include "status_probe_count.svh"

  string probe_names[PROBES];
  longint reset_arrival[PROBES] = '{default: -1};
  longint clock_latency[PROBES] = '{default: -1};

  `include "status_probes.svh"

  // MBIST_STATUS reads
  logic [MACROS-1:0] expected_pass;
  int wrong_reads = 0;
  string reads = "";

  task automatic status_read(input int number);
    logic [31:0] captured;
    logic [MACROS:0] status;
    string verdict;
    tap_scan(1'b0, MACROS + 1, 32'h0, captured);
    status = captured[MACROS:0];
    if ($isunknown(status)) begin
      verdict = "unknown";
    end else if (status === '0) begin
      verdict = "zero";
    end else if (status === {expected_pass, 1'b1}) begin
      verdict = "done";
    end else if (status[0] === 1'b0) begin
      verdict = "pass-without-done";
    end else begin
      verdict = "done-wrong-pass";
    end
    if (verdict != "zero" && verdict != "done") wrong_reads++;
    reads = {reads, reads == "" ? "" : " ", $sformatf("%b:%b", status[MACROS:1], status[0])};
    $display("READ %0d at %0d ps: pass %b done %b, %s", number, to_ps($realtime), status[MACROS:1], status[0], verdict);
  endtask

  initial begin
    int fault_macro = 5;
    longint reset_at_ps = -1;
    logic [31:0] captured;
    bit calibrate;
    realtime request_time;

    void'($value$plusargs("fault_macro=%d", fault_macro));
    if (fault_macro < 0 || fault_macro >= MACROS) $fatal(1, "no macro %0d", fault_macro);
    calibrate = !$value$plusargs("reset_at_ps=%d", reset_at_ps);
    expected_pass = ALL_PASS;
    expected_pass[fault_macro] = 1'b0;

    // both resets from power-up, TMS high across the release of trst_n
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    #(TRST_LOW_NS - $realtime);
    trst_n = 1'b1;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);

    // a stuck bit in one macro, then the request and the status instruction
    mfr_fault_pkg::checks_enabled = 1'b1;
    mfr_fault_pkg::fault_macro = fault_macro;
    mfr_fault_pkg::fault_address = 100;
    mfr_fault_pkg::fault_bit = 3;
    mfr_fault_pkg::fault_value = 1'b1;
    tap_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, MACROS + 1, 32'h0, captured);
    if (captured[MACROS:0] !== '0) fail($sformatf("MBIST status %b after trst_n", captured[MACROS:0]));
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 32'h1, captured);
    tap_instruction(IR_MBIST_STATUS);
    run_started = 1'b1;
    request_time = $realtime;

    if (calibrate) begin
      // the undisturbed run: the edges, the TAP's sample and copy, the status
      while (copy_rise_ps < 0 && $realtime - request_time < 2.0 * RUN_CYCLES * clk_period_ps / 1000.0) begin
        tap_steps(1'b0, 1);
      end
      if (copy_rise_ps < 0) fail("the TAP never copied the MBIST status");
      tap_steps(1'b0, 2);
      for (int number = 1; number <= 2; number++) status_read(number);
      if (reads != $sformatf("%b:1 %b:1", expected_pass, expected_pass)) begin
        fail($sformatf("status %s, expected %b with done twice", reads, expected_pass));
      end
      $display("CAL pass_load_ps=%0d done_rise_ps=%0d done_q_ps=%0d sync_rise_ps=%0d copy_rise_ps=%0d clk_period_ps=%0d",
               pass_load_ps, done_rise_ps, done_q_ps, sync_rise_ps, copy_rise_ps, clk_period_ps);

      // core reset in the middle of a low clk phase, timed at every register
      @(negedge clk);
      #(clk_period_ps / 4 * 1ps);
      arrival_armed = 1'b1;
      arrival_from = $realtime;
      rst_n = 1'b0;
      #(ARRIVAL_WAIT_NS);
      for (int index = 0; index < PROBES; index++) begin
        $display("ARRIVAL %s reset_ps=%0d clock_ps=%0d", probe_names[index], reset_arrival[index],
                 clock_latency[index]);
      end
    end else begin
      // the swept reset, held through the first read and released on a falling clk edge
      if (reset_at_ps <= to_ps($realtime)) $fatal(1, "reset at %0d ps is before the request", reset_at_ps);
      fork
        begin
          #((reset_at_ps - to_ps($realtime)) * 1ps);
          rst_n = 1'b0;
        end
        begin
          while (to_ps($realtime) < reset_at_ps + 100_000) tap_steps(1'b0, 1);
        end
      join
      status_read(1);
      @(negedge clk);
      rst_n = 1'b1;
      for (int number = 2; number <= READS; number++) status_read(number);
      $display("EDGES pass_load_ps=%0d done_rise_ps=%0d sync_rise_ps=%0d copy_rise_ps=%0d",
               pass_load_ps, done_rise_ps, sync_rise_ps, copy_rise_ps);
      $display("CASE reset_at_ps=%0d reads=%s verdict=%s", reset_at_ps, reads, wrong_reads == 0 ? "PASS" : "FAIL");
    end

    if (errors == 0) begin
      $display("STATUS BENCH DONE");
    end else begin
      $display("STATUS BENCH ERROR: %0d errors", errors);
    end
    $finish;
  end

endmodule
