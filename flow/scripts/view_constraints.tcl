# Functional constraints of one corner, as the timing views are written and checked

# The grade's derates follow the corner. The slice constraints leave the clock port's driver
# out when cid_timing_view is set. The top's constraints give its clock ports a driving
# cell, which the timer offers no command to take off again, so it is dropped as they are read.
set ::cid_timing_view 1
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set ::env(SIGNOFF_CORNER) [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc $::env(SDC)
rename set_driving_cell ""
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
