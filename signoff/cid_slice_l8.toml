# 8-lane derivative of release 2.0
include = ["signoff/cid_slice_l8.limits.toml", "signoff/cid_slice_l8.feed.toml", "signoff/cid_slice.common.toml"]
design = "designs/cid_slice_l8.json"

[files]
synth = "build/l8/cid_slice/synth/cid_slice.v"
def = "build/l8/cid_slice/final/cid_slice.def"
gds = "build/l8/cid_slice/final/cid_slice.gds"

# Port budgets of the slice, from the derivative top's placement (the constraints page)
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

# The planted fault that lets invalid lanes leave the slice is left out, because at 8 lanes
# the last pass has eight valid lanes and the fault changes nothing (review row D4).

# Workload power at the typical corner: one slice, at most release 2.0's 23.43 mW
[[goal]]
figure = "power_mw"
max = 23.43
