package mfr_pkg;

  // sizing
  localparam int LANES = 6;
  localparam int HYPOTHESES = 384;
  localparam int HYP_PER_LANE = HYPOTHESES / LANES;
  localparam int ANGLES = 48;
  localparam int VELOCITIES = 8;
  localparam int CHANNELS = 32;
  localparam int SNAPSHOT_CYCLES = CHANNELS * HYP_PER_LANE;

  // memories: the deep-bank organization, six 1024x32 steering macros of 64
  // hypotheses each and the two 512x32 snapshot macros
  localparam int STEER_BANKS = 6;
  localparam int HYP_PER_BANK = 64;
  localparam int BANK_WORDS = 1024;
  localparam int STEER_WORDS = STEER_BANKS * BANK_WORDS;
  localparam int SNAPSHOT_WORDS = 512;
  localparam int SNAPSHOT_SLOTS = 16;
  localparam int MACROS = STEER_BANKS + 2;
  localparam int MBIST_GROUPS = 4;

  // word address of a steering macro, and the MBIST bus address, as wide as
  // the deepest macro needs
  localparam int BANK_ADDR_W = $clog2(BANK_WORDS);
  localparam int MBIST_ADDR_W = BANK_ADDR_W;

  // lanes l < l' read one bank in the same round only if (l' - l) x H is less
  // than the hypotheses of a bank, so the legal lane counts have H of at least
  // HYP_PER_BANK: 4 and 6 with 1,024-word banks. The engine rejects the others
  // at elaboration.
  localparam bit LANES_LEGAL = LANES >= 4 && HYPOTHESES % LANES == 0 && HYP_PER_LANE >= HYP_PER_BANK;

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
    logic [MBIST_ADDR_W-1:0] addr;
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
  // groups of one depth, with at most one macro of a tile each: G0 snapshot
  // bank 0, G1 snapshot bank 1, G2 steering banks 0, 2 and 4, G3 banks 1, 3 and 5
  function automatic int mbist_group_of(int macro);
    if (macro < 2) return macro;
    return 2 + macro % 2;
  endfunction

  // words of the macros of an MBIST group
  function automatic int mbist_group_words(int group);
    return group < 2 ? SNAPSHOT_WORDS : BANK_WORDS;
  endfunction

endpackage
