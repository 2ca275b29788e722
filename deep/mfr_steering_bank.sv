module mfr_steering_bank
  import mfr_pkg::*;
#(
  parameter int BANK = 0,
  localparam int FIRST_LANE = first_lane_of_bank(BANK),
  localparam int LANE_COUNT = last_lane_of_bank(BANK) - FIRST_LANE + 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic flush,

  // steering table load
  input  logic steer_we,
  input  logic [12:0] steer_addr,
  input  logic [31:0] steer_wdata,

  // reads of the lanes that can use this bank
  input  logic [LANE_COUNT-1:0] lane_read,
  input  logic [LANE_COUNT-1:0][3:0] lane_bank,
  input  logic [LANE_COUNT-1:0][BANK_ADDR_W-1:0] lane_word,

  // one coefficient a cycle, [7:0] I and [15:8] Q
  output logic [15:0] coef,

  input  mbist_bus_t bist,
  output logic bist_fail
);

  logic write;
  logic read;
  logic [BANK_ADDR_W-1:0] read_word;
  logic men;
  logic [BANK_ADDR_W-1:0] addr;
  logic [31:0] dout;
  logic [31:0] capture;
  logic [1:0] read_delay;
  logic capture_clk;

  // the stream's steering address 16h + k is bank x BANK_WORDS + word
  assign write = steer_we && steer_addr[12:BANK_ADDR_W] == (13 - BANK_ADDR_W)'(BANK);

  // read address mux
  always_comb begin
    read = 1'b0;
    read_word = '0;
    for (int i = 0; i < LANE_COUNT; i++) begin
      if (lane_read[i] && lane_bank[i] == 4'(BANK)) begin
        read = 1'b1;
        read_word = read_word | lane_word[i];
      end
    end
  end

  // the ingress holds steering writes until no lane reads
  no_write_during_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(write && read)
  );

  assign men = (write || read) && !flush;
  assign addr = write ? steer_addr[BANK_ADDR_W-1:0] : read_word;

  mfr_sram #(
    .GROUP(mbist_group_of(2 + BANK)),
    .WORDS(BANK_WORDS)
  ) u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .men(men),
    .wen(write),
    .ren(read),
    .addr(addr),
    .din(steer_wdata),
    .dout(dout),
    .bist(bist),
    .bist_fail(bist_fail)
  );

  // The capture register is clocked only in the cycle after a read, and DOUT
  // still goes straight to its D pin. It holds each read for two cycles.
  mfr_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_delay[0]),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= dout;
    end
  end

  // serializer, channel 2k then 2k+1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else if (flush) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], read};
    end
  end

  assign coef = read_delay[1] ? capture[15:0] : capture[31:16];

endmodule
