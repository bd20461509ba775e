# After detailed route: trunk wires on Metal4 and Metal5 at the trunk rule's width

# The router tapers a net on a non-default rule to the default width wherever
# its wire lies over a pin, and none of its settings keeps the rule there.
# Over the 2.5 um tall output pin of the larger buffers that leaves up to
# 2.7 um of narrow trunk. Each tapered path on
# Metal4 or Metal5 is therefore written again with the rule's layer rule, in
# the net's own wire, so that the router's check and later routes see a wire
# of the rule and not a patch beside it. Signal and leaf clock wires that then
# stand within the rule's spacing, or that the router's check marks, are taken
# up and routed again.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::widen_dbu [$block getDbUnitsPerMicron]
set ndr [$block findNonDefaultRule CID_CLOCK_TRUNK]
if {$ndr eq "NULL"} {
  utl::error FLW 80 "no clock trunk rule in [$block getName]"
}
set ::widen_bin_size [expr {10 * $::widen_dbu}]
foreach layer_name {Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  set layer_rule [$ndr getLayerRule $layer]
  set ::widen_rule($layer_name) $layer_rule
  set ::widen_width($layer_name) [$layer_rule getWidth]
  set ::widen_spacing($layer_name) [$layer_rule getSpacing]
  set ::widen_min_spacing($layer_name) [$layer getSpacing]
}

set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $ndr && [$net getWire] ne "NULL"} {
    lappend trunk_nets $net
  }
}

# Wire paths of a net, each as layer, wire type, layer rule and its steps
proc wire_paths {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set paths {}
  while 1 {
    set opcode [$decoder next]
    switch $opcode {
      0 { lappend paths [list [$decoder getLayer] [$decoder getWireType] NULL {}] }
      4 { lset paths end 3 [concat [lindex $paths end 3] [list [list point {*}[$decoder getPoint]]]] }
      5 { lset paths end 3 [concat [lindex $paths end 3] [list [list point_ext {*}[$decoder getPoint_ext]]]] }
      6 { lset paths end 3 [concat [lindex $paths end 3] [list [list via [$decoder getVia]]]] }
      7 { lset paths end 3 [concat [lindex $paths end 3] [list [list tech_via [$decoder getTechVia]]]] }
      8 { lset paths end 3 [concat [lindex $paths end 3] [list [list rect {*}[$decoder getRect]]]] }
      9 { lset paths end 3 [concat [lindex $paths end 3] [list [list iterm [$decoder getITerm]]]] }
      10 { lset paths end 3 [concat [lindex $paths end 3] [list [list bterm [$decoder getBTerm]]]] }
      11 { lset paths end 2 [$decoder getRule] }
      12 { break }
      default {
        # junctions, shorts and virtual wires are not written by this router
        return {}
      }
    }
  }
  return $paths
}

# Tapered segments of the trunk nets on Metal4 and Metal5 take the rule.
# Returns the segments that were given it, each as net, layer, centre-line
# start, wide box and the net's own shapes, and then those left tapered.
proc rule_tapers {trunk_nets} {
  set candidates {}
  foreach net $trunk_nets {
    set paths [wire_paths $net]
    if {[llength $paths] == 0} {
      utl::warn FLW 88 "[$net getName] has a wire that is not plain paths, left as routed"
      continue
    }
    set own {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      lappend own [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    foreach path $paths {
      lassign $path layer type rule steps
      set points [lsearch -all -inline -index 0 $steps point]
      if {$rule ne "NULL" || [$layer getName] ni {Metal4 Metal5} || [llength $points] != 2} {
        continue
      }
      set layer_name [$layer getName]
      lassign $points start end
      set half [expr {$::widen_width($layer_name) / 2}]
      set x1 [expr {min([lindex $start 1], [lindex $end 1])}]
      set y1 [expr {min([lindex $start 2], [lindex $end 2])}]
      set x2 [expr {max([lindex $start 1], [lindex $end 1])}]
      set y2 [expr {max([lindex $start 2], [lindex $end 2])}]
      set extended [list [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x2 + $half}] [expr {$y2 + $half}]]
      if {$x1 == $x2} {
        set flush [list [expr {$x1 - $half}] $y1 [expr {$x2 + $half}] $y2]
      } else {
        set flush [list $x1 [expr {$y1 - $half}] $x2 [expr {$y2 + $half}]]
      }
      lappend candidates [list $net $layer_name [lindex $start 1] [lindex $start 2] $extended $own $path $flush]
    }
  }

  # The router tapers where the rule's spacing to fixed metal fails (a trunk
  # that drops to Metal4 beside an SRAM's supply strap, at the top). Such a
  # segment takes the rule without its end extensions if that keeps the
  # spacing, since the wide wire beyond it then covers the ends.
  set chosen {}
  set flush_paths {}
  set retry {}
  foreach candidate $candidates nets [blockers $candidates $trunk_nets] {
    if {[lsearch -glob $nets "fixed *"] >= 0} {
      lappend retry [lreplace $candidate 4 4 [lindex $candidate 7]]
    } else {
      lappend chosen $candidate
    }
  }
  set left {}
  foreach candidate $retry nets [blockers $retry $trunk_nets] {
    if {[lsearch -glob $nets "fixed *"] >= 0} {
      lappend left $candidate
    } else {
      lappend chosen $candidate
      lappend flush_paths [lindex $candidate 6]
    }
  }
  set widen [dict create]
  foreach candidate $chosen {
    dict lappend widen [lindex $candidate 0] [lindex $candidate 6]
  }
  dict for {net tapers} $widen {
    set encoder [odb::dbWireEncoder]
    set paths [wire_paths $net]
    $encoder begin [$net getWire]
    foreach path $paths {
      lassign $path layer type rule steps
      set widened [expr {$path in $tapers}]
      if {$widened} {
        set rule $::widen_rule([$layer getName])
      }
      if {$rule eq "NULL"} {
        $encoder newPath $layer $type
      } else {
        $encoder newPath $layer $type $rule
      }
      foreach step $steps {
        switch [lindex $step 0] {
          point {
            if {$widened && $path in $flush_paths} {
              $encoder addPoint [lindex $step 1] [lindex $step 2] 0
            } else {
              $encoder addPoint [lindex $step 1] [lindex $step 2]
            }
          }
          point_ext { $encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3] }
          via { $encoder addVia [lindex $step 1] }
          tech_via { $encoder addTechVia [lindex $step 1] }
          rect { $encoder addRect {*}[lrange $step 1 4] }
          iterm { $encoder addITerm [lindex $step 1] }
          bterm { $encoder addBTerm [lindex $step 1] }
        }
      }
    }
    $encoder end
  }
  return [list [lmap candidate $chosen {lrange $candidate 0 5}] $left]
}

# Shapes within the rule's spacing of each widened segment: another net's, a
# pin of another net, an SRAM's metal, or one of the same net that comes that
# close without touching (a notch). Supply wires need only the layer's
# spacing, as the router holds the trunk rule's wires to them.
# Returns for each piece the signal nets in the way, or "fixed NAME" where a
# shape that is not taken up stands there (another trunk, a supply, a pin or
# a macro).
proc blockers {pieces trunk_nets} {
  set block [ord::get_db_block]
  set bins [dict create]
  set index 0
  foreach piece $pieces {
    lassign $piece net layer_name x y box
    lassign $box x1 y1 x2 y2
    set spacing $::widen_spacing($layer_name)
    for {set bx [expr {($x1 - $spacing) / $::widen_bin_size}]} {$bx <= ($x2 + $spacing) / $::widen_bin_size} {incr bx} {
      for {set by [expr {($y1 - $spacing) / $::widen_bin_size}]} {$by <= ($y2 + $spacing) / $::widen_bin_size} {incr by} {
        dict lappend bins "$layer_name,$bx,$by" $index
      }
    }
    set found($index) {}
    incr index
  }

  set check {{owner layer_name x1 y1 x2 y2} {
    upvar pieces pieces bins bins found found movable movable
    if {![info exists ::widen_spacing($layer_name)]} {
      return
    }
    set seen {}
    for {set bx [expr {$x1 / $::widen_bin_size}]} {$bx <= $x2 / $::widen_bin_size} {incr bx} {
      for {set by [expr {$y1 / $::widen_bin_size}]} {$by <= $y2 / $::widen_bin_size} {incr by} {
        if {![dict exists $bins "$layer_name,$bx,$by"]} {
          continue
        }
        foreach index [dict get $bins "$layer_name,$bx,$by"] {
          if {$index in $seen} {
            continue
          }
          lappend seen $index
          lassign [lindex $pieces $index] net layer x y box own
          lassign $box cx1 cy1 cx2 cy2
          set spacing [expr {$owner eq "supply" ? $::widen_min_spacing($layer_name) : $::widen_spacing($layer_name)}]
          set near [expr {$x1 < $cx2 + $spacing && $x2 > $cx1 - $spacing && $y1 < $cy2 + $spacing && $y2 > $cy1 - $spacing}]
          set touching [expr {$x1 <= $cx2 && $x2 >= $cx1 && $y1 <= $cy2 && $y2 >= $cy1}]
          if {!$near || ($owner eq $net && $touching)} {
            continue
          }
          # the gap to a shape of the same net may be filled by another of its shapes
          if {$owner eq $net} {
            set gx1 [expr {min($x2, $cx2)}]
            set gx2 [expr {max($x1, $cx1)}]
            set gy1 [expr {min($y2, $cy2)}]
            set gy2 [expr {max($y1, $cy1)}]
            if {$gx1 > $gx2} {
              lassign [list $gx2 $gx1] gx1 gx2
            }
            if {$gy1 > $gy2} {
              lassign [list $gy2 $gy1] gy1 gy2
            }
            if {$x1 < $cx2 && $x2 > $cx1} {
              set gx1 [expr {max($x1, $cx1)}]
              set gx2 [expr {min($x2, $cx2)}]
            }
            if {$y1 < $cy2 && $y2 > $cy1} {
              set gy1 [expr {max($y1, $cy1)}]
              set gy2 [expr {min($y2, $cy2)}]
            }
            set filled 0
            foreach rect $own {
              lassign $rect rx1 ry1 rx2 ry2
              if {$rx1 <= $gx1 && $ry1 <= $gy1 && $rx2 >= $gx2 && $ry2 >= $gy2} {
                set filled 1
                break
              }
            }
            if {$filled} {
              continue
            }
          }
          if {$owner ne $net && $movable} {
            lappend found($index) $owner
          } elseif {$owner in {supply macro}} {
            lappend found($index) "fixed $owner"
          } else {
            lappend found($index) "fixed [$owner getName]"
          }
        }
      }
    }
  }}

  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set movable [expr {[$net getSigType] in {SIGNAL CLOCK} && $net ni $trunk_nets}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach via_layer [list [$via getTopLayer] [$via getBottomLayer]] {
            apply $check $net [$via_layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        } else {
          apply $check $net [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    set movable 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach via_box [$box getViaBoxes] {
            apply $check supply [[$via_box getTechLayer] getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
          }
        } else {
          apply $check supply [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  set movable 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        apply $check [$bterm getNet] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      apply $check macro [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  return [lmap index [lsort -integer [array names found]] {lsort -unique $found($index)}]
}

# Signal nets in the router's own markers, other than the trunks
proc marked_nets {trunk_nets report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && $net ni $trunk_nets && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}

# Pin-access jogs
# Where the rule's wide Metal4 cannot stand over a pin, the router takes the
# way into the pin sideways on Metal3 or Metal2 to the next free column: a
# 1.92 um Metal3 jog on a lane's gated trunk in the slice (run r23), which the
# clock-trunk report counts as a trunk wire off its layers, since it is longer
# than a stub (2.0 um drawn) there. Such a net is routed again together with the
# other wires on Metal2 to Metal4 around the jog, so that the column over the
# pin can be cleared. Up to three rounds; what is left stands in the report.
set ::jog_stub_length [expr {2.0 * $::widen_dbu}]
set ::jog_stub_reach [expr {2.0 * $::widen_dbu}]
proc pin_jogs {trunk_nets} {
  set jogs {}
  set shape [odb::dbShape]
  foreach net $trunk_nets {
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set wires {}
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        lappend wires [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach wire $wires {
      lassign $wire layer x1 y1 x2 y2
      if {$layer in {Metal4 Metal5}} {
        continue
      }
      set covered 0
      foreach other $wires {
        lassign $other other_layer ox1 oy1 ox2 oy2
        if {$other ne $wire && $other_layer eq $layer && $x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      set near 0
      foreach pin $pins {
        lassign $pin px1 py1 px2 py2
        set dx [expr {max($px1 - $x2, $x1 - $px2, 0)}]
        set dy [expr {max($py1 - $y2, $y1 - $py2, 0)}]
        if {hypot($dx, $dy) <= $::jog_stub_reach} {
          set near 1
          break
        }
      }
      if {max($x2 - $x1, $y2 - $y1) > $::jog_stub_length || !$near} {
        lappend jogs [list $net $layer $x1 $y1 $x2 $y2]
      }
    }
  }
  return $jogs
}

set jog_margin [expr {1 * $::widen_dbu}]
foreach net $trunk_nets {
  set is_trunk($net) 1
}
for {set round 1} {$round <= 3} {incr round} {
  set jogs [pin_jogs $trunk_nets]
  if {[llength $jogs] == 0} {
    break
  }
  set rerouted {}
  foreach jog $jogs {
    lassign $jog net layer x1 y1 x2 y2
    lappend rerouted $net
    set wx1 [expr {$x1 - $jog_margin}]
    set wy1 [expr {$y1 - $jog_margin}]
    set wx2 [expr {$x2 + $jog_margin}]
    set wy2 [expr {$y2 + $jog_margin}]
    foreach other [$block getNets] {
      if {[info exists is_trunk($other)] || [$other getSigType] ni {SIGNAL CLOCK} || [$other getWire] eq "NULL"} {
        continue
      }
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin [$other getWire]
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          continue
        }
        if {[[$shape getTechLayer] getName] in {Metal2 Metal3 Metal4} && [$shape xMin] < $wx2 && [$shape xMax] > $wx1
            && [$shape yMin] < $wy2 && [$shape yMax] > $wy1} {
          lappend rerouted $other
          break
        }
      }
    }
    utl::info FLW 92 [format "round %d: %s has a %.2f um %s wire at (%.2f, %.2f) off the trunk layers" $round [$net getName] \
      [expr {max($x2 - $x1, $y2 - $y1) / double($::widen_dbu)}] $layer \
      [expr {($x1 + $x2) / 2.0 / $::widen_dbu}] [expr {($y1 + $y2) / 2.0 / $::widen_dbu}]]
  }
  set rerouted [lsort -unique $rerouted]
  utl::info FLW 93 "round $round: [llength $jogs] pin-access jogs, [llength $rerouted] nets routed again"
  foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
  }
  if {[info exists ::all_args]} {
    detailed_route {*}$::all_args
  } else {
    detailed_route
  }
}
utl::info FLW 94 "[llength [pin_jogs $trunk_nets]] pin-access jogs left on the trunk nets"

# Rounds: rule on the tapers, then the wires in the way routed again. A
# round's route may move a trunk and taper it anew, which the next round
# mends. Up to four rounds.
set report [file join $::env(REPORTS_DIR) trunk_rule_drc.rpt]
set widened 0
for {set round 1} {$round <= 4} {incr round} {
  lassign [rule_tapers $trunk_nets] pieces left
  incr widened [llength $pieces]
  set moved {}
  foreach nets [blockers $pieces $trunk_nets] {
    foreach item $nets {
      if {![string match "fixed *" $item]} {
        lappend moved $item
      }
    }
  }
  drt::check_drc -output_file $report
  set moved [lsort -unique [concat $moved [marked_nets $trunk_nets $report]]]
  utl::info FLW 81 "round $round: [llength $pieces] tapered trunk segments given the rule, [llength $moved] nets in the way"
  if {[llength $moved] == 0} {
    break
  }
  foreach net $moved {
    odb::dbWire_destroy [$net getWire]
  }
  if {[info exists ::all_args]} {
    detailed_route {*}$::all_args
  } else {
    detailed_route
  }
}

# What is left: tapers that fixed metal keeps narrow, and widened segments
# still within the rule's spacing of another shape
lassign [rule_tapers $trunk_nets] pieces left
incr widened [llength $pieces]
foreach piece $left {
  lassign $piece net layer_name x y
  utl::info FLW 86 [format "tapered segment of %s on %s at (%.2f, %.2f) left narrow beside fixed metal" [$net getName] $layer_name \
    [expr {$x / double($::widen_dbu)}] [expr {$y / double($::widen_dbu)}]]
}
set crowded 0
foreach piece $pieces nets [blockers $pieces $trunk_nets] {
  if {[llength $nets] == 0} {
    continue
  }
  lassign $piece net layer_name x y
  utl::info FLW 89 [format "widened segment of %s on %s at (%.2f, %.2f) within the rule's spacing of %s" [$net getName] $layer_name \
    [expr {$x / double($::widen_dbu)}] [expr {$y / double($::widen_dbu)}] [lsort -unique [lmap item $nets {
      if {[string match "fixed *" $item]} {lindex $item 1} else {$item getName}}]]]
  incr crowded
}
utl::info FLW 83 "[llength $trunk_nets] trunk nets, $widened tapered segments given the rule, [llength $left] left narrow, $crowded within the rule's spacing of another shape"
drt::check_drc -output_file $report
