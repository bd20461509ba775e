# Signal pins of both levels, placed by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# Hooks are sourced inside a procedure, so what the procedures share is global
set ::die_w [expr {[$die dx] / double($dbu)}]
set ::die_h [expr {[$die dy] / double($dbu)}]
set track_x 0.48
set track_y 0.42

# Ports whose names match the patterns, bits in ascending order
proc ports_of {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [[$bterm getNet] getSigType] ne "POWER"
          && [[$bterm getNet] getSigType] ne "GROUND"} {
        lappend group $name
      }
    }
    foreach name [lsort -dictionary $group] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}

# One pin per slot along an edge. Slots alternate over the given layers, so
# with two layers a pair of pins shares each slot.
proc place_along {names layers slots edge} {
  set count [llength $layers]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % $count}]]
    set position [lindex $slots [expr {$index / $count}]]
    if {$position eq ""} {
      utl::error FLW 10 "no slot left for pin $name on the $edge edge"
    }
    if {$edge eq "north" || $edge eq "south"} {
      set size {0.24 0.84}
      set location [list $position [expr {$edge eq "north" ? $::die_h : 0.0}]]
    } else {
      set size {0.84 0.24}
      set location [list [expr {$edge eq "east" ? $::die_w : 0.0}] $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

proc slots_from {start step count} {
  set slots {}
  for {set k 0} {$k < $count} {incr k} {
    lappend slots [expr {$start + $k * $step}]
  }
  return $slots
}

if {$::env(DESIGN_NAME) eq "cid_slice"} {

  # Spine-facing (south) edge, from the inner (east) corner westward. Lane
  # sums and settings come first because the collector and the APB side sit
  # nearest the corner at the top.
  set names [ports_of lsum_* cfg_* run_* stat_* bin_*]
  set corner_x [expr {floor(($::die_w - 10.0) / $track_x) * $track_x}]
  set step [expr {-2 * $track_x}]
  set slots [slots_from $corner_x $step [llength $names]]
  place_along $names {Metal2 Metal4} $slots south
  set used [expr {([llength $names] + 1) / 2}]

  # The clock pin is on Metal4 at the trunk rule's double width, with four
  # slots free on either side. Between close pins the router had left the
  # trunk narrow along the die edge for 10 um.
  set clock_x [expr {$corner_x + ($used + 4) * $step}]
  set clock_width [expr {2 * [[[ord::get_db_tech] findLayer Metal4] getWidth] / double($dbu)}]
  place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0.0] -pin_size [list $clock_width 0.84] \
    -force_to_die_boundary

  set names [ports_of rst_n test_mode scan_en scan_in* scan_out*]
  set slots [slots_from [expr {$clock_x + 5 * $step}] $step [llength $names]]
  place_along $names {Metal2 Metal4} $slots south

} elseif {$::env(DESIGN_NAME) eq "cid_top"} {

  # West edge, inside the spine
  set centre_y [expr {$::die_h / 2}]
  set names [ports_of rst_n smp_*]
  set pitch [expr {4 * $track_y}]
  set start [expr {round(($centre_y - [llength $names] * $pitch / 2) / $track_y) * $track_y}]
  place_along $names {Metal3} [slots_from $start $pitch [llength $names]] west

  # The clock pins are on a trunk layer at the trunk rule's double width, four
  # slots clear of their neighbours, as at the slice
  set clock_width [expr {2 * [[[ord::get_db_tech] findLayer Metal5] getWidth] / double($dbu)}]
  place_pin -pin_name clk -layer Metal5 -location [list 0.0 [expr {$start - 5 * $pitch}]] \
    -pin_size [list 0.84 $clock_width] -force_to_die_boundary

  # North edge over the mouth of the channel between the north slices, one
  # track apart on Metal2 and Metal4. Slots outside the mouth lie on the strip
  # above the slices, nearest first.
  set names [ports_of rpt_* irq]
  set slot_count [expr {([llength $names] + 1) / 2}]
  set mouth_centre [expr {round($::die_w / 2 / $track_x) * $track_x}]
  set slots {}
  for {set k 0} {$k < $slot_count} {incr k} {
    set offset [expr {($k % 2 == 0 ? 1 : -1) * (($k + 1) / 2)}]
    lappend slots [expr {$mouth_centre + $offset * $track_x}]
  }
  place_along $names {Metal2 Metal4} [lsort -real $slots] north

  # APB on the north edge over the west margin, above the registers and the
  # settings sender in the west of the spine. Through the channel its wires
  # had to cross the spine to the west, along the accumulator gap.
  set slice_channel 39.84
  set slice_w [expr {[[[ord::get_db] findMaster cid_slice] getWidth] / double($dbu)}]
  set margin_w [expr {$::die_w / 2 - $slice_channel / 2 - $slice_w}]
  set margin_centre [expr {round($margin_w / 2 / $track_x) * $track_x}]
  set names [ports_of presetn p*]
  set names [lsearch -all -inline -not -exact $names pclk]
  set slot_count [expr {([llength $names] + 1) / 2}]
  set start [expr {$margin_centre - ($slot_count / 2) * $track_x}]
  place_along $names {Metal2 Metal4} [slots_from $start $track_x $slot_count] north
  set clock_width [expr {2 * [[[ord::get_db_tech] findLayer Metal4] getWidth] / double($dbu)}]
  place_pin -pin_name pclk -layer Metal4 -location [list [expr {$start - 5 * 2 * $track_x}] $::die_h] \
    -pin_size [list $clock_width 0.84] -force_to_die_boundary

  # Scan on the east edge, inside the spine
  set names [ports_of scan_en test_mode scan_in* scan_out*]
  set start [expr {round(($centre_y - [llength $names] * $pitch / 2) / $track_y) * $track_y}]
  place_along $names {Metal3} [slots_from $start $pitch [llength $names]] east
}

# Fixed, so that the pin placer of the placement stage leaves them alone
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
