module mfr_engine
  import mfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic flush,

  // snapshot buffer
  input  logic drain_ready,
  input  logic credit_ok,
  output logic seq_start,
  output logic snap_rd_en,
  output logic [4:0] snap_rd_channel,
  output logic last_read_ahead,
  input  logic [31:0] snap_rd_data,
  input  logic drain_error,

  // steering table load
  input  logic steer_we,
  input  logic [12:0] steer_addr,
  input  logic [31:0] steer_wdata,

  input  logic [POWER_W-1:0] threshold,
  input  logic table_loaded,

  // result FIFO
  output logic result_valid,
  output result_t result,

  input  mbist_bus_t bist,
  output logic [STEER_BANKS-1:0] bist_fail
);

  logic [TAG_W-1:0] snapshot_tag;
  logic snapshot_not_loaded;
  logic snapshot_error;
  logic [23:0] x_broadcast;

  logic [LANES-1:0] lane_active;
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_finish;
  logic [LANES-1:0] lane_read;
  logic [LANES-1:0][3:0] lane_bank;
  logic [LANES-1:0][BANK_ADDR_W-1:0] lane_word;
  logic [LANES:0][23:0] lane_x;
  logic [23:0] x_unused;
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0][ACC_W-1:0] lane_sum_i;
  logic [LANES-1:0][ACC_W-1:0] lane_sum_q;

  logic [STEER_BANKS-1:0][15:0] bank_coef;

  logic power_valid;
  logic [POWER_W-1:0] power;

  // two lanes would read one bank in the same round at a lane count that the
  // organization does not allow (L = 8 with 1,024-word banks)
  if (!LANES_LEGAL) begin : gen_illegal_lanes
    $fatal(1, "mfr_engine: %0d lanes of %0d hypotheses share a bank of %0d hypotheses in one round; the legal lane counts with %0d-word banks are 4 and 6",
           LANES, HYP_PER_LANE, HYP_PER_BANK, BANK_WORDS);
  end

  mfr_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .flush(flush),
    .drain_ready(drain_ready),
    .credit_ok(credit_ok),
    .seq_start(seq_start),
    .rd_en(snap_rd_en),
    .rd_channel(snap_rd_channel),
    .last_read_ahead(last_read_ahead),
    .rd_tag(snap_rd_data[31:24]),
    .table_loaded(table_loaded),
    .drain_error(drain_error),
    .snapshot_tag(snapshot_tag),
    .snapshot_not_loaded(snapshot_not_loaded),
    .snapshot_error(snapshot_error),
    .lane_active(lane_active),
    .lane_start(lane_start),
    .lane_finish(lane_finish),
    .lane_read(lane_read),
    .lane_bank(lane_bank),
    .lane_word(lane_word)
  );

  // snapshot channel to the head of the lane chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_broadcast <= '0;
    end else begin
      x_broadcast <= snap_rd_data[23:0];
    end
  end

  assign lane_x[0] = x_broadcast;

  for (genvar b = 0; b < STEER_BANKS; b++) begin : gen_bank
    localparam int FIRST_LANE = first_lane_of_bank(b);
    localparam int LAST_LANE = last_lane_of_bank(b);

    mfr_steering_bank #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .flush(flush),
      .steer_we(steer_we),
      .steer_addr(steer_addr),
      .steer_wdata(steer_wdata),
      .lane_read(lane_read[LAST_LANE:FIRST_LANE]),
      .lane_bank(lane_bank[LAST_LANE:FIRST_LANE]),
      .lane_word(lane_word[LAST_LANE:FIRST_LANE]),
      .coef(bank_coef[b]),
      .bist(bist),
      .bist_fail(bist_fail[b])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    localparam int FIRST_BANK = bank_of(l, 0);
    localparam int LAST_BANK = bank_of(l, HYP_PER_LANE - 1);

    mfr_lane #(
      .LANE(l)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .flush(flush),
      .active(lane_active[l]),
      .start(lane_start[l]),
      .finish(lane_finish[l]),
      .bank(lane_bank[l]),
      .bank_coef(bank_coef[LAST_BANK:FIRST_BANK]),
      .x_in(lane_x[l]),
      .x_out(lane_x[l+1]),
      .done(lane_done[l]),
      .sum_i(lane_sum_i[l]),
      .sum_q(lane_sum_q[l])
    );
  end

  // the chain ends at the last lane
  assign x_unused = lane_x[LANES];

  mfr_magnitude u_magnitude (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .flush(flush),
    .lane_done(lane_done),
    .lane_sum_i(lane_sum_i),
    .lane_sum_q(lane_sum_q),
    .power_valid(power_valid),
    .power(power)
  );

  mfr_argmax u_argmax (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .flush(flush),
    .power_valid(power_valid),
    .power(power),
    .threshold(threshold),
    .snapshot_tag(snapshot_tag),
    .snapshot_not_loaded(snapshot_not_loaded),
    .snapshot_error(snapshot_error),
    .result_valid(result_valid),
    .result(result)
  );

endmodule
