package mfr_fault_pkg;

  // stuck-at fault, seen on reads of one macro (index as in mfr_pkg::mbist_group_of) or of all
  int fault_macro = -1;
  bit fault_all = 1'b0;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // the models judge the BIST enable rule only once the bench has applied a reset
  bit checks_enabled = 1'b0;

  // BIST port activity, kept by the models for the bench
  int bist_accesses[14] = '{default: 0};
  bit [13:0] bist_active = '0;
  realtime last_bist_access = 0.0;

  // clk edges at which a macro saw either memory enable high or unknown
  int enabled_edges[14] = '{default: 0};

  function automatic void clear_fault();
    fault_macro = -1;
    fault_all = 1'b0;
  endfunction

  function automatic void clear_bist_counts();
    for (int macro = 0; macro < 14; macro++) begin
      bist_accesses[macro] = 0;
    end
  endfunction

  function automatic void clear_enabled_edges();
    for (int macro = 0; macro < 14; macro++) begin
      enabled_edges[macro] = 0;
    end
  endfunction

endpackage
