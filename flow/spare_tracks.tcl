# Free routing tracks around each spare group of a routed level: the tracks
# that no wire touches, and the share of track length free

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(MARGIN) * $dbu)}]
set layers {Metal2 Metal3 Metal4 Metal5}

# Group outlines, widened by the margin
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $groups $group]} {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $groups $group] x1 y1 x2 y2
  dict set groups $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                               [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
if {[dict size $groups] == 0} {
  puts "SPARE TRACKS FAIL: no spare group in [$block getName]"
  exit 1
}
dict for {group box} $groups {
  lassign $box x1 y1 x2 y2
  dict set groups $group [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Track positions of each layer across its preferred direction
foreach name $layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    puts "SPARE TRACKS FAIL: no track grid on $name"
    exit 1
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks($name) [lsort -integer [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
  set across($name) $horizontal
}

# Tracks that a wire of any net takes inside a group's box, and the wire
# length along them
set taken [dict create]
set used [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set name [[$shape getTechLayer] getName]
    if {[lsearch -exact $layers $name] < 0} {
      continue
    }
    set sx1 [$shape xMin]
    set sy1 [$shape yMin]
    set sx2 [$shape xMax]
    set sy2 [$shape yMax]
    dict for {group box} $groups {
      lassign $box x1 y1 x2 y2
      if {$sx2 <= $x1 || $sx1 >= $x2 || $sy2 <= $y1 || $sy1 >= $y2} {
        continue
      }
      set low [expr {$across($name) ? $sy1 : $sx1}]
      set high [expr {$across($name) ? $sy2 : $sx2}]
      set along [expr {$across($name) ? min($sx2, $x2) - max($sx1, $x1) : min($sy2, $y2) - max($sy1, $y1)}]
      dict incr used "$group $name" $along
      foreach track $tracks($name) {
        if {$track >= $low && $track <= $high} {
          dict set taken "$group $name $track" 1
        }
      }
    }
  }
}

puts [format "%-9s %-7s %7s %7s %9s" group layer tracks unused capacity]
set least 1.0
dict for {group box} $groups {
  lassign $box x1 y1 x2 y2
  foreach name $layers {
    set low [expr {$across($name) ? $y1 : $x1}]
    set high [expr {$across($name) ? $y2 : $x2}]
    set total 0
    set free 0
    foreach track $tracks($name) {
      if {$track < $low || $track > $high} {
        continue
      }
      incr total
      if {![dict exists $taken "$group $name $track"]} {
        incr free
      }
    }
    set length [expr {$across($name) ? $x2 - $x1 : $y2 - $y1}]
    set wire [expr {[dict exists $used "$group $name"] ? [dict get $used "$group $name"] : 0}]
    set share [expr {$total > 0 ? max(0.0, 1.0 - double($wire) / ($total * $length)) : 0.0}]
    set least [expr {min($least, $share)}]
    puts [format "%-9s %-7s %7d %7d %8.0f%%" $group $name $total $free [expr {100 * $share}]]
  }
}
puts [format "SPARE TRACKS: %d groups, %.0f um around each, least free track length on a layer %.0f%%" \
  [dict size $groups] $::env(MARGIN) [expr {100 * $least}]]
