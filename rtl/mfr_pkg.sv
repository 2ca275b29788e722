package mfr_pkg;

  // sizing
  localparam int LANES = 6;
  localparam int HYPOTHESES = 384;
  localparam int HYP_PER_LANE = HYPOTHESES / LANES;
  localparam int ANGLES = 48;
  localparam int VELOCITIES = 8;
  localparam int CHANNELS = 32;
  localparam int SNAPSHOT_CYCLES = CHANNELS * HYP_PER_LANE;

  // memories
  localparam int STEER_BANKS = 12;
  localparam int HYP_PER_BANK = 32;
  localparam int BANK_WORDS = 512;
  localparam int STEER_WORDS = STEER_BANKS * BANK_WORDS;
  localparam int SNAPSHOT_SLOTS = 16;
  localparam int MACROS = STEER_BANKS + 2;
  localparam int MBIST_GROUPS = 4;

  // widths
  localparam int SAMPLE_W = 12;
  localparam int COEF_W = 8;
  localparam int ACC_W = 28;
  localparam int POWER_W = 49;
  localparam int TAG_W = 8;
  localparam int HYP_W = 9;

  // stream header
  localparam logic [3:0] HEADER_SIGNATURE = 4'hA;
  localparam logic [3:0] TYPE_SNAPSHOT = 4'h1;
  localparam logic [3:0] TYPE_CONFIG = 4'h2;
  localparam logic [3:0] TYPE_STEERING = 4'h3;

  // configuration register addresses
  localparam int CFG_THRESHOLD_LOW = 0;
  localparam int CFG_THRESHOLD_HIGH = 1;
  localparam int CFG_CONTROL = 2;
  localparam int CFG_REGISTERS = 3;

  // result beat flags
  localparam int FLAG_BELOW_THRESHOLD = 58;
  localparam int FLAG_TIE = 59;
  localparam int FLAG_NOT_LOADED = 60;
  localparam int FLAG_INGRESS_ERROR = 61;

  // result of one snapshot, from argmax to the result FIFO
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic ingress_error;
    logic not_loaded;
    logic tie;
    logic below_threshold;
    logic [2:0] velocity;
    logic [5:0] angle;
    logic [POWER_W-1:0] power;
  } result_t;

  // MBIST controller to every SRAM collar
  typedef struct packed {
    logic test_mode;
    logic bist_en;
    logic func_en;
    logic [1:0] group;
    logic men;
    logic wen;
    logic ren;
    logic [8:0] addr;
    logic data;
    logic check;
    logic expect_data;
    logic clear;
    logic collar_enable;
  } mbist_bus_t;

  // bank that lane serves in a round, and the lanes that can read a bank
  function automatic int bank_of(int lane, int round);
    return (lane * HYP_PER_LANE + round) / HYP_PER_BANK;
  endfunction

  function automatic int first_lane_of_bank(int bank);
    return (bank * HYP_PER_BANK) / HYP_PER_LANE;
  endfunction

  function automatic int last_lane_of_bank(int bank);
    return (bank * HYP_PER_BANK + HYP_PER_BANK - 1) / HYP_PER_LANE;
  endfunction

  // macro index: 0 and 1 snapshot banks, 2 + b steering bank b
  function automatic int mbist_group_of(int macro);
    case (macro)
      0, 2, 8, 10: return 0;
      1, 4, 9, 12: return 1;
      3, 6, 11: return 2;
      default: return 3;
    endcase
  endfunction

endpackage
