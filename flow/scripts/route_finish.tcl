# After detailed route: antenna margin, then the clock-trunk patches

# Global route repairs antennas to 15% under the limits, and still the
# sign-off read a top net into a slice input at a ratio of 204 against 200
# on the detailed routes, where the router read it under 200. The detailed
# routes are repaired to the same margin, and new diodes are routed.
if {[repair_antennas -ratio_margin 15] > 0} {
  detailed_route {*}$::all_args
}

source [file join [file dirname [info script]] trunk_widen.tcl]
