module mfr_argmax
  import mfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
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

  logic step;
  logic update;
  logic index_update;
  logic take_fields;
  logic position_clk;
  logic maximum_clk;
  logic index_clk;
  logic fields_clk;

  assign first = lane == '0 && round == '0;
  assign last = lane == LAST_LANE && round == LAST_ROUND;

  // position counters
  mfr_clock_gate u_position_gate (
    .clk(clk),
    .enable(power_valid || flush),
    .test_enable(test_enable),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      round <= '0;
      hypothesis <= '0;
    end else if (flush || last) begin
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

  // compares, side by side in one stage
  assign greater = power > best_power;
  assign equal = power == best_power;
  assign below = power < threshold;
  assign lower_index = hypothesis < best_hypothesis;

  // running maximum, lowest h wins a tie
  // The compare itself enables the maximum's gate, because a compare taken a
  // cycle late would let a smaller power that follows a new maximum overwrite it.
  assign step = power_valid && !flush;
  assign update = step && (first || greater);
  assign index_update = update || (step && equal && lower_index);

  mfr_clock_gate u_maximum_gate (
    .clk(clk),
    .enable(update),
    .test_enable(test_enable),
    .gated_clk(maximum_clk)
  );

  always_ff @(posedge maximum_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_power <= '0;
      best_below <= 1'b0;
    end else begin
      best_power <= power;
      best_below <= below;
    end
  end

  mfr_clock_gate u_index_gate (
    .clk(clk),
    .enable(index_update),
    .test_enable(test_enable),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_hypothesis <= '0;
    end else begin
      best_hypothesis <= hypothesis;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_tie <= 1'b0;
    end else if (update) begin
      best_tie <= 1'b0;
    end else if (step && equal) begin
      best_tie <= 1'b1;
    end
  end

  // snapshot fields, taken with its first power
  assign take_fields = step && first;

  mfr_clock_gate u_fields_gate (
    .clk(clk),
    .enable(take_fields),
    .test_enable(test_enable),
    .gated_clk(fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
      not_loaded <= 1'b0;
      ingress_error <= 1'b0;
    end else begin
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
