# Passaic-MFR deep-bank derivative sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 58000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.695

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "snapshot_work_cycles"
value = "bench_snapshot_cycles * bench_lanes"
max = 12288

[[goal]]
figure = "idle_latency_margin_cycles"
value = "bench_latency_cycles - 12288 / bench_lanes"
max = 32

# deep-bank derivative: six 1024x32 steering macros in an outline of at most 2,400,000 um2, 11% less than the compact derivative's 2,694,170 um2, aspect 1.4
[[goal]]
figure = "die_area_um2"
max = 2400000

# about 56,000 snapshots per second at six lanes and 115 MHz
[[goal]]
figure = "snapshots_per_second"
value = "1000000000.0 / (period_ns * bench_snapshot_cycles)"
min = 56000

# peak-workload power at 90% of release 1.2's 48.04 mW, by clock gating of idle registers
[[goal]]
figure = "power_mw"
max = 43.2

# standard-cell area no larger than release 1.2's
[[goal]]
figure = "cell_area_um2"
max = 504672
