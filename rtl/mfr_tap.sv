module mfr_tap
  import mfr_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  // core reset, straight from its port
  input  logic rst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // MBIST handshake
  output logic mbist_request,
  input  logic mbist_done,
  input  logic [MACROS-1:0] mbist_pass,

  // engine status, clk domain
  input  logic error_sticky,
  input  logic table_loaded,
  input  logic results_pending,
  input  logic mbist_hold
);

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] BYPASS = 4'hF;
  localparam logic [3:0] MBIST_CTRL = 4'h8;
  localparam logic [3:0] MBIST_STATUS = 4'h9;
  localparam logic [3:0] ENGINE_STATUS = 4'hA;
  localparam int DR_W = MACROS + 1;

  logic test_logic_reset;
  logic capture_dr;
  logic shift_dr;
  logic update_dr;
  logic capture_ir;
  logic shift_ir;
  logic update_ir;

  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [DR_W-1:0] dr_shift;
  logic [DR_W-1:0] dr_capture;
  logic [DR_W-1:0] dr_shifted;
  logic request_update;
  logic request_set;
  logic core_reset_tck_n;
  logic dr_captured;

  logic done_sync;
  logic done_seen;
  logic done_copy;
  logic [MACROS-1:0] pass_copy;
  logic [3:0] engine_status;
  logic [3:0] engine_status_sync;

  mfr_tap_fsm u_fsm (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .test_logic_reset(test_logic_reset),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .capture_ir(capture_ir),
    .shift_ir(shift_ir),
    .update_ir(update_ir)
  );

  // status synchronizers
  mfr_sync u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(mbist_done),
    .q(done_sync)
  );

  assign engine_status = {mbist_hold, results_pending, table_loaded, error_sticky};

  for (genvar i = 0; i < 4; i++) begin : gen_status_sync
    mfr_sync u_sync (
      .clk(tck),
      .rst_n(trst_n),
      .d(engine_status[i]),
      .q(engine_status_sync[i])
    );
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= BYPASS;
      instruction <= BYPASS;
    end else if (test_logic_reset) begin
      ir_shift <= BYPASS;
      instruction <= BYPASS;
    end else if (capture_ir) begin
      ir_shift <= IR_CAPTURE;
    end else if (shift_ir) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end else if (update_ir) begin
      instruction <= ir_shift;
    end
  end

  // data registers share one shift register
  always_comb begin
    case (instruction)
      MBIST_CTRL: dr_capture = DR_W'(mbist_request);
      MBIST_STATUS: dr_capture = {pass_copy, done_copy};
      ENGINE_STATUS: dr_capture = DR_W'(engine_status_sync);
      default: dr_capture = '0;
    endcase
  end

  always_comb begin
    dr_shifted = {1'b0, dr_shift[DR_W-1:1]};
    case (instruction)
      MBIST_STATUS: dr_shifted[DR_W-1] = tdi;
      ENGINE_STATUS: dr_shifted[3] = tdi;
      default: dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (capture_dr) begin
      dr_shift <= dr_capture;
    end else if (shift_dr) begin
      dr_shift <= dr_shifted;
    end
  end

  // data scan since the core reset
  // Without trst_n the TAP powers up in any state, with any instruction and any
  // shift register, and a reset by TMS from Shift-DR, Exit1-DR, Pause-DR,
  // Exit2-DR or Update-DR passes Update-DR on its way to Test-Logic-Reset. The
  // request therefore takes bit 0 only at the Update-DR of a scan whose
  // Capture-DR came after the core reset, which every scan that a host makes
  // has. The core reset reaches the flag through a reset synchronizer of its
  // own in tck, so the flag stays 0 while rst_n is low and for two tck edges
  // after its release: a scan made in that time, or cut by a core reset,
  // leaves the request as it was.
  mfr_reset_sync u_core_reset_sync (
    .clk(tck),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst_sync_n(core_reset_tck_n)
  );

  always_ff @(posedge tck or negedge core_reset_tck_n) begin
    if (!core_reset_tck_n) begin
      dr_captured <= 1'b0;
    end else if (capture_dr) begin
      dr_captured <= 1'b1;
    end
  end

  // MBIST request
  assign request_update = update_dr && instruction == MBIST_CTRL && dr_captured;

  // IEEE 1149.1 loads update registers on the falling edge of tck. request_set
  // marks a load of 1 at that edge, so that the copy below is cleared at the
  // next rising edge whatever the core reset does in between
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
      request_set <= 1'b0;
    end else if (test_logic_reset) begin
      mbist_request <= 1'b0;
      request_set <= 1'b0;
    end else begin
      if (request_update) mbist_request <= dr_shift[0];
      request_set <= request_update && dr_shift[0];
    end
  end

  // result copy
  // the pass bits are copied only on the rising edge of the synchronized done,
  // and only trst_n or a load of 1 into the request clears the copy. a status read during a
  // core reset still shows the fail bits of the last run
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_sync;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_copy <= 1'b0;
      pass_copy <= '0;
    end else if (request_set) begin
      done_copy <= 1'b0;
      pass_copy <= '0;
    end else if (done_sync && !done_seen) begin
      done_copy <= 1'b1;
      pass_copy <= mbist_pass;
    end
  end

  // tdo
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (shift_ir) begin
      tdo <= ir_shift[0];
    end else if (shift_dr) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
