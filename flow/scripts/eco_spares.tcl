# Metal-only ECO on a finished database: the changed logic on the base's spare
# cells, each the free spare of its kind nearest to the logic that it joins,
# with only the touched nets routed again. No cell is added, removed or moved.

source $::env(ROUTER_HOOKS)
source $::env(ECO_HOOKS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file join [file dirname [info script]] via_resistance.tcl]

set block [ord::get_db_block]
source $::env(CHANGE)

# Cell of the base by its register or instance name, as synthesis wrote it
proc base_cell {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst ne "NULL"} {
    return $inst
  }
  set found {}
  foreach inst [$::block getInsts] {
    # The database escapes the brackets of a bus bit
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 140 "no single cell of the base is named $name"
  }
  return [lindex $found 0]
}

# Net that a source of the change names, before any edit
proc source_net {source} {
  lassign $source kind name pin
  switch $kind {
    q - nq {
      # A register that resets to 1 lies on a flop with reset, whose Q is its complement
      set register [base_cell $name]
      set complement [regexp {\$_DFFE?_[PN]{2}1[PN]?_$} [$register getName]]
      if {$complement != ($kind eq "nq")} {
        utl::error FLW 150 "[$register getName] needs the source kind [expr {$complement ? "nq" : "q"}]"
      }
      set net [[$register findITerm Q] getNet]
    }
    pin {
      set net [[[base_cell $name] findITerm $pin] getNet]
    }
    input {
      set net [port_value $name]
    }
    cell {
      return {}
    }
    default {
      utl::error FLW 141 "unknown source kind $kind"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 142 "the source [list $source] has no net"
  }
  return $net
}

proc repeater_kind {inst} {
  if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
    return $kind
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nets that carry the same value as a net of the base: up through the
# repeaters that repair put on its way to the first logic driver or input
# buffer, then down through every repeater again, keeping the nets with an
# even number of inverters between them and the net
proc value_nets {net} {
  set inverted 0
  set root $net
  while {1} {
    set driver [driver_of $root]
    if {$driver eq "NULL" || [string match port_buffer_* [$driver getName]]} {
      break
    }
    set kind [repeater_kind $driver]
    if {$kind eq "" || [[$driver findITerm A] getNet] eq "NULL"} {
      break
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set root [[$driver findITerm A] getNet]
  }
  set nets {}
  set queue [list [list $root $inverted]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] candidate parity
    set queue [lrange $queue 1 end]
    if {!$parity && ![$candidate isDoNotTouch]} {
      lappend nets $candidate
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {![$iterm isInputSignal] || $kind eq ""} {
        continue
      }
      set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$parity ^ ($kind eq "inv")}]]
      }
    }
  }
  return $nets
}

# The net behind a port's input buffer, which alone reads the port
proc port_value {port} {
  set port_net [[$::block findBTerm $port] getNet]
  if {$port_net eq "NULL"} {
    utl::error FLW 148 "port $port has no net"
  }
  set readers [$port_net getITerms]
  if {[llength $readers] != 1 || [repeater_kind [[lindex $readers 0] getInst]] ne "buf"} {
    utl::error FLW 149 "port $port is not read by one input buffer alone"
  }
  return [[[[lindex $readers 0] getInst] findITerm X] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Clock port behind a clock pin, through the tree's buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || [repeater_kind $driver] ne "buf"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Sources and places
# A source of the base stands where its driver is, and a reconnected pin where
# its cell is. Ports count only once the cells have their places.
set source_nets [dict create]
set anchor [dict create]
foreach cell $eco_spare_cells {
  lassign $cell name kind inputs
  foreach {pin source} $inputs {
    set net [source_net $source]
    dict set source_nets "$name/$pin" $net
    if {$net ne {} && [lindex $source 0] ne "input"} {
      set points {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [centre [$iterm getInst]]
        }
      }
      dict lappend anchor $name [mean $points]
    }
  }
}
set reconnect_old [dict create]
foreach reconnection $eco_spare_reconnect {
  lassign $reconnection name pin source
  set inst [base_cell $name]
  dict set reconnect_old "$name/$pin" [[$inst findITerm $pin] getNet]
  dict lappend anchor [lindex $source 1] [centre $inst]
}

# Each cell of the change at the mean of its sources, readers and neighbours in the change
set position [dict create]
set all_anchors [concat {*}[dict values $anchor]]
foreach cell $eco_spare_cells {
  set name [lindex $cell 0]
  if {[dict exists $anchor $name]} {
    dict set position $name [mean [dict get $anchor $name]]
  } else {
    dict set anchor $name {}
    dict set position $name [mean $all_anchors]
  }
}
for {set round 0} {$round < 6} {incr round} {
  foreach cell $eco_spare_cells {
    lassign $cell name kind inputs
    set points [dict get $anchor $name]
    foreach {pin source} $inputs {
      if {[lindex $source 0] eq "cell"} {
        lappend points [dict get $position [lindex $source 1]]
      }
    }
    foreach other $eco_spare_cells {
      foreach {pin source} [lindex $other 2] {
        if {$source eq [list cell $name]} {
          lappend points [dict get $position [lindex $other 0]]
        }
      }
    }
    dict set position $name [mean $points]
  }
}

# Each source of the base is then taken from the net of its repeater tree
# with the same value, a free load under the fanout limit and a pin nearest
# to the cell
set fanout_limit 8
set added_loads [dict create]
foreach cell $eco_spare_cells {
  lassign $cell name kind inputs
  lassign [dict get $position $name] x y
  foreach {pin source} $inputs {
    set base_net [dict get $source_nets "$name/$pin"]
    if {$base_net eq {}} {
      continue
    }
    set best "NULL"
    set best_distance -1
    foreach net [value_nets $base_net] {
      set added [expr {[dict exists $added_loads [$net getName]] ? [dict get $added_loads [$net getName]] : 0}]
      if {[loads $net] + $added + 1 > $fanout_limit} {
        continue
      }
      foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 151 "no net carries [list $source] for $name/$pin under the fanout limit of $fanout_limit"
    }
    dict incr added_loads [$best getName]
    dict set source_nets "$name/$pin" $best
  }
}

# Spares of the base, free ones by kind
# A spare is free while each input that a change may use is on a tie and its
# output reaches nothing; an earlier change leaves its spares in use.
proc spare_free {inst} {
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && (!$sequential || $pin in {D RESET_B})} {
      if {$net eq "NULL"} {
        return 0
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
        return 0
      }
    }
    if {!$sequential && [$iterm isOutputSignal] && $net ne "NULL" && [loads $net] > 0} {
      return 0
    }
  }
  return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]
      && [spare_free $inst]} {
    dict lappend spares [regsub {^sg13g2_} [[$inst getMaster] getName] {}] $inst
  }
}
set used [dict create]
set mapping {}
foreach cell $eco_spare_cells {
  lassign $cell name kind inputs clock
  lassign [dict get $position $name] x y
  set best "NULL"
  set best_distance -1
  if {![dict exists $spares $kind]} {
    utl::error FLW 143 "no free spare $kind for $name"
  }
  foreach spare [dict get $spares $kind] {
    if {[dict exists $used [$spare getName]]} {
      continue
    }
    if {$clock ne "" && [clock_port [$spare findITerm CLK]] ne $clock} {
      continue
    }
    lassign [centre $spare] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 143 "no free spare $kind for $name"
  }
  dict set used [$best getName] $name
  dict set spare_of $name $best
  lappend mapping [list $name $kind [$best getName] [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
}

# Edits
# Every cell is locked while the router follows the edits, so that none moves.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
route_edits

set touched {}
foreach cell $eco_spare_cells {
  lassign $cell name kind inputs
  set spare [dict get $spare_of $name]
  $spare setDoNotTouch 0
  if {[[$spare getMaster] isSequential]} {
    dict set output_net $name [[$spare findITerm Q] getNet]
  } else {
    set net [odb::dbNet_create $block "eco_$name"]
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set output_net $name $net
  }
  lappend touched [dict get $output_net $name]
}
foreach cell $eco_spare_cells {
  lassign $cell name kind inputs
  set spare [dict get $spare_of $name]
  foreach {pin source} $inputs {
    set net [dict get $source_nets "$name/$pin"]
    if {$net eq {}} {
      set net [dict get $output_net [lindex $source 1]]
    }
    set iterm [$spare findITerm $pin]
    set tie_net [$iterm getNet]
    if {$tie_net ne "NULL"} {
      $tie_net setDoNotTouch 0
      $iterm disconnect
      lappend touched $tie_net
      $tie_net setDoNotTouch 1
    }
    $iterm connect $net
    lappend touched $net
  }
}
foreach reconnection $eco_spare_reconnect {
  lassign $reconnection name pin source
  set iterm [[base_cell $name] findITerm $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
  set net [dict get $output_net [lindex $source 1]]
  $iterm connect $net
  lappend touched $net
}
foreach cell $eco_spare_cells {
  [dict get $spare_of [lindex $cell 0]] setDoNotTouch 1
}
utl::info FLW 144 "[llength $eco_spare_cells] spare cells joined, [llength $eco_spare_reconnect] pins of the base moved"

# Routing of the touched nets
set rerouted {}
foreach net [lsort -unique $touched] {
  lappend rerouted [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set edits [route_edits]
global_route -end_incremental
utl::info FLW 145 "[llength $rerouted] nets routed again"
utl::info FLW 146 "global route of the edits: [dict get $edits edges] gcell edges over capacity, overflow [dict get $edits overflow]"
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 0

foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $start_status [$inst getName]]
}
check_placement
set violations [check_antennas]
utl::info FLW 147 "antenna violations after the ECO: $violations"

report_route_violations
write_db $::env(ODB_OUT)

# Timing on the router's extraction, for the log
extract_for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set report [open $::env(REPORT) w]
foreach entry $mapping {
  puts $report "spare [join $entry { }]"
}
puts $report "spares_used [llength $mapping]"
puts $report "pins_moved [llength $eco_spare_reconnect]"
puts $report "rerouted [llength $rerouted]"
foreach name $rerouted {
  puts $report "rerouted_net $name"
}
puts $report "overflow_edges [dict get $edits edges]"
puts $report "antenna_violations $violations"
close $report

set cells [open [file join [file dirname $::env(REPORT)] change_cells.txt] w]
foreach entry $mapping {
  puts $cells [lindex $entry 2]
}
close $cells
