include = ["signoff/cid_slice.limits.toml", "signoff/cid_slice.feed.toml"]
design = "designs/cid_slice.json"

[files]
synth = "build/cid_slice/synth/cid_slice.v"
def = "build/cid_slice/final/cid_slice.def"
gds = "build/cid_slice/final/cid_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/cid_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cid_slice_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# the top's SRAMs, for the bench that holds the slice inside the top
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Port budgets of the slice, from the top's placement (the constraints page)
[[timing.port]]
name = ["bin_*", "run_*", "lsum_*", "cfg_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["bin_*", "run_*", "lsum_*", "cfg_*", "stat_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 17.2]
output_ns = [0.0, 17.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["clk", "rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

# Planted faults in the slice, beside the mutant check
[[fault]]
patch = "tests/faults/invalid_lanes_leave.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_burst_good.patch"
fails = "bench"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "the core reset, asserted asynchronously and released through the slice's own synchronizer"

# Workload power at the typical corner: one slice, 15% below release 1.1's 37.17 mW
[[goal]]
figure = "power_mw"
max = 31.6
