# Functional ECO on a finished database: the changed cones in, the dead logic out,
# new cells on free sites, and only the touched nets routed again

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
set db [ord::get_db]
source $::env(CONES)

# Start state
# Every cell of the start is locked while the new ones are placed, and gets its
# own status back afterwards, so that only new cells move.
set start_status [dict create]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set fill_masters [lsort -unique [lmap filler $fillers {lindex $filler 1}]]
utl::info FLW 110 "start: [dict size $start_status] cells, [llength $fillers] fill cells"

proc net_of {kind name} {
  set net [$::block findNet $name]
  if {$kind eq "net"} {
    if {$net eq "NULL"} {
      utl::error FLW 111 "net $name of the start is not in the database"
    }
    return $net
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Removal of dead logic
# A net that has lost its last reader takes its driver with it, and the
# driver's inputs are looked at in turn. Antenna diodes do not count as readers.
proc readers {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set removed {}
proc sweep {nets} {
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [readers $net] > 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getType] ne "CORE" || [$driver isDoNotTouch]
        || [regexp {dfrbp|sdf|dll|dlh|lgcp} [[$driver getMaster] getName]]} {
      continue
    }
    set others 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
          && [readers [$iterm getNet]] > 0} {
        incr others
      }
    }
    if {$others} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $driver} {
        lappend ::removed [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
    lappend ::removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Edits
remove_fillers
route_edits

set added {}
set touched {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 112 "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach connection $connections {
    lassign $connection pin kind net_name
    set net [net_of $kind $net_name]
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
}

set old_inputs {}
foreach point $eco_points {
  lassign $point inst_name pin kind net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 113 "register $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  lappend old_inputs [$iterm getNet]
  $iterm disconnect
  set net [net_of $kind $net_name]
  $iterm connect $net
  lappend touched $net
}
sweep $old_inputs
utl::info FLW 114 "[llength $added] cells added, [llength $removed] cells of dead logic removed"

# Placement of the new cells
# Each new cell starts at the mean of its drivers, readers and new
# neighbours, then takes the nearest free site.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [lmap inst $added {$inst getName}]
set position [dict create]
foreach inst $added {
  dict set position [$inst getName] [list 0 0]
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
          continue
        }
        if {[lsearch -exact $new_names [$other_inst getName]] >= 0} {
          if {$round > 0} {
            lappend points [dict get $position [$other_inst getName]]
          }
        } else {
          lappend points [centre $other_inst]
        }
      }
    }
    if {[llength $points]} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
check_placement

# Fill
# The start's fill cells come back where no new cell stands, under their own
# names, and the gaps left beside new cells get fill of their own.
set boxes [lmap inst $added {$inst getBBox}]
set kept 0
foreach filler $fillers {
  lassign $filler name master_name location orient
  set master [$db findMaster $master_name]
  set x [lindex $location 0]
  set y [lindex $location 1]
  set x_end [expr {$x + [$master getWidth]}]
  set y_end [expr {$y + [$master getHeight]}]
  set clear 1
  foreach box $boxes {
    if {$x < [$box xMax] && $x_end > [$box xMin] && $y < [$box yMax] && $y_end > [$box yMin]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
}
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
utl::info FLW 115 "[expr {[llength $fillers] - $kept}] fill cells of the start gave way to new cells"

# Routing of the touched nets
# The nets that gained or lost pins lose their wires, and the router lays
# them again from the updated global routes.
set rerouted {}
foreach net [lsort -unique [concat $touched $old_inputs]] {
  if {[catch {$net getName} name]} {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set edits [route_edits]
global_route -end_incremental
utl::info FLW 116 "[llength $rerouted] nets routed again"
utl::info FLW 118 "global route of the edits: [dict get $edits edges] gcell edges over capacity, overflow [dict get $edits overflow]"
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 0

# Antennas on the new wires, to the margin of the route stage
set violations [check_antennas]
for {set round 0} {$violations > 0 && $round < 3} {incr round} {
  repair_antennas -ratio_margin 15
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 0
  set violations [check_antennas]
}
utl::info FLW 117 "antenna violations after the ECO: $violations"
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement

report_route_violations
write_db $::env(ODB_OUT)

set report [open $::env(REPORT) w]
puts $report "added [llength $added]"
puts $report "removed [llength $removed]"
foreach name $removed {
  puts $report "removed_cell $name"
}
puts $report "fill_replaced [expr {[llength $fillers] - $kept}]"
puts $report "rerouted [llength $rerouted]"
puts $report "overflow_edges [dict get $edits edges]"
puts $report "antenna_violations $violations"
close $report
