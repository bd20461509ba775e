include = ["signoff/cid_slice.limits.toml", "signoff/cid_slice.feed.toml", "signoff/cid_slice.common.toml"]
design = "designs/cid_slice.json"

[files]
synth = "build/cid_slice/synth/cid_slice.v"
def = "build/cid_slice/final/cid_slice.def"
gds = "build/cid_slice/final/cid_slice.gds"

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

# A planted fault that only the 23-lane part can show: invalid lanes leave the slice
[[fault]]
patch = "tests/faults/invalid_lanes_leave.patch"
fails = "bench"

# Workload power at the typical corner: one slice, 15% below release 1.1's 37.17 mW
[[goal]]
figure = "power_mw"
max = 31.6
