module mfr_argmax
  import mfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  input  logic power_valid,
  input  logic [POWER_W-1:0] power,
  input  logic [POWER_W-1:0] threshold,
  input  logic [TAG_W-1:0] snapshot_tag,
  input  logic snapshot_not_loaded,
  input  logic snapshot_error,

  output logic result_valid,
  output result_t result
);

  localparam int LANE_W = $clog2(LANES);
  localparam int ROUND_W = $clog2(HYP_PER_LANE);
  localparam logic [LANE_W-1:0] LAST_LANE = LANE_W'(LANES - 1);
  localparam logic [ROUND_W-1:0] LAST_ROUND = ROUND_W'(HYP_PER_LANE - 1);

  // position of the incoming power, round r brings h = l * H + r for l = 0 .. L-1
  logic [LANE_W-1:0] lane;
  logic [ROUND_W-1:0] round;
  logic [HYP_W-1:0] hypothesis;
  logic first;
  logic last;

  logic greater;
  logic equal;
  logic below;
  logic lower_index;

  logic [POWER_W-1:0] best_power;
  logic [HYP_W-1:0] best_hypothesis;
  logic best_tie;
  logic best_below;
  logic [TAG_W-1:0] tag;
  logic not_loaded;
  logic ingress_error;
  logic done;

  assign first = lane == '0 && round == '0;
  assign last = lane == LAST_LANE && round == LAST_ROUND;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      round <= '0;
      hypothesis <= '0;
    end else if (flush) begin
      lane <= '0;
      round <= '0;
      hypothesis <= '0;
    end else if (power_valid) begin
      if (last) begin
        lane <= '0;
        round <= '0;
        hypothesis <= '0;
      end else if (lane == LAST_LANE) begin
        lane <= '0;
        round <= round + ROUND_W'(1);
        hypothesis <= HYP_W'(round) + HYP_W'(1);
      end else begin
        lane <= lane + LANE_W'(1);
        hypothesis <= hypothesis + HYP_W'(HYP_PER_LANE);
      end
    end
  end

  // compares, side by side in one stage
  assign greater = power > best_power;
  assign equal = power == best_power;
  assign below = power < threshold;
  assign lower_index = hypothesis < best_hypothesis;

  // running maximum, lowest h wins a tie
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_power <= '0;
      best_hypothesis <= '0;
      best_tie <= 1'b0;
      best_below <= 1'b0;
    end else if (power_valid && !flush) begin
      if (first || greater) begin
        best_power <= power;
        best_hypothesis <= hypothesis;
        best_tie <= 1'b0;
        best_below <= below;
      end else if (equal) begin
        best_tie <= 1'b1;
        if (lower_index) begin
          best_hypothesis <= hypothesis;
        end
      end
    end
  end

  // snapshot fields, taken with its first power
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
      not_loaded <= 1'b0;
      ingress_error <= 1'b0;
    end else if (power_valid && first && !flush) begin
      tag <= snapshot_tag;
      not_loaded <= snapshot_not_loaded;
      ingress_error <= snapshot_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= power_valid && last && !flush;
    end
  end

  // the running registers hold the result until the next snapshot's first power
  assign result_valid = done && !flush;
  assign result.tag = tag;
  assign result.ingress_error = ingress_error;
  assign result.not_loaded = not_loaded;
  assign result.tie = best_tie;
  assign result.below_threshold = best_below;
  assign result.velocity = 3'(best_hypothesis / HYP_W'(ANGLES));
  assign result.angle = 6'(best_hypothesis % HYP_W'(ANGLES));
  assign result.power = best_power;

endmodule
