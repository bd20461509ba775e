# Functional constraints of one corner, as the timing views are written and checked

# The grade's derates follow the corner, and the constraints of both levels
# leave the clock ports' driver out when cid_timing_view is set.
set ::cid_timing_view 1
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set ::env(SIGNOFF_CORNER) [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
