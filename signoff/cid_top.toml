include = "signoff/cid_top.limits.toml"
design = "design.json"

[files]
synth = "build/cid_top/synth/cid_top.v"
def = "build/cid_top/final/cid_top.def"
gds = "build/cid_top/final/cid_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cid_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cid_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "cid_slice"
lef = "build/cid_slice/views/cid_slice.lef"
gds = "build/cid_slice/final/cid_slice.gds"
model = ["rtl/cid_burst_receive.v", "rtl/cid_clock_gate.v", "rtl/cid_code_gen.v", "rtl/cid_demod.v", "rtl/cid_demod_filter.v", "rtl/cid_demod_remod.v", "rtl/cid_lane.v", "rtl/cid_lanes.v", "rtl/cid_pass_control.v", "rtl/cid_reset_sync.v", "rtl/cid_sincos.v", "rtl/cid_slice.v", "rtl/cid_slice_config.v", "rtl/cid_sram_512x32.v", "tests/models/sg13g2_slgcp_1.v"]
lib = { slow = "build/cid_slice/views/cid_slice_slow.lib", fast = "build/cid_slice/views/cid_slice_fast.lib", typical = "build/cid_slice/views/cid_slice_typ.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

# Planted faults. The mutant check cannot run on this design (signoff/pending), so these
# stand in for it: each must make the testbench fail.
[[fault]]
patch = "tests/faults/floor_from_bad_dump.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/invalid_lanes_leave.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_restart.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/derotate_by_cosine.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drops_not_counted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dispatch_skips_slice.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_burst_good.patch"
fails = "bench"
