# After the clock tree: port budgets against the built tree, then repair

# The constraints count port budgets from the tree's mean arrival once it is
# built, so they are read again here. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
