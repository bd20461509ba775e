# Layer and width of every clock-trunk segment of a routed layout

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stub_length 2.0
set stub_reach 2.0

set trunk_layers {Metal4 Metal5}
set trunk_width [dict create]
foreach name $trunk_layers {
  dict set trunk_width $name [expr {2 * [[$tech findLayer $name] getWidth] / $dbu}]
}

puts "Clock trunks of $::env(LEVEL) in $::env(DEF)"
puts "A trunk is a net of the clock tree whose every load is a clock buffer or inverter."
puts "Each trunk wire must lie on [join $trunk_layers { or }] at twice the layer's width\
 ([join [lmap {name width} $trunk_width {format "%s %.2f um" $name $width}] {, }])."
puts "A wire of at most $stub_length um that ends within $stub_reach um of a pin of its net is a stub\
 down to that pin and is listed at whatever layer and width it has.\
 A wire that lies inside another wire of its net on the same layer is a patch of that wire.\
 Stubs, patches and vias are listed and not judged."
puts ""

# Cells that carry the clock on: buffers, inverters and clock gates
proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend pins $mterm
    }
  }
  return $pins
}

proc is_repeater {master} {
  if {[$master isBlock] || [$master isSequential] || [string match *lgcp* [$master getName]]} {
    return 0
  }
  return [expr {[llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Clock tree from the clock ports, through repeaters and clock gates
set queue {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "CLOCK TRUNKS FAIL $::env(LEVEL): no clock port $port"
    exit 1
  }
  lappend queue [$bterm getNet]
}
set seen [dict create]
set trunks {}
set leaves 0
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set loads 0
  set repeaters 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    # antenna diodes have no output and load nothing
    if {[llength [signal_pins $master OUTPUT]] == 0 && ![$master isBlock]} {
      continue
    }
    incr loads
    if {[is_repeater $master]} {
      incr repeaters
    }
    if {[is_repeater $master] || [string match *lgcp* [$master getName]]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  if {$loads > 0 && $loads == $repeaters} {
    lappend trunks $net
  } else {
    incr leaves
  }
}

# Pin boxes of a net, in microns
proc pin_boxes {net} {
  global dbu
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  return $boxes
}

proc distance {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max($bx1 - $ax2, $ax1 - $bx2, 0.0)}]
  set dy [expr {max($by1 - $ay2, $ay1 - $by2, 0.0)}]
  return [expr {hypot($dx, $dy)}]
}

proc inside {inner outer} {
  lassign $inner ix1 iy1 ix2 iy2
  lassign $outer ox1 oy1 ox2 oy2
  return [expr {$ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2}]
}

proc centre {box} {
  lassign $box x1 y1 x2 y2
  return [format "(%.2f, %.2f)" [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Segments
puts [format "%-44s %-6s %-8s %8s %9s  %-24s %s" net kind layer width_um length_um at verdict]
set counts [dict create trunk 0 stub 0 patch 0 via 0]
set failures 0
set unrouted {}
set shape [odb::dbShape]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set pins [pin_boxes $net]
  set vias {}
  set wires {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [list [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] \
                  [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lappend vias [list [expr {$via eq "NULL" ? "via" : [$via getName]}] $box]
    } else {
      lappend wires [list [[$shape getTechLayer] getName] $box]
    }
  }

  foreach entry $vias {
    lassign $entry via_name box
    puts [format "%-44s %-6s %-8s %8s %9s  %-24s %s" $name via $via_name - - [centre $box] listed]
    dict incr counts via
  }
  foreach entry $wires {
    lassign $entry layer box
    lassign $box x1 y1 x2 y2
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    set on_rule [expr {[dict exists $trunk_width $layer] && $width >= [dict get $trunk_width $layer] - 0.001}]
    set near_pin 0
    foreach pin $pins {
      if {[distance $box $pin] <= $stub_reach} {
        set near_pin 1
        break
      }
    }
    set covered 0
    foreach other $wires {
      if {$other ne $entry && [lindex $other 0] eq $layer && [inside $box [lindex $other 1]]} {
        set covered 1
        break
      }
    }
    if {$on_rule} {
      set kind trunk
      set verdict pass
    } elseif {$covered} {
      set kind patch
      set verdict listed
    } elseif {$length <= $stub_length && $near_pin} {
      set kind stub
      set verdict listed
    } else {
      set kind trunk
      set verdict FAIL
      incr failures
    }
    dict incr counts $kind
    puts [format "%-44s %-6s %-8s %8.3f %9.2f  %-24s %s" $name $kind $layer $width $length [centre $box] $verdict]
  }
}

# Verdict
puts ""
puts "[llength $trunks] trunk nets and $leaves leaf nets in the clock tree"
puts "[dict get $counts trunk] trunk wires, $failures off the rule, [dict get $counts stub] stubs,\
 [dict get $counts patch] patches, [dict get $counts via] vias, [llength $unrouted] trunk nets without wires [lrange $unrouted 0 4]"
if {[llength $trunks] == 0 || [dict get $counts trunk] == 0 || $failures > 0 || [llength $unrouted] > 0} {
  puts "CLOCK TRUNKS FAIL $::env(LEVEL): $failures wires off the rule, [llength $unrouted] trunk nets unrouted"
  exit 1
}
puts "CLOCK TRUNKS PASS $::env(LEVEL): every trunk wire on [join $trunk_layers { or }] at double width"
