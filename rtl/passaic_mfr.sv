module passaic_mfr
  import mfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // stream input, west edge
  input  logic [31:0] s_axis_tdata,
  input  logic [7:0] s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  // results, east edge
  output logic [63:0] m_axis_tdata,
  output logic [7:0] m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  // test access port
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic rst_core_n;

  // ingress to snapshot buffer
  logic snap_start;
  logic snap_we;
  logic [4:0] snap_channel;
  logic [31:0] snap_wdata;
  logic snap_commit;
  logic snap_error;
  logic drain_error;
  logic snap_abort;
  logic snap_slot_free;
  logic swap_due;

  // ingress to configuration and steering
  logic cfg_we;
  logic [1:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic steer_we;
  logic [12:0] steer_addr;
  logic [31:0] steer_wdata;
  logic table_loaded;
  logic ingress_error;
  logic [POWER_W-1:0] threshold;
  logic error_sticky;

  // snapshot buffer to engine
  logic drain_ready;
  logic seq_start;
  logic snap_rd_en;
  logic [4:0] snap_rd_channel;
  logic last_read_ahead;
  logic [31:0] snap_rd_data;

  // engine to result FIFO
  logic credit_ok;
  logic outstanding_zero;
  logic result_valid;
  result_t result;
  logic results_pending;

  // MBIST
  mbist_bus_t bist;
  logic [MACROS-1:0] bist_fail;
  logic mbist_hold;
  logic mbist_request;
  logic mbist_done;
  logic [MACROS-1:0] mbist_pass;

  mfr_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_n)
  );

  mfr_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .snap_start(snap_start),
    .snap_we(snap_we),
    .snap_channel(snap_channel),
    .snap_wdata(snap_wdata),
    .snap_commit(snap_commit),
    .snap_error(snap_error),
    .snap_abort(snap_abort),
    .snap_slot_free(snap_slot_free),
    .swap_due(swap_due),
    .outstanding_zero(outstanding_zero),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .steer_we(steer_we),
    .steer_addr(steer_addr),
    .steer_wdata(steer_wdata),
    .table_loaded(table_loaded),
    .error_event(ingress_error),
    .mbist_hold(mbist_hold)
  );

  mfr_config u_config (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .error_event(ingress_error),
    .threshold(threshold),
    .error_sticky(error_sticky)
  );

  mfr_snapshot_buffer u_snapshot_buffer (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .flush(mbist_hold),
    .snap_start(snap_start),
    .snap_we(snap_we),
    .snap_channel(snap_channel),
    .snap_wdata(snap_wdata),
    .snap_commit(snap_commit),
    .snap_error(snap_error),
    .snap_abort(snap_abort),
    .snap_slot_free(snap_slot_free),
    .swap_due(swap_due),
    .drain_ready(drain_ready),
    .seq_start(seq_start),
    .drain_error(drain_error),
    .rd_en(snap_rd_en),
    .rd_channel(snap_rd_channel),
    .last_read_ahead(last_read_ahead),
    .rd_data(snap_rd_data),
    .bist(bist),
    .bist_fail(bist_fail[1:0])
  );

  mfr_engine u_engine (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .flush(mbist_hold),
    .drain_ready(drain_ready),
    .credit_ok(credit_ok),
    .seq_start(seq_start),
    .snap_rd_en(snap_rd_en),
    .snap_rd_channel(snap_rd_channel),
    .last_read_ahead(last_read_ahead),
    .snap_rd_data(snap_rd_data),
    .drain_error(drain_error),
    .steer_we(steer_we),
    .steer_addr(steer_addr),
    .steer_wdata(steer_wdata),
    .threshold(threshold),
    .table_loaded(table_loaded),
    .result_valid(result_valid),
    .result(result),
    .bist(bist),
    .bist_fail(bist_fail[MACROS-1:2])
  );

  mfr_result_fifo u_result_fifo (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .flush(mbist_hold),
    .seq_start(seq_start),
    .credit_ok(credit_ok),
    .snap_commit(snap_commit),
    .outstanding_zero(outstanding_zero),
    .result_valid(result_valid),
    .result(result),
    .results_pending(results_pending),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  mfr_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_core_n),
    .test_enable(scan_en),
    .test_mode(test_mode),
    .request(mbist_request),
    .done(mbist_done),
    .pass(mbist_pass),
    .hold(mbist_hold),
    .bist(bist),
    .bist_fail(bist_fail)
  );

  mfr_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .rst_n(rst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_request(mbist_request),
    .mbist_done(mbist_done),
    .mbist_pass(mbist_pass),
    .error_sticky(error_sticky),
    .table_loaded(table_loaded),
    .results_pending(results_pending),
    .mbist_hold(mbist_hold)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
