# floorplan
# outline frozen with the RTL at 52% starting utilization and aspect 1.4
set die_area {0 0 2101.92 1508.22}
set core_area {20.16 22.68 2081.76 1485.54}
set core_utilization 0.52
set aspect_ratio 1.4
set keepout_size {140.0 110.0}
set keepout_centre {0.40 0.55}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set tile_gap 90.0
set tile_channel 100.0
set macro_halo 10.0
set lane_density 0.55
set west_pins {s_axis_*}
set east_pins {m_axis_*}
set south_pins {clk rst_n tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out*}

# placement
set place_density 0.6

# clock tree
set clock_dont_use {sg13g2_buf_16 sg13g2_inv_16}

# routing
set signal_layers Metal1-Metal5

# spare cells
set spare_control_units {u_mbist u_tap u_engine.u_sequencer u_ingress u_engine.u_argmax u_result_fifo}

# scan
set scan_chains 8
set sync_first_stage stage1
