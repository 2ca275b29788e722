// no default organization: without the define, the check below stops the build
`ifndef BENCH_ORGANIZATION
`define BENCH_ORGANIZATION -1
`endif

module tb_passaic_mfr #(
  parameter int ORGANIZATION = `BENCH_ORGANIZATION
);
  timeunit 1ns;
  timeprecision 1ps;

  // the lane count comes from the design, the memory figures from the bench's table of
  // the organization, every other figure from the interface
  localparam mfr_fault_pkg::organization_t MEMORY =
    mfr_fault_pkg::ORGANIZATION_TABLE[ORGANIZATION == mfr_fault_pkg::DEEP_BANKS ? mfr_fault_pkg::DEEP_BANKS : mfr_fault_pkg::RELEASED_BANKS];
  localparam int LANES = mfr_pkg::LANES;
  localparam int SNAPSHOT_CYCLES = 12288 / LANES;
  localparam int CHANNELS = 32;
  localparam int HYPOTHESES = 384;
  localparam int ANGLES = 48;
  localparam int HYP_PER_BANK = MEMORY.hyp_per_bank;
  localparam int STEER_BANKS = MEMORY.steer_banks;
  localparam int BANK_WORDS = MEMORY.steer_words;
  localparam int STEER_WORDS = STEER_BANKS * BANK_WORDS;
  localparam int MACROS = MEMORY.macros;
  localparam int MBIST_GROUPS = MEMORY.groups;
  localparam int STATUS_WIDTH = MEMORY.status_width;
  localparam int MARCH_CYCLES = MEMORY.march_cycles;
  localparam logic [3:0] HEADER_SIGNATURE = 4'hA;
  localparam logic [3:0] TYPE_SNAPSHOT = 4'h1;
  localparam logic [3:0] TYPE_CONFIG = 4'h2;
  localparam logic [3:0] TYPE_STEERING = 4'h3;
  localparam int CFG_THRESHOLD_LOW = 0;
  localparam int CFG_THRESHOLD_HIGH = 1;
  localparam int CFG_CONTROL = 2;
  localparam int CFG_REGISTERS = 3;
  localparam int FLAG_NOT_LOADED = 60;
  localparam int FLAG_INGRESS_ERROR = 61;

  localparam int SNAPSHOT_BEATS = CHANNELS + 1;
  localparam int LATENCY_BOUND = SNAPSHOT_CYCLES + 32;
  localparam int CORE_RESET_CYCLES = 3;
  localparam real TRST_LOW_NS = 100.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real TCK_PHASE_NS = 3.3;
  localparam int MBIST_EXIT_CYCLES = 6;
  localparam int RESET_READY_CYCLES = 4;
  localparam int MAX_PACKETS = 4096;
  localparam logic [63:0] SCORE_BITS = 64'h0FFF_FFFF_FFFF_FFFF;

  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_ENGINE_STATUS = 4'hA;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam int STATUS_ERROR = 0;
  localparam int STATUS_LOADED = 1;
  localparam int STATUS_PENDING = 2;
  localparam int STATUS_HOLD = 3;

  localparam logic [MACROS-1:0] ALL_PASS = '1;

  // the design's package against the table, at elaboration
  function automatic bit groups_agree();
    for (int macro = 0; macro < MACROS; macro++) begin
      if (mfr_pkg::mbist_group_of(macro) != mfr_fault_pkg::group_of(MEMORY, macro)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [15:0] package_group_macros(int group);
    logic [15:0] members = '0;
    for (int macro = 0; macro < mfr_pkg::MACROS && macro < 16; macro++) begin
      if (mfr_pkg::mbist_group_of(macro) == group) members[macro] = 1'b1;
    end
    return members;
  endfunction

  // March C- makes ten accesses a word, and the groups run one after another
  function automatic bit accesses_agree();
    int cycles = 0;
    for (int group = 0; group < MBIST_GROUPS; group++) begin
      int longest = 0;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (mfr_fault_pkg::group_of(MEMORY, macro) == group && mfr_fault_pkg::macro_accesses(MEMORY, macro) > longest) begin
          longest = mfr_fault_pkg::macro_accesses(MEMORY, macro);
        end
      end
      cycles += longest;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (mfr_fault_pkg::group_of(MEMORY, macro) < 0) return 1'b0;
      if (mfr_fault_pkg::macro_accesses(MEMORY, macro) != 10 * mfr_fault_pkg::macro_words(MEMORY, macro)) return 1'b0;
    end
    return cycles == MARCH_CYCLES && mfr_fault_pkg::group_of(MEMORY, MACROS - 1) == MBIST_GROUPS - 1;
  endfunction

  localparam bit PACKAGE_AGREES = mfr_pkg::STEER_BANKS == STEER_BANKS && mfr_pkg::HYP_PER_BANK == HYP_PER_BANK
    && mfr_pkg::BANK_WORDS == BANK_WORDS && mfr_pkg::STEER_WORDS == STEER_WORDS && mfr_pkg::MACROS == MACROS
    && mfr_pkg::MBIST_GROUPS == MBIST_GROUPS && groups_agree() && STATUS_WIDTH == mfr_pkg::MACROS + 1;

  // An elaboration $error is only a warning in Verilator, which a build with -Wno-fatal
  // passes, so each failed check also declares an array with one pattern item too many,
  // an error in every tool.
  if (ORGANIZATION != mfr_fault_pkg::ORGANIZATION || (ORGANIZATION != mfr_fault_pkg::RELEASED_BANKS && ORGANIZATION != mfr_fault_pkg::DEEP_BANKS)) begin : gen_no_organization
    $error("bench organization %0d (mfr_fault_pkg %0d): define BENCH_ORGANIZATION as 0 for twelve 512-word steering banks or 1 for six 1,024-word banks, as the bench defines of the design description do",
           ORGANIZATION, mfr_fault_pkg::ORGANIZATION);
    int stop [1] = '{0, 0};
  end else if (!PACKAGE_AGREES) begin : gen_package_disagrees
    $error("bench organization %0d disagrees with mfr_pkg (bench / package): steering banks %0d / %0d, hypotheses a bank %0d / %0d, bank words %0d / %0d, steering words %0d / %0d, macros %0d / %0d, MBIST groups %0d / %0d, macros of each group %h %h %h %h / %h %h %h %h, MBIST status width %0d / %0d",
           ORGANIZATION, STEER_BANKS, mfr_pkg::STEER_BANKS, HYP_PER_BANK, mfr_pkg::HYP_PER_BANK, BANK_WORDS, mfr_pkg::BANK_WORDS,
           STEER_WORDS, mfr_pkg::STEER_WORDS, MACROS, mfr_pkg::MACROS, MBIST_GROUPS, mfr_pkg::MBIST_GROUPS,
           MEMORY.group_macros[0], MEMORY.group_macros[1], MEMORY.group_macros[2], MEMORY.group_macros[3],
           package_group_macros(0), package_group_macros(1), package_group_macros(2), package_group_macros(3),
           STATUS_WIDTH, mfr_pkg::MACROS + 1);
    int stop [1] = '{0, 0};
  end else if (!accesses_agree()) begin : gen_table_inconsistent
    $error("bench organization %0d: the table's accesses or March cycles differ from ten accesses a word in groups run one after another, or its last macro is not in the last group",
           ORGANIZATION);
    int stop [1] = '{0, 0};
  end

  typedef enum int {
    KIND_SNAPSHOT,
    KIND_CONFIG,
    KIND_STEERING,
    KIND_OTHER
  } packet_kind_t;

  typedef enum int {
    TREADY_HIGH,
    TREADY_LOW,
    TREADY_RANDOM,
    TREADY_PULSES
  } tready_mode_t;

  typedef enum int {
    TAP_STEPS,
    TAP_INSTRUCTION,
    TAP_DATA,
    TAP_SEQUENCE
  } tap_command_t;

  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  typedef struct packed {
    logic [15:0] packet;
    logic last;
    logic [7:0] user;
    logic [31:0] data;
  } beat_t;

  typedef struct packed {
    logic [15:0] packet;
    logic [7:0] tag;
    logic [63:0] beat;
    logic check_score;
    logic optional_result;
  } expectation_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  passaic_mfr dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real clk_period_ns = 8.695;
  string test_name = "";
  int seed = 1;
  int workload_snapshots = 52;
  longint watchdog_cycles = 0;

  // bench state
  longint cycle = 0;
  bit ports_armed = 1'b0;
  bit tap_armed = 1'b0;

  // reference model, packet records and scoreboard, in stream order
  class traffic_model;

    int errors = 0;
    bit verbose = 1'b0;

    // model state
    logic [31:0] steer_model [STEER_WORDS];
    bit steer_known [STEER_WORDS] = '{default: 1'b0};
    int known_words = 0;
    int next_steer = 0;
    logic [31:0] threshold_low_model = '0;
    logic [31:0] threshold_high_model = '0;
    bit error_pending = 1'b0;
    bit sticky_model = 1'b0;
    logic [31:0] steer_source [STEER_WORDS];

    // per packet records
    int packet_count = 0;
    packet_kind_t packet_kind [MAX_PACKETS];
    int packet_beats [MAX_PACKETS];
    int packet_accepted [MAX_PACKETS];
    longint packet_last_cycle [MAX_PACKETS];
    longint result_cycle [MAX_PACKETS];
    realtime result_time [MAX_PACKETS];
    logic [23:0] packet_samples [MAX_PACKETS][CHANNELS];
    logic [7:0] packet_tag [MAX_PACKETS];
    int packet_error_beat [MAX_PACKETS];
    bit packet_cut [MAX_PACKETS];
    logic [63:0] result_beat [MAX_PACKETS];

    // samples of the next snapshot
    int sample_i [CHANNELS];
    int sample_q [CHANNELS];
    bit fill_ignored_bits = 1'b0;

    // scoreboard and stream
    int results_seen = 0;
    expectation_t expect_queue[$];
    beat_t stream_queue[$];

    function void fail(string text);
      errors++;
      $error("%s", text);
    endfunction

    function void note(string text);
      if (verbose) $display("%s", text);
    endfunction

    function logic [48:0] threshold_value();
      return {threshold_high_model[16:0], threshold_low_model};
    endfunction

    function bit table_loaded_model();
      return next_steer == STEER_WORDS;
    endfunction

    function void steer_write_model(int address, logic [31:0] value);
      steer_model[address] = value;
      if (!steer_known[address]) begin
        steer_known[address] = 1'b1;
        known_words++;
      end
      if (address == next_steer) begin
        next_steer++;
      end
    endfunction

    function void forget_table();
      for (int address = 0; address < STEER_WORDS; address++) begin
        steer_known[address] = 1'b0;
      end
      known_words = 0;
    endfunction

    // the sticky error follows the stream as queued, the result flag follows the beats
    // as the parser takes them
    function void error_event_model();
      sticky_model = 1'b1;
    endfunction

    function void mark_error(int id, int beat);
      if (packet_error_beat[id] < 0) packet_error_beat[id] = beat;
      error_event_model();
    endfunction

    // the flag goes to the next snapshot committed after an error, and a commit clears it
    function void beat_taken(int id);
      packet_accepted[id]++;
      if (packet_accepted[id] == packet_error_beat[id] + 1) error_pending = 1'b1;
      if (packet_kind[id] == KIND_SNAPSHOT && !packet_cut[id] && packet_accepted[id] == packet_beats[id]) begin
        foreach (expect_queue[index]) begin
          if (expect_queue[index].packet == 16'(id)) expect_queue[index].beat[FLAG_INGRESS_ERROR] = error_pending;
        end
        error_pending = 1'b0;
      end
    endfunction

    // matched-filter scoring over all hypotheses
    function logic [63:0] reference_beat(int id, logic [48:0] threshold, bit not_loaded, bit error_flag);
      longint best_power = -1;
      int best = 0;
      bit tie = 1'b0;
      for (int h = 0; h < HYPOTHESES; h++) begin
        longint sum_i = 0;
        longint sum_q = 0;
        longint power;
        for (int c = 0; c < CHANNELS; c++) begin
          logic [31:0] word = steer_model[(h / HYP_PER_BANK) * BANK_WORDS + (h % HYP_PER_BANK) * 16 + c / 2];
          logic [15:0] coefficient = c[0] ? word[31:16] : word[15:0];
          int steer_i = $signed(coefficient[7:0]);
          int steer_q = $signed(coefficient[15:8]);
          int x_i = $signed(packet_samples[id][c][11:0]);
          int x_q = $signed(packet_samples[id][c][23:12]);
          sum_i += x_i * steer_i + x_q * steer_q;
          sum_q += x_q * steer_i - x_i * steer_q;
        end
        power = sum_i * sum_i + sum_q * sum_q;
        if (power > best_power) begin
          best_power = power;
          best = h;
          tie = 1'b0;
        end else if (power == best_power) begin
          tie = 1'b1;
        end
      end
      return {2'b00, error_flag, not_loaded, tie, 1'(best_power < threshold),
              3'(best / ANGLES), 6'(best % ANGLES), 49'(best_power)};
    endfunction

    function void push_expectation(int id);
      expectation_t entry;
      entry.packet = 16'(id);
      entry.tag = packet_tag[id];
      entry.beat = reference_beat(id, threshold_value(), !table_loaded_model(), 1'b0);
      entry.check_score = known_words == STEER_WORDS;
      entry.optional_result = 1'b0;
      expect_queue.push_back(entry);
    endfunction

    function int required_pending();
      int count = 0;
      foreach (expect_queue[index]) begin
        if (!expect_queue[index].optional_result) count++;
      end
      return count;
    endfunction

    function void take_result(logic [63:0] data, logic [7:0] user, longint at_cycle);
      expectation_t entry;
      logic [63:0] mask;
      while (expect_queue.size() > 0 && expect_queue[0].optional_result && expect_queue[0].tag != user) begin
        note($sformatf("optional result of packet %0d not seen", expect_queue[0].packet));
        void'(expect_queue.pop_front());
      end
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected result %h tag %h", data, user));
        return;
      end
      entry = expect_queue.pop_front();
      mask = 64'hC000_0000_0000_0000 | (64'd1 << FLAG_INGRESS_ERROR) | (64'd1 << FLAG_NOT_LOADED);
      if (entry.check_score) mask |= SCORE_BITS;
      if (user !== entry.tag || (data & mask) !== (entry.beat & mask)) begin
        fail($sformatf("result of packet %0d: got %h tag %h, expected %h tag %h (mask %h)",
                       entry.packet, data, user, entry.beat, entry.tag, mask));
      end
      if (data[54:49] >= ANGLES) begin
        fail($sformatf("result of packet %0d has angle %0d", entry.packet, data[54:49]));
      end
      result_cycle[entry.packet] = at_cycle;
      result_time[entry.packet] = $realtime;
      result_beat[entry.packet] = data;
      results_seen++;
      note($sformatf("result of packet %0d: %h", entry.packet, data));
    endfunction

    function int new_packet(packet_kind_t kind);
      int id = packet_count;
      if (packet_count == MAX_PACKETS - 1) begin
        fail("bench packet table full");
      end else begin
        packet_count++;
      end
      packet_kind[id] = kind;
      packet_beats[id] = 0;
      packet_accepted[id] = 0;
      packet_last_cycle[id] = -1;
      packet_error_beat[id] = -1;
      packet_cut[id] = 1'b0;
      result_cycle[id] = -1;
      result_beat[id] = 'x;
      return id;
    endfunction

    function void queue_beat(int id, logic [31:0] data, logic [7:0] user, logic last);
      beat_t beat;
      beat.packet = 16'(id);
      beat.data = data;
      beat.user = user;
      beat.last = last;
      stream_queue.push_back(beat);
      packet_beats[id]++;
    endfunction

    function logic [31:0] header(logic [3:0] kind, logic [23:0] field);
      return {kind, HEADER_SIGNATURE, field};
    endfunction

    function logic [15:0] sample_half(int value);
      logic [15:0] half = 16'(value);
      if (fill_ignored_bits) half[15:12] = 4'($urandom());
      return half;
    endfunction

    function int queue_snapshot(logic [7:0] tag, bit expect_result = 1'b1);
      int id = new_packet(KIND_SNAPSHOT);
      packet_tag[id] = tag;
      queue_beat(id, header(TYPE_SNAPSHOT, 24'($urandom())), tag, 1'b0);
      for (int c = 0; c < CHANNELS; c++) begin
        packet_samples[id][c] = {12'(sample_q[c]), 12'(sample_i[c])};
        queue_beat(id, {sample_half(sample_q[c]), sample_half(sample_i[c])}, 8'($urandom()), c == CHANNELS - 1);
      end
      if (expect_result) push_expectation(id);
      return id;
    endfunction

    function int queue_config(int start, logic [31:0] values[$]);
      int id = new_packet(KIND_CONFIG);
      bit discarding = 1'b0;
      queue_beat(id, header(TYPE_CONFIG, 24'(start)), 8'($urandom()), values.size() == 0);
      foreach (values[index]) begin
        int address = start + index;
        queue_beat(id, values[index], 8'($urandom()), index == values.size() - 1);
        if (discarding) continue;
        if (address >= CFG_REGISTERS) begin
          mark_error(id, index + 1);
          discarding = 1'b1;
        end else if (address == CFG_THRESHOLD_LOW) begin
          threshold_low_model = values[index];
        end else if (address == CFG_THRESHOLD_HIGH) begin
          threshold_high_model = values[index];
        end else if (values[index][0]) begin
          sticky_model = 1'b0;
        end
      end
      return id;
    endfunction

    function int queue_threshold(logic [48:0] value);
      logic [31:0] values[$];
      values.push_back(value[31:0]);
      values.push_back({15'($urandom()), value[48:32]});
      return queue_config(CFG_THRESHOLD_LOW, values);
    endfunction

    function int queue_steering(int start, int count);
      int id = new_packet(KIND_STEERING);
      bit discarding = 1'b0;
      queue_beat(id, header(TYPE_STEERING, 24'(start)), 8'($urandom()), count == 0);
      for (int index = 0; index < count; index++) begin
        int address = start + index;
        logic [31:0] value = address < STEER_WORDS ? steer_source[address] : $urandom();
        queue_beat(id, value, 8'($urandom()), index == count - 1);
        if (discarding) continue;
        if (address >= STEER_WORDS) begin
          mark_error(id, index + 1);
          discarding = 1'b1;
        end else begin
          steer_write_model(address, value);
        end
      end
      return id;
    endfunction

    // a packet the parser must discard, with one error
    function int queue_junk(logic [31:0] first, int beats);
      int id = new_packet(KIND_OTHER);
      queue_beat(id, first, 8'($urandom()), beats == 1);
      for (int index = 1; index < beats; index++) begin
        queue_beat(id, $urandom(), 8'($urandom()), index == beats - 1);
      end
      mark_error(id, 0);
      return id;
    endfunction

    // after a core reset: the FIFO is empty, the registers are at reset and the
    // stream continues with whatever the upstream stage still holds
    function void core_reset_model();
      expect_queue.delete();
      threshold_low_model = '0;
      threshold_high_model = '0;
      next_steer = 0;
      sticky_model = 1'b0;
      error_pending = 1'b0;
      rebuild_stream(1'b1);
    endfunction

    // packets still in the stream queue: a started one is skipped by the parser, with an
    // error at its next beat after a reset and without one after MBIST, and the others are
    // parsed again from the new state
    function void rebuild_stream(bit after_reset);
      int previous = -1;
      int start_address;
      for (int index = 0; index < stream_queue.size(); index++) begin
        int id = stream_queue[index].packet;
        if (id == previous) continue;
        previous = id;
        if (packet_accepted[id] > 0) begin
          packet_cut[id] = 1'b1;
          if (after_reset) begin
            packet_error_beat[id] = packet_accepted[id];
            error_event_model();
          end else if (packet_error_beat[id] >= packet_accepted[id]) begin
            packet_error_beat[id] = -1;
          end
          continue;
        end
        case (packet_kind[id])
          KIND_SNAPSHOT: push_expectation(id);
          KIND_STEERING: begin
            start_address = int'(stream_queue[index].data[23:0]);
            for (int word = 1; word < packet_beats[id]; word++) begin
              if (start_address + word - 1 >= STEER_WORDS) begin
                error_event_model();
                break;
              end
              steer_write_model(start_address + word - 1, stream_queue[index + word].data);
            end
          end
          KIND_CONFIG: begin
            start_address = int'(stream_queue[index].data[23:0]);
            for (int word = 1; word < packet_beats[id]; word++) begin
              logic [31:0] value = stream_queue[index + word].data;
              case (start_address + word - 1)
                CFG_THRESHOLD_LOW: threshold_low_model = value;
                CFG_THRESHOLD_HIGH: threshold_high_model = value;
                CFG_CONTROL: if (value[0]) sticky_model = 1'b0;
                default: begin
                  error_event_model();
                  break;
                end
              endcase
            end
          end
          default: error_event_model();
        endcase
      end
    endfunction

    // the model side of a run: table lost, unscored snapshots gone, partial packets skipped
    function void mbist_model(int keep_results, int optional_results);
      expectation_t kept[$];
      foreach (expect_queue[index]) begin
        if (expect_queue[index].optional_result) begin
          kept.push_back(expect_queue[index]);
        end else if (packet_accepted[expect_queue[index].packet] == packet_beats[expect_queue[index].packet]) begin
          if (keep_results > 0) begin
            kept.push_back(expect_queue[index]);
            keep_results--;
          end else if (optional_results > 0) begin
            expectation_t entry = expect_queue[index];
            entry.optional_result = 1'b1;
            kept.push_back(entry);
            optional_results--;
          end
        end
      end
      expect_queue = kept;
      next_steer = 0;
      forget_table();
      rebuild_stream(1'b0);
    endfunction

    function void random_table();
      for (int address = 0; address < STEER_WORDS; address++) begin
        steer_source[address] = $urandom();
      end
    endfunction

    function void random_samples();
      for (int c = 0; c < CHANNELS; c++) begin
        sample_i[c] = int'($urandom_range(4095)) - 2048;
        sample_q[c] = int'($urandom_range(4095)) - 2048;
      end
    endfunction

    function int clip(int value);
      return value > 2047 ? 2047 : value < -2048 ? -2048 : value;
    endfunction

    // a snapshot close to hypothesis h of the current source table
    function void peak_samples(int h);
      for (int c = 0; c < CHANNELS; c++) begin
        logic [31:0] word = steer_source[(h / HYP_PER_BANK) * BANK_WORDS + (h % HYP_PER_BANK) * 16 + c / 2];
        logic [15:0] coefficient = c[0] ? word[31:16] : word[15:0];
        int steer_i = $signed(coefficient[7:0]);
        int steer_q = $signed(coefficient[15:8]);
        sample_i[c] = clip(16 * steer_i + int'($urandom_range(30)) - 15);
        sample_q[c] = clip(16 * steer_q + int'($urandom_range(30)) - 15);
      end
    endfunction

    function int queue_random_snapshot();
      random_samples();
      return queue_snapshot(8'(packet_count));
    endfunction

    function int queue_snapshot_beats(int beats);
      int id = new_packet(KIND_OTHER);
      queue_beat(id, header(TYPE_SNAPSHOT, 24'h0), 8'(id), beats == 1);
      for (int index = 1; index < beats; index++) begin
        queue_beat(id, {4'h0, 12'($urandom()), 4'h0, 12'($urandom())}, 8'($urandom()), index == beats - 1);
      end
      mark_error(id, beats == 1 ? 0 : beats - 1 < CHANNELS ? beats - 1 : CHANNELS);
      return id;
    endfunction

  endclass

  traffic_model traffic = new();

  // clocks
  // high and low times rounded so that the period itself is exact at 1 ps
  realtime clk_first_rise = 0.0;

  initial begin : clk_source
    realtime high_time;
    realtime low_time;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_time = $floor(clk_period_ns * 500.0) / 1000.0;
    low_time = clk_period_ns - high_time;
    clk_first_rise = low_time;
    forever begin
      #(low_time);
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    traffic.fail($sformatf("[cycle %0d] %s", cycle, text));
  endfunction

  function automatic void note(string text);
    traffic.note($sformatf("[cycle %0d] %s", cycle, text));
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // stream input
  bit stream_presenting = 1'b0;
  int presented_packet = -1;
  int gap_percent = 0;
  event beat_presented;
  event beat_accepted;

  bit stream_driver_off = 1'b0;

  // ports are driven and read at the falling edge of clk, to avoid racing the design at
  // the rising edge. a beat seen with tready there moves at the next rising edge, unless
  // a reset comes first.
  bit stream_accept_pending = 1'b0;

  initial begin : stream_driver
    forever begin
      @(negedge clk);
      if (stream_driver_off) continue;
      if (stream_accept_pending) begin
        automatic beat_t beat = traffic.stream_queue.pop_front();
        traffic.beat_taken(beat.packet);
        if (beat.last) traffic.packet_last_cycle[beat.packet] = cycle - 1;
        stream_presenting = 1'b0;
        stream_accept_pending = 1'b0;
        ->beat_accepted;
      end
      if (!stream_presenting && traffic.stream_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        stream_presenting = 1'b1;
        presented_packet = traffic.stream_queue[0].packet;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = traffic.stream_queue[0].data;
        s_axis_tuser = traffic.stream_queue[0].user;
        s_axis_tlast = traffic.stream_queue[0].last;
        ->beat_presented;
      end else if (!stream_presenting) begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = $urandom();
        s_axis_tuser = 8'($urandom());
        s_axis_tlast = 1'($urandom());
      end
      stream_accept_pending = stream_presenting && s_axis_tready === 1'b1 && rst_n === 1'b1;
    end
  end

  // the upstream stage drops its packet, as when it is reset with the block
  function automatic void upstream_reset();
    traffic.stream_queue.delete();
    stream_presenting = 1'b0;
    stream_accept_pending = 1'b0;
    s_axis_tvalid = 1'b0;
  endfunction

  task automatic wait_stream_idle(int timeout_cycles = 200000);
    longint start = cycle;
    while (traffic.stream_queue.size() > 0) begin
      @(negedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("stream stalled with %0d beats left", traffic.stream_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_results(int timeout_cycles = 0);
    longint start = cycle;
    if (timeout_cycles == 0) timeout_cycles = (traffic.required_pending() + 2) * (SNAPSHOT_CYCLES + 200) + 20000;
    while (traffic.required_pending() > 0) begin
      @(negedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%0d results missing after %0d cycles, first of packet %0d",
                       traffic.required_pending(), timeout_cycles, traffic.expect_queue[0].packet));
        traffic.expect_queue.delete();
        return;
      end
    end
  endtask

  // all traffic done, optional results given up, no stray result
  task automatic wait_quiet();
    wait_stream_idle();
    wait_results();
    idle(SNAPSHOT_CYCLES / 4);
    traffic.expect_queue.delete();
  endtask

  // result port
  tready_mode_t tready_mode = TREADY_HIGH;
  int tready_percent = 50;
  int pulse_gap_max = 4;

  initial begin : result_port
    static int wait_left = 0;
    static bit stalled = 1'b0;
    static logic [63:0] held_data = '0;
    static logic [7:0] held_user = '0;
    forever begin
      @(negedge clk);
      case (tready_mode)
        TREADY_HIGH: m_axis_tready = 1'b1;
        TREADY_LOW: m_axis_tready = 1'b0;
        TREADY_RANDOM: m_axis_tready = $urandom_range(99) < tready_percent;
        TREADY_PULSES: begin
          if (wait_left == 0) begin
            m_axis_tready = 1'b1;
            wait_left = $urandom_range(pulse_gap_max, 1);
          end else begin
            m_axis_tready = 1'b0;
            wait_left--;
          end
        end
      endcase
      if (!ports_armed || rst_n !== 1'b1) begin
        if (ports_armed && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low in reset");
        stalled = 1'b0;
        continue;
      end
      if ($isunknown({m_axis_tvalid, m_axis_tlast})) begin
        fail("m_axis_tvalid or m_axis_tlast unknown");
      end
      if (stalled && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tuser !== held_user)) begin
        fail($sformatf("result beat changed before its transfer: valid %b data %h tag %h, held %h tag %h",
                       m_axis_tvalid, m_axis_tdata, m_axis_tuser, held_data, held_user));
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tlast !== 1'b1) fail("m_axis_tlast low on a result beat");
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        traffic.take_result(m_axis_tdata, m_axis_tuser, cycle);
        stalled = 1'b0;
      end else begin
        stalled = m_axis_tvalid === 1'b1;
        held_data = m_axis_tdata;
        held_user = m_axis_tuser;
      end
    end
  end

  // no transfer is accepted in reset, nor at the first edge after its release
  bit tready_forbidden = 1'b0;
  longint tready_high_cycle = -1;

  initial begin : input_rules
    static logic reset_before = 1'b1;
    forever begin
      @(negedge clk);
      if (ports_armed) begin
        if (rst_n !== 1'b1 && s_axis_tready !== 1'b0) fail("s_axis_tready high in reset");
        if (rst_n === 1'b1 && reset_before !== 1'b1 && test_mode === 1'b0 && s_axis_tready !== 1'b0) begin
          fail("s_axis_tready high at the first edge after the reset release");
        end
        if (rst_n === 1'b1 && $isunknown(s_axis_tready)) fail("s_axis_tready unknown");
        if (tready_forbidden && s_axis_tready !== 1'b0) fail("s_axis_tready high during MBIST");
        if (s_axis_tready === 1'b1 && tready_high_cycle < 0) tready_high_cycle = cycle;
      end
      reset_before = rst_n;
    end
  end

  // the macros under BIST in one cycle belong to one group of the specification
  initial begin : bist_groups
    forever begin
      @(negedge clk);
      if (mfr_fault_pkg::bist_active != '0) begin
        automatic bit grouped = 1'b0;
        mfr_fault_pkg::bist_cycles++;
        for (int group = 0; group < MBIST_GROUPS; group++) begin
          if ((mfr_fault_pkg::bist_active & ~MEMORY.group_macros[group][MACROS-1:0]) == '0) grouped = 1'b1;
        end
        if (ports_armed && !grouped) fail($sformatf("macros %b under BIST in one cycle", mfr_fault_pkg::bist_active));
        mfr_fault_pkg::bist_active = '0;
      end
    end
  end

  // test access port
  tap_state_t tap_state = TLR;
  longint tap_negedge_cycle = 0;
  longint tap_posedge_cycle = 0;
  longint update_fall_cycle = 0;
  longint update_rise_cycle = 0;
  realtime tap_negedge_time = 0.0;
  realtime update_fall_time = 0.0;
  realtime request_time = 0.0;

  // tck can stop low after its falling edge in one TAP state, and the falling edge in
  // Update-DR can be moved to a chosen time after a clk rise
  bit tck_stop_armed = 1'b0;
  tap_state_t tck_stop_state = UPDATE_DR;
  realtime update_phase_ns = -1.0;
  longint tck_edges = 0;

  function automatic realtime delay_to_phase(realtime phase);
    realtime since_rise = $realtime - clk_first_rise;
    since_rise = since_rise - clk_period_ns * $floor(since_rise / clk_period_ns);
    return phase >= since_rise ? phase - since_rise : clk_period_ns - since_rise + phase;
  endfunction

  // tck can also stay high after its rising edge while tck_hold_high is set
  bit tck_hold_high = 1'b0;

  initial begin : tck_source
    #(TCK_PHASE_NS);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck && tck_hold_high) wait (!tck_hold_high);
      if (tck && tap_state == UPDATE_DR && update_phase_ns >= 0.0) begin
        #(delay_to_phase(update_phase_ns));
        update_phase_ns = -1.0;
      end
      tck = ~tck;
      if (!tck && tck_stop_armed && tap_state == tck_stop_state) wait (!tck_stop_armed);
    end
  end

  always @(tck) tck_edges++;

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SELECT_DR : RTI;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RTI;
      SELECT_IR: return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  // tdo is 0 outside the shift states, and the bench follows the controller
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (tap_armed) begin
        if ($isunknown(tdo)) begin
          fail($sformatf("tdo unknown in %s", tap_state.name()));
        end else if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
          fail($sformatf("tdo high in %s", tap_state.name()));
        end
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(posedge tck) begin
    if (tap_armed && trst_n === 1'b0 && tdo !== 1'b0) fail("tdo not low during trst_n");
  end

  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tap_negedge_cycle = cycle;
    tap_negedge_time = $realtime;
    tms <= mode;
    tdi <= data_in;
    @(posedge tck);
    tap_posedge_cycle = cycle;
    data_out = tdo;
  endtask

  bit tap_parked = 1'b0;

  // Pause, held while tap_parked is set, then Exit2. a scan paused on its last bit goes
  // from Exit2 straight to Update.
  task automatic pause_scan(input bit back_to_shift);
    logic unused;
    repeat (2) tap_step(1'b0, 1'b0, unused);
    while (tap_parked) tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    if (back_to_shift) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic instruction_scan(input logic [3:0] code, input int pause_at);
    logic [3:0] captured;
    logic unused;
    #1;
    if (tap_state != RTI) fail($sformatf("instruction scan starts in %s", tap_state.name()));
    repeat (2) tap_step(1'b1, 1'b0, unused);
    repeat (2) tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3 || index == pause_at - 1, code[index], captured[index]);
      if (index == pause_at - 1) pause_scan(index != 3);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== IR_CAPTURE) fail($sformatf("IR captured %b, expected 0101", captured));
  endtask

  // data scan from Run-Test/Idle back to it, optionally through Pause-DR after pause_at bits
  task automatic data_scan(input int width, input logic [31:0] value, output logic [31:0] captured, input int pause_at);
    logic unused;
    captured = '0;
    #1;
    if (tap_state != RTI) fail($sformatf("data scan starts in %s", tap_state.name()));
    tap_step(1'b1, 1'b0, unused);
    repeat (2) tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < width; index++) begin
      logic last = index == width - 1 || index == pause_at - 1;
      tap_step(last, value[index], captured[index]);
      if (index == pause_at - 1) pause_scan(index != width - 1);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    update_fall_cycle = tap_negedge_cycle;
    update_rise_cycle = tap_posedge_cycle;
    update_fall_time = tap_negedge_time;
  endtask

  // every TAP access runs in this one process, so that each scan is compiled once
  tap_command_t tap_command = TAP_STEPS;
  logic tap_mode = 1'b0;
  int tap_count = 0;
  int tap_pause = 0;
  logic [31:0] tap_value = '0;
  logic [31:0] tap_captured = '0;
  bit tap_busy = 1'b0;
  event tap_start;
  event tap_done;

  initial begin : tap_server
    logic unused;
    forever begin
      @(tap_start);
      case (tap_command)
        TAP_STEPS: repeat (tap_count) tap_step(tap_mode, 1'b0, unused);
        TAP_INSTRUCTION: instruction_scan(tap_value[3:0], tap_pause);
        // TMS from the value's bits, lowest first, with TDI at 1
        TAP_SEQUENCE: for (int index = 0; index < tap_count; index++) tap_step(tap_value[index], 1'b1, unused);
        default: data_scan(tap_count, tap_value, tap_captured, tap_pause);
      endcase
      ->tap_done;
    end
  end

  task automatic tap_access(tap_command_t command, logic mode, int count, logic [31:0] value, int pause_at);
    if (tap_busy) fail("two TAP accesses at once");
    tap_busy = 1'b1;
    tap_command = command;
    tap_mode = mode;
    tap_count = count;
    tap_value = value;
    tap_pause = pause_at;
    ->tap_start;
    @(tap_done);
    tap_busy = 1'b0;
  endtask

  task automatic tap_steps(input logic mode, input int count);
    tap_access(TAP_STEPS, mode, count, '0, 0);
  endtask

  task automatic tap_sequence(input logic [31:0] modes, input int count);
    tap_access(TAP_SEQUENCE, 1'b0, count, modes, 0);
  endtask

  task automatic tap_instruction(input logic [3:0] code, input int pause_at = 0);
    tap_access(TAP_INSTRUCTION, 1'b0, 4, {28'h0, code}, pause_at);
  endtask

  task automatic tap_data(input int width, input logic [31:0] value, output logic [31:0] captured, input int pause_at = 0);
    tap_access(TAP_DATA, 1'b0, width, value, pause_at);
    captured = tap_captured;
  endtask

  // trst_n at its minimum length, TMS high across the release
  task automatic tap_reset();
    @(posedge tck);
    tms <= 1'b1;
    #5;
    trst_n = 1'b0;
    #(TRST_LOW_NS);
    trst_n = 1'b1;
  endtask

  task automatic tap_idle_from_reset();
    tap_steps(1'b0, 1);
  endtask

  task automatic read_engine_status(output logic [3:0] status, input int pause_at = 0);
    logic [31:0] captured;
    tap_instruction(IR_ENGINE_STATUS);
    tap_data(4, 32'h0, captured, pause_at);
    status = captured[3:0];
  endtask

  task automatic check_engine_status(input int position, input logic value, input string what);
    logic [3:0] status;
    read_engine_status(status);
    if (status[position] !== value) fail($sformatf("ENGINE_STATUS %b: %s", status, what));
  endtask

  task automatic mbist_request(input logic value, input int pause_at = 0);
    logic [31:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, {31'b0, value}, captured, pause_at);
    request_time = update_fall_time;
  endtask

  task automatic read_mbist_status(output logic [STATUS_WIDTH-1:0] status);
    logic [31:0] captured;
    tap_data(STATUS_WIDTH, 32'h0, captured);
    status = captured[STATUS_WIDTH-1:0];
  endtask

  // status reads until done; a done with a faulty macro passing is a false pass
  task automatic wait_mbist_done(input logic [MACROS-1:0] expected_pass);
    logic [STATUS_WIDTH-1:0] status;
    longint start = cycle;
    longint timeout_cycles = 3 * MARCH_CYCLES;
    tap_instruction(IR_MBIST_STATUS);
    forever begin
      read_mbist_status(status);
      if (status[0] === 1'b1) begin
        if ((status[STATUS_WIDTH-1:1] & ~expected_pass) !== '0) fail($sformatf("false MBIST pass: status %b", status));
        if (status[STATUS_WIDTH-1:1] === expected_pass) return;
        fail($sformatf("MBIST status %b, expected pass %b", status, expected_pass));
        return;
      end else if (status !== '0) begin
        fail($sformatf("MBIST status %b before done", status));
      end
      if (cycle - start > timeout_cycles) begin
        fail("MBIST done not seen");
        return;
      end
    end
  endtask

  localparam int LAST_MACRO = MACROS - 1;
  localparam int LAST_MACRO_ACCESSES = mfr_fault_pkg::macro_accesses(MEMORY, LAST_MACRO);

  function automatic logic [MACROS-1:0] pass_without(int macro);
    logic [MACROS-1:0] pass = ALL_PASS;
    if (macro >= 0) pass[macro] = 1'b0;
    return pass;
  endfunction

  function automatic void set_fault(int macro, int address, int bit_index, bit value);
    mfr_fault_pkg::fault_macro = macro;
    mfr_fault_pkg::fault_address = address;
    mfr_fault_pkg::fault_bit = bit_index;
    mfr_fault_pkg::fault_value = value;
  endfunction

  task automatic mbist_start(input int keep_results = 0, input int optional_results = 0, input int pause_at = 0);
    mbist_request(1'b1, pause_at);
    traffic.mbist_model(keep_results, optional_results);
    mfr_fault_pkg::clear_bist_counts();
  endtask

  // hold is seen through the synchronized status before the stream is judged
  task automatic wait_mbist_hold();
    logic [3:0] status;
    longint start = cycle;
    do begin
      read_engine_status(status);
      if (cycle - start > 2000) begin
        fail("mbist_hold not seen in ENGINE_STATUS");
        return;
      end
    end while (status[STATUS_HOLD] !== 1'b1);
    tready_forbidden = 1'b1;
  endtask

  // release the request and time the exit: s_axis_tready low until the stated edge
  task automatic mbist_finish(input bit check_accesses = 1'b1, input int pause_at = 0);
    tready_high_cycle = -1;
    mbist_request(1'b0, pause_at);
    tready_forbidden = 1'b0;
    check_exit(update_fall_cycle, update_rise_cycle);
    if (check_accesses) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (mfr_fault_pkg::bist_accesses[macro] != mfr_fault_pkg::macro_accesses(MEMORY, macro)) begin
          fail($sformatf("macro %0d saw %0d BIST accesses in a run of %0d", macro,
                         mfr_fault_pkg::bist_accesses[macro], mfr_fault_pkg::macro_accesses(MEMORY, macro)));
        end
      end
      if (mfr_fault_pkg::bist_cycles != MARCH_CYCLES) begin
        fail($sformatf("BIST accesses in %0d clk cycles of a run of %0d", mfr_fault_pkg::bist_cycles, MARCH_CYCLES));
      end
    end
  endtask

  // edges are counted from the earliest and the latest moment at which the request can
  // fall. the hold falls by the sixth edge and the tready flip-flop follows at the next,
  // so the port is seen high by the eighth. after a hold it cannot be high before the
  // fourth, because the request crosses through two flip-flops first.
  task automatic check_exit(input longint earliest_edge, input longint latest_edge, input bit after_hold = 1'b1);
    longint limit = latest_edge + MBIST_EXIT_CYCLES + 1;
    longint edges;
    while (tready_high_cycle < 0 && cycle <= limit) @(negedge clk);
    if (tready_high_cycle < 0) begin
      fail($sformatf("s_axis_tready still low %0d clk edges after the MBIST request fell", cycle - latest_edge + 1));
      return;
    end
    edges = tready_high_cycle - earliest_edge + 1;
    note($sformatf("s_axis_tready seen high at clk edge %0d after the request fell", edges));
    if (tready_high_cycle - latest_edge + 1 > MBIST_EXIT_CYCLES + 2) begin
      fail($sformatf("s_axis_tready seen high only at clk edge %0d after the request fell", tready_high_cycle - latest_edge + 1));
    end
    if (after_hold && edges < 4) begin
      fail($sformatf("s_axis_tready seen high at clk edge %0d after the request fell, before the request can cross", edges));
    end
  endtask

  function automatic int bist_access_total();
    int total = 0;
    for (int macro = 0; macro < MACROS; macro++) total += mfr_fault_pkg::bist_accesses[macro];
    return total;
  endfunction

  // no MBIST run since the last core reset: with the stream idle s_axis_tready stays high,
  // no macro sees a BIST access and ENGINE_STATUS shows no hold
  localparam int NO_RUN_CYCLES = 100;

  task automatic check_no_run(input string what, input bit read_hold = 1'b1);
    logic [3:0] engine;
    int low_cycles = 0;
    for (int edge_number = 0; edge_number < NO_RUN_CYCLES; edge_number++) begin
      @(negedge clk);
      if (s_axis_tready !== 1'b1) low_cycles++;
    end
    if (low_cycles != 0) fail($sformatf("s_axis_tready low in %0d of %0d clk cycles %s", low_cycles, NO_RUN_CYCLES, what));
    if (bist_access_total() != 0) fail($sformatf("%0d BIST accesses %s", bist_access_total(), what));
    if (read_hold) begin
      read_engine_status(engine);
      if (engine[STATUS_HOLD] !== 1'b0) fail($sformatf("ENGINE_STATUS %b %s", engine, what));
    end
  endtask

  // a request still high after a core reset is ignored: a second write of 1 starts no run,
  // a write of 0 and then 1 starts a complete one
  task automatic mbist_restart(int faulty_macro);
    mbist_request(1'b1);
    check_no_run("with the request written as 1 again after rst_n");
    mbist_request(1'b0);
    check_no_run("with the request written as 0 after rst_n");
    mbist_run(faulty_macro);
  endtask

  // the checks start after the first edge of each clock, because a reset that is low
  // from time 0 may act only at that edge
  task automatic power_up();
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    traffic.core_reset_model();
    fork
      begin
        @(posedge clk);
        #1;
        ports_armed = 1'b1;
        mfr_fault_pkg::checks_enabled = 1'b1;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        check_ready_after_reset();
      end
      begin
        @(posedge tck);
        #1;
        tap_armed = 1'b1;
        while ($realtime < TRST_LOW_NS) @(posedge tck);
        #5;
        trst_n = 1'b1;
      end
    join
    tap_idle_from_reset();
    idle(4);
  endtask

  // whole table in packets of random length
  task automatic load_table(int longest = 1500);
    int address = 0;
    while (address < STEER_WORDS) begin
      int count = $urandom_range(longest, 1);
      if (address + count > STEER_WORDS) count = STEER_WORDS - address;
      void'(traffic.queue_steering(address, count));
      address += count;
    end
  endtask

  task automatic setup_traffic(logic [48:0] threshold);
    traffic.random_table();
    load_table();
    void'(traffic.queue_threshold(threshold));
    wait_quiet();
  endtask

  // workload: sustained back-to-back snapshots with every lane busy
  task automatic test_workload();
    int ids[$];
    longint longest = 0;
    setup_traffic(49'h600_0000_0000);
    traffic.fill_ignored_bits = 1'b1;
    for (int index = 0; index < workload_snapshots; index++) ids.push_back(traffic.queue_random_snapshot());
    traffic.fill_ignored_bits = 1'b0;
    wait_results();
    for (int index = 1; index < ids.size(); index++) begin
      longint interval = traffic.result_cycle[ids[index]] - traffic.result_cycle[ids[index - 1]];
      if (interval > longest) longest = interval;
      if (interval != SNAPSHOT_CYCLES) begin
        fail($sformatf("interval %0d between results %0d and %0d, expected %0d", interval, index - 1, index, SNAPSHOT_CYCLES));
      end
    end
    $display("FIGURE snapshot_cycles %0d", longest);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE peak_start_ns %0d", longint'(traffic.result_time[ids[0]]));
    $display("FIGURE peak_end_ns %0d", longint'(traffic.result_time[ids[ids.size() - 1]]));
    wait_quiet();
  endtask

  // latency: idle engine, then bursts on the wire and bursts paced at the engine's rate
  task automatic test_latency();
    int bursts[3] = '{1, 2, 17};
    longint longest = 0;
    setup_traffic(49'h400_0000_0000);
    foreach (bursts[burst]) begin
      int ids[$];
      idle(500);
      for (int index = 0; index < bursts[burst]; index++) ids.push_back(traffic.queue_random_snapshot());
      wait_results();
      // a queued snapshot counts from the slot the snapshots ahead of it leave
      foreach (ids[index]) begin
        longint latency = traffic.result_cycle[ids[index]] - traffic.packet_last_cycle[ids[0]] - index * SNAPSHOT_CYCLES;
        if (latency > longest) longest = latency;
        if (latency > LATENCY_BOUND) begin
          fail($sformatf("burst of %0d, snapshot %0d: latency %0d, bound %0d", bursts[burst], index, latency, LATENCY_BOUND));
        end
      end
    end
    begin
      int ids[$];
      longint start;
      idle(500);
      start = cycle;
      for (int index = 0; index < 17; index++) begin
        while (cycle < start + index * SNAPSHOT_CYCLES) @(negedge clk);
        ids.push_back(traffic.queue_random_snapshot());
      end
      wait_results();
      foreach (ids[index]) begin
        longint latency = traffic.result_cycle[ids[index]] - traffic.packet_last_cycle[ids[index]];
        if (latency > longest) longest = latency;
        if (latency > LATENCY_BOUND) begin
          fail($sformatf("paced snapshot %0d: latency %0d, bound %0d", index, latency, LATENCY_BOUND));
        end
      end
    end
    $display("FIGURE latency_cycles %0d", longest);
    wait_quiet();
  endtask

  // configuration and steering writes right behind snapshot n act from n + 1
  task automatic ordering_pair(input bit queue_full);
    int first;
    int second;
    int winner = (STEER_BANKS - 1) * HYP_PER_BANK + $urandom_range(HYP_PER_BANK - 1);
    void'(traffic.queue_threshold('0));
    if (queue_full) begin
      tready_mode = TREADY_LOW;
      repeat (20) void'(traffic.queue_random_snapshot());
    end
    traffic.peak_samples(winner);
    first = traffic.queue_snapshot(8'(traffic.packet_count));
    void'(traffic.queue_threshold('1));
    for (int address = (STEER_BANKS - 1) * BANK_WORDS; address < STEER_WORDS; address++) begin
      traffic.steer_source[address] = $urandom();
    end
    for (int address = 0; address < 64; address++) begin
      traffic.steer_source[address] = $urandom();
    end
    void'(traffic.queue_steering((STEER_BANKS - 1) * BANK_WORDS, BANK_WORDS));
    void'(traffic.queue_steering(0, 64));
    second = traffic.queue_snapshot(8'(traffic.packet_count));
    if (traffic.expect_queue[traffic.expect_queue.size() - 1].beat[48:0] == traffic.expect_queue[traffic.expect_queue.size() - 2].beat[48:0]) begin
      fail($sformatf("ordering case does not tell the old table from the new one: %h %h", traffic.expect_queue[traffic.expect_queue.size() - 1].beat, traffic.expect_queue[traffic.expect_queue.size() - 2].beat));
    end
    if (queue_full) begin
      idle(4 * SNAPSHOT_CYCLES + 3000);
      check_engine_status(STATUS_PENDING, 1'b1, "results pending while m_axis is stalled");
      tready_mode = TREADY_HIGH;
    end
    wait_results();
    note($sformatf("ordering pair %0d and %0d judged", first, second));
  endtask

  task automatic test_ordering();
    setup_traffic('0);
    ordering_pair(1'b0);
    ordering_pair(1'b1);
    ordering_pair(1'b0);
    wait_quiet();
  endtask

  // backpressure: random, single-cycle pulses and long stalls on m_axis_tready
  task automatic test_backpressure();
    int total;
    int start;
    setup_traffic(49'h400_0000_0000);
    start = traffic.results_seen;
    gap_percent = 10;
    traffic.fill_ignored_bits = 1'b1;
    repeat (36) void'(traffic.queue_random_snapshot());
    traffic.fill_ignored_bits = 1'b0;
    total = traffic.required_pending();
    tready_mode = TREADY_RANDOM;
    tready_percent = 50;
    wait (traffic.results_seen >= start + 5);
    tready_mode = TREADY_PULSES;
    pulse_gap_max = 4;
    wait (traffic.results_seen >= start + 10);
    tready_mode = TREADY_LOW;
    idle(6 * SNAPSHOT_CYCLES);
    check_engine_status(STATUS_PENDING, 1'b1, "results pending during a long stall");
    if (s_axis_tready !== 1'b0) fail("stream still accepted after a long result stall");
    tready_mode = TREADY_PULSES;
    pulse_gap_max = 1;
    wait (traffic.results_seen >= start + 18);
    tready_mode = TREADY_RANDOM;
    tready_percent = 5;
    wait (traffic.results_seen >= start + 22);
    tready_mode = TREADY_LOW;
    idle(2 * SNAPSHOT_CYCLES);
    tready_mode = TREADY_RANDOM;
    tready_percent = 90;
    wait_results();
    gap_percent = 0;
    tready_mode = TREADY_HIGH;
    if (traffic.results_seen - start != total) fail($sformatf("%0d results for %0d snapshots", traffic.results_seen - start, total));
    wait_quiet();

    // a slow snapshot packet still arriving when a swap falls due, in either bank
    for (int round = 0; round < 2; round++) begin
      int first;
      int second;
      int slow;
      longint limit;
      first = traffic.queue_random_snapshot();
      second = traffic.queue_random_snapshot();
      wait_beat(first, SNAPSHOT_BEATS);
      while (cycle < traffic.packet_last_cycle[first] + SNAPSHOT_CYCLES - 200 - 400 * round) @(negedge clk);
      gap_percent = 97;
      slow = traffic.queue_random_snapshot();
      wait_beat(slow, SNAPSHOT_BEATS);
      gap_percent = 0;
      void'(traffic.queue_random_snapshot());
      wait_results();
      limit = traffic.result_cycle[second] + SNAPSHOT_CYCLES;
      if (traffic.packet_last_cycle[slow] + LATENCY_BOUND > limit) limit = traffic.packet_last_cycle[slow] + LATENCY_BOUND;
      if (traffic.result_cycle[slow] > limit) begin
        fail($sformatf("result of a snapshot sent with gaps %0d cycles late", traffic.result_cycle[slow] - limit));
      end
    end
    wait_quiet();
  endtask

  function automatic void check_error_flag(int id, logic expected, string what);
    if (traffic.result_beat[id][FLAG_INGRESS_ERROR] !== expected) begin
      fail($sformatf("result of packet %0d has bit 61 at %b, expected %b: %s", id,
                     traffic.result_beat[id][FLAG_INGRESS_ERROR], expected, what));
    end
  endfunction

  // one error packet of several kinds, none of which waits for results
  function automatic void queue_error_packet(int kind);
    case (kind)
      0: void'(traffic.queue_junk({TYPE_SNAPSHOT, 4'h5, 24'h0}, 5));
      1: void'(traffic.queue_junk({4'h6, HEADER_SIGNATURE, 24'h0}, 2));
      2: void'(traffic.queue_snapshot_beats($urandom_range(SNAPSHOT_BEATS - 1, 2)));
      3: void'(traffic.queue_snapshot_beats(SNAPSHOT_BEATS + 2));
      default: void'(traffic.queue_snapshot_beats(1));
    endcase
  endfunction

  // the error flag in stream order, with snapshots queued ahead of the error
  task automatic stream_order_flags();
    int ids[$];
    bit flagged[$];
    int last;
    wait_quiet();
    for (int index = 0; index < 10; index++) ids.push_back(traffic.queue_random_snapshot());
    void'(traffic.queue_snapshot_beats(21));
    last = traffic.queue_random_snapshot();
    wait_results();
    foreach (ids[index]) check_error_flag(ids[index], 1'b0, "snapshot queued ahead of a short snapshot packet");
    check_error_flag(last, 1'b1, "first snapshot after a short snapshot packet");

    // errors ahead of some of 40 queued snapshots, which fill both banks more than once. the
    // configuration and steering errors wait for the results ahead of them.
    ids.delete();
    for (int index = 0; index < 40; index++) begin
      bit error = index == 0 || index == 15 || index == 16 || index == 25 || index == 33 || $urandom_range(99) < 40;
      logic [31:0] values[$];
      if (index == 25) begin
        values = '{32'h0, 32'h0};
        void'(traffic.queue_config(CFG_CONTROL, values));
      end else if (index == 33) begin
        void'(traffic.queue_steering(STEER_WORDS, 1));
      end else if (error) begin
        queue_error_packet($urandom_range(4));
        if ($urandom_range(3) == 0) queue_error_packet($urandom_range(4));
      end
      ids.push_back(traffic.queue_random_snapshot());
      flagged.push_back(error);
    end
    wait_results();
    foreach (ids[index]) begin
      check_error_flag(ids[index], flagged[index], $sformatf("queued snapshot %0d", index));
    end
    wait_quiet();
  endtask

  // one good snapshot after each malformed packet carries the error flag
  task automatic malformed_probe();
    traffic.random_samples();
    void'(traffic.queue_snapshot(8'(traffic.packet_count)));
    wait_results();
  endtask

  task automatic test_malformed();
    logic [31:0] values[$];
    setup_traffic('0);
    check_engine_status(STATUS_ERROR, 1'b0, "error flag before any error");

    // bad signature, then CONTROL clears the sticky flag
    void'(traffic.queue_junk({TYPE_SNAPSHOT, 4'h5, 24'h0}, SNAPSHOT_BEATS));
    malformed_probe();
    malformed_probe();
    check_engine_status(STATUS_ERROR, 1'b1, "sticky error after a bad signature");
    values = '{32'h1};
    void'(traffic.queue_config(CFG_CONTROL, values));
    wait_stream_idle();
    idle(20);
    check_engine_status(STATUS_ERROR, 1'b0, "sticky error after CONTROL bit 0");

    // headers with tlast write nothing and are no error, and the next beat is a header again.
    // the steering header points at the first word of the peak hypothesis, so a header
    // taken as steering data would change the probe's score.
    begin
      int peak = 5 * HYP_PER_BANK + 7;
      traffic.peak_samples(peak);
      void'(traffic.queue_steering((peak / HYP_PER_BANK) * BANK_WORDS + (peak % HYP_PER_BANK) * 16, 0));
      values.delete();
      void'(traffic.queue_config(CFG_CONTROL, values));
      void'(traffic.queue_snapshot(8'(traffic.packet_count)));
      void'(traffic.queue_steering(STEER_WORDS - 1, 0));
      traffic.peak_samples(peak);
      void'(traffic.queue_snapshot(8'(traffic.packet_count)));
      wait_results();
      check_engine_status(STATUS_ERROR, 1'b0, "sticky error after header-only packets");
      check_engine_status(STATUS_LOADED, 1'b1, "table loaded after header-only packets");
    end

    // unknown types, one of them a lone header with tlast
    void'(traffic.queue_junk({4'h4, HEADER_SIGNATURE, 24'h0}, 4));
    malformed_probe();
    void'(traffic.queue_junk({4'h0, HEADER_SIGNATURE, 24'h0}, 1));
    malformed_probe();
    void'(traffic.queue_junk({4'hF, HEADER_SIGNATURE, 24'h3}, 2));
    malformed_probe();

    // short and long snapshots
    void'(traffic.queue_snapshot_beats(21));
    malformed_probe();
    void'(traffic.queue_snapshot_beats(1));
    malformed_probe();
    void'(traffic.queue_snapshot_beats(SNAPSHOT_BEATS + 3));
    malformed_probe();

    // steering beyond the table: the words before the limit are written
    for (int address = STEER_WORDS - 4; address < STEER_WORDS; address++) traffic.steer_source[address] = $urandom();
    void'(traffic.queue_steering(STEER_WORDS - 4, 8));
    traffic.peak_samples(HYPOTHESES - 1);
    void'(traffic.queue_snapshot(8'(traffic.packet_count)));
    wait_results();
    void'(traffic.queue_steering(STEER_WORDS, 2));
    malformed_probe();
    void'(traffic.queue_steering(24'hFF_FFFF, 1));
    malformed_probe();

    // configuration beyond the registers
    values = '{32'h5};
    void'(traffic.queue_config(CFG_REGISTERS, values));
    malformed_probe();
    values = '{32'h0, 32'h0, 32'hFFFF_FFFF};
    void'(traffic.queue_config(CFG_THRESHOLD_HIGH, values));
    malformed_probe();
    values.delete();
    void'(traffic.queue_config(CFG_THRESHOLD_LOW, values));
    malformed_probe();
    check_engine_status(STATUS_ERROR, 1'b1, "sticky error after the address errors");
    stream_order_flags();
  endtask

  // reset model helpers
  task automatic wait_beat(int id, int beat);
    if (beat == 0) begin
      while (!(stream_presenting && presented_packet == id)) @(beat_presented);
    end else begin
      while (traffic.packet_accepted[id] < beat) @(beat_accepted);
    end
  endtask

  task automatic check_ready_after_reset();
    for (int edge_number = 1; edge_number <= RESET_READY_CYCLES + 1; edge_number++) begin
      @(negedge clk);
      if (s_axis_tready === 1'b1) return;
    end
    fail("s_axis_tready not high within four clk cycles after rst_n rose");
  endtask

  // core reset at once, before the presented beat can be taken
  task automatic core_reset_now(bit upstream_too = 1'b0);
    #(clk_period_ns * (0.05 + 0.4 * $urandom_range(1000) / 1000.0));
    tready_forbidden = 1'b0;
    rst_n = 1'b0;
    stream_accept_pending = 1'b0;
    if (upstream_too) upstream_reset();
    traffic.core_reset_model();
    #(CORE_RESET_CYCLES * clk_period_ns);
    mfr_fault_pkg::clear_bist_counts();
    rst_n = 1'b1;
    check_ready_after_reset();
  endtask

  task automatic both_resets(bit upstream_too = 1'b0);
    @(negedge clk);
    #(clk_period_ns * (0.05 + 0.4 * $urandom_range(1000) / 1000.0));
    tms <= 1'b1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    stream_accept_pending = 1'b0;
    ports_armed = 1'b1;
    tap_armed = 1'b1;
    mfr_fault_pkg::checks_enabled = 1'b1;
    if (upstream_too) upstream_reset();
    traffic.core_reset_model();
    fork
      begin
        #(CORE_RESET_CYCLES * clk_period_ns);
        rst_n = 1'b1;
        check_ready_after_reset();
      end
      begin
        #(TRST_LOW_NS);
        trst_n = 1'b1;
      end
    join
  endtask

  // clk edges from the rst_n release until s_axis_tready is seen high, with test_mode
  // changed only while rst_n is low
  task automatic reset_release_edges(input logic scan_mode, output int edges);
    @(negedge clk);
    rst_n = 1'b0;
    traffic.core_reset_model();
    test_mode = scan_mode;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    do begin
      @(negedge clk);
      edges++;
    end while (s_axis_tready !== 1'b1 && edges <= RESET_READY_CYCLES + 2);
  endtask

  task automatic reset_in_beats(packet_kind_t kind, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      int id;
      logic [31:0] values[$];
      case (kind)
        KIND_STEERING: id = traffic.queue_steering(0, beats - 1);
        KIND_CONFIG: begin
          values = '{32'h3500_0005, 32'h0001_2A00};
          id = traffic.queue_config(CFG_THRESHOLD_LOW, values);
        end
        default: begin
          traffic.random_samples();
          id = traffic.queue_snapshot(8'(traffic.packet_count));
        end
      endcase
      wait_beat(id, beat);
      core_reset_now();
      traffic.peak_samples(0);
      void'(traffic.queue_snapshot(8'(traffic.packet_count)));
      wait_results();
    end
  endtask

  // scan shift in test_mode, entered and left under rst_n. no macro may see a memory enable
  // while traffic and an MBIST request try to reach them. the scan chains exist only in the
  // netlist, so with BENCH_PROBES the flip-flops that feed the macros' enables are forced to
  // random values at every clk edge instead.
  localparam int SCAN_CYCLES = 600;

`ifdef BENCH_PROBES
  bit scan_forcing = 1'b0;
  logic [MACROS-1:0] scan_men = '0;
  logic [MACROS-1:0] scan_bist_men = '0;
  logic scan_bist_en = 1'b0;
  logic scan_func_en = 1'b1;

  always @(scan_forcing) begin
    if (scan_forcing) begin
      force dut.u_mbist.bist_en = scan_bist_en;
      force dut.u_mbist.func_en = scan_func_en;
      force dut.u_snapshot_buffer.u_sram_0.men = scan_men[0];
      force dut.u_snapshot_buffer.u_sram_0.bist_men = scan_bist_men[0];
      force dut.u_snapshot_buffer.u_sram_1.men = scan_men[1];
      force dut.u_snapshot_buffer.u_sram_1.bist_men = scan_bist_men[1];
    end else begin
      release dut.u_mbist.bist_en;
      release dut.u_mbist.func_en;
      release dut.u_snapshot_buffer.u_sram_0.men;
      release dut.u_snapshot_buffer.u_sram_0.bist_men;
      release dut.u_snapshot_buffer.u_sram_1.men;
      release dut.u_snapshot_buffer.u_sram_1.bist_men;
    end
  end

  for (genvar bank = 0; bank < STEER_BANKS; bank++) begin : gen_scan_force
    always @(scan_forcing) begin
      if (scan_forcing) begin
        force dut.u_engine.gen_bank[bank].u_bank.u_sram.men = scan_men[2 + bank];
        force dut.u_engine.gen_bank[bank].u_bank.u_sram.bist_men = scan_bist_men[2 + bank];
      end else begin
        release dut.u_engine.gen_bank[bank].u_bank.u_sram.men;
        release dut.u_engine.gen_bank[bank].u_bank.u_sram.bist_men;
      end
    end
  end
`endif

  task automatic scan_window();
    int enabled = 0;

    // test_mode rises under reset
    @(negedge clk);
    rst_n = 1'b0;
    ports_armed = 1'b0;
    upstream_reset();
    traffic.core_reset_model();
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    test_mode = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    scan_en = 1'b1;
    mfr_fault_pkg::clear_enabled_edges();

    // shift with traffic and an MBIST request
    fork
      repeat (SCAN_CYCLES) begin
        @(negedge clk);
        scan_in = 8'($urandom());
      end
      begin
        traffic.random_samples();
        void'(traffic.queue_steering(0, 200));
        repeat (3) void'(traffic.queue_random_snapshot());
        idle(SCAN_CYCLES / 3);
        mbist_request(1'b1);
      end
    join
    mbist_request(1'b0);
    upstream_reset();

`ifdef BENCH_PROBES
    scan_forcing = 1'b1;
    repeat (SCAN_CYCLES) begin
      @(negedge clk);
      scan_in = 8'($urandom());
      scan_men = MACROS'($urandom());
      scan_bist_men = MACROS'($urandom());
      scan_bist_en = 1'($urandom());
      scan_func_en = 1'($urandom());
    end
    scan_forcing = 1'b0;
`endif

    for (int macro = 0; macro < MACROS; macro++) enabled += mfr_fault_pkg::enabled_edges[macro];
    if (enabled != 0) fail($sformatf("macros saw a memory enable at %0d clk edges in test_mode", enabled));

    // test_mode falls under reset, and the block works again
    @(negedge clk);
    scan_en = 1'b0;
    rst_n = 1'b0;
    upstream_reset();
    traffic.core_reset_model();
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    test_mode = 1'b0;
    ports_armed = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    check_ready_after_reset();
    load_table();
    traffic.random_samples();
    void'(traffic.queue_snapshot(8'(traffic.packet_count)));
    wait_quiet();
  endtask

  task automatic test_resets();
    logic [31:0] captured;
    logic [3:0] status;
    int start;

    // random start: inputs wander before any reset has acted
    stream_driver_off = 1'b1;
    tready_mode = TREADY_RANDOM;
    for (int step = 0; step < 300; step++) begin
      @(negedge clk);
      s_axis_tvalid = 1'($urandom());
      s_axis_tdata = $urandom();
      s_axis_tuser = 8'($urandom());
      s_axis_tlast = 1'($urandom());
      tms = 1'($urandom());
      tdi = 1'($urandom());
    end
    stream_driver_off = 1'b0;
    tready_mode = TREADY_HIGH;
    both_resets(1'b1);
    tap_idle_from_reset();
    tap_instruction(IR_BYPASS);
    traffic.random_samples();
    void'(traffic.queue_snapshot(8'(traffic.packet_count)));
    wait_results();

    // words at the start of the table look like headers without the signature
    traffic.random_table();
    for (int address = 0; address < 8; address++) begin
      traffic.steer_source[address] = address[0] ? 32'h3500_0000 : 32'h2500_0000;
    end
    load_table();
    wait_quiet();

    // reset in each beat, the upstream stage carrying on with its packet
    reset_in_beats(KIND_STEERING, 6);
    reset_in_beats(KIND_CONFIG, 3);
    reset_in_beats(KIND_SNAPSHOT, SNAPSHOT_BEATS);

    // reset with the upstream stage reset too, a new packet in the first cycle
    for (int beat = 1; beat < SNAPSHOT_BEATS; beat += 15) begin
      int id;
      traffic.random_samples();
      id = traffic.queue_snapshot(8'(traffic.packet_count));
      wait_beat(id, beat);
      #(clk_period_ns / 4.0);
      rst_n = 1'b0;
      stream_accept_pending = 1'b0;
      upstream_reset();
      traffic.core_reset_model();
      traffic.random_samples();
      void'(traffic.queue_snapshot(8'(traffic.packet_count)));
      #(CORE_RESET_CYCLES * clk_period_ns);
      rst_n = 1'b1;
      wait_results();
    end
    load_table();
    wait_quiet();

    // test_mode takes the core reset straight from rst_n, without the synchronizer's two edges
    begin
      int scan_edges;
      int func_edges;
      reset_release_edges(1'b1, scan_edges);
      reset_release_edges(1'b0, func_edges);
      note($sformatf("s_axis_tready high %0d clk edges after the release in test_mode, %0d without", scan_edges, func_edges));
      if (func_edges > RESET_READY_CYCLES) fail($sformatf("s_axis_tready high only %0d clk edges after rst_n rose", func_edges));
      if (scan_edges + 2 != func_edges) begin
        fail($sformatf("s_axis_tready high %0d clk edges after the release in test_mode and %0d without", scan_edges, func_edges));
      end
      traffic.random_samples();
      void'(traffic.queue_snapshot(8'(traffic.packet_count)));
      wait_results();
    end
    scan_window();

    // a core reset clears an error that no snapshot has taken yet
    begin
      int probe;
      void'(traffic.queue_junk({4'hC, HEADER_SIGNATURE, 24'h0}, 4));
      wait_stream_idle();
      idle(10);
      core_reset_now();
      probe = traffic.queue_random_snapshot();
      wait_results();
      check_error_flag(probe, 1'b0, "error before a core reset");
    end

    // rst_n alone in mid-traffic: the TAP keeps its instruction
    tap_instruction(IR_ENGINE_STATUS);
    tready_mode = TREADY_RANDOM;
    tready_percent = 50;
    start = traffic.results_seen;
    repeat (4) void'(traffic.queue_random_snapshot());
    wait (traffic.results_seen >= start + 1);
    begin
      int id = traffic.queue_random_snapshot();
      wait_beat(id, $urandom_range(CHANNELS, 1));
      core_reset_now();
    end
    wait_results();
    tready_mode = TREADY_HIGH;
    tap_data(4, 32'h0, captured);
    if (captured[STATUS_ERROR] !== 1'b1 || captured[STATUS_LOADED] !== 1'b0 || captured[STATUS_HOLD] !== 1'b0) begin
      fail($sformatf("ENGINE_STATUS %b after a core reset with the instruction kept", captured[3:0]));
    end
    load_table();
    wait_quiet();

    // trst_n alone in mid-traffic: results and their spacing untouched
    begin
      int ids[$];
      start = traffic.results_seen;
      repeat (6) ids.push_back(traffic.queue_random_snapshot());
      wait (traffic.results_seen >= start + 2);
      tap_reset();
      tap_idle_from_reset();
      tap_data(4, 32'hB, captured);
      if (captured[3:0] !== 4'b0110) fail($sformatf("bypass after trst_n gave %b", captured[3:0]));
      wait_results();
      for (int index = 1; index < ids.size(); index++) begin
        if (traffic.result_cycle[ids[index]] - traffic.result_cycle[ids[index - 1]] != SNAPSHOT_CYCLES) begin
          fail($sformatf("interval %0d after a TAP reset", traffic.result_cycle[ids[index]] - traffic.result_cycle[ids[index - 1]]));
        end
      end
      read_engine_status(status);
      if (status !== {2'b00, traffic.table_loaded_model(), traffic.sticky_model}) begin
        fail($sformatf("ENGINE_STATUS %b after trst_n alone", status));
      end
    end

    // both resets together in mid-traffic
    start = traffic.results_seen;
    repeat (5) void'(traffic.queue_random_snapshot());
    wait (traffic.results_seen >= start + 2);
    both_resets();
    tap_idle_from_reset();
    wait_results();
    read_engine_status(status);
    if (status[STATUS_LOADED] !== 1'b0 || status[STATUS_HOLD] !== 1'b0) begin
      fail($sformatf("ENGINE_STATUS %b after both resets", status));
    end
    wait_quiet();
  endtask

  // a complete run with one faulty macro, or none
  task automatic mbist_run(int faulty_macro);
    mbist_start();
    wait_mbist_hold();
    wait_mbist_done(pass_without(faulty_macro));
    mbist_finish();
  endtask

  task automatic reload_and_probe();
    load_table();
    traffic.random_samples();
    void'(traffic.queue_snapshot(8'(traffic.packet_count)));
    wait_quiet();
  endtask

  task automatic reload_and_probe_after_mbist();
    load_table();
    traffic.random_samples();
    void'(traffic.queue_snapshot(8'(traffic.packet_count)));
    wait_mbist_done(ALL_PASS);
    mbist_finish();
    wait_quiet();
  endtask

  // the request written as 0 with its falling edge at a chosen phase after a clk rise.
  // edge 1 takes the fallen request into the first synchronizer stage, which is either the
  // first clk edge after the fall or, with late resolution, the one after it. the hold falls
  // at edge 6, and s_axis_tready may rise there or, being registered, one edge later.
  localparam int EXIT_HOLD_EDGE = 6;
  localparam int EXIT_READY_EDGE = EXIT_HOLD_EDGE + 1;
  localparam real EXIT_BOUND_NS = 52.2;
  localparam real EXIT_LATE_BOUND_NS = 60.9;

  int exits_timed = 0;
  realtime longest_exit_ns = 0.0;
  realtime longest_late_exit_ns = 0.0;

  task automatic timed_exit(input realtime phase, input bit late, input bit after_done);
    realtime fall = 0.0;
    realtime ready_time = 0.0;
    realtime edge_time = 0.0;
    int counted = 0;
    int ready_edge = 0;
    bit forced = 1'b0;
`ifdef BENCH_PROBES
    realtime hold_time = 0.0;
    int hold_edge = 0;
    int done_edge = 0;
    forced = late;
`endif
    tready_high_cycle = -1;
    tready_forbidden = 1'b0;
    update_phase_ns = phase;
    fork
      mbist_request(1'b0);
      begin
        do @(negedge tck); while (tap_state != UPDATE_DR);
        fall = $realtime;
`ifdef BENCH_PROBES
        if (forced) force dut.u_mbist.u_request_sync.stage1 = 1'b1;
`endif
        while (ready_edge == 0 && counted < EXIT_READY_EDGE + 4) begin
          @(posedge clk);
          edge_time = $realtime;
          counted++;
          @(negedge clk);
`ifdef BENCH_PROBES
          // the stage keeps its old value through one edge and takes the request at the next
          if (forced && counted == 1) begin
            release dut.u_mbist.u_request_sync.stage1;
            dut.u_mbist.u_request_sync.stage1 = 1'b1;
          end
          if (hold_edge == 0 && dut.u_mbist.hold === 1'b0) begin
            hold_edge = counted - int'(forced);
            hold_time = edge_time - fall;
          end
          if (done_edge == 0 && dut.u_mbist.done === 1'b0) done_edge = counted - int'(forced);
`endif
          if (s_axis_tready === 1'b1) begin
            ready_edge = counted - int'(forced);
            ready_time = edge_time - fall;
          end
        end
      end
    join
    exits_timed++;
    note($sformatf("request fell %0.3f ns after a clk rise%s, s_axis_tready high at edge %0d, %0.3f ns",
                   fall - clk_first_rise - clk_period_ns * $floor((fall - clk_first_rise) / clk_period_ns),
                   forced ? " (late)" : "", ready_edge, ready_time));
    if (ready_edge != EXIT_HOLD_EDGE && ready_edge != EXIT_READY_EDGE) begin
      fail($sformatf("s_axis_tready high at edge %0d after the request fell %0.3f ns after a clk rise, expected edge %0d or %0d",
                     ready_edge, phase, EXIT_HOLD_EDGE, EXIT_READY_EDGE));
    end
    if (!forced && ready_time > EXIT_BOUND_NS + clk_period_ns) begin
      fail($sformatf("s_axis_tready high %0.3f ns after the request fell", ready_time));
    end
`ifdef BENCH_PROBES
    if (hold_edge != EXIT_HOLD_EDGE) fail($sformatf("MBIST hold fell at edge %0d, phase %0.3f ns%s", hold_edge, phase, forced ? " (late)" : ""));
    if (after_done && done_edge != 3) fail($sformatf("MBIST done fell at edge %0d, phase %0.3f ns", done_edge, phase));
    if (!forced && hold_time > EXIT_BOUND_NS) fail($sformatf("MBIST hold fell %0.3f ns after the request, bound %0.1f ns", hold_time, EXIT_BOUND_NS));
    if (forced && hold_time >= EXIT_LATE_BOUND_NS) fail($sformatf("MBIST hold fell %0.3f ns after the request with late resolution, bound %0.1f ns", hold_time, EXIT_LATE_BOUND_NS));
    if (!forced && hold_time > longest_exit_ns) longest_exit_ns = hold_time;
    if (forced && hold_time > longest_late_exit_ns) longest_late_exit_ns = hold_time;
`endif
  endtask

  // request falls at random phases against clk, after done and during the run
  task automatic exit_timing();
    for (int run = 0; run < 48; run++) begin
      bit after_done = run < 16;
      bit late = run % 4 == 3;
      realtime phase;
      if (late) begin
        phase = clk_period_ns - 0.005 - 0.3 * $urandom_range(1000) / 1000.0;
      end else begin
        phase = 0.005 + (clk_period_ns - 0.01) * $urandom_range(1000) / 1000.0;
      end
      mbist_start();
      wait_mbist_hold();
      if (after_done) begin
        wait_mbist_done(ALL_PASS);
      end else begin
        idle($urandom_range(MARCH_CYCLES - 3000, 100));
      end
      timed_exit(phase, late, after_done);
    end
`ifdef BENCH_PROBES
    $display("MBIST exit: %0d request falls, hold at most %0.3f ns after the fall, %0.3f ns with late resolution",
             exits_timed, longest_exit_ns, longest_late_exit_ns);
`endif
  endtask

  // the error flag across MBIST: kept while pending, lost with a committed snapshot, kept
  // past a snapshot that MBIST cuts before its commit
  task automatic mbist_error_flags();
    int first;
    int second;
    int probe;

    void'(traffic.queue_junk({4'h9, HEADER_SIGNATURE, 24'h0}, 3));
    wait_stream_idle();
    mbist_run(-1);
    load_table();
    traffic.random_samples();
    probe = traffic.queue_snapshot(8'(traffic.packet_count));
    wait_quiet();
    check_error_flag(probe, 1'b1, "error pending across MBIST");

    first = traffic.queue_random_snapshot();
    queue_error_packet(0);
    second = traffic.queue_random_snapshot();
    wait_beat(second, SNAPSHOT_BEATS);
    idle(100);
    mbist_run(-1);
    load_table();
    probe = traffic.queue_random_snapshot();
    wait_quiet();
    check_error_flag(probe, 1'b0, "error taken by a snapshot that MBIST discarded");

    queue_error_packet(2);
    gap_percent = 90;
    traffic.random_samples();
    first = traffic.queue_snapshot(8'(traffic.packet_count));
    wait_beat(first, 12);
    mbist_start();
    wait_mbist_hold();
    gap_percent = 0;
    load_table();
    probe = traffic.queue_random_snapshot();
    wait_mbist_done(ALL_PASS);
    mbist_finish();
    wait_quiet();
    check_error_flag(probe, 1'b1, "error ahead of a snapshot that MBIST cut");
  endtask

  task automatic test_mbist();
    logic [STATUS_WIDTH-1:0] status;
    logic [3:0] engine;
    realtime done_delay;
    realtime window_start;
    setup_traffic(49'h400_0000_0000);

    // a stuck bit in steering bank 5 is reported, and only there
    set_fault(7, 100, 3, 1'b1);
    mbist_start();
    wait_mbist_hold();
    window_start = $realtime;
    wait_mbist_done(pass_without(7));
    $display("FIGURE mbist_start_ns %0d", longint'(window_start));
    $display("FIGURE mbist_end_ns %0d", longint'(mfr_fault_pkg::last_bist_access));
    done_delay = mfr_fault_pkg::last_bist_access - request_time;
    note($sformatf("MBIST run: last BIST access %0.0f ns after the request", done_delay));
    mbist_finish();
    read_engine_status(engine);
    if (engine[STATUS_HOLD] !== 1'b0 || engine[STATUS_LOADED] !== 1'b0) fail($sformatf("ENGINE_STATUS %b after MBIST", engine));

    // a fault in every macro fails every pass bit
    mfr_fault_pkg::fault_all = 1'b1;
    mbist_start();
    wait_mbist_hold();
    wait_mbist_done('0);
    mbist_finish();
    mfr_fault_pkg::clear_fault();

    // a new request clears the copy: status reads starting in every tck cycle after it
    set_fault(0, 37, 0, 1'b0);
    mbist_start();
    tap_instruction(IR_MBIST_STATUS);
    for (int delay = 0; delay < 20; delay++) begin
      tap_steps(1'b0, delay);
      read_mbist_status(status);
      if (status !== '0) fail($sformatf("MBIST status %b read %0d tck cycles after a new request", status, delay));
    end
    wait_mbist_done(pass_without(0));
    mbist_finish();

    // rst_n in each tck cycle of a status read never shows a false pass, and the request
    // left high starts no run again
    set_fault(LAST_MACRO, mfr_fault_pkg::macro_words(MEMORY, LAST_MACRO) - 1, 31, 1'b1);
    mbist_start();
    wait_mbist_hold();
    wait_mbist_done(pass_without(LAST_MACRO));
    for (int offset = 0; offset < 22; offset++) begin
      fork
        read_mbist_status(status);
        begin
          repeat (offset) @(posedge tck);
          #(TCK_PERIOD_NS * 0.3);
          core_reset_now();
        end
      join
      if (status !== {pass_without(LAST_MACRO), 1'b1}) begin
        fail($sformatf("MBIST status %b with rst_n in tck cycle %0d of the read", status, offset));
      end
    end
    check_no_run("after rst_n with the request high");
    tap_instruction(IR_MBIST_STATUS);
    read_mbist_status(status);
    if (status !== {pass_without(LAST_MACRO), 1'b1}) fail($sformatf("MBIST status %b after the resets", status));
    mbist_restart(LAST_MACRO);

    // rst_n in each tck cycle around done ends the run. the copy is either clear or done
    // with no false pass, and it stays so until a new run
    for (int offset = -2; offset <= 4; offset++) begin
      realtime moment;
      logic [STATUS_WIDTH-1:0] later;
      set_fault(5, 200, 17, 1'b1);
      mbist_start();
      moment = request_time + done_delay + offset * TCK_PERIOD_NS;
      wait_mbist_hold();
      while ($realtime < moment) @(negedge clk);
      core_reset_now();
      tap_instruction(IR_MBIST_STATUS);
      read_mbist_status(status);
      note($sformatf("MBIST status %b with rst_n %0d tck cycles from done", status, offset));
      if (status !== '0 && (status[0] !== 1'b1 || (status[STATUS_WIDTH-1:1] & ~pass_without(5)) !== '0)) begin
        fail($sformatf("MBIST status %b with rst_n %0d tck cycles from done", status, offset));
      end
      check_no_run($sformatf("after rst_n %0d tck cycles from done", offset));
      tap_instruction(IR_MBIST_STATUS);
      read_mbist_status(later);
      if (later !== status) fail($sformatf("MBIST status %b, then %b with no run", status, later));
      mbist_restart(5);
    end
    mfr_fault_pkg::clear_fault();
    reload_and_probe();

    // five runs in mid-traffic, each with a snapshot being scored and one waiting
    for (int run = 0; run < 5; run++) begin
      int first = traffic.queue_random_snapshot();
      int second = traffic.queue_random_snapshot();
      wait_beat(second, SNAPSHOT_BEATS);
      while (cycle < traffic.packet_last_cycle[first] + SNAPSHOT_CYCLES / 3) @(negedge clk);
      mbist_start();
      wait_mbist_hold();
      load_table($urandom_range(BANK_WORDS, 64));
      traffic.random_samples();
      void'(traffic.queue_snapshot(8'(traffic.packet_count)));
      wait_mbist_done(ALL_PASS);
      mbist_finish();
      wait_quiet();
    end

    // results queued on a stalled port drain during MBIST, waiting snapshots are dropped
    tready_mode = TREADY_LOW;
    repeat (6) void'(traffic.queue_random_snapshot());
    idle(4 * SNAPSHOT_CYCLES + 500);
    mbist_start(4);
    wait_mbist_hold();
    check_engine_status(STATUS_PENDING, 1'b1, "results pending at the start of MBIST");
    tready_mode = TREADY_HIGH;
    wait_results(1000);
    wait_mbist_done(ALL_PASS);
    mbist_finish();
    reload_and_probe();

    // a snapshot cut by MBIST is dropped and the rest of its packet skipped
    begin
      int id;
      gap_percent = 95;
      traffic.random_samples();
      id = traffic.queue_snapshot(8'(traffic.packet_count));
      wait_beat(id, 12);
      mbist_start();
      wait_mbist_hold();
      gap_percent = 0;
      reload_and_probe_after_mbist();
    end

    // MBIST while a snapshot streams in: the beats held in the input buffer and the rest of
    // the packet are skipped without an error, and the next snapshot is exact
    begin
      int id = -1;
      gap_percent = 40;
      tap_parked = 1'b1;
      fork
        mbist_start(0, 0, 1);
        begin
          wait (tap_state == PAUSE_DR);
          traffic.random_samples();
          id = traffic.queue_snapshot(8'(traffic.packet_count));
          wait_beat(id, 6);
          tap_parked = 1'b0;
        end
      join
      gap_percent = 0;
      wait_mbist_hold();
      note($sformatf("snapshot cut by MBIST after %0d beats", traffic.packet_accepted[id]));
      if (traffic.packet_accepted[id] >= SNAPSHOT_BEATS) fail("snapshot complete before the MBIST hold rose");
      reload_and_probe_after_mbist();
    end

    // a steering packet cut by MBIST is skipped to its tlast without an error
    begin
      int id = traffic.queue_steering(0, 3000);
      wait_beat(id, 500);
      mbist_start();
      wait_mbist_hold();
      reload_and_probe_after_mbist();
    end

    // trst_n in each of the first clk cycles after a request, idle and with a snapshot
    // being scored, which survives when the request ends before the hold rises
    for (int delay = 0; delay < 32; delay++) begin
      longint first_edge;
      if (delay >= 16) begin
        int id = traffic.queue_random_snapshot();
        wait_beat(id, SNAPSHOT_BEATS);
        idle(SNAPSHOT_CYCLES / 4);
      end
      mbist_start(0, delay >= 16);
      while (cycle < update_rise_cycle + delay % 16) @(negedge clk);
      tready_high_cycle = -1;
      tms <= 1'b1;
      trst_n = 1'b0;
      first_edge = cycle;
      fork
        begin
          #(TRST_LOW_NS);
          trst_n = 1'b1;
        end
        check_exit(first_edge, first_edge, 1'b0);
      join
      tap_idle_from_reset();
      if (delay >= 16) begin
        idle(SNAPSHOT_CYCLES);
        wait_quiet();
      end
    end
    reload_and_probe();

    mbist_error_flags();
    exit_timing();
    reload_and_probe();

    // runs in a row, then the engine resumes
    mbist_run(-1);
    mbist_run(-1);
    traffic.random_samples();
    void'(traffic.queue_snapshot(8'(traffic.packet_count)));
    wait_quiet();
    reload_and_probe();

    // trst_n in each clk cycle around the last March access, so that the request falls while
    // the sequencer runs, drains its last compares or holds done. the last macro is in the
    // last group.
    for (int offset = 0; offset < 10; offset++) begin
      longint first_edge;
      mbist_start();
      wait_mbist_hold();
      while (mfr_fault_pkg::bist_accesses[LAST_MACRO] < LAST_MACRO_ACCESSES - 4) @(negedge clk);
      repeat (offset) @(negedge clk);
      tready_high_cycle = -1;
      tready_forbidden = 1'b0;
      tms <= 1'b1;
      trst_n = 1'b0;
      first_edge = cycle;
      fork
        begin
          #(TRST_LOW_NS);
          trst_n = 1'b1;
        end
        check_exit(first_edge, first_edge);
      join
      tap_idle_from_reset();
      tap_instruction(IR_MBIST_STATUS);
      read_mbist_status(status);
      if (status !== '0) fail($sformatf("MBIST status %b after trst_n %0d cycles into the end of the run", status, offset));
    end
    reload_and_probe();

    // the request written as 0 on tck edges around done: no done, or done with the pass
    // bits of the whole run
    set_fault(LAST_MACRO, 300, 9, 1'b0);
    for (int step = 0; step < 5; step++) begin
      mbist_start();
      wait_mbist_hold();
      tap_parked = 1'b1;
      fork
        mbist_finish(1'b0, 1);
        begin
          while (mfr_fault_pkg::bist_accesses[LAST_MACRO] < LAST_MACRO_ACCESSES - 24) @(negedge clk);
          repeat (step) @(negedge tck);
          tap_parked = 1'b0;
        end
      join
      tap_instruction(IR_MBIST_STATUS);
      read_mbist_status(status);
      note($sformatf("MBIST status %b with the request written as 0 at tck step %0d", status, step));
      if (status !== '0 && status !== {pass_without(LAST_MACRO), 1'b1}) begin
        fail($sformatf("MBIST status %b with the request written as 0 at tck step %0d", status, step));
      end
    end
    mfr_fault_pkg::clear_fault();
    reload_and_probe();

    // trst_n during a run ends it and clears the copy
    mbist_start();
    wait_mbist_hold();
    idle(3000);
    tready_high_cycle = -1;
    fork
      tap_reset();
      begin
        longint first_edge;
        wait (trst_n === 1'b0);
        first_edge = cycle;
        tready_forbidden = 1'b0;
        check_exit(first_edge, first_edge);
      end
    join
    tap_idle_from_reset();
    tap_instruction(IR_MBIST_STATUS);
    read_mbist_status(status);
    if (status !== '0) fail($sformatf("MBIST status %b after trst_n", status));
    read_engine_status(engine);
    if (engine[STATUS_HOLD] !== 1'b0) fail("mbist_hold still set after trst_n");
    reload_and_probe();

    // rst_n during a run ends it, and the request left high starts no run again
    mbist_start();
    wait_mbist_hold();
    idle(5000);
    core_reset_now();
    check_no_run("after rst_n during a run");
    tap_instruction(IR_MBIST_STATUS);
    read_mbist_status(status);
    if (status !== '0) fail($sformatf("MBIST status %b after rst_n during a run", status));
    mbist_restart(-1);
    reload_and_probe();
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [31:0] captured;
    logic [7:0] pattern = 8'($urandom());
    if (code != IR_BYPASS) tap_instruction(code);
    tap_data(8, {24'h0, pattern}, captured);
    if (captured[7:0] !== {pattern[6:0], 1'b0}) begin
      fail($sformatf("instruction %h: shifted %h, got %h instead of a one-bit bypass", code, pattern, captured[7:0]));
    end
  endtask

  // tck stops low after its falling edge in the given state, and the core must still follow
  // the request. s_axis_tready falls when the hold rises and rises when it falls.
  task automatic request_with_tck_stopped(input tap_state_t state, input logic value, input string what);
    logic [31:0] captured;
    longint edges;
    bit followed = 1'b0;
    tck_stop_state = state;
    tck_stop_armed = 1'b1;
    fork
      if (state == UPDATE_DR) begin
        tap_data(1, {31'b0, value}, captured);
      end else begin
        tap_steps(1'b1, 4);
      end
      begin
        do @(negedge tck); while (tap_state != state);
        #1;
        edges = tck_edges;
        for (int edge_number = 0; edge_number < 4 * MBIST_EXIT_CYCLES && !followed; edge_number++) begin
          @(negedge clk);
          followed = s_axis_tready === !value;
        end
        if (tck_edges != edges || tck !== 1'b0) fail($sformatf("tck moved while stopped: %s", what));
        if (!followed) fail($sformatf("s_axis_tready still %b with tck stopped after the falling edge: %s", value, what));
        tck_stop_armed = 1'b0;
      end
    join
  endtask

  // rst_n falling near the falling edge of tck in the Update-DR of a write of 1, well
  // after the last core reset and after a run that reached done with every pass bit.
  // Falling after that edge and before the next rising one, the reset finds the request
  // loaded: the copy of the last run is cleared at the rising edge, MBIST_CTRL reads 1,
  // and as the reset cleared the arm no run starts until a write of 0 and one of 1.
  // Falling before that edge, the reset cuts the write: the copy and the request stay.
  localparam realtime UPDATE_RESET_OFFSETS_NS[4] = '{-3.0, 2.0, 12.5, 23.0};

  task automatic reset_at_request_update(input realtime offset_ns);
    logic [STATUS_WIDTH-1:0] status;
    logic [31:0] captured;
    bit loaded = offset_ns > 0.0;
    string what = $sformatf("with rst_n %0.1f ns from the falling edge of tck in Update-DR of a write of 1", offset_ns);

    mbist_run(-1);
    wait_quiet();
    tap_instruction(IR_MBIST_CTRL);
    fork
      tap_data(1, 32'h1, captured);
      begin
        wait (tap_state == UPDATE_DR);
        if (loaded) begin
          @(negedge tck);
          #(offset_ns);
          if (tck !== 1'b0 || tap_state != UPDATE_DR) fail($sformatf("rst_n not placed before the next rising edge of tck %s", what));
        end else begin
          #(TCK_PERIOD_NS / 2.0 + offset_ns);
          if (tck !== 1'b1 || tap_state != UPDATE_DR) fail($sformatf("rst_n not placed before the falling edge of tck %s", what));
        end
        tready_forbidden = 1'b0;
        rst_n = 1'b0;
        stream_accept_pending = 1'b0;
        traffic.core_reset_model();
        #(5 * clk_period_ns);
        mfr_fault_pkg::clear_bist_counts();
        rst_n = 1'b1;
        check_ready_after_reset();
      end
    join
    tap_instruction(IR_MBIST_STATUS);
    read_mbist_status(status);
    if (loaded && status !== '0) fail($sformatf("MBIST status %b %s", status, what));
    if (!loaded && status !== {ALL_PASS, 1'b1}) fail($sformatf("MBIST status %b, not the last run's, %s", status, what));
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, {31'b0, loaded}, captured);
    if (captured[0] !== loaded) fail($sformatf("MBIST_CTRL reads %b %s", captured[0], what));
    check_no_run(what);
    if (loaded) begin
      mbist_request(1'b0);
      check_no_run($sformatf("after a write of 0 %s", what));
    end
    mbist_run(-1);
    reload_and_probe();
  endtask

  task automatic test_tap();
    logic [31:0] captured;
    logic [STATUS_WIDTH-1:0] status;
    logic [3:0] engine;
    longint first_edge;

    // trst_n released with TMS high, then 0,1,1,0,0 at the very next edges reaches Shift-IR
    power_up();
    tap_instruction(IR_BYPASS);

    // the same, with the first edge after the release still seeing TMS high
    @(negedge tck);
    tms <= 1'b1;
    #5;
    trst_n = 1'b0;
    #(TRST_LOW_NS);
    trst_n = 1'b1;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    tap_instruction(IR_BYPASS);

    // bypass after reset, for BYPASS and for unused codes
    tap_reset();
    tap_idle_from_reset();
    check_bypass(IR_BYPASS);
    check_bypass(IR_BYPASS);
    check_bypass(4'h0);
    check_bypass(4'h3);
    check_bypass(4'hB);
    check_bypass(4'hE);

    // status registers after reset
    tap_instruction(IR_MBIST_STATUS);
    read_mbist_status(status);
    if (status !== '0) fail($sformatf("MBIST status %b after reset", status));
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 32'h0, captured);
    if (captured[0] !== 1'b0) fail("MBIST request set after reset");
    read_engine_status(engine);
    if (engine !== 4'b0000) fail($sformatf("ENGINE_STATUS %b after reset", engine));

    // each engine status bit, also through Pause-DR
    void'(traffic.queue_junk({4'h7, HEADER_SIGNATURE, 24'h0}, 3));
    wait_stream_idle();
    idle(20);
    tap_instruction(IR_BYPASS);
    tap_instruction(IR_ENGINE_STATUS, 2);
    tap_data(4, 32'h0, captured, 2);
    engine = captured[3:0];
    if (engine !== 4'b0001) fail($sformatf("ENGINE_STATUS %b after an ingress error", engine));

    // paused on the last bit, Exit2-IR and Exit2-DR lead straight to Update
    tap_instruction(IR_BYPASS);
    tap_instruction(IR_ENGINE_STATUS, 4);
    tap_data(4, 32'h0, captured, 4);
    if (captured[3:0] !== 4'b0001) fail($sformatf("ENGINE_STATUS %b through Exit2-IR to Update-IR", captured[3:0]));

    // loaded and pending bits
    traffic.random_table();
    load_table();
    wait_stream_idle();
    idle(20);
    read_engine_status(engine, 1);
    if (engine !== 4'b0011) fail($sformatf("ENGINE_STATUS %b after the table load", engine));
    tready_mode = TREADY_LOW;
    traffic.random_samples();
    void'(traffic.queue_snapshot(8'(traffic.packet_count)));
    idle(SNAPSHOT_CYCLES + 100);
    read_engine_status(engine, 3);
    if (engine !== 4'b0111) fail($sformatf("ENGINE_STATUS %b with a result waiting", engine));
    tready_mode = TREADY_HIGH;
    wait_results();
    idle(20);
    read_engine_status(engine);
    if (engine !== 4'b0011) fail($sformatf("ENGINE_STATUS %b after the result left", engine));

    // the request through MBIST_CTRL, and Test-Logic-Reset by TMS clears it
    mbist_start();
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 32'h1, captured);
    if (captured[0] !== 1'b1) fail("MBIST_CTRL does not capture the request");
    wait_mbist_hold();
    tready_high_cycle = -1;
    tap_steps(1'b1, 3);
    first_edge = tap_posedge_cycle;
    tready_forbidden = 1'b0;
    fork
      tap_steps(1'b1, 3);
      check_exit(first_edge, first_edge + 6);
    join
    tap_idle_from_reset();
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 32'h0, captured);
    if (captured[0] !== 1'b0) fail("MBIST request kept through Test-Logic-Reset");
    read_engine_status(engine);
    if (engine[STATUS_HOLD] !== 1'b0 || engine[STATUS_LOADED] !== 1'b0) fail($sformatf("ENGINE_STATUS %b after MBIST", engine));

    // Update-DR and Test-Logic-Reset act on the falling edge of tck, with no edge after it
    tap_instruction(IR_MBIST_CTRL);
    request_with_tck_stopped(UPDATE_DR, 1'b1, "request written as 1");
    traffic.mbist_model(0, 0);
    wait_mbist_hold();
    idle(500);
    tready_forbidden = 1'b0;
    tap_instruction(IR_MBIST_CTRL);
    request_with_tck_stopped(UPDATE_DR, 1'b0, "request written as 0 during the run");
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 32'h0, captured);
    if (captured[0] !== 1'b0) fail("MBIST_CTRL does not capture the request written as 0");
    mbist_start();
    wait_mbist_hold();
    idle(500);
    tready_forbidden = 1'b0;
    request_with_tck_stopped(TLR, 1'b0, "Test-Logic-Reset reached through TMS during the run");
    tap_idle_from_reset();
    wait_quiet();

    // rst_n just before, and 2 to 23 ns after, the falling edge of tck in Update-DR
    setup_traffic(49'h400_0000_0000);
    foreach (UPDATE_RESET_OFFSETS_NS[index]) reset_at_request_update(UPDATE_RESET_OFFSETS_NS[index]);
  endtask

  // table loaded only after all 6,144 words in ascending order
  task automatic check_loaded(bit expected, string what);
    wait_stream_idle();
    idle(20);
    check_engine_status(STATUS_LOADED, expected, what);
  endtask

  task automatic table_probe();
    traffic.random_samples();
    void'(traffic.queue_snapshot(8'(traffic.packet_count)));
    wait_results();
  endtask

  localparam int LOST_BANK = STEER_BANKS - 5;

  task automatic test_table();
    power_up();
    traffic.random_table();
    check_loaded(1'b0, "table loaded after reset");
    table_probe();

    // all words but the last, then the last
    for (int address = 0; address < STEER_WORDS - 1; address += 1023) begin
      void'(traffic.queue_steering(address, address + 1023 > STEER_WORDS - 1 ? STEER_WORDS - 1 - address : 1023));
    end
    check_loaded(1'b0, "table loaded without its last word");
    table_probe();
    void'(traffic.queue_steering(STEER_WORDS - 1, 1));
    check_loaded(1'b1, "table not loaded after its last word");
    table_probe();
    void'(traffic.queue_steering(100, 50));
    check_loaded(1'b1, "table not loaded after a partial rewrite");

    // a gap in the order keeps it unloaded until the rest comes again
    core_reset_now();
    check_loaded(1'b0, "table loaded after a core reset");
    void'(traffic.queue_steering(0, 3072));
    void'(traffic.queue_steering(3073, STEER_WORDS - 3073));
    void'(traffic.queue_steering(3072, 1));
    check_loaded(1'b0, "table loaded with words out of order");
    table_probe();
    void'(traffic.queue_steering(3073, STEER_WORDS - 3073));
    check_loaded(1'b1, "table not loaded after the rest in order");
    table_probe();

    // cleared by MBIST, and kept clear by a bank lost to a bad header, four banks from the end
    mbist_run(-1);
    check_loaded(1'b0, "table loaded after MBIST");
    table_probe();
    for (int bank = 0; bank < STEER_BANKS; bank++) begin
      if (bank == LOST_BANK) begin
        void'(traffic.queue_junk({TYPE_STEERING, 4'h5, 24'(bank * BANK_WORDS)}, BANK_WORDS + 1));
      end else begin
        void'(traffic.queue_steering(bank * BANK_WORDS, BANK_WORDS));
      end
    end
    check_loaded(1'b0, $sformatf("table loaded with bank %0d discarded", LOST_BANK));
    table_probe();
    void'(traffic.queue_steering(LOST_BANK * BANK_WORDS, BANK_WORDS));
    check_loaded(1'b0, $sformatf("table loaded with banks %0d to %0d written out of order", LOST_BANK + 1, STEER_BANKS - 1));
    void'(traffic.queue_steering((LOST_BANK + 1) * BANK_WORDS, STEER_WORDS - (LOST_BANK + 1) * BANK_WORDS));
    check_loaded(1'b1, $sformatf("table not loaded after banks %0d to %0d again", LOST_BANK + 1, STEER_BANKS - 1));
    table_probe();
    wait_quiet();
  endtask

  // fixed cases from the reference model, with the bench's own scoring as a cross-check
  logic [31:0] case_counts [0:1];
  logic [43:0] case_stream [0:16383];
  logic [63:0] case_results [0:255];
  logic [7:0] case_tags [0:255];
  logic [31:0] case_steering [0:STEER_WORDS - 1];
  logic [31:0] case_snapshots [0:8191];
  logic [51:0] case_threshold [0:0];

  task automatic test_cases();
    int cases;
    int beats;
    int id = -1;
    int result_index = 0;
    case_counts[0] = '0;
    case_counts[1] = '0;
    $readmemh("tests/cases/counts.hex", case_counts);
    $readmemh("tests/cases/stream.hex", case_stream);
    $readmemh("tests/cases/results.hex", case_results);
    $readmemh("tests/cases/tags.hex", case_tags);
    $readmemh("tests/cases/steering.hex", case_steering);
    $readmemh("tests/cases/snapshots.hex", case_snapshots);
    $readmemh("tests/cases/threshold.hex", case_threshold);
    cases = case_counts[0];
    beats = case_counts[1];
    if ($isunknown({case_counts[0], case_counts[1]}) || cases <= 0 || cases > 256 || beats <= 0 || beats > 16384) begin
      fail("tests/cases could not be read");
      return;
    end

    // cross-check of the expected beats
    for (int address = 0; address < STEER_WORDS; address++) begin
      traffic.steer_model[address] = case_steering[address];
    end
    for (int index = 0; index < cases; index++) begin
      logic [63:0] beat;
      int check = traffic.new_packet(KIND_OTHER);
      for (int c = 0; c < CHANNELS; c++) begin
        traffic.packet_samples[check][c] = case_snapshots[index * CHANNELS + c][23:0];
        if (case_snapshots[index * CHANNELS + c][31:24] !== case_tags[index]) fail($sformatf("case %0d: tag differs in its snapshot words", index));
      end
      beat = traffic.reference_beat(check, case_threshold[0][48:0], 1'b0, 1'b0);
      if (beat !== case_results[index]) fail($sformatf("case %0d: the bench scores %h, the case file has %h", index, beat, case_results[index]));
    end

    // the stream as written, one record per packet
    power_up();
    for (int index = 0; index < beats; index++) begin
      if (id < 0) id = traffic.new_packet(KIND_OTHER);
      traffic.queue_beat(id, case_stream[index][31:0], case_stream[index][39:32], case_stream[index][40]);
      if (case_stream[index][40]) begin
        if (case_stream[index - traffic.packet_beats[id] + 1][31:28] == TYPE_SNAPSHOT) begin
          expectation_t entry;
          entry.packet = 16'(id);
          entry.tag = case_tags[result_index];
          entry.beat = case_results[result_index];
          entry.check_score = 1'b1;
          entry.optional_result = 1'b0;
          traffic.expect_queue.push_back(entry);
          result_index++;
        end
        id = -1;
      end
    end
    if (result_index != cases) fail($sformatf("stream holds %0d snapshots for %0d cases", result_index, cases));
    wait_results();
    wait_quiet();
  endtask

  // power-up with trst_n never asserted. the request flop cannot be reached from the ports,
  // so while rst_n is low the TAP is reset by TMS, MBIST_CTRL is written with the value and
  // tck is stopped. The TAP takes no write whose Capture-DR came while rst_n was low, so the
  // request stays 0 with either value, and the run checks that no MBIST run starts either
  // way; a request that is high when rst_n is released is the workload run's reset during a
  // run.
  task automatic test_powerup();
    int deposit = -1;
    if (!$value$plusargs("deposit=%d", deposit) || deposit < 0 || deposit > 1) begin
      fail("powerup needs +deposit=0 or +deposit=1");
      return;
    end
    rst_n = 1'b0;
    tms = 1'b1;
    traffic.core_reset_model();
    @(posedge clk);
    #1;
    ports_armed = 1'b1;
    mfr_fault_pkg::checks_enabled = 1'b1;

    // request set under rst_n, tck stopped in Run-Test/Idle
    tap_steps(1'b1, 5);
    tap_armed = 1'b1;
    tap_idle_from_reset();
    mbist_request(1'(deposit));
    tck_stop_state = RTI;
    tck_stop_armed = 1'b1;
    @(negedge tck);
    idle(CORE_RESET_CYCLES);
    mfr_fault_pkg::clear_bist_counts();
    rst_n = 1'b1;
    check_ready_after_reset();
    check_no_run($sformatf("after power-up with the request at %0d", deposit), 1'b0);

    // workload with the request as it powered up
    setup_traffic(49'h400_0000_0000);
    repeat (4) void'(traffic.queue_random_snapshot());
    wait_quiet();
    if (bist_access_total() != 0) begin
      fail($sformatf("%0d BIST accesses with the request at %0d since power-up", bist_access_total(), deposit));
    end

    // Test-Logic-Reset by TMS and a write of 1 start a run, whose status is read only after it
    tck_stop_armed = 1'b0;
    tap_steps(1'b1, 5);
    tap_idle_from_reset();
    mbist_run(-1);
    reload_and_probe();
  endtask

  // power-up with trst_n never asserted and the TAP stopped in a data-register state
  // with MBIST_CTRL selected, a 1 in bit 0 of the shift register and the request at 0.
  // Those registers cannot be reached from the ports, so the TAP is brought there by
  // TMS and TDI while rst_n is low: from Test-Logic-Reset, MBIST_CTRL into the
  // instruction register, then Capture-DR and a 1 shifted in, with tck stopped low in
  // Shift-DR, Exit1-DR, Pause-DR or Exit2-DR, or high in Update-DR before its falling
  // edge. With the core out of reset, the whole table loaded and five snapshots in
  // flight, five tck cycles with TMS at 1 reset the TAP. That reset writes nothing:
  // no BIST access, every result, the table still loaded and no hold.
  typedef struct {
    tap_state_t state;
    logic [31:0] modes;
    int count;
  } walk_start_t;

  task automatic tap_walk_from(walk_start_t start);
    logic [3:0] engine;
    int first;
    string what = $sformatf("after a TAP reset by TMS from %s", start.state.name());

    wait_quiet();
    tready_forbidden = 1'b0;
    rst_n = 1'b0;
    stream_accept_pending = 1'b0;
    traffic.core_reset_model();
    tck_stop_armed = 1'b0;
    tck_hold_high = 1'b0;
    tap_steps(1'b1, 5);
    tap_idle_from_reset();
    tap_instruction(IR_MBIST_CTRL);
    tap_sequence(start.modes, start.count);
    if (start.state == UPDATE_DR) begin
      tck_hold_high = 1'b1;
    end else begin
      tck_stop_state = start.state;
      tck_stop_armed = 1'b1;
    end
    #(TCK_PERIOD_NS);
    if (tap_state != start.state) fail($sformatf("TAP stopped in %s, not %s", tap_state.name(), start.state.name()));
    idle(CORE_RESET_CYCLES);
    mfr_fault_pkg::clear_bist_counts();
    rst_n = 1'b1;
    check_ready_after_reset();

    // the whole table in one ascending packet, then five snapshots back to back
    traffic.random_table();
    void'(traffic.queue_steering(0, STEER_WORDS));
    void'(traffic.queue_threshold(49'h400_0000_0000));
    first = traffic.results_seen;
    tready_mode = TREADY_RANDOM;
    tready_percent = 90;
    repeat (5) void'(traffic.queue_random_snapshot());
    wait (traffic.results_seen >= first + 1);

    // five tck cycles with TMS at 1, then one at 0
    tms = 1'b1;
    tck_stop_armed = 1'b0;
    tck_hold_high = 1'b0;
    tap_steps(1'b1, 5);
    tap_idle_from_reset();
    if (bist_access_total() != 0) fail($sformatf("%0d BIST accesses %s", bist_access_total(), what));
    read_engine_status(engine);
    if (engine[STATUS_HOLD] !== 1'b0) fail($sformatf("ENGINE_STATUS %b, hold %s", engine, what));
    if (engine[STATUS_LOADED] !== 1'b1) fail($sformatf("ENGINE_STATUS %b, table not loaded %s", engine, what));
    wait_results();
    tready_mode = TREADY_HIGH;
    if (traffic.results_seen != first + 5) fail($sformatf("%0d of 5 results %s", traffic.results_seen - first, what));
    if (bist_access_total() != 0) fail($sformatf("%0d BIST accesses %s", bist_access_total(), what));
    table_probe();
  endtask

  task automatic tap_walks();
    walk_start_t starts[5];
    // TMS from Run-Test/Idle: Select-DR, Capture-DR, Shift-DR, then the 1 shifted in
    starts[0] = '{SHIFT_DR, 32'b0001, 4};
    starts[1] = '{EXIT1_DR, 32'b1001, 4};
    starts[2] = '{PAUSE_DR, 32'b01001, 5};
    starts[3] = '{EXIT2_DR, 32'b101001, 6};
    starts[4] = '{UPDATE_DR, 32'b11001, 5};
    foreach (starts[index]) tap_walk_from(starts[index]);
    wait_quiet();
  endtask

  // the walks alone, from a power-up with trst_n never asserted
  task automatic test_tap_walk();
    rst_n = 1'b0;
    tms = 1'b1;
    traffic.core_reset_model();
    @(posedge clk);
    #1;
    ports_armed = 1'b1;
    mfr_fault_pkg::checks_enabled = 1'b1;
    tap_steps(1'b1, 5);
    tap_armed = 1'b1;
    tap_walks();
  endtask

  function automatic longint walk_budget();
    return 5 * (8 * SNAPSHOT_CYCLES + STEER_WORDS + 2000);
  endfunction

  // run selection
  function automatic longint run_budget();
    case (test_name)
      "workload": return (workload_snapshots + 12) * SNAPSHOT_CYCLES + 60000;
      "latency": return 50 * SNAPSHOT_CYCLES + 60000;
      "ordering": return 60 * SNAPSHOT_CYCLES + 80000;
      "backpressure": return 70 * SNAPSHOT_CYCLES + 80000;
      "malformed": return 85 * SNAPSHOT_CYCLES + 60000;
      "resets": return 75 * SNAPSHOT_CYCLES + 120000;
      "mbist": return 45 * SNAPSHOT_CYCLES + 110 * MARCH_CYCLES + 200000;
      "tap": return 14 * SNAPSHOT_CYCLES + 10 * MARCH_CYCLES + 80000;
      "cases": return 35 * SNAPSHOT_CYCLES + 60000;
      "table": return 20 * SNAPSHOT_CYCLES + 3 * MARCH_CYCLES + 100000;
      "powerup": return 15 * SNAPSHOT_CYCLES + 2 * MARCH_CYCLES + 40000 + ($test$plusargs("walk") ? walk_budget() : 0);
      "tap_walk": return walk_budget() + 40000;
      default: return 0;
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": begin
        power_up();
        test_workload();
      end
      "latency": begin
        power_up();
        test_latency();
      end
      "ordering": begin
        power_up();
        test_ordering();
      end
      "backpressure": begin
        power_up();
        test_backpressure();
      end
      "malformed": begin
        power_up();
        test_malformed();
      end
      "resets": test_resets();
      "mbist": begin
        power_up();
        test_mbist();
      end
      "tap": test_tap();
      "cases": test_cases();
      "table": test_table();
      // +walk adds the resets by TMS from the data-register states
      "powerup": begin
        test_powerup();
        if ($test$plusargs("walk")) tap_walks();
      end
      "tap_walk": test_tap_walk();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  function automatic void finish_run();
    if (traffic.required_pending() != 0) fail($sformatf("%0d results still missing at the end", traffic.required_pending()));
    $display("%0d results checked", traffic.results_seen);
    if (traffic.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", traffic.errors);
    end
    $finish;
  endfunction

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("snapshots=%d", workload_snapshots));
    traffic.verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    watchdog_cycles = run_budget();
    $display("test %s, seed %0d, clk %0.3f ns, %0d lanes", test_name, seed, clk_period_ns, LANES);
    run_test();
    finish_run();
  end

  initial begin : watchdog
    #1;
    if (watchdog_cycles > 0) begin
      while (cycle < watchdog_cycles) #(1000 * clk_period_ns);
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

endmodule
