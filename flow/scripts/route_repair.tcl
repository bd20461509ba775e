# After global route: antenna margin and slew of the test-pin trees

# The functional constraints hold scan_en and test_mode at 0, and the timer
# then gives their trees no transition, so repair never sees their slow edges
# (1.16 ns at sign-off on a slice net). The case analysis is lifted while the
# trees are repaired on the global routes. The margin is wide because a top
# net of the tree read 0.56 ns on its global route and 0.85 ns at sign-off.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
source [file join [file dirname [info script]] via_resistance.tcl]
estimate_parasitics -global_routing

global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 40
detailed_placement
global_route -end_incremental

set_case_analysis 0 $test_ports
estimate_parasitics -global_routing

# The sign-off's antenna check read one top net into a slice input at a ratio
# of 214 where the router's read under 200, so the router repairs to 15% below
# the limits.
repair_antennas -ratio_margin 15
check_placement
