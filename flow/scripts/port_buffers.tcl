# Input port buffers, before global placement
# Each input pin but a clock's drives one sg13g2_buf_2 of its own, placed on
# the free site nearest to the pin and fixed there, untouchable by repair, as
# is the net from the pin. A timing view then sees one gate behind each input
# pin. With a long wire behind the pin, the view's tables render the delay
# over the input transition only between widely spaced points: in run r09 the
# top's APB inputs ran 950 um from the north edge down to the spine, and one
# arc of its slow view missed the routed timing by 5.5 ps. Placed before the
# cells, the buffers find room next to the pins; legalized after the clock
# tree (run r10, first attempt), 60 of the slice's 77 lay over 25 um away.
# The flow's own port buffering and buffer removal leave these nets alone.
# Sourced from place.tcl, at the top a second time after the scan chains are
# stitched, where it finds the other buffers in place.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_cell sg13g2_buf_2
set port_buffer_reach [expr {round(25.0 * $dbu)}]
set port_buffer_search [expr {4 * $port_buffer_reach}]

proc port_buffer_overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      return 1
    }
  }
  return 0
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# What a buffer may not overlap: hard blockages, fixed instances and the
# buffers already placed. Soft blockages (the top's pin pockets) are free.
set taken {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [string match port_buffer_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set master [[ord::get_db] findMaster $port_buffer_cell]
set cell_w [$master getWidth]
set cell_h [$master getHeight]
set rows [$block getRows]

# Inputs in order of their distance from the centre of their edge's group of
# input pins, the middle first, so that the pins at the ends of a dense group
# spread outward
set kept 0
set inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[$net isDoNotTouch]} {
    incr kept
    continue
  }
  # The top's scan inputs reach their chains only once the chains are
  # stitched, after the first run
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  lappend inputs $bterm
}
proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  }
  return east
}
set groups [dict create]
foreach bterm $inputs {
  dict lappend groups [port_edge $bterm] $bterm
}
set ordered {}
dict for {edge members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach bterm $members {
    set sum_x [expr {$sum_x + [[$bterm getBBox] xMin]}]
    set sum_y [expr {$sum_y + [[$bterm getBBox] yMin]}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  foreach bterm $members {
    set box [$bterm getBBox]
    lappend ordered [list [expr {abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)}] \
                          [$bterm getName] $bterm]
  }
}

set inserted 0
set worst 0
foreach entry [lsort -real -index 0 [lsort -index 1 $ordered]] {
  set bterm [lindex $entry 2]
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]

  # Nearest free site, by the distance from the cell's centre to the pin:
  # rows in order of their distance, sites outward from the pin
  set near {}
  foreach box $taken {
    lassign $box x1 y1 x2 y2
    if {$x2 > $pin_x - $port_buffer_search && $x1 < $pin_x + $port_buffer_search
        && $y2 > $pin_y - $port_buffer_search && $y1 < $pin_y + $port_buffer_search} {
      lappend near $box
    }
  }
  set candidates {}
  foreach row $rows {
    set row_box [$row getBBox]
    set dy [expr {abs([$row_box yMin] + $cell_h / 2 - $pin_y)}]
    if {$dy <= $port_buffer_search && [$row_box dy] >= $cell_h} {
      lappend candidates [list $dy $row]
    }
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy row
    if {[llength $best] > 0 && $dy >= [lindex $best 0]} {
      break
    }
    set row_y [[$row getBBox] yMin]
    set site_w [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set last [expr {[$row getSiteCount] - $cell_w / $site_w}]
    set k0 [expr {int(round(($pin_x - $cell_w / 2 - $origin) / double($site_w)))}]
    for {set step 0} {$step <= 2 * $port_buffer_search / $site_w} {incr step} {
      set k [expr {$k0 + ($step % 2 == 0 ? $step / 2 : -($step + 1) / 2)}]
      if {$k < 0 || $k > $last} {
        continue
      }
      set x [expr {$origin + $k * $site_w}]
      set distance [expr {abs($x + $cell_w / 2 - $pin_x) + $dy}]
      if {$distance > $port_buffer_search || ([llength $best] > 0 && $distance >= [lindex $best 0])} {
        if {abs($x + $cell_w / 2 - $pin_x) > $port_buffer_search} {
          break
        }
        continue
      }
      set box [list $x $row_y [expr {$x + $cell_w}] [expr {$row_y + $cell_h}]]
      if {![port_buffer_overlaps $box $near]} {
        set best [list $distance $box [$row getOrient]]
      }
    }
  }
  if {[llength $best] == 0} {
    utl::error FLW 71 "no free site within [expr {$port_buffer_search / double($dbu)}] um of input [$bterm getName]"
  }
  lassign $best distance box orient
  set worst [expr {max($worst, $distance)}]

  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_full_name [sta::db_to_sta_net $net]] \
    -location [list [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}]] \
    -buffer_name port_buffer_$name -net_name port_$name]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setOrient $orient
  $inst setLocation [lindex $box 0] [lindex $box 1]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  [[$block findBTerm [$bterm getName]] getNet] setDoNotTouch 1
  lappend taken $box
  incr inserted
}
utl::info FLW 72 "$inserted input pins given a fixed $port_buffer_cell, $kept already had one;\
 farthest [format %.1f [expr {$worst / double($dbu)}]] um from its pin"
