# Router commands beyond OpenROAD's, behind the procedures that the layout's scripts call

# Nets held to a range of routing layers by both routers; the way into a pin may leave it
proc hold_net_layers {layers net_names} {
  set_net_routing -layers $layers $net_names
}

# Extraction that the timer reads at once, without a SPEF round trip
proc extract_for_timing {args} {
  extract_parasitics -for_timing {*}$args
}

# Setup, hold, slew and load repair on a routed database, hold to a margin if
# given: it extracts, repairs, routes the changes, and takes back a round that
# gains too little. A wire capacitance factor over 1 is taken near the target
# through the fill share, which puts ten times the share on wire capacitance
# there and keeps the share itself of the period in hand.
proc repair_routed {extract_args {hold_margin 0.0} {wire_cap_factor 1.0}} {
  set fill_share 0.0005
  if {$wire_cap_factor > 1.0} {
    set fill_share [expr {($wire_cap_factor - 1.0) / 10.0}]
  }
  repair_routed_timing -extract_args $extract_args -hold_margin $hold_margin -setup_margin 0.0 \
    -fill_share $fill_share -all_gains -more_rounds
}

# The detailed router's own count of violations, printed as DRT-0199, with nothing routed
proc report_route_violations {} {
  detailed_route -check_only
}
