{
  "top": "passaic_mfr",
  "files": [
    "rtl/mfr_pkg.sv",
    "rtl/mfr_sync.sv",
    "rtl/mfr_reset_sync.sv",
    "rtl/mfr_clock_gate.sv",
    "rtl/mfr_sram.sv",
    "rtl/mfr_skid_buffer.sv",
    "rtl/mfr_ingress.sv",
    "rtl/mfr_config.sv",
    "rtl/mfr_snapshot_buffer.sv",
    "rtl/mfr_sequencer.sv",
    "rtl/mfr_steering_bank.sv",
    "rtl/mfr_lane.sv",
    "rtl/mfr_magnitude.sv",
    "rtl/mfr_argmax.sv",
    "rtl/mfr_engine.sv",
    "rtl/mfr_result_fifo.sv",
    "rtl/mfr_mbist.sv",
    "rtl/mfr_tap_fsm.sv",
    "rtl/mfr_tap.sv",
    "rtl/passaic_mfr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_passaic_mfr",
    "files": [
      "tb/mfr_fault_pkg.sv",
      "tb/tb_passaic_mfr.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=backpressure",
      "+test=malformed",
      "+test=resets",
      "+test=mbist",
      "+test=tap",
      "+test=cases",
      "+test=table",
      "+test=powerup +deposit=1",
      "+test=powerup +deposit=0 +walk"
    ],
    "timescale": "1ns/1ps",
    "defines": {"BENCH_ORGANIZATION": "0"}
  },
  "spec": "doc/spec.rst",
  "model": "model/mfr_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/passaic_mfr.sdc"]},
  "goal": {"figure": "idle_latency_margin_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
