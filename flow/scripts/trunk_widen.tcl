# After detailed route: trunk wires at the trunk rule's width up to the via stack over each pin

# The router enters a pin at the default width for a few microns, and at a
# port or between close pins the default width can run further. Each such
# piece of a trunk on Metal4 or Metal5 gets a patch of the rule's width over
# it, where the rule's spacing to every other shape on the layer holds.
# Signal wires that stand too close are taken up and routed again around
# the patches.
set block [ord::get_db_block]
set ::widen_dbu [$block getDbUnitsPerMicron]
set ndr [$block findNonDefaultRule CID_CLOCK_TRUNK]
if {$ndr eq "NULL"} {
  utl::error FLW 80 "no clock trunk rule in [$block getName]"
}
set ::widen_bin_size [expr {10 * $::widen_dbu}]
foreach layer_name {Metal4 Metal5} {
  set layer_rule [$ndr getLayerRule [[ord::get_db_tech] findLayer $layer_name]]
  set ::widen_width($layer_name) [$layer_rule getWidth]
  set ::widen_spacing($layer_name) [$layer_rule getSpacing]
  set ::widen_min_spacing($layer_name) [[[ord::get_db_tech] findLayer $layer_name] getSpacing]
}

set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $ndr && [$net getWire] ne "NULL"} {
    lappend trunk_nets $net
  }
}

# Narrow pieces of trunk wire, each as net, layer, centre-line start and wide box
proc narrow_pieces {trunk_nets} {
  set shape [odb::dbShape]
  set pieces {}
  foreach net $trunk_nets {
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer_name [[$shape getTechLayer] getName]
      if {![info exists ::widen_width($layer_name)]} {
        continue
      }
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set length [expr {max([$shape getDX], [$shape getDY])}]
      if {$width >= $::widen_width($layer_name) || $length == 0} {
        continue
      }
      set half [expr {$::widen_width($layer_name) / 2}]
      if {[$shape getDY] > [$shape getDX]} {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {[$shape yMin] + $width / 2}]
        set box [list [expr {$x - $half}] [expr {$y - $half}] \
                      [expr {$x + $half}] [expr {[$shape yMax] - $width / 2 + $half}]]
      } else {
        set x [expr {[$shape xMin] + $width / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set box [list [expr {$x - $half}] [expr {$y - $half}] \
                      [expr {[$shape xMax] - $width / 2 + $half}] [expr {$y + $half}]]
      }
      # A patch joins the net's wide wire that ends within the spacing of
      # its ends, which would otherwise leave a notch. Patches already laid
      # cover the piece.
      set vertical [expr {[$shape getDY] > [$shape getDX]}]
      set spacing $::widen_spacing($layer_name)
      set covered 0
      set others [odb::dbWireShapeItr]
      set other [odb::dbShape]
      $others begin [$net getWire]
      while {[$others next $other]} {
        if {[$other isVia] || [[$other getTechLayer] getName] ne $layer_name
            || min([$other getDX], [$other getDY]) < $::widen_width($layer_name)} {
          continue
        }
        lassign $box x1 y1 x2 y2
        if {[$other xMin] <= $x1 && [$other yMin] <= $y1 && [$other xMax] >= $x2 && [$other yMax] >= $y2} {
          set covered 1
          break
        }
        if {$vertical && [$other xMin] <= $x1 && [$other xMax] >= $x2} {
          if {[$other yMax] < $y1 && $y1 - [$other yMax] < $spacing} {
            lset box 1 [$other yMax]
          } elseif {[$other yMin] > $y2 && [$other yMin] - $y2 < $spacing} {
            lset box 3 [$other yMin]
          }
        } elseif {!$vertical && [$other yMin] <= $y1 && [$other yMax] >= $y2} {
          if {[$other xMax] < $x1 && $x1 - [$other xMax] < $spacing} {
            lset box 0 [$other xMax]
          } elseif {[$other xMin] > $x2 && [$other xMin] - $x2 < $spacing} {
            lset box 2 [$other xMin]
          }
        }
      }
      if {!$covered} {
        set own {}
        $others begin [$net getWire]
        while {[$others next $other]} {
          if {[$other isVia] || [[$other getTechLayer] getName] eq $layer_name} {
            lappend own [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
          }
        }
        lappend pieces [list $net $layer_name $x $y $box $own]
      }
    }
  }
  return $pieces
}

# Shapes within the rule's spacing of each wide box: another net's, a pin,
# or one of the same net that comes that close without touching (a notch).
# Supply wires and the SRAMs' own metal need only the layer's spacing, as the
# router holds the trunk rule's wires to them. Returns for each piece the blocking signal nets,
# or "fixed" where a shape that cannot move blocks it.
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
          set spacing [expr {$owner in {supply macro} ? $::widen_min_spacing($layer_name) : $::widen_spacing($layer_name)}]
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
          } elseif {$owner in {supply pin macro}} {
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
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        apply $check pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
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

proc lay_patches {pieces blocked} {
  set encoder [odb::dbWireEncoder]
  set laid 0
  foreach piece $pieces nets $blocked {
    if {[llength $nets] > 0} {
      continue
    }
    lassign $piece net layer_name x y box own
    lassign $box x1 y1 x2 y2
    $encoder append [$net getWire]
    $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    $encoder end
    incr laid
  }
  return $laid
}

# First pass: patches where the spacing already holds
set pieces [narrow_pieces $trunk_nets]
set blocked [blockers $pieces $trunk_nets]
set laid [lay_patches $pieces $blocked]
utl::info FLW 81 "[llength $trunk_nets] trunk nets, [llength $pieces] narrow pieces: $laid patched at once"

# Further passes: signal and leaf clock wires beside the rest are routed again
# around the patches, until no piece is left that they alone block
for {set round 1} {$round <= 3} {incr round} {
  set moved {}
  foreach nets $blocked {
    if {[llength $nets] > 0 && [lsearch -glob $nets "fixed *"] < 0} {
      lappend moved {*}$nets
    }
  }
  set moved [lsort -unique $moved]
  if {[llength $moved] == 0} {
    break
  }
  foreach net $moved {
    odb::dbWire_destroy [$net getWire]
  }
  set pieces [narrow_pieces $trunk_nets]
  set blocked [blockers $pieces $trunk_nets]
  set laid [lay_patches $pieces $blocked]
  utl::info FLW 82 "round $round: [llength $moved] nets taken up, $laid more pieces patched"
  if {[info exists ::all_args]} {
    detailed_route {*}$::all_args
  } else {
    detailed_route
  }
  set pieces [narrow_pieces $trunk_nets]
  set blocked [blockers $pieces $trunk_nets]
}

# Last pass: the rounds' own detailed routes can leave new narrow pieces that
# nothing blocks (one in the gated slice of run r15), which a round that
# moves no net never patched
set pieces [narrow_pieces $trunk_nets]
set laid [lay_patches $pieces [blockers $pieces $trunk_nets]]
utl::info FLW 87 "last pass: $laid pieces patched where the spacing holds"

set pieces [narrow_pieces $trunk_nets]
foreach piece $pieces nets [blockers $pieces $trunk_nets] {
  lassign $piece net layer_name x y box own
  utl::info FLW 86 [format "narrow piece of %s on %s at (%.2f, %.2f) beside %s" [$net getName] $layer_name \
    [expr {$x / double($::widen_dbu)}] [expr {$y / double($::widen_dbu)}] [lsort -unique [lmap item $nets {
      if {[string match "fixed *" $item]} {lindex $item 1} else {$item getName}}]]]
}
utl::info FLW 83 "[llength $pieces] narrow trunk pieces left"
