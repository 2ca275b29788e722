module mfr_magnitude
  import mfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic flush,

  // lanes, at most one done in a cycle
  input  logic [LANES-1:0] lane_done,
  input  logic [LANES-1:0][ACC_W-1:0] lane_sum_i,
  input  logic [LANES-1:0][ACC_W-1:0] lane_sum_q,

  output logic power_valid,
  output logic [POWER_W-1:0] power
);

  // a 32-channel sum is at most 2^24 in magnitude
  localparam int ROOT_W = 25;

  logic [ACC_W-1:0] pick_i;
  logic [ACC_W-1:0] pick_q;
  logic [ACC_W-1:0] abs_i;
  logic [ACC_W-1:0] abs_q;
  logic [2:0] valid;
  logic [ROOT_W-1:0] root_i;
  logic [ROOT_W-1:0] root_q;
  logic [POWER_W-1:0] square_i;
  logic [POWER_W-1:0] square_q;
  logic any_done;
  logic root_clk;
  logic square_clk;
  logic power_clk;

  always_comb begin
    pick_i = '0;
    pick_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_done[lane]) begin
        pick_i = pick_i | lane_sum_i[lane];
        pick_q = pick_q | lane_sum_q[lane];
      end
    end
  end

  assign abs_i = pick_i[ACC_W-1] ? -pick_i : pick_i;
  assign abs_q = pick_q[ACC_W-1] ? -pick_q : pick_q;

  // sums of an unwritten steering word are unknown in simulation, and only known sums are held to the bound
  no_root_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    lane_done != '0 && !$isunknown({pick_i, pick_q}) |-> abs_i[ACC_W-1:ROOT_W] == '0 && abs_q[ACC_W-1:ROOT_W] == '0
  );

  assign any_done = lane_done != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], any_done};
    end
  end

  // Each stage is clocked only when its input is valid. The select takes the
  // lanes' done flags straight from their registers across the die.
  mfr_clock_gate u_root_gate (
    .clk(clk),
    .enable(any_done),
    .test_enable(test_enable),
    .gated_clk(root_clk)
  );

  mfr_clock_gate u_square_gate (
    .clk(clk),
    .enable(valid[0]),
    .test_enable(test_enable),
    .gated_clk(square_clk)
  );

  mfr_clock_gate u_power_gate (
    .clk(clk),
    .enable(valid[1]),
    .test_enable(test_enable),
    .gated_clk(power_clk)
  );

  // select and absolute value
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_i <= '0;
      root_q <= '0;
    end else begin
      root_i <= ROOT_W'(abs_i);
      root_q <= ROOT_W'(abs_q);
    end
  end

  // squares
  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i <= '0;
      square_q <= '0;
    end else begin
      square_i <= POWER_W'(root_i * root_i);
      square_q <= POWER_W'(root_q * root_q);
    end
  end

  // sum
  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= square_i + square_q;
    end
  end

  assign power_valid = valid[2];

endmodule
