package mfr_fault_pkg;

  // memory figures of each organization of the specification
  // Macro m is bit m of a group's mask: 0 and 1 the snapshot banks, 2 + b steering bank b.
  typedef struct packed {
    int steer_banks;
    int hyp_per_bank;
    int steer_words;
    int snapshot_words;
    int macros;
    int groups;
    logic [0:3][15:0] group_macros;
    int snapshot_accesses;
    int steer_accesses;
    int march_cycles;
    int status_width;
  } organization_t;

  localparam int ORGANIZATIONS = 2;
  localparam int RELEASED_BANKS = 0;
  localparam int DEEP_BANKS = 1;

  localparam organization_t ORGANIZATION_TABLE [ORGANIZATIONS] = '{
    // released: twelve 512x32 steering macros, two 512x32 snapshot macros
    '{steer_banks: 12, hyp_per_bank: 32, steer_words: 512, snapshot_words: 512, macros: 14, groups: 4,
      group_macros: '{16'h0505, 16'h1212, 16'h0848, 16'h20A0},
      snapshot_accesses: 5120, steer_accesses: 5120, march_cycles: 20480, status_width: 15},
    // deep banks: six 1024x32 steering macros, two 512x32 snapshot macros
    '{steer_banks: 6, hyp_per_bank: 64, steer_words: 1024, snapshot_words: 512, macros: 8, groups: 4,
      group_macros: '{16'h0001, 16'h0002, 16'h0054, 16'h00A8},
      snapshot_accesses: 5120, steer_accesses: 10240, march_cycles: 30720, status_width: 9}
  };

  // The benches of tests/ compile this package without the define, so it is then
  // sized for the released organization, whose fourteen macros hold the deep one's
  // eight indices as well. The bench top has no such fallback and stops at elaboration.
`ifdef BENCH_ORGANIZATION
  localparam int ORGANIZATION = `BENCH_ORGANIZATION;
`else
  localparam int ORGANIZATION = -1;
`endif
  localparam organization_t MEMORY = ORGANIZATION_TABLE[ORGANIZATION == DEEP_BANKS ? DEEP_BANKS : RELEASED_BANKS];

  function automatic int group_of(organization_t memory, int macro);
    for (int group = 0; group < memory.groups; group++) begin
      if (memory.group_macros[group][macro]) return group;
    end
    return -1;
  endfunction

  function automatic int macro_words(organization_t memory, int macro);
    return macro < 2 ? memory.snapshot_words : memory.steer_words;
  endfunction

  function automatic int macro_accesses(organization_t memory, int macro);
    return macro < 2 ? memory.snapshot_accesses : memory.steer_accesses;
  endfunction

  // stuck-at fault, seen on reads of one macro (index as in mfr_pkg::mbist_group_of) or of all
  int fault_macro = -1;
  bit fault_all = 1'b0;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // the models judge the BIST enable rule only once the bench has applied a reset
  bit checks_enabled = 1'b0;

  // BIST port activity, kept by the models for the bench
  int bist_accesses[MEMORY.macros] = '{default: 0};
  bit [MEMORY.macros-1:0] bist_active = '0;
  realtime last_bist_access = 0.0;

  // clk cycles with a BIST access, counted by the bench
  int bist_cycles = 0;

  // clk edges at which a macro saw either memory enable high or unknown
  int enabled_edges[MEMORY.macros] = '{default: 0};

  function automatic void clear_fault();
    fault_macro = -1;
    fault_all = 1'b0;
  endfunction

  function automatic void clear_bist_counts();
    for (int macro = 0; macro < MEMORY.macros; macro++) begin
      bist_accesses[macro] = 0;
    end
    bist_cycles = 0;
  endfunction

  function automatic void clear_enabled_edges();
    for (int macro = 0; macro < MEMORY.macros; macro++) begin
      enabled_edges[macro] = 0;
    end
  endfunction

endpackage
