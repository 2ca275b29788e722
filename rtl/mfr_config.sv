module mfr_config
  import mfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic cfg_we,
  input  logic [1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic error_event,

  output logic [POWER_W-1:0] threshold,
  output logic error_sticky
);

  logic [31:0] threshold_low;
  logic [POWER_W-33:0] threshold_high;
  logic error_clear;
  logic low_clk;
  logic high_clk;

  // threshold registers, each clocked only by a write to it
  mfr_clock_gate u_low_gate (
    .clk(clk),
    .enable(cfg_we && cfg_addr == 2'(CFG_THRESHOLD_LOW)),
    .test_enable(test_enable),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_low <= '0;
    end else begin
      threshold_low <= cfg_wdata;
    end
  end

  mfr_clock_gate u_high_gate (
    .clk(clk),
    .enable(cfg_we && cfg_addr == 2'(CFG_THRESHOLD_HIGH)),
    .test_enable(test_enable),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_high <= '0;
    end else begin
      threshold_high <= cfg_wdata[POWER_W-33:0];
    end
  end

  assign threshold = {threshold_high, threshold_low};

  // sticky ingress error, a new error wins over the clear
  assign error_clear = cfg_we && cfg_addr == 2'(CFG_CONTROL) && cfg_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sticky <= 1'b0;
    end else if (error_event) begin
      error_sticky <= 1'b1;
    end else if (error_clear) begin
      error_sticky <= 1'b0;
    end
  end

endmodule
