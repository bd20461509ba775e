# Slew at every pin of the clock tree, one corner and mode a session

set limit $::env(CLOCK_SLEW_LIMIT)
set label "$::env(LEVEL) $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER)"

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# The grade reads SIGNOFF_ROLE and SIGNOFF_CORNER from the environment.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  puts "CLOCK SLEW FAIL $label: the constraints define no clock"
  exit 1
}

# Parasitics
# Without a SPEF the wires are estimated from placement, also on a routed
# layout, and the output says so.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file join [file dirname [info script]] scripts via_resistance.tcl]
set unannotated_drivers {}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
  # A SPEF of another build leaves nets without parasitics, whose slews then
  # read low
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      lappend unannotated_drivers $driver
    }
  }
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock slew of $label, limit $limit ns, parasitics: $parasitics"

# Clock pins by kind of cell
# The tree is every pin that a clock reaches as a clock: ports, buffers and
# inverters, clock gates, muxes, antenna diodes on clock nets, and the clock
# pins of registers and macros.
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set library_cell [get_lib_cells -quiet */$master]
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    return macro
  }
  if {[string match *lgcp* $master]} {
    return "clock gate"
  }
  if {[string match *antenna* $master]} {
    return diode
  }
  if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
    return buffer
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return other
}

set measured {}
set unknown {}
set unannotated {}
set kinds [dict create]
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
  if {[llength [get_property $pin clocks]] == 0} {
    continue
  }
  if {[llength $unannotated_drivers] > 0 && ![get_property $pin is_port]} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      if {[lsearch -exact $unannotated_drivers [get_full_name $driver]] >= 0} {
        lappend unannotated [get_full_name $pin]
      }
    }
  }
  set kind [pin_kind $pin]
  dict incr kinds $kind
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0.0} {
    lappend unknown [get_full_name $pin]
    continue
  }
  lappend measured [list $slew [get_full_name $pin] $kind]
}

# Report
puts [format "%-12s %8s" kind pins]
dict for {kind count} $kinds {
  puts [format "%-12s %8d" $kind $count]
}
set measured [lsort -real -decreasing -index 0 $measured]
puts [format "%8s  %-12s %s" slew_ns kind pin]
foreach entry [lrange $measured 0 9] {
  lassign $entry slew name kind
  puts [format "%8.3f  %-12s %s" $slew $kind $name]
}

set over {}
foreach entry $measured {
  if {[lindex $entry 0] > $limit} {
    lappend over $entry
  }
}
foreach entry [lrange $over 10 end] {
  lassign $entry slew name kind
  puts [format "%8.3f  %-12s %s" $slew $kind $name]
}
foreach name [lrange $unknown 0 9] {
  puts "no slew at $name"
}

foreach name [lrange $unannotated 0 9] {
  puts "no parasitics on the net of $name"
}

set failed [expr {[llength $measured] == 0 || ![dict exists $kinds register] || [llength $over] > 0
                  || [llength $unknown] > 0 || [llength $unannotated] > 0}]
set worst [lindex $measured 0]
set summary "[llength $measured] clock pins, [llength $over] over $limit ns, [llength $unknown] without a slew,\
 [llength $unannotated] without parasitics"
if {[llength $worst] > 0} {
  append summary ", worst [format %.3f [lindex $worst 0]] ns at [lindex $worst 1]"
}
if {$failed} {
  puts "CLOCK SLEW FAIL $label: $summary"
  exit 1
}
puts "CLOCK SLEW PASS $label: $summary"
