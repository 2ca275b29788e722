module passaic_mfr
(
  input  logic clk,
  input  logic rst_n,

  // stream input, west edge
  input  logic [31:0] s_axis_tdata,
  input  logic [7:0] s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  // results, east edge
  output logic [63:0] m_axis_tdata,
  output logic [7:0] m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  // test access port
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);
endmodule
