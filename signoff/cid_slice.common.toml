# Carrier-ID detector, slice partition: the settings that both parts share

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

# Planted faults in the slice, beside the mutant check
[[fault]]
patch = "tests/faults/short_burst_good.patch"
fails = "bench"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "the core reset, asserted asynchronously and released through the slice's own synchronizer"
