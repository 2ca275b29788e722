module mfr_sram
  import mfr_pkg::*;
#(
  parameter int GROUP = 0,
  // words of the macro: 512 (RM_IHPSG13_1P_512x32_c2_bm_bist) or 1,024
  // (RM_IHPSG13_1P_1024x32_c2_bm_bist)
  parameter int WORDS = 512,
  localparam int ADDR_W = $clog2(WORDS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // functional port
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [ADDR_W-1:0] addr,
  input  logic [31:0] din,
  output logic [31:0] dout,

  // MBIST collar
  input  mbist_bus_t bist,
  output logic bist_fail
);

  logic selected;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [ADDR_W-1:0] bist_addr;
  logic bist_data;
  logic check_next;
  logic expect_next;
  logic check_read;
  logic expect_read;
  logic check;
  logic expect_data;
  logic [31:0] read_data;
  logic mismatch;
  logic macro_men;
  logic macro_bist_men;
  logic collar_clk;
  logic read_clk;

  assign selected = bist.group == GROUP[1:0];

  // The collar is clocked while the BIST bus is active and for three edges
  // after it, so every collar register holds its idle value when the gate closes.
  mfr_clock_gate u_collar_gate (
    .clk(clk),
    .enable(bist.collar_enable),
    .test_enable(test_enable),
    .gated_clk(collar_clk)
  );

  // collar registers, next to the macro
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      check_next <= 1'b0;
      expect_next <= 1'b0;
    end else begin
      bist_men <= bist.men && selected;
      bist_wen <= bist.wen;
      bist_ren <= bist.ren;
      bist_addr <= bist.addr[ADDR_W-1:0];
      bist_data <= bist.data;
      check_next <= bist.check && selected;
      expect_next <= bist.expect_data;
    end
  end

  // the macro's access time leaves no room for the compare, so read data is
  // registered first and compared a cycle later
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      expect_read <= 1'b0;
      check <= 1'b0;
      expect_data <= 1'b0;
    end else begin
      check_read <= check_next;
      expect_read <= expect_next;
      check <= check_read;
      expect_data <= expect_read;
    end
  end

  // read register, loaded after each compared BIST read
  mfr_clock_gate u_read_gate (
    .clk(clk),
    .enable(check_read),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

  assign mismatch = read_data != {32{expect_data}};

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // scan shifts the enable registers at will, and the macro allows a BIST
  // enable change only with both memory enables low, so test_mode holds them low
  assign macro_men = men && bist.func_en && !bist.test_mode;
  assign macro_bist_men = bist_men && !bist.test_mode;

  // the wrapper picks the macro of the bank's depth; both arms are named
  // gen_macro, so each macro is u_sram.gen_macro.u_macro
  if (WORDS == 1024) begin : gen_macro
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(macro_men),
      .A_WEN(wen),
      .A_REN(ren),
      .A_ADDR(addr),
      .A_DIN(din),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist.bist_en),
      .A_BIST_MEN(macro_bist_men),
      .A_BIST_WEN(bist_wen),
      .A_BIST_REN(bist_ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN({32{bist_data}}),
      .A_BIST_BM({32{1'b1}})
    );
  end else begin : gen_macro
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(macro_men),
      .A_WEN(wen),
      .A_REN(ren),
      .A_ADDR(addr),
      .A_DIN(din),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM({32{1'b1}}),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist.bist_en),
      .A_BIST_MEN(macro_bist_men),
      .A_BIST_WEN(bist_wen),
      .A_BIST_REN(bist_ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN({32{bist_data}}),
      .A_BIST_BM({32{1'b1}})
    );
  end

endmodule
