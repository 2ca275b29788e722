module duty_count #(
  parameter string GROUP = "",
  parameter string REGISTER = "",
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic mark,
  input int marks,
  input logic load,
  input logic [WIDTH-1:0] q
);
  timeunit 1ns;
  timeprecision 1ps;

  longint loads = 0;
  longint changes = 0;
  longint unknowns = 0;
  logic [WIDTH-1:0] last;
  bit started = 1'b0;

  initial $display("DUTY UNIT\t%m\t%0d\t%s\t%s", WIDTH, GROUP, REGISTER);

  // the counts printed at a mark cover the edges before it
  always @(posedge clk) begin
    if (mark) begin
      $display("DUTY COUNT\t%m\t%0d\t%0d\t%0d\t%0d", marks, loads, changes, unknowns);
    end
    if ($isunknown({load, q})) unknowns <= unknowns + 1;
    if (load === 1'b1) loads <= loads + 1;
    if (started && q !== last) changes <= changes + 1;
    last <= q;
    started <= 1'b1;
  end

endmodule

module duty_sram
  import mfr_pkg::*;
#(
  parameter string KIND = "steering"
) (
  input logic clk,
  input logic mark,
  input int marks,
  input mbist_bus_t bist,
  input logic macro_men,
  input logic ren,
  input logic macro_bist_men,
  input logic bist_ren,
  input logic check_read,
  input logic [31:0] read_data,
  input logic [19:0] collar,
  output logic read_last
);
  timeunit 1ns;
  timeprecision 1ps;

  logic read_now;
  logic collar_load;

  // a read at either port of the macro changes A_DOUT after the edge
  assign read_now = bist.bist_en ? macro_bist_men && bist_ren : macro_men && ren;

  initial read_last = 1'b0;
  always @(posedge clk) read_last <= read_now;

  // the collars serve from the controller's entry into MBIST until it hands the macros back
  assign collar_load = !bist.func_en || bist.bist_en || bist.clear;

  duty_count #(.GROUP({KIND, " read_data"}), .REGISTER("read_data"), .WIDTH(32)) u_read_data (
    .clk(clk), .mark(mark), .marks(marks), .load(check_read), .q(read_data)
  );

  duty_count #(.GROUP({KIND, " read_data after a read"}), .REGISTER("read_data"), .WIDTH(32)) u_read_data_after_read (
    .clk(clk), .mark(mark), .marks(marks), .load(read_last), .q(read_data)
  );

  duty_count #(.GROUP("MBIST collars"), .REGISTER("collar"), .WIDTH(20)) u_collar (
    .clk(clk), .mark(mark), .marks(marks), .load(collar_load), .q(collar)
  );

endmodule

module duty_monitor
  import mfr_pkg::*;
(
  input logic clk,
  input logic m_axis_tvalid,
  input logic m_axis_tready
);
  timeunit 1ns;
  timeprecision 1ps;

  longint cycle = 0;
  int marks = 0;
  logic mark;

  // a mark at every result transfer, which is where the bench takes its window times
  assign mark = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

  always @(posedge clk) begin
    if (mark) begin
      $display("DUTY MARK\t%0d\t%0.3f\t%0d", marks, $realtime, cycle);
      marks <= marks + 1;
    end
    cycle <= cycle + 1;
  end

  // steering banks
  for (genvar b = 0; b < STEER_BANKS; b++) begin : steering
    logic read_last;

    duty_sram #(.KIND("steering")) u_sram (
      .clk(clk), .mark(mark), .marks(marks),
      .bist(u_engine.gen_bank[b].u_bank.u_sram.bist),
      .macro_men(u_engine.gen_bank[b].u_bank.u_sram.macro_men),
      .ren(u_engine.gen_bank[b].u_bank.u_sram.ren),
      .macro_bist_men(u_engine.gen_bank[b].u_bank.u_sram.macro_bist_men),
      .bist_ren(u_engine.gen_bank[b].u_bank.u_sram.bist_ren),
      .check_read(u_engine.gen_bank[b].u_bank.u_sram.check_read),
      .read_data(u_engine.gen_bank[b].u_bank.u_sram.read_data),
      .collar({u_engine.gen_bank[b].u_bank.u_sram.bist_men,
               u_engine.gen_bank[b].u_bank.u_sram.bist_wen,
               u_engine.gen_bank[b].u_bank.u_sram.bist_ren,
               u_engine.gen_bank[b].u_bank.u_sram.bist_addr,
               u_engine.gen_bank[b].u_bank.u_sram.bist_data,
               u_engine.gen_bank[b].u_bank.u_sram.check_next,
               u_engine.gen_bank[b].u_bank.u_sram.expect_next,
               u_engine.gen_bank[b].u_bank.u_sram.check_read,
               u_engine.gen_bank[b].u_bank.u_sram.expect_read,
               u_engine.gen_bank[b].u_bank.u_sram.check,
               u_engine.gen_bank[b].u_bank.u_sram.expect_data,
               u_engine.gen_bank[b].u_bank.u_sram.bist_fail}),
      .read_last(read_last)
    );

    duty_count #(.GROUP("steering capture"), .REGISTER("capture"), .WIDTH(32)) u_capture (
      .clk(clk), .mark(mark), .marks(marks), .load(read_last),
      .q(u_engine.gen_bank[b].u_bank.capture)
    );
  end

  // snapshot banks
  logic [1:0] snapshot_read_last;

  duty_sram #(.KIND("snapshot")) u_snapshot_sram_0 (
    .clk(clk), .mark(mark), .marks(marks),
    .bist(u_snapshot_buffer.u_sram_0.bist),
    .macro_men(u_snapshot_buffer.u_sram_0.macro_men),
    .ren(u_snapshot_buffer.u_sram_0.ren),
    .macro_bist_men(u_snapshot_buffer.u_sram_0.macro_bist_men),
    .bist_ren(u_snapshot_buffer.u_sram_0.bist_ren),
    .check_read(u_snapshot_buffer.u_sram_0.check_read),
    .read_data(u_snapshot_buffer.u_sram_0.read_data),
    .collar({u_snapshot_buffer.u_sram_0.bist_men,
             u_snapshot_buffer.u_sram_0.bist_wen,
             u_snapshot_buffer.u_sram_0.bist_ren,
             u_snapshot_buffer.u_sram_0.bist_addr,
             u_snapshot_buffer.u_sram_0.bist_data,
             u_snapshot_buffer.u_sram_0.check_next,
             u_snapshot_buffer.u_sram_0.expect_next,
             u_snapshot_buffer.u_sram_0.check_read,
             u_snapshot_buffer.u_sram_0.expect_read,
             u_snapshot_buffer.u_sram_0.check,
             u_snapshot_buffer.u_sram_0.expect_data,
             u_snapshot_buffer.u_sram_0.bist_fail}),
    .read_last(snapshot_read_last[0])
  );

  duty_sram #(.KIND("snapshot")) u_snapshot_sram_1 (
    .clk(clk), .mark(mark), .marks(marks),
    .bist(u_snapshot_buffer.u_sram_1.bist),
    .macro_men(u_snapshot_buffer.u_sram_1.macro_men),
    .ren(u_snapshot_buffer.u_sram_1.ren),
    .macro_bist_men(u_snapshot_buffer.u_sram_1.macro_bist_men),
    .bist_ren(u_snapshot_buffer.u_sram_1.bist_ren),
    .check_read(u_snapshot_buffer.u_sram_1.check_read),
    .read_data(u_snapshot_buffer.u_sram_1.read_data),
    .collar({u_snapshot_buffer.u_sram_1.bist_men,
             u_snapshot_buffer.u_sram_1.bist_wen,
             u_snapshot_buffer.u_sram_1.bist_ren,
             u_snapshot_buffer.u_sram_1.bist_addr,
             u_snapshot_buffer.u_sram_1.bist_data,
             u_snapshot_buffer.u_sram_1.check_next,
             u_snapshot_buffer.u_sram_1.expect_next,
             u_snapshot_buffer.u_sram_1.check_read,
             u_snapshot_buffer.u_sram_1.expect_read,
             u_snapshot_buffer.u_sram_1.check,
             u_snapshot_buffer.u_sram_1.expect_data,
             u_snapshot_buffer.u_sram_1.bist_fail}),
    .read_last(snapshot_read_last[1])
  );

  duty_count #(.GROUP("snapshot capture"), .REGISTER("capture[0]"), .WIDTH(32)) u_snapshot_capture_0 (
    .clk(clk), .mark(mark), .marks(marks), .load(snapshot_read_last[0]),
    .q(u_snapshot_buffer.capture[0])
  );

  duty_count #(.GROUP("snapshot capture"), .REGISTER("capture[1]"), .WIDTH(32)) u_snapshot_capture_1 (
    .clk(clk), .mark(mark), .marks(marks), .load(snapshot_read_last[1]),
    .q(u_snapshot_buffer.capture[1])
  );

  duty_count #(.GROUP("snapshot slot flags"), .REGISTER("slot_error"), .WIDTH(32)) u_slot_error (
    .clk(clk), .mark(mark), .marks(marks), .load(u_snapshot_buffer.snap_commit),
    .q(u_snapshot_buffer.slot_error)
  );

  // result FIFO
  for (genvar e = 0; e < 4; e++) begin : fifo_entry
    duty_count #(.GROUP("result FIFO entries"), .REGISTER("entries"), .WIDTH($bits(result_t))) u_entry (
      .clk(clk), .mark(mark), .marks(marks),
      .load(u_result_fifo.push && u_result_fifo.write_pointer == 2'(e)),
      .q(u_result_fifo.entries[e])
    );
  end

  duty_count #(.GROUP("result FIFO output register"), .REGISTER("out_entry"), .WIDTH($bits(result_t))) u_out_entry (
    .clk(clk), .mark(mark), .marks(marks), .load(u_result_fifo.pop), .q(u_result_fifo.out_entry)
  );

  // magnitude pipeline, each stage while its valid bit is on the way in
  duty_count #(.GROUP("magnitude pipeline"), .REGISTER("root"), .WIDTH(50)) u_root (
    .clk(clk), .mark(mark), .marks(marks), .load(u_engine.u_magnitude.lane_done != '0),
    .q({u_engine.u_magnitude.root_i, u_engine.u_magnitude.root_q})
  );

  duty_count #(.GROUP("magnitude pipeline"), .REGISTER("square"), .WIDTH(98)) u_square (
    .clk(clk), .mark(mark), .marks(marks), .load(u_engine.u_magnitude.valid[0]),
    .q({u_engine.u_magnitude.square_i, u_engine.u_magnitude.square_q})
  );

  duty_count #(.GROUP("magnitude pipeline"), .REGISTER("power"), .WIDTH(POWER_W)) u_power (
    .clk(clk), .mark(mark), .marks(marks), .load(u_engine.u_magnitude.valid[1]),
    .q(u_engine.u_magnitude.power)
  );

  // argmax
  duty_count #(.GROUP("argmax maximum"), .REGISTER("best"), .WIDTH(POWER_W + HYP_W + 2)) u_best (
    .clk(clk), .mark(mark), .marks(marks),
    .load(u_engine.u_argmax.power_valid && !u_engine.u_argmax.flush
          && (u_engine.u_argmax.first || u_engine.u_argmax.greater || u_engine.u_argmax.equal)),
    .q({u_engine.u_argmax.best_power, u_engine.u_argmax.best_hypothesis,
        u_engine.u_argmax.best_tie, u_engine.u_argmax.best_below})
  );

  duty_count #(.GROUP("argmax position"), .REGISTER("lane, round, hypothesis"), .WIDTH(18)) u_position (
    .clk(clk), .mark(mark), .marks(marks),
    .load(u_engine.u_argmax.power_valid || u_engine.u_argmax.flush),
    .q({u_engine.u_argmax.lane, u_engine.u_argmax.round, u_engine.u_argmax.hypothesis})
  );

  duty_count #(.GROUP("argmax snapshot fields"), .REGISTER("tag, not_loaded, ingress_error"), .WIDTH(TAG_W + 2)) u_argmax_fields (
    .clk(clk), .mark(mark), .marks(marks),
    .load(u_engine.u_argmax.power_valid && u_engine.u_argmax.first && !u_engine.u_argmax.flush),
    .q({u_engine.u_argmax.tag, u_engine.u_argmax.not_loaded, u_engine.u_argmax.ingress_error})
  );

  // sequencer
  duty_count #(.GROUP("sequencer snapshot fields"), .REGISTER("snapshot_tag, snapshot_not_loaded, snapshot_error"), .WIDTH(TAG_W + 2)) u_sequencer_fields (
    .clk(clk), .mark(mark), .marks(marks),
    .load(u_engine.u_sequencer.seq_start || (u_engine.u_sequencer.tag_pending[1] && !u_engine.u_sequencer.flush)),
    .q({u_engine.u_sequencer.snapshot_tag, u_engine.u_sequencer.snapshot_not_loaded, u_engine.u_sequencer.snapshot_error})
  );

  duty_count #(.GROUP("sequencer stage chain"), .REGISTER("stage_active, stage_round, stage_channel"), .WIDTH(72)) u_stage (
    .clk(clk), .mark(mark), .marks(marks),
    .load(u_engine.u_sequencer.rd_en || u_engine.u_sequencer.stage_active != '0 || u_engine.u_sequencer.flush),
    .q({u_engine.u_sequencer.stage_active, u_engine.u_sequencer.stage_round, u_engine.u_sequencer.stage_channel})
  );

  duty_count #(.GROUP("sequencer counters"), .REGISTER("busy, round, channel"), .WIDTH(12)) u_counters (
    .clk(clk), .mark(mark), .marks(marks),
    .load(u_engine.u_sequencer.flush || u_engine.u_sequencer.seq_start || u_engine.u_sequencer.busy),
    .q({u_engine.u_sequencer.busy, u_engine.u_sequencer.round, u_engine.u_sequencer.channel})
  );

  // ingress behind the input register
  duty_count #(.GROUP("ingress parser"), .REGISTER("address, address_high, tag"), .WIDTH(22)) u_header (
    .clk(clk), .mark(mark), .marks(marks), .load(u_ingress.beat_take),
    .q({u_ingress.address, u_ingress.address_high, u_ingress.tag})
  );

  // PARSE_HEADER is state 0
  duty_count #(.GROUP("ingress parser"), .REGISTER("write_address, write_data"), .WIDTH(45)) u_write (
    .clk(clk), .mark(mark), .marks(marks), .load(u_ingress.beat_take && u_ingress.state != '0),
    .q({u_ingress.write_address, u_ingress.write_data})
  );

  duty_count #(.GROUP("ingress parser"), .REGISTER("load_address, table_loaded"), .WIDTH(14)) u_load_progress (
    .clk(clk), .mark(mark), .marks(marks),
    .load(u_ingress.mbist_hold || (u_ingress.steer_we && u_ingress.steer_addr == u_ingress.load_address)),
    .q({u_ingress.load_address, u_ingress.table_loaded})
  );

  duty_count #(.GROUP("ingress input register"), .REGISTER("head, head_valid"), .WIDTH(42)) u_skid_head (
    .clk(clk), .mark(mark), .marks(marks),
    .load(u_ingress.u_skid_buffer.take || (u_ingress.u_skid_buffer.put && !u_ingress.u_skid_buffer.head_valid)),
    .q({u_ingress.u_skid_buffer.head, u_ingress.u_skid_buffer.head_valid})
  );

  duty_count #(.GROUP("ingress input register"), .REGISTER("spare"), .WIDTH(41)) u_skid_spare (
    .clk(clk), .mark(mark), .marks(marks),
    .load(u_ingress.u_skid_buffer.put && u_ingress.u_skid_buffer.head_valid && !u_ingress.u_skid_buffer.take),
    .q(u_ingress.u_skid_buffer.spare)
  );

  // configuration
  duty_count #(.GROUP("configuration"), .REGISTER("threshold_low"), .WIDTH(32)) u_threshold_low (
    .clk(clk), .mark(mark), .marks(marks),
    .load(u_config.cfg_we && u_config.cfg_addr == 2'(CFG_THRESHOLD_LOW)),
    .q(u_config.threshold_low)
  );

  duty_count #(.GROUP("configuration"), .REGISTER("threshold_high"), .WIDTH(POWER_W - 32)) u_threshold_high (
    .clk(clk), .mark(mark), .marks(marks),
    .load(u_config.cfg_we && u_config.cfg_addr == 2'(CFG_THRESHOLD_HIGH)),
    .q(u_config.threshold_high)
  );

  duty_count #(.GROUP("configuration"), .REGISTER("error_sticky"), .WIDTH(1)) u_error_sticky (
    .clk(clk), .mark(mark), .marks(marks),
    .load(u_config.error_event || u_config.error_clear),
    .q(u_config.error_sticky)
  );

  // MBIST controller, without its synchronizer, arm and bist_en registers
  duty_count #(.GROUP("MBIST controller"), .REGISTER("state, March position, bus, pass"), .WIDTH(55)) u_controller (
    .clk(clk), .mark(mark), .marks(marks),
    .load(u_mbist.state != '0 || (u_mbist.request_sync && u_mbist.armed)),
    .q({u_mbist.state, u_mbist.step, u_mbist.hold, u_mbist.func_en, u_mbist.bist_on, u_mbist.done,
        u_mbist.pass, u_mbist.bus_clear, u_mbist.group, u_mbist.element, u_mbist.address,
        u_mbist.second, u_mbist.bus_group, u_mbist.bus_men, u_mbist.bus_wen, u_mbist.bus_ren,
        u_mbist.bus_addr, u_mbist.bus_value})
  );

  // lanes, gated since release 1.0
  for (genvar l = 0; l < LANES; l++) begin : lane
    duty_count #(.GROUP("lanes"), .REGISTER("lane datapath"), .WIDTH(238)) u_lane (
      .clk(clk), .mark(mark), .marks(marks), .load(u_engine.gen_lane[l].u_lane.enable),
      .q({u_engine.gen_lane[l].u_lane.valid, u_engine.gen_lane[l].u_lane.first,
          u_engine.gen_lane[l].u_lane.last, u_engine.gen_lane[l].u_lane.done,
          u_engine.gen_lane[l].u_lane.select_1, u_engine.gen_lane[l].u_lane.select_2,
          u_engine.gen_lane[l].u_lane.coef, u_engine.gen_lane[l].u_lane.x,
          u_engine.gen_lane[l].u_lane.product_ii, u_engine.gen_lane[l].u_lane.product_qq,
          u_engine.gen_lane[l].u_lane.product_qi, u_engine.gen_lane[l].u_lane.product_iq,
          u_engine.gen_lane[l].u_lane.term_i, u_engine.gen_lane[l].u_lane.term_q,
          u_engine.gen_lane[l].u_lane.acc_i, u_engine.gen_lane[l].u_lane.acc_q})
    );
  end

endmodule

bind passaic_mfr duty_monitor u_duty_monitor (
  .clk(clk),
  .m_axis_tvalid(m_axis_tvalid),
  .m_axis_tready(m_axis_tready)
);
