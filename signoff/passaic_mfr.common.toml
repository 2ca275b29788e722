[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# the workload's peak window by default; -D run=mbist -D from=mbist_start_ns
# -D to=mbist_end_ns gives the March phase of the first MBIST run instead
[vars]
run = "workload"
from = "peak_start_ns"
to = "peak_end_ns"

[power]
workload = "test=$run"
from_ns = "$from"
to_ns = "$to"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[62]", "m_axis_tdata[63]", "m_axis_tlast"]
reason = "bits 63 and 62 of every result beat are zero, and tlast is high on every beat"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset asserts at once and is released through two-flop reset synchronizers, the core's in clk and the TAP's in tck"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode takes the core reset straight from rst_n, which the tester holds steady while the chains shift"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP directly, and TMS is held at 1 across its release, so every TAP register keeps its reset value at the first tck edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request"]
to = ["u_mbist.u_request_sync.stage1"]
reason = "the MBIST request is a level from the TAP, held until done is seen, and enters clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
to = ["u_tap.u_done_sync.stage1"]
reason = "MBIST done is a level held until the request falls, and enters tck through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.hold", "u_result_fifo.results_pending", "u_ingress.table_loaded", "u_config.error_sticky"]
to = ["u_tap.gen_status_sync*"]
reason = "the engine status flags are levels, each read in tck through its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and scan_en low gives the functional mode"

[[coverage.exclude]]
module = "mfr_mbist"
text = ["default: begin"]
reason = "the MBIST state register is reset to IDLE and every transition assigns one of the six named states, so no input reaches the unused codes 6 and 7"
