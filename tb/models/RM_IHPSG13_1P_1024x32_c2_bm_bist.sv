module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  wire A_CLK,
  input  wire A_MEN,
  input  wire A_WEN,
  input  wire A_REN,
  input  wire [9:0] A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire A_BIST_CLK,
  input  wire A_BIST_EN,
  input  wire A_BIST_MEN,
  input  wire A_BIST_WEN,
  input  wire A_BIST_REN,
  input  wire [9:0] A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  reg [31:0] memory [0:1023];
  reg [31:0] read_data;
  int macro_index = -1;

  // port select
  wire bist_port = A_BIST_EN == 1'b1;
  wire port_clock = bist_port ? A_BIST_CLK : A_CLK;
  wire port_enable = bist_port ? A_BIST_MEN : A_MEN;
  wire port_write = bist_port ? A_BIST_WEN : A_WEN;
  wire port_read = bist_port ? A_BIST_REN : A_REN;
  wire [9:0] port_address = bist_port ? A_BIST_ADDR : A_ADDR;
  wire [31:0] port_data = bist_port ? A_BIST_DIN : A_DIN;
  wire [31:0] port_mask = bist_port ? A_BIST_BM : A_BM;
  wire [31:0] merged = (memory[port_address] & ~port_mask) | (port_data & port_mask);

  // which macro this is, from the instance path
  function automatic int index_from_path(string path);
    for (int position = 0; position + 9 <= path.len(); position++) begin
      if (path.substr(position, position + 8) == "gen_bank[") begin
        int bank = 0;
        for (int digit = position + 9; digit < path.len() && path[digit] >= "0" && path[digit] <= "9"; digit++) begin
          bank = bank * 10 + (path[digit] - "0");
        end
        return 2 + bank;
      end
    end
    for (int position = 0; position + 8 <= path.len(); position++) begin
      if (path.substr(position, position + 6) == "u_sram_") begin
        return path[position + 7] == "1" ? 1 : 0;
      end
    end
    return -1;
  endfunction

  initial begin
    macro_index = index_from_path($sformatf("%m"));
  end

  function automatic logic [31:0] with_fault(logic [31:0] data);
    logic [31:0] result = data;
    if ((mfr_fault_pkg::fault_macro == macro_index || mfr_fault_pkg::fault_all) && macro_index >= 0
        && mfr_fault_pkg::fault_address == int'(port_address)) begin
      result[mfr_fault_pkg::fault_bit] = mfr_fault_pkg::fault_value;
    end
    return result;
  endfunction

  // write, write-through and read
  always @(posedge port_clock) begin
    if (port_enable == 1'b1 && port_write == 1'b1) begin
      memory[port_address] <= merged;
      if (port_read == 1'b1) begin
        read_data <= with_fault(merged);
      end
    end else if (port_enable == 1'b1 && port_read == 1'b1) begin
      read_data <= with_fault(memory[port_address]);
    end
  end

  assign A_DOUT = read_data;

  // BIST port activity for the bench
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN == 1'b1 && A_BIST_MEN == 1'b1 && (A_BIST_WEN == 1'b1 || A_BIST_REN == 1'b1) && macro_index >= 0) begin
      mfr_fault_pkg::bist_accesses[macro_index]++;
      mfr_fault_pkg::bist_active[macro_index] = 1'b1;
      mfr_fault_pkg::last_bist_access = $realtime;
    end
  end

  always @(posedge A_CLK) begin
    if ((A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0) && macro_index >= 0) begin
      mfr_fault_pkg::enabled_edges[macro_index]++;
    end
  end

  // A_BIST_EN may change only with both memory enables low at the edge before and after
  logic bist_enable_before = 1'b0;
  logic quiet_before = 1'b0;
  bit primed = 1'b0;
  always @(posedge A_CLK) begin
    if (!mfr_fault_pkg::checks_enabled) begin
      primed <= 1'b0;
    end else begin
      if (primed && !$isunknown({A_BIST_EN, bist_enable_before}) && A_BIST_EN != bist_enable_before) begin
        assert (quiet_before && A_MEN === 1'b0 && A_BIST_MEN === 1'b0)
          else $error("%m: A_BIST_EN changed to %b with a memory enable high at the edge before or after", A_BIST_EN);
      end
      primed <= 1'b1;
    end
    bist_enable_before <= A_BIST_EN;
    quiet_before <= A_MEN === 1'b0 && A_BIST_MEN === 1'b0;
  end

endmodule
