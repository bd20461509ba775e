# Placed design and flow settings against the floorplan and scan targets

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The flow's settings as it resolved them. Only the lines needed are read,
# because some platform values are not quoted for Tcl.
set settings [open $::env(VARS)]
while {[gets $settings line] >= 0} {
  if {[regexp {^set env\((MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|FILL_CELLS|CTS_CLUSTER_SIZE|HOLD_SLACK_MARGIN|FASTROUTE_TCL|TOP_END_BAND)\) "(.*)"$} $line -> name value]} {
    set ::env($name) $value
  }
}
close $settings

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set design [$block getName]
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max($bx1 - $ax2, $ax1 - $bx2, 0.0)}]
  set dy [expr {max($by1 - $ay2, $ay1 - $by2, 0.0)}]
  return [expr {max($dx, $dy)}]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_w [expr {$die_x2 - $die_x1}]
set die_h [expr {$die_y2 - $die_y1}]
lassign $core core_x1 core_y1 core_x2 core_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]

set srams {}
set slices {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend srams $inst
  } elseif {[$master getName] eq "cid_slice"} {
    lappend slices $inst
  } elseif {![$master isBlock] && ![string match sg13g2_fill* [$master getName]]
             && ![string match sg13g2_decap* [$master getName]]} {
    lappend cells $inst
  }
}

# Outline
if {$design eq "cid_slice"} {
  set ratio_target 1.6
} else {
  set ratio_target 1.3
}
set ratio [expr {$die_w / $die_h}]
verdict [expr {abs($ratio / $ratio_target - 1.0) <= 0.005}] \
  "outline [format %.2f $die_w] x [format %.2f $die_h] um, ratio [format %.4f $ratio] against $ratio_target"

# Utilization of the slice, standard cells over the core less the macros
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst [concat $srams $slices] {
  set box [box_um [$inst getBBox]]
  set macro_area [expr {$macro_area + ([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set utilization_text "utilization [format %.1f $utilization]% ([format %.0f $cell_area] um2 of cells,\
 [format %.0f $core_area] um2 of core, [format %.0f $macro_area] um2 of macros)"
# The target holds on the finished layout. A placed slice has no clock tree
# and no hold cells yet, which added 1.5 points of utilization in one build,
# so before the tree it may lie up to 2 points lower.
set finished 0
foreach inst $cells {
  if {[string match clkbuf_* [$inst getName]]} {
    set finished 1
    break
  }
}
if {$design eq "cid_slice" && $finished} {
  verdict [expr {$utilization >= 60.0 && $utilization <= 64.0}] "$utilization_text, target 62 +/- 2"
} elseif {$design eq "cid_slice"} {
  verdict [expr {$utilization >= 58.0 && $utilization <= 64.0}] \
    "$utilization_text before the clock tree, 58 to 64 for a target of 62 +/- 2 when finished"
} else {
  puts "INFO $utilization_text"
}

# Placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] "$unplaced instances unplaced"

# SRAMs unrotated, pin edges facing each other across a gap
set sram_boxes {}
foreach inst $srams {
  set orient [$inst getOrient]
  set box [box_um [$inst getBBox]]
  lappend sram_boxes [list [$inst getName] $orient $box]
  verdict [expr {$orient in {R0 MX}}] "[$inst getName] orientation $orient (R0 or MX)"
  set inside [expr {[lindex $box 0] >= $core_x1 - 0.01 && [lindex $box 1] >= $core_y1 - 0.01
                    && [lindex $box 2] <= $core_x2 + 0.01 && [lindex $box 3] <= $core_y2 + 0.01}]
  verdict $inside "[$inst getName] inside the core"
}
foreach first $sram_boxes {
  foreach second $sram_boxes {
    lassign $first name_a orient_a box_a
    lassign $second name_b orient_b box_b
    if {[string compare $name_a $name_b] >= 0} {
      continue
    }
    set distance [gap $box_a $box_b]
    verdict [expr {$distance >= 40.0 - 0.01}] "$name_a to $name_b [format %.2f $distance] um apart (at least 40)"
  }
}

proc facing_pair {upper lower} {
  global sram_boxes
  foreach entry $sram_boxes {
    lassign $entry name orient box
    if {[regexp "^${upper}\[./\]" $name]} {
      set top [list $orient $box]
    }
    if {[regexp "^${lower}\[./\]" $name]} {
      set bottom [list $orient $box]
    }
  }
  lassign $top top_orient top_box
  lassign $bottom bottom_orient bottom_box
  set space [expr {[lindex $top_box 1] - [lindex $bottom_box 3]}]
  set aligned [expr {abs([lindex $top_box 0] - [lindex $bottom_box 0]) < 0.01}]
  verdict [expr {$top_orient eq "R0" && $bottom_orient eq "MX" && $aligned && $space >= 40.0}] \
    "$upper ($top_orient) faces $lower ($bottom_orient) across [format %.2f $space] um"
}

# Keep-outs around every SRAM, 2 um on the pin edge and 10 um on the others
set keepouts {}
foreach entry $sram_boxes {
  lassign $entry name orient box
  lassign $box x1 y1 x2 y2
  if {$orient eq "R0"} {
    lappend keepouts [list $name [list [expr {$x1 - 10}] [expr {$y1 - 2}] [expr {$x2 + 10}] [expr {$y2 + 10}]]]
  } else {
    lappend keepouts [list $name [list [expr {$x1 - 10}] [expr {$y1 - 10}] [expr {$x2 + 10}] [expr {$y2 + 2}]]]
  }
}

if {$design eq "cid_slice"} {
  facing_pair smp_bank0 rep_bank0
  facing_pair smp_bank1 rep_bank1
  # The block sits in the corner away from the pins, and the strip south and
  # east of it, where the demodulator and the lanes go, keeps at least 200 um.
  set block_x1 $die_w
  set block_y2 0.0
  set block_x2 0.0
  set block_y1 $die_h
  foreach entry $sram_boxes {
    set block_x1 [expr {min($block_x1, [lindex $entry 2 0])}]
    set block_y2 [expr {max($block_y2, [lindex $entry 2 3])}]
    set block_x2 [expr {max($block_x2, [lindex $entry 2 2])}]
    set block_y1 [expr {min($block_y1, [lindex $entry 2 1])}]
  }
  set in_corner [expr {$block_x1 - $core_x1 < 1.0 && $core_y2 - $block_y2 < 4.0}]
  verdict [expr {$in_corner && $block_x2 < $die_w - 200 && $block_y1 > $die_h / 3}] \
    "SRAM block in the north-west corner, [format %.1f $block_x1] to [format %.1f $block_x2] um across and [format %.1f $block_y1] to [format %.1f $block_y2] um up"
} else {
  facing_pair psum0 psum1
  facing_pair psum2 psum3

  # Slices as two mirrored pairs around the spine
  set expected {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
  set slice_box [dict create]
  foreach inst $slices {
    dict set slice_box [$inst getName] [box_um [$inst getBBox]]
    set want [dict get $expected [$inst getName]]
    verdict [expr {[$inst getOrient] eq $want}] "[$inst getName] orientation [$inst getOrient] ($want)"
  }
  foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
    set channel [expr {[lindex [dict get $slice_box $east] 0] - [lindex [dict get $slice_box $west] 2]}]
    verdict [expr {$channel > 0 && $channel <= 40.0}] "channel $west-$east [format %.2f $channel] um (at most 40)"
  }
  set north_y1 [lindex [dict get $slice_box u_slice0] 1]
  set south_y2 [lindex [dict get $slice_box u_slice2] 3]
  verdict [expr {[lindex [dict get $slice_box u_slice1] 1] == $north_y1 && $north_y1 > $die_h / 2
                 && [lindex [dict get $slice_box u_slice0] 0] < $die_w / 2}] "u_slice0 and u_slice1 form the north pair"
  set spine_area [expr {($core_x2 - $core_x1) * ($north_y1 - $south_y2)}]
  set spine_macros 0.0
  foreach entry $sram_boxes {
    lassign [lindex $entry 2] x1 y1 x2 y2
    set spine_macros [expr {$spine_macros + ($x2 - $x1) * ($y2 - $y1)}]
  }
  puts "INFO spine [format %.2f [expr {$north_y1 - $south_y2}]] um between the pairs,\
 cells fill [format %.1f [expr {100.0 * $cell_area / ($spine_area - $spine_macros)}]]% of it less its SRAMs"

  # Top cells only in the spine, or in the two pockets of the strip above the
  # north slices that hold the input pins' buffers: the west margin's end and
  # the channel's mouth, from 5 um above the slices to the die's edge
  lassign [dict get $slice_box u_slice0] west_x1 - west_x2 west_y2
  lassign [dict get $slice_box u_slice1] east_x1
  set pocket_y1 [expr {$west_y2 + 5.0}]
  set pockets [list [list 0.0 $pocket_y1 $west_x1 $die_h] [list $west_x2 $pocket_y1 $east_x1 $die_h]]

  # The spine's ends, widened by the part's band into the margins beside the slices
  set end_band [expr {[info exists ::env(TOP_END_BAND)] ? $::env(TOP_END_BAND) : 0.0}]
  lassign [dict get $slice_box u_slice1] - - east_x2
  set ends [list [list 0.0 [expr {$south_y2 - $end_band}] [expr {$west_x1 - 5.0}] [expr {$north_y1 + $end_band}]] \
             [list [expr {$east_x2 + 5.0}] [expr {$south_y2 - $end_band}] $die_w [expr {$north_y1 + $end_band}]]]
  if {$end_band > 0} {
    puts "INFO the spine's ends reach $end_band um up and down beside the slices"
  }
  set outside 0
  set in_pockets 0
  foreach inst $cells {
    set box [box_um [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    if {$y1 >= $south_y2 - 0.01 && $y2 <= $north_y1 + 0.01} {
      continue
    }
    set in_end 0
    foreach entry $ends {
      lassign $entry ex1 ey1 ex2 ey2
      if {$end_band > 0 && $x1 >= $ex1 - 0.01 && $y1 >= $ey1 - 0.01 && $x2 <= $ex2 + 0.01 && $y2 <= $ey2 + 0.01} {
        set in_end 1
      }
    }
    if {$in_end} {
      continue
    }
    set pocket 0
    foreach entry $pockets {
      lassign $entry px1 py1 px2 py2
      if {$x1 >= $px1 - 0.01 && $y1 >= $py1 - 0.01 && $x2 <= $px2 + 0.01 && $y2 <= $py2 + 0.01} {
        set pocket 1
      }
    }
    if {$pocket} {
      incr in_pockets
    } else {
      incr outside
      if {$outside <= 5} {
        puts "INFO [$inst getName] lies outside the spine at [format {%.1f %.1f} $x1 $y1]"
      }
    }
  }
  verdict [expr {$outside == 0}] "$outside top-level cells outside the spine, its ends and the pin pockets ($in_pockets in the pockets)"
}

set intruders 0
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  foreach entry $keepouts {
    if {[overlap $box [lindex $entry 1]]} {
      incr intruders
      if {$intruders <= 5} {
        puts "INFO [$inst getName] lies in the keep-out of [lindex $entry 0]"
      }
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside SRAM keep-outs"

# Pin sides
proc edge_of {bpin} {
  global die_w die_h
  lassign [box_um [lindex [$bpin getBoxes] 0]] x1 y1 x2 y2
  if {$y2 >= $die_h - 0.01} {
    return north
  } elseif {$y1 <= 0.01} {
    return south
  } elseif {$x1 <= 0.01} {
    return west
  } elseif {$x2 >= $die_w - 0.01} {
    return east
  }
  return inside
}

proc wanted_edge {name} {
  global design
  if {$design eq "cid_slice"} {
    return south
  }
  foreach {pattern edge} {clk west rst_n west smp_* west rpt_* north irq north pclk north presetn north
                          scan_* east test_mode east p* north} {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return unknown
}

set misplaced {}
set supply_layers {}
set corner_distance 0.0
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {$type eq "POWER" || $type eq "GROUND"} {
      if {[lsearch -exact $supply_layers $layer] < 0} {
        lappend supply_layers $layer
      }
      continue
    }
    set edge [edge_of $bpin]
    if {$edge ne [wanted_edge [$bterm getName]] || $layer ni {Metal2 Metal3 Metal4 Metal5}} {
      lappend misplaced "[$bterm getName] $edge $layer"
    }
    if {$design eq "cid_slice"} {
      set x [um [[lindex [$bpin getBoxes] 0] xMin]]
      set corner_distance [expr {max($corner_distance, $die_w - $x)}]
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] "[llength $misplaced] signal pins off their edge or layer [lrange $misplaced 0 4]"

# Once the tree is built, each input pin but a clock's drives one buffer of
# its own within 25 um, fixed in place, so that the timing views see one gate
# behind each input
if {$finished} {
  set clock_pins {clk pclk}
  set loose {}
  set inputs 0
  set unread 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_pins} {
      continue
    }
    incr inputs
    set loads {}
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    # An input that the design never reads (paddr[1:0], pprot) reaches no
    # cell and needs no buffer
    if {[llength $loads] == 0} {
      incr unread
      continue
    }
    set ok 0
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      lassign [box_um [$buffer getBBox]] x1 y1 x2 y2
      lassign [box_um [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] px1 py1
      set distance [expr {abs(($x1 + $x2) / 2 - $px1) + abs(($y1 + $y2) / 2 - $py1)}]
      set ok [expr {[string match sg13g2_buf_* [[$buffer getMaster] getName]] && $distance <= 25.0
                    && [$buffer getPlacementStatus] in {FIRM FIXED LOCKED}}]
    }
    if {!$ok} {
      lappend loose [$bterm getName]
    }
  }
  verdict [expr {[llength $loose] == 0}] \
    "[llength $loose] of [expr {$inputs - $unread}] read input pins without their own fixed buffer within 25 um\
 ($unread unread) [lrange $loose 0 4]"
}
if {$design eq "cid_slice"} {
  verdict [expr {$corner_distance <= 300.0}] "slice pins within [format %.1f $corner_distance] um of the inner corner (at most 300)"
  set supply_layer TopMetal1
} else {
  set supply_layer TopMetal2
}
verdict [expr {$supply_layers eq $supply_layer}] "supply pins on $supply_layers ($supply_layer)"

# Routing layers and the flow's settings
verdict [expr {$::env(MIN_ROUTING_LAYER) in {Metal1 Metal2} && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (within Metal1 to Metal5)"
set decaps [lsearch -all -inline $::env(FILL_CELLS) *decap*]
verdict [expr {[llength $decaps] == 0}] "fill cells without decap ($::env(FILL_CELLS))"
verdict [expr {$::env(CTS_CLUSTER_SIZE) <= 8}] "clock tree cluster size $::env(CTS_CLUSTER_SIZE) (at most 8)"
verdict [expr {$::env(HOLD_SLACK_MARGIN) >= 0.1}] "hold slack margin $::env(HOLD_SLACK_MARGIN) (at least 0.1)"

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set pitches {}
  foreach {origin count step} [$grid getGridPatternX 0] {}
  lappend pitches [um [lindex [$grid getGridPatternX 0] 2]]
  lappend pitches [um [lindex [$grid getGridPatternY 0] 2]]
  verdict [expr {abs([lindex $pitches 0] - 0.48) < 0.001 && abs([lindex $pitches 1] - 0.42) < 0.001}] \
    "$layer tracks at $pitches um (0.48 0.42)"
}

source $::env(FASTROUTE_TCL)
foreach {layer wanted} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set adjustment [[$tech findLayer $layer] getLayerAdjustment]
  verdict [expr {abs($adjustment - $wanted) < 0.001}] "$layer global-route adjustment $adjustment ($wanted)"
}

# Scan: every flop a scan flop, chains traced from scan_in to scan_out
# This session reads LEF alone, which marks no cell sequential, so a register
# is a cell with a clock or gate pin, clock gates and macros aside
proc is_register {master} {
  if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
    return 0
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set plain {}
set scan_flops [dict create]
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match sg13g2_sdfrbp* [$master getName]]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[is_register $master]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] "[llength $plain] registers without scan [lrange $plain 0 4]"

# A cell with one signal input and one output (buffer, inverter, delay cell)
# passes the chain on, which repair may put anywhere on it
proc repeater_output {inst} {
  set master [$inst getMaster]
  if {[is_register $master] || [$master isBlock]} {
    return "NULL"
  }
  set inputs 0
  set output "NULL"
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [expr {$inputs == 1 ? $output : "NULL"}]
}

proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [repeater_output [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

if {$design eq "cid_slice"} {
  set chain_clocks {0 clk 1 clk 2 clk 3 clk}
} else {
  set chain_clocks {0 clk 1 clk 2 clk 3 pclk}
}
dict for {chain clock} $chain_clocks {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  set broken ""
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      if {[string match *BTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "SCD"} {
        set inst [$load getInst]
        if {$next ne "NULL"} {
          set broken "fans out at [$inst getName]"
        }
        set next $inst
      }
    }
    if {$ended || $next eq "NULL"} {
      break
    }
    if {[dict get $scan_flops [$next getName]] != 0} {
      set broken "loops at [$next getName]"
      break
    }
    dict set scan_flops [$next getName] 1
    set flop_clock [clock_port $next]
    if {[lsearch -exact $clocks $flop_clock] < 0} {
      lappend clocks $flop_clock
    }
    set last [$next getName]
    set net [[$next findITerm Q] getNet]
    incr length
  }
  verdict [expr {$ended && $broken eq "" && $length > 0}] "chain $chain: $length flops from scan_in to scan_out $broken"
  verdict [expr {$clocks eq $clock}] "chain $chain clocked by $clocks ($clock)"
  verdict [expr {![regexp {[./]stage1(\y|_reg)} $last]}] "chain $chain ends on $last, not a synchronizer's first stage"
}
set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
verdict [expr {$unchained == 0}] "$unchained scan flops on no chain"

# Spare cells
# Groups by name, each with the kinds that a change of control logic needs.
# Every other standard cell but the fixed port buffers lies within the
# level's reach of a group's centre, and no group stands in a macro's keep-out.
set spare_kinds {sdfrbp_1 inv_1 buf_1 nand2_1 nor2_1 {a21oi_1 o21ai_1} xor2_1 mux2_1}
if {$design eq "cid_slice"} {
  set spare_reach 180.0
} else {
  set spare_reach 250.0
}
set groups [dict create]
set spare_logic 0
set logic 0
foreach inst $cells {
  set kind [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    if {![string match tie* $kind]} {
      incr spare_logic
    }
  } elseif {![string match antenna* $kind] && ![string match tie* $kind]} {
    incr logic
  }
}
set spare_share [expr {$logic > 0 ? 100.0 * $spare_logic / $logic : 0.0}]
verdict [expr {$spare_share >= 1.0 && $spare_share <= 2.0}] \
  "[dict size $groups] spare groups, [expr {$spare_logic}] spare cells besides ties, [format %.2f $spare_share]% of $logic cells (1 to 2)"

set centres {}
set incomplete {}
set in_keepout {}
set ungated_clock 1
foreach {group members} $groups {
  set kinds [lmap inst $members {regsub {^sg13g2_} [[$inst getMaster] getName] {}}]
  foreach wanted $spare_kinds {
    set found 0
    foreach option $wanted {
      if {[lsearch -exact $kinds $option] >= 0} {
        set found 1
      }
    }
    if {!$found} {
      lappend incomplete "$group lacks $wanted"
    }
  }
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach inst $members {
    lassign [box_um [$inst getBBox]] bx1 by1 bx2 by2
    set x1 [expr {min($x1, $bx1)}]
    set y1 [expr {min($y1, $by1)}]
    set x2 [expr {max($x2, $bx2)}]
    set y2 [expr {max($y2, $by2)}]
    foreach macro [concat $srams $slices] {
      if {[gap [list $bx1 $by1 $bx2 $by2] [box_um [$macro getBBox]]] < 10.0} {
        lappend in_keepout [$inst getName]
      }
    }
    if {[is_register [$inst getMaster]]} {
      # Only buffers between the flop and its clock port
      set net [[$inst findITerm CLK] getNet]
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          set ungated_clock 0
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$net eq "NULL"} {
        set ungated_clock 0
      }
    }
  }
  lappend centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
verdict [expr {[llength $incomplete] == 0}] "every spare group holds [llength $spare_kinds] kinds [lrange $incomplete 0 4]"
verdict [expr {[llength $in_keepout] == 0}] "[llength $in_keepout] spare cells within 10 um of a macro [lrange $in_keepout 0 4]"
verdict $ungated_clock "spare flops clocked from a clock port through buffers only"

# The reach holds for every cell but the buffers and inverters that the layout
# adds (repeaters, port buffers, clock buffers), and those of synthesis that
# stand in the top's pin pockets above the north slices (a port's own inverter
# that repair moved next to its port buffer), which are reported only, since
# they stand far from any logic.
proc spare_distance {inst} {
  lassign [box_um [$inst getBBox]] bx1 by1 bx2 by2
  set x [expr {($bx1 + $bx2) / 2}]
  set y [expr {($by1 + $by2) / 2}]
  set nearest 1e12
  foreach centre $::centres {
    set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
  }
  return $nearest
}
set furthest 0.0
set furthest_cell ""
set added_furthest 0.0
set added_beyond 0
foreach inst $cells {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  }
  set distance [spare_distance $inst]
  set repeater [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
  set in_pocket 0
  if {$repeater && [info exists pockets]} {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    foreach entry $pockets {
      lassign $entry px1 py1 px2 py2
      if {$x1 >= $px1 - 0.01 && $y1 >= $py1 - 0.01 && $x2 <= $px2 + 0.01 && $y2 <= $py2 + 0.01} {
        set in_pocket 1
      }
    }
  }
  if {([regexp {^(u_|_)|\$} $name] || !$repeater) && !$in_pocket} {
    if {$distance > $furthest} {
      set furthest $distance
      set furthest_cell $name
    }
  } else {
    set added_furthest [expr {max($added_furthest, $distance)}]
    if {$distance > $spare_reach} {
      incr added_beyond
    }
  }
}
verdict [expr {[llength $centres] > 0 && $furthest > 0 && $furthest <= $spare_reach}] \
  "every cell but added buffers and the pockets' repeaters within [format %.0f $furthest] um of a spare group ($spare_reach), furthest $furthest_cell"
puts "INFO buffers and inverters that the layout adds or the pockets hold: $added_beyond beyond $spare_reach um of a spare group, furthest at [format %.0f $added_furthest] um"

# Spares still free for a change: inputs on ties, outputs reaching nothing
set free [dict create]
set used {}
foreach {group members} $groups {
  foreach inst $members {
    set kind [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
    if {[string match tie* $kind]} {
      continue
    }
    set sequential [is_register [$inst getMaster]]
    set is_free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && (!$sequential || $pin in {D RESET_B})} {
        set tied 0
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
              set tied 1
            }
          }
        }
        set is_free [expr {$is_free && $tied}]
      }
      if {!$sequential && [$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        set is_free 0
      }
    }
    if {$is_free} {
      dict incr free $kind
    } else {
      lappend used [$inst getName]
    }
  }
}
set free_text {}
dict for {kind count} $free {
  lappend free_text "$count $kind"
}
puts "INFO spares free: [join $free_text {, }]; in use: [llength $used]"

# Scan enable buffer tree
set nets [list [[$block findBTerm scan_en] getNet]]
set worst 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set output [repeater_output [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  set worst [expr {max($worst, $loads)}]
}
verdict [expr {$worst <= 8}] "scan_en tree, at most $worst loads on a net (8)"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
