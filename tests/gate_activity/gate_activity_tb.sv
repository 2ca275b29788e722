module gate_activity_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // memory figures of the released organization (0) and the deep-bank one (1),
  // macros in the order of the pass bits
  localparam int ORGANIZATION = `BENCH_ORGANIZATION;
  localparam int MACROS_OF [2] = '{14, 8};
  localparam int STEER_BANKS_OF [2] = '{12, 6};
  localparam int MBIST_GROUPS = 4;
  localparam int GROUP_OF [2][14] = '{
    '{0, 1, 0, 2, 1, 3, 2, 3, 0, 1, 0, 2, 1, 3},
    '{0, 1, 2, 3, 2, 3, 2, 3, -1, -1, -1, -1, -1, -1}
  };
  localparam int WORDS_OF [2][14] = '{
    '{512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 512},
    '{512, 512, 1024, 1024, 1024, 1024, 1024, 1024, 0, 0, 0, 0, 0, 0}
  };
  localparam int GATES_OF [2] = '{64, 46};

  localparam int MACROS = MACROS_OF[ORGANIZATION];
  localparam int STEER_BANKS = STEER_BANKS_OF[ORGANIZATION];
  localparam int WORDS [14] = WORDS_OF[ORGANIZATION];
  localparam int GATES = GATES_OF[ORGANIZATION];

  localparam int FIFO_DEPTH = 4;
  localparam int LANES = 6;
  localparam int HYP_PER_LANE = 64;
  localparam int HYPOTHESES = 384;

  // gate numbers, the macros' gates in the order of the pass bits
  localparam int STEER_CAPTURE = 0;
  localparam int READ_REGISTER = STEER_CAPTURE + STEER_BANKS;
  localparam int COLLAR = READ_REGISTER + MACROS;
  localparam int SNAPSHOT_CAPTURE = COLLAR + MACROS;
  localparam int SLOT_FLAGS = SNAPSHOT_CAPTURE + 2;
  localparam int BUFFER_COUNTS = SLOT_FLAGS + 1;
  localparam int SNAPSHOT_TAG = BUFFER_COUNTS + 1;
  localparam int MAGNITUDE = SNAPSHOT_TAG + 1;
  localparam int ARGMAX_POSITION = MAGNITUDE + 3;
  localparam int ARGMAX_MAXIMUM = ARGMAX_POSITION + 1;
  localparam int ARGMAX_INDEX = ARGMAX_MAXIMUM + 1;
  localparam int ARGMAX_FIELDS = ARGMAX_INDEX + 1;
  localparam int FIFO_ENTRY = ARGMAX_FIELDS + 1;
  localparam int INGRESS_PARSER = FIFO_ENTRY + FIFO_DEPTH;
  localparam int INGRESS_ADDRESS = INGRESS_PARSER + 1;
  localparam int INGRESS_HEADER = INGRESS_ADDRESS + 1;
  localparam int INGRESS_WRITE = INGRESS_HEADER + 1;
  localparam int INGRESS_LOAD = INGRESS_WRITE + 1;
  localparam int CONFIG_LOW = INGRESS_LOAD + 1;
  localparam int CONFIG_HIGH = CONFIG_LOW + 1;
  localparam int MBIST_CONTROLLER = CONFIG_HIGH + 1;

  if (ORGANIZATION != 0 && ORGANIZATION != 1) begin : gen_unknown_organization
    $fatal(1, "organization %0d: BENCH_ORGANIZATION is 0 (released) or 1 (deep-bank)", ORGANIZATION);
  end

  // the design's package must have the figures of the organization
  if (mfr_pkg::MACROS != MACROS || mfr_pkg::STEER_BANKS != STEER_BANKS || mfr_pkg::BANK_WORDS != WORDS[2]
      || mfr_pkg::MBIST_GROUPS != MBIST_GROUPS) begin : gen_wrong_memories
    $fatal(1, "organization %0d: the bench has %0d macros, %0d steering banks of %0d words and %0d groups, the design %0d, %0d of %0d and %0d",
           ORGANIZATION, MACROS, STEER_BANKS, WORDS[2], MBIST_GROUPS, mfr_pkg::MACROS, mfr_pkg::STEER_BANKS,
           mfr_pkg::BANK_WORDS, mfr_pkg::MBIST_GROUPS);
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro_figures
    if (mfr_pkg::mbist_group_of(macro) != GROUP_OF[ORGANIZATION][macro]) begin : gen_wrong_group
      $fatal(1, "organization %0d: macro %0d is in group %0d in the bench, %0d in the design", ORGANIZATION, macro,
             GROUP_OF[ORGANIZATION][macro], mfr_pkg::mbist_group_of(macro));
    end
  end

  if (GATES != MBIST_CONTROLLER + 1) begin : gen_wrong_gates
    $fatal(1, "organization %0d: %0d gates in the table, %0d numbered", ORGANIZATION, GATES, MBIST_CONTROLLER + 1);
  end

  tb_passaic_mfr bench ();

  string test_name = "";
  string bad_open = "";
  int bad_found = 0;
  int snapshots = 52;

  string gate_name [GATES];
  longint enabled [GATES];
  longint events [GATES];
  longint stray [GATES];
  logic [3:0] history [GATES];
  longint unsettled [MACROS];
  longint collar_edges [MACROS];

  bit window = 1'b0;
  int beats = 0;
  longint cycles = 0;
  realtime window_start = 0.0;
  realtime window_end = 0.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("bad_open=%s", bad_open));
    void'($value$plusargs("snapshots=%d", snapshots));
    for (int gate = 0; gate < GATES; gate++) begin
      enabled[gate] = 0;
      events[gate] = 0;
      stray[gate] = 0;
      history[gate] = '0;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      unsettled[macro] = 0;
      collar_edges[macro] = 0;
    end
    #1;
    if (bad_open != "" && bad_found == 0) $fatal(1, "ACTIVITY no gate named %s", bad_open);
  end

  // an event that should open a gate DELAY edges later
  function automatic void note_event(int gate, int delay, bit happened);
    history[gate] = {history[gate][2:0], happened};
    if (window) events[gate] += longint'(history[gate][delay]);
  endfunction

  // enabled edges of one gate, and the gate held open under --bad
  // a gated edge that does not come with a rising clk is counted apart
  // The gated clock is forced rather than the enable, because forcing an input
  // port also forces the net that drives it in the unit.
  `define ACTIVITY_GATE(GATE, PATH, NAME) \
    always @(posedge PATH.gated_clk) begin \
      if (bench.clk !== 1'b1) stray[GATE]++; \
      if (window) enabled[GATE]++; \
    end \
    initial begin \
      gate_name[GATE] = NAME; \
      if (bad_open == NAME) begin \
        bad_found++; \
        force PATH.gated_clk = bench.clk; \
      end \
    end

  `define FUNCTIONAL_READ(MACRO) \
    (MACRO.A_MEN === 1'b1 && MACRO.A_REN === 1'b1 && MACRO.A_BIST_EN !== 1'b1)

  `define BIST_READ(MACRO) \
    (MACRO.A_BIST_EN === 1'b1 && MACRO.A_BIST_MEN === 1'b1 && MACRO.A_BIST_REN === 1'b1)

  // at every edge that the collar gate lets pass unclocked, each collar
  // register must already hold the value that it would load. A collar keeps
  // only the address bits of its own macro's depth.
  `define COLLAR_SETTLED(MACRO_INDEX, SRAM) \
    always @(posedge bench.clk) begin \
      if (SRAM.u_collar_gate.enable !== 1'b1 && bench.scan_en === 1'b0 \
          && bench.dut.rst_core_n === 1'b1) begin \
        if (SRAM.bist_men !== (SRAM.bist.men && SRAM.selected) || SRAM.bist_wen !== SRAM.bist.wen \
            || SRAM.bist_ren !== SRAM.bist.ren || SRAM.bist_addr !== SRAM.bist.addr[$clog2(WORDS[MACRO_INDEX])-1:0] \
            || SRAM.bist_data !== SRAM.bist.data || SRAM.check_next !== (SRAM.bist.check && SRAM.selected) \
            || SRAM.expect_next !== SRAM.bist.expect_data || SRAM.check_read !== SRAM.check_next \
            || SRAM.expect_read !== SRAM.expect_next || SRAM.check !== SRAM.check_read \
            || SRAM.expect_data !== SRAM.expect_read || SRAM.bist.clear !== 1'b0 \
            || (SRAM.check === 1'b1 && SRAM.mismatch !== 1'b0)) begin \
          unsettled[MACRO_INDEX]++; \
        end \
      end \
    end \
    always @(posedge SRAM.collar_clk) collar_edges[MACRO_INDEX]++;

  // reads at each macro's pins. The deep-bank wrapper places its macro in a
  // generate block.
  logic [MACROS-1:0] functional_read;
  logic [MACROS-1:0] bist_read;

  `define MACRO_READS(MACRO_INDEX, MACRO) \
    assign functional_read[MACRO_INDEX] = `FUNCTIONAL_READ(MACRO); \
    assign bist_read[MACRO_INDEX] = `BIST_READ(MACRO);

  if (ORGANIZATION == 0) begin : gen_pins
    `MACRO_READS(0, bench.dut.u_snapshot_buffer.u_sram_0.u_macro)
    `MACRO_READS(1, bench.dut.u_snapshot_buffer.u_sram_1.u_macro)
    for (genvar b = 0; b < STEER_BANKS; b++) begin : gen_bank
      `MACRO_READS(2 + b, bench.dut.u_engine.gen_bank[b].u_bank.u_sram.u_macro)
    end
  end else begin : gen_pins
    `MACRO_READS(0, bench.dut.u_snapshot_buffer.u_sram_0.gen_macro.u_macro)
    `MACRO_READS(1, bench.dut.u_snapshot_buffer.u_sram_1.gen_macro.u_macro)
    for (genvar b = 0; b < STEER_BANKS; b++) begin : gen_bank
      `MACRO_READS(2 + b, bench.dut.u_engine.gen_bank[b].u_bank.u_sram.gen_macro.u_macro)
    end
  end

  // steering banks: capture after each functional read, macro read register
  // after each compared BIST read, collar while the BIST bus is busy
  for (genvar b = 0; b < STEER_BANKS; b++) begin : gen_bank
    `ACTIVITY_GATE(STEER_CAPTURE + b, bench.dut.u_engine.gen_bank[b].u_bank.u_capture_gate,
                   $sformatf("u_engine.gen_bank[%0d].u_bank.u_capture_gate", b))
    `ACTIVITY_GATE(READ_REGISTER + 2 + b, bench.dut.u_engine.gen_bank[b].u_bank.u_sram.u_read_gate,
                   $sformatf("u_engine.gen_bank[%0d].u_bank.u_sram.u_read_gate", b))
    `ACTIVITY_GATE(COLLAR + 2 + b, bench.dut.u_engine.gen_bank[b].u_bank.u_sram.u_collar_gate,
                   $sformatf("u_engine.gen_bank[%0d].u_bank.u_sram.u_collar_gate", b))
    `COLLAR_SETTLED(2 + b, bench.dut.u_engine.gen_bank[b].u_bank.u_sram)

    always @(posedge bench.clk) begin
      note_event(STEER_CAPTURE + b, 1, functional_read[2 + b]);
      note_event(READ_REGISTER + 2 + b, 1, bist_read[2 + b]);
    end
  end

  `ACTIVITY_GATE(READ_REGISTER + 0, bench.dut.u_snapshot_buffer.u_sram_0.u_read_gate,
                 "u_snapshot_buffer.u_sram_0.u_read_gate")
  `ACTIVITY_GATE(READ_REGISTER + 1, bench.dut.u_snapshot_buffer.u_sram_1.u_read_gate,
                 "u_snapshot_buffer.u_sram_1.u_read_gate")
  `ACTIVITY_GATE(COLLAR + 0, bench.dut.u_snapshot_buffer.u_sram_0.u_collar_gate,
                 "u_snapshot_buffer.u_sram_0.u_collar_gate")
  `ACTIVITY_GATE(COLLAR + 1, bench.dut.u_snapshot_buffer.u_sram_1.u_collar_gate,
                 "u_snapshot_buffer.u_sram_1.u_collar_gate")
  `COLLAR_SETTLED(0, bench.dut.u_snapshot_buffer.u_sram_0)
  `COLLAR_SETTLED(1, bench.dut.u_snapshot_buffer.u_sram_1)

  // snapshot buffer
  `ACTIVITY_GATE(SNAPSHOT_CAPTURE + 0, bench.dut.u_snapshot_buffer.gen_capture[0].u_capture_gate,
                 "u_snapshot_buffer.gen_capture[0].u_capture_gate")
  `ACTIVITY_GATE(SNAPSHOT_CAPTURE + 1, bench.dut.u_snapshot_buffer.gen_capture[1].u_capture_gate,
                 "u_snapshot_buffer.gen_capture[1].u_capture_gate")
  `ACTIVITY_GATE(SLOT_FLAGS, bench.dut.u_snapshot_buffer.u_flags_gate, "u_snapshot_buffer.u_flags_gate")
  `ACTIVITY_GATE(BUFFER_COUNTS, bench.dut.u_snapshot_buffer.u_counts_gate, "u_snapshot_buffer.u_counts_gate")

  // engine
  `ACTIVITY_GATE(SNAPSHOT_TAG, bench.dut.u_engine.u_sequencer.u_tag_gate, "u_engine.u_sequencer.u_tag_gate")
  `ACTIVITY_GATE(MAGNITUDE + 0, bench.dut.u_engine.u_magnitude.u_root_gate, "u_engine.u_magnitude.u_root_gate")
  `ACTIVITY_GATE(MAGNITUDE + 1, bench.dut.u_engine.u_magnitude.u_square_gate, "u_engine.u_magnitude.u_square_gate")
  `ACTIVITY_GATE(MAGNITUDE + 2, bench.dut.u_engine.u_magnitude.u_power_gate, "u_engine.u_magnitude.u_power_gate")
  `ACTIVITY_GATE(ARGMAX_POSITION, bench.dut.u_engine.u_argmax.u_position_gate, "u_engine.u_argmax.u_position_gate")
  `ACTIVITY_GATE(ARGMAX_MAXIMUM, bench.dut.u_engine.u_argmax.u_maximum_gate, "u_engine.u_argmax.u_maximum_gate")
  `ACTIVITY_GATE(ARGMAX_INDEX, bench.dut.u_engine.u_argmax.u_index_gate, "u_engine.u_argmax.u_index_gate")
  `ACTIVITY_GATE(ARGMAX_FIELDS, bench.dut.u_engine.u_argmax.u_fields_gate, "u_engine.u_argmax.u_fields_gate")

  // result FIFO
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_entry
    `ACTIVITY_GATE(FIFO_ENTRY + i, bench.dut.u_result_fifo.gen_entry[i].u_entry_gate,
                   $sformatf("u_result_fifo.gen_entry[%0d].u_entry_gate", i))
  end

  // ingress, configuration and MBIST controller
  `ACTIVITY_GATE(INGRESS_PARSER, bench.dut.u_ingress.u_parser_gate, "u_ingress.u_parser_gate")
  `ACTIVITY_GATE(INGRESS_ADDRESS, bench.dut.u_ingress.u_address_gate, "u_ingress.u_address_gate")
  `ACTIVITY_GATE(INGRESS_HEADER, bench.dut.u_ingress.u_header_gate, "u_ingress.u_header_gate")
  `ACTIVITY_GATE(INGRESS_WRITE, bench.dut.u_ingress.u_write_gate, "u_ingress.u_write_gate")
  `ACTIVITY_GATE(INGRESS_LOAD, bench.dut.u_ingress.u_load_gate, "u_ingress.u_load_gate")
  `ACTIVITY_GATE(CONFIG_LOW, bench.dut.u_config.u_low_gate, "u_config.u_low_gate")
  `ACTIVITY_GATE(CONFIG_HIGH, bench.dut.u_config.u_high_gate, "u_config.u_high_gate")
  `ACTIVITY_GATE(MBIST_CONTROLLER, bench.dut.u_mbist.u_controller_gate, "u_mbist.u_controller_gate")

  // the bench's own reference for the events of the single units
  logic [3:0] access_history = '0;
  int position = 0;
  logic [48:0] best_power = '0;
  int best_hypothesis = 0;
  longint results = 0;
  bit next_is_header = 1'b1;
  int load_next = 0;

  always @(posedge bench.clk) begin
    automatic bit in_reset = bench.dut.rst_core_n !== 1'b1;
    automatic bit flush = bench.dut.mbist_hold === 1'b1;
    automatic bit power_valid = bench.dut.u_engine.power_valid === 1'b1;
    automatic bit take = bench.dut.u_ingress.u_skid_buffer.take === 1'b1;
    automatic bit any_done = bench.dut.u_engine.lane_done != '0 && !$isunknown(bench.dut.u_engine.lane_done);
    automatic bit new_maximum = 1'b0;
    automatic bit new_index = 1'b0;
    automatic bit first_power = 1'b0;
    automatic bit strobe = {bench.dut.snap_we, bench.dut.snap_commit, bench.dut.snap_abort, bench.dut.cfg_we,
                            bench.dut.steer_we, bench.dut.ingress_error} != '0;

    // MBIST bus, with its three settle edges and the clear
    access_history = {access_history[2:0], bench.dut.bist.men === 1'b1};
    for (int macro = 0; macro < MACROS; macro++) begin
      note_event(COLLAR + macro, 0, access_history != '0 || bench.dut.bist.clear === 1'b1);
    end

    // snapshot buffer
    note_event(SNAPSHOT_CAPTURE + 0, 1, functional_read[0]);
    note_event(SNAPSHOT_CAPTURE + 1, 1, functional_read[1]);
    note_event(READ_REGISTER + 0, 1, bist_read[0]);
    note_event(READ_REGISTER + 1, 1, bist_read[1]);
    note_event(SLOT_FLAGS, 0, bench.dut.snap_commit === 1'b1);
    note_event(BUFFER_COUNTS, 0, flush || bench.dut.snap_start === 1'b1 || bench.dut.snap_commit === 1'b1
               || bench.dut.snap_abort === 1'b1 || bench.dut.seq_start === 1'b1
               || bench.dut.u_snapshot_buffer.last_read === 1'b1 || bench.dut.u_snapshot_buffer.swap === 1'b1);

    // sequencer tag, two edges after the start
    note_event(SNAPSHOT_TAG, 2, bench.dut.seq_start === 1'b1 && !flush);

    // magnitude stages behind the lanes' results
    note_event(MAGNITUDE + 0, 0, any_done);
    note_event(MAGNITUDE + 1, 1, any_done);
    note_event(MAGNITUDE + 2, 2, any_done);

    // argmax: its own running maximum, lowest hypothesis on a tie
    if (in_reset || flush) begin
      position = 0;
    end else if (power_valid) begin
      automatic logic [48:0] power = bench.dut.u_engine.power;
      automatic int hypothesis = (position % LANES) * HYP_PER_LANE + position / LANES;
      first_power = position == 0;
      new_maximum = first_power || power > best_power;
      new_index = new_maximum || (power == best_power && hypothesis < best_hypothesis);
      if (new_maximum) best_power = power;
      if (new_index) best_hypothesis = hypothesis;
      position = (position + 1) % HYPOTHESES;
    end
    note_event(ARGMAX_POSITION, 0, power_valid || flush);
    note_event(ARGMAX_MAXIMUM, 0, new_maximum);
    note_event(ARGMAX_INDEX, 0, new_index);
    note_event(ARGMAX_FIELDS, 0, first_power);

    // result FIFO: results in turn, from the core reset on
    if (in_reset) results = 0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      note_event(FIFO_ENTRY + entry, 0, bench.dut.result_valid === 1'b1 && results % FIFO_DEPTH == entry);
    end
    if (bench.dut.result_valid === 1'b1) results++;

    // ingress: beats taken from the skid buffer, headers after each tlast
    note_event(INGRESS_PARSER, 0, take || flush || strobe);
    note_event(INGRESS_ADDRESS, 0, take);
    note_event(INGRESS_HEADER, 0, take && next_is_header);
    note_event(INGRESS_WRITE, 0, take && !next_is_header);
    if (in_reset) begin
      next_is_header = 1'b1;
    end else if (take) begin
      next_is_header = bench.dut.u_ingress.beat_last === 1'b1;
    end
    note_event(INGRESS_LOAD, 0, flush || (bench.dut.steer_we === 1'b1 && bench.dut.steer_addr == 13'(load_next)));
    if (in_reset || flush) begin
      load_next = 0;
    end else if (bench.dut.steer_we === 1'b1 && bench.dut.steer_addr == 13'(load_next)) begin
      load_next++;
    end

    // configuration writes
    note_event(CONFIG_LOW, 0, bench.dut.cfg_we === 1'b1 && bench.dut.cfg_addr == 2'd0);
    note_event(CONFIG_HIGH, 0, bench.dut.cfg_we === 1'b1 && bench.dut.cfg_addr == 2'd1);

    // MBIST controller out of its quiet IDLE
    note_event(MBIST_CONTROLLER, 0, bench.dut.u_mbist.state != 3'd0 || bench.dut.u_mbist.request_sync !== 1'b0
               || bench.dut.u_mbist.armed !== 1'b1);
  end

  // peak window: from the first to the last result of the workload
  always @(posedge bench.clk) if (window) cycles++;

  always @(negedge bench.clk) begin
    if (test_name == "workload" && bench.m_axis_tvalid === 1'b1 && bench.m_axis_tready === 1'b1) begin
      beats++;
      if (beats == 1) begin
        window = 1'b1;
        window_start = $realtime;
      end
      if (beats == snapshots) begin
        window = 1'b0;
        window_end = $realtime;
        $display("ACTIVITY window %0d %0d", longint'(window_start), longint'(window_end));
        for (int gate = 0; gate < GATES; gate++) begin
          $display("ACTIVITY gate %s %0d %0d %0d", gate_name[gate], enabled[gate], events[gate], cycles);
        end
      end
    end
  end

  final begin
    for (int gate = 0; gate < GATES; gate++) begin
      if (stray[gate] != 0) $display("ACTIVITY stray %s %0d", gate_name[gate], stray[gate]);
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("ACTIVITY settle %s %0d %0d", gate_name[COLLAR + macro], collar_edges[macro], unsettled[macro]);
    end
  end

endmodule
