module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int WALK_FIELD = 40;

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
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  int length[CHAINS];
  bit invert[CHAINS];
  int longest = 0;
  int pattern_bits;
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];

  // 0011 repeated over the longest chain, then a single one in a field of zeros, each at
  // a phase of its own for every chain so that swapped or shorted chains differ
  function automatic logic stimulus(int chain, int cycle);
    int walk_start = longest + 8;
    if (cycle < walk_start) begin
      return ((cycle + chain) >> 1) & 1;
    end
    return cycle == walk_start + 4 + 3 * chain;
  endfunction

  initial begin
    automatic bit failed = 1'b0;

    // the macros' enable rule holds at every shift edge
    mfr_fault_pkg::checks_enabled = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        invert[chain] = 1'b0;
      end
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    pattern_bits = longest + 8 + WALK_FIELD;

    // scan_out read and scan_in driven at the start of each cycle, clk rising in the middle
    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          automatic logic expected = stimulus(chain, cycle - length[chain]) ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d, shift cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < pattern_bits ? stimulus(chain, cycle) : 1'b0;
      end
      #(SHIFT_PERIOD_NS / 2.0);
      clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d length %0d PASS", chain, length[chain]);
      end else begin
        $display("chain %0d length %0d FAIL (%0d of %0d bits wrong, first at shift cycle %0d)", chain, length[chain],
                 mismatches[chain], longest + pattern_bits - length[chain], first_mismatch[chain]);
        failed = 1'b1;
      end
    end
    if (failed) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
