# 8-lane derivative of release 2.0
include = ["signoff/cid_top_l8.limits.toml", "signoff/cid_top_l8.feed.toml", "signoff/cid_top.common.toml"]
design = "designs/cid_top_l8.json"

[files]
synth = "build/l8/cid_top/synth/cid_top.v"
def = "build/l8/cid_top/final/cid_top.def"
gds = "build/l8/cid_top/final/cid_top.gds"

[[macro]]
name = "cid_slice"
lef = "build/l8/cid_slice/views/cid_slice.lef"
gds = "build/l8/cid_slice/final/cid_slice.gds"
model = ["rtl/cid_burst_receive.v", "rtl/cid_clock_gate.v", "rtl/cid_code_gen.v", "rtl/cid_demod.v", "rtl/cid_demod_filter.v", "rtl/cid_demod_remod.v", "rtl/cid_lane.v", "rtl/cid_lanes.v", "rtl/cid_pass_control.v", "rtl/cid_reset_sync.v", "rtl/cid_sincos.v", "rtl/cid_slice.v", "rtl/cid_slice_config.v", "rtl/cid_sram_512x32.v", "tests/models/sg13g2_slgcp_1.v"]
lib = { slow = "build/l8/cid_slice/views/cid_slice_slow.lib", fast = "build/l8/cid_slice/views/cid_slice_fast.lib", typical = "build/l8/cid_slice/views/cid_slice_typ.lib" }

# The planted fault that lets invalid lanes leave the slice is left out, because at 8 lanes
# the last pass has eight valid lanes and the fault changes nothing (review row D4).

# A slice that starts its passes late must fail the throughput of the rounds run, which
# the locked workload run alone does not judge at 8 lanes (review row D3)
[[fault]]
patch = "tests/faults/slow_pass_request.patch"
fails = "bench"

# Workload power at the typical corner: the whole block with its four slices, at most release 2.0's 104.18 mW
[[goal]]
figure = "power_mw"
max = 104.18
