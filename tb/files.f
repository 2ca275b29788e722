-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/mfr_pkg.sv
rtl/mfr_clock_gate.sv
rtl/mfr_sync.sv
rtl/mfr_reset_sync.sv
rtl/mfr_sram.sv
rtl/mfr_skid_buffer.sv
rtl/mfr_ingress.sv
rtl/mfr_config.sv
rtl/mfr_snapshot_buffer.sv
rtl/mfr_result_fifo.sv
rtl/mfr_sequencer.sv
rtl/mfr_steering_bank.sv
rtl/mfr_lane.sv
rtl/mfr_magnitude.sv
rtl/mfr_argmax.sv
rtl/mfr_engine.sv
rtl/mfr_mbist.sv
rtl/mfr_tap_fsm.sv
rtl/mfr_tap.sv
rtl/passaic_mfr.sv
tb/mfr_fault_pkg.sv
tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
tb/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv
tb/tb_passaic_mfr.sv
