include = ["signoff/cid_top.limits.toml", "signoff/cid_top.feed.toml", "signoff/cid_top.common.toml"]
design = "design.json"

[files]
synth = "build/cid_top/synth/cid_top.v"
def = "build/cid_top/final/cid_top.def"
gds = "build/cid_top/final/cid_top.gds"

[[macro]]
name = "cid_slice"
lef = "build/cid_slice/views/cid_slice.lef"
gds = "build/cid_slice/final/cid_slice.gds"
model = ["rtl/cid_burst_receive.v", "rtl/cid_clock_gate.v", "rtl/cid_code_gen.v", "rtl/cid_demod.v", "rtl/cid_demod_filter.v", "rtl/cid_demod_remod.v", "rtl/cid_lane.v", "rtl/cid_lanes.v", "rtl/cid_pass_control.v", "rtl/cid_reset_sync.v", "rtl/cid_sincos.v", "rtl/cid_slice.v", "rtl/cid_slice_config.v", "rtl/cid_sram_512x32.v", "tests/models/sg13g2_slgcp_1.v"]
lib = { slow = "build/cid_slice/views/cid_slice_slow.lib", fast = "build/cid_slice/views/cid_slice_fast.lib", typical = "build/cid_slice/views/cid_slice_typ.lib" }

# A planted fault that only the 23-lane part can show: invalid lanes leave the slice
[[fault]]
patch = "tests/faults/invalid_lanes_leave.patch"
fails = "bench"

# Workload power at the typical corner: the whole block with its four slices, 15% below release 1.1's 176.3 mW
[[goal]]
figure = "power_mw"
max = 149.9
