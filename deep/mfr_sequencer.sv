module mfr_sequencer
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
  output logic rd_en,
  output logic [4:0] rd_channel,
  output logic last_read_ahead,
  input  logic [TAG_W-1:0] rd_tag,

  // per snapshot, to argmax
  input  logic table_loaded,
  input  logic drain_error,
  output logic [TAG_W-1:0] snapshot_tag,
  output logic snapshot_not_loaded,
  output logic snapshot_error,

  // per lane, in the cycle of its steering read
  output logic [LANES-1:0] lane_active,
  output logic [LANES-1:0] lane_start,
  output logic [LANES-1:0] lane_finish,
  output logic [LANES-1:0] lane_read,
  output logic [LANES-1:0][3:0] lane_bank,
  output logic [LANES-1:0][BANK_ADDR_W-1:0] lane_word
);

  localparam int ROUND_W = $clog2(HYP_PER_LANE);
  localparam logic [ROUND_W-1:0] LAST_ROUND = ROUND_W'(HYP_PER_LANE - 1);

  logic busy;
  logic [ROUND_W-1:0] round;
  logic [4:0] channel;
  logic last_read;
  logic [1:0] tag_pending;
  logic tag_clk;

  // lane stagger chain
  logic [LANES-1:0] stage_active;
  logic [LANES-1:0][ROUND_W-1:0] stage_round;
  logic [LANES-1:0][4:0] stage_channel;

  // snapshot read
  assign last_read = busy && round == LAST_ROUND && channel == 5'd31;
  assign seq_start = !busy && drain_ready && credit_ok && !flush;
  assign rd_en = (busy || seq_start) && !flush;
  assign rd_channel = channel;
  assign last_read_ahead = busy && !flush && round == LAST_ROUND && channel == 5'd30;

  // round and channel counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      round <= '0;
      channel <= '0;
    end else if (flush) begin
      busy <= 1'b0;
      round <= '0;
      channel <= '0;
    end else if (seq_start) begin
      busy <= 1'b1;
      channel <= 5'd1;
    end else if (busy) begin
      channel <= channel + 5'd1;
      if (last_read) begin
        busy <= 1'b0;
        round <= '0;
      end else if (channel == 5'd31) begin
        round <= round + ROUND_W'(1);
      end
    end
  end

  // tag arrives with the first read data, two cycles after seq_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pending <= '0;
      snapshot_not_loaded <= 1'b0;
      snapshot_error <= 1'b0;
    end else begin
      tag_pending <= flush ? 2'b00 : {tag_pending[0], seq_start};
      if (seq_start) begin
        snapshot_not_loaded <= !table_loaded;
        snapshot_error <= drain_error;
      end
    end
  end

  mfr_clock_gate u_tag_gate (
    .clk(clk),
    .enable(tag_pending[1] && !flush),
    .test_enable(test_enable),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_tag <= '0;
    end else begin
      snapshot_tag <= rd_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_active <= '0;
      stage_round <= '0;
      stage_channel <= '0;
    end else if (flush) begin
      stage_active <= '0;
      stage_round <= '0;
      stage_channel <= '0;
    end else begin
      stage_active <= {stage_active[LANES-2:0], rd_en};
      stage_round <= {stage_round[LANES-2:0], round};
      stage_channel <= {stage_channel[LANES-2:0], channel};
    end
  end

  // steering addresses and marks
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [HYP_W-1:0] hypothesis;

    assign hypothesis = HYP_W'(lane * HYP_PER_LANE) + HYP_W'(stage_round[lane]);
    assign lane_active[lane] = stage_active[lane];
    assign lane_start[lane] = stage_active[lane] && stage_channel[lane] == 5'd0;
    assign lane_finish[lane] = stage_active[lane] && stage_channel[lane] == 5'd31;
    assign lane_read[lane] = stage_active[lane] && !stage_channel[lane][0];
    // bank and word of hypothesis h, channel pair k: h div HYP_PER_BANK, and
    // (h mod HYP_PER_BANK) x 16 + k
    assign lane_bank[lane] = 4'(hypothesis / HYP_PER_BANK);
    assign lane_word[lane] = {hypothesis[$clog2(HYP_PER_BANK)-1:0], stage_channel[lane][4:1]};
  end

endmodule
