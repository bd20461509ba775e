# Carrier-ID detector, top level: the settings that both parts share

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

# Planted faults beside the mutant check, each of which must make the testbench fail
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

# Crossings between clk and pclk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.read_request", "u_core_regs.read_acknowledge", "u_settings_receiver.acknowledge", "u_settings_sender.replaying", "u_settings_sender.request"]
reason = "four-phase requests and acknowledges of the settings crossing and of core-side reads, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_settings_sender.data", "u_settings_sender.item"]
reason = "settings item and data, held still while the request is up and taken by the core once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_index"]
to = ["u_core_regs.read_data", "u_core_regs.dropped_since_read"]
reason = "the register index of a core-side read, held still while the read request is up; it also selects the STATUS read that clears the drop flag. presetn sets it to 7, which names no register, and every bit high in a counter index stays high on the way, so a request that presetn cuts in the core synchronizer is never taken as a STATUS read"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_data"]
to = ["u_apb_regs.read_value"]
reason = "the value of a core-side read, held still until the synchronized acknowledge has been seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the core reset, asserted asynchronously and released through the top's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
reason = "each slice releases the core reset through its own synchronizer behind this pin, which the slice's own run checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "the APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_regs.core_up"]
reason = "the core's reset state, synchronized into pclk so that core-side reads in core reset end with an error"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "APB word addresses ignore the two low bits, and the protection type is ignored (interface page, section APB)"
