# Spare cell groups, after the first global placement and before the scan chains

# Each group is two rows of cells with their inputs tied and their outputs
# open, fixed in place. The flip-flops sit on the ungated clock and join the
# chains like any other scan flop, so a later metal-only change that uses one
# touches neither the tree nor the chains.
# The flow sources this inside a procedure, so the procedures below share globals.
global spare_dbu spare_rows spare_kinds spare_width spare_row_height spare_site spare_taken spare_places
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_dbu $dbu

set spare_kinds {
  {sdfrbp_1 sdfrbp_1}
  {inv_1 inv_1 buf_1 nand2_1 nand2_1 nand2_1 nor2_1 nor2_1 nor2_1 a21oi_1 o21ai_1 xor2_1 mux2_1
   tielo tielo tielo tielo tiehi}
}
set tie_fanout 8

# Groups near the logic most likely to change first, then one at a time where
# a cell lies furthest from every group
if {$::env(DESIGN_NAME) eq "cid_top"} {
  set seeds {u_core_regs 3 u_apb_regs 4 u_report_queue 2 u_noise_peak 2 u_dispatcher 2}
  set pclk_modules {u_apb_regs}
  set group_limit 32
  set reach 250.0
} else {
  set seeds {u_config 3 u_pass_control 2 u_receive 2}
  set pclk_modules {}
  set group_limit 38
  set reach 180.0
}
set reach_dbu [expr {$reach * $dbu}]

# Groups are added until every cell lies 25 um inside the reach, since the
# placement, the tree and repair still move cells after this (a 140 MHz
# slice placed at 165 um of 180 finished with a tie cell at 185 um).
set reach_aim_dbu [expr {($reach - 25.0) * $dbu}]

# What a group may not overlap: macros with a margin, hard blockages, fixed
# cells and exclusive regions
set halo [expr {round(10.0 * $dbu)}]
set spare_taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend spare_taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isFixed]} {
    lappend spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spare_blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft]} {
    lappend spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# The slice's 77 inputs stand in one group of pins about 73 um long, so the
# sites within 25 um of them are kept for the pins' own buffers, which
# placement fixes there after the groups (in the 8-lane slice a group beside
# the burst receive sat at the bin_ pins and pushed nine of their buffers 27
# to 29 um away). The top's inputs are spread along three edges.
set pin_reach [expr {round(25.0 * $dbu)}]
foreach bterm [$block getBTerms] {
  if {$::env(DESIGN_NAME) ne "cid_slice" || [$bterm getIoType] ne "INPUT"
      || [[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set pin_box [$bterm getBBox]
  lappend spare_taken [list [expr {[$pin_box xMin] - $pin_reach}] [expr {[$pin_box yMin] - $pin_reach}] \
                      [expr {[$pin_box xMax] + $pin_reach}] [expr {[$pin_box yMax] + $pin_reach}]]
}

proc spare_overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      return 1
    }
  }
  return 0
}

# Row pieces by their lower edge
set spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set spare_row_height [[lindex [$block getRows] 0] getBBox]
set spare_row_height [expr {[$spare_row_height yMax] - [$spare_row_height yMin]}]

set spare_site [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_width 0
foreach row_cells $spare_kinds {
  set width 0
  foreach kind $row_cells {
    incr width [[$db findMaster sg13g2_$kind] getWidth]
  }
  set spare_width [expr {max($spare_width, $width)}]
}
set spare_width [expr {$spare_width + 4 * $spare_site}]

# A row piece that holds x1..x2 at the height y, or nothing
proc spare_row_piece_at {y x1 x2} {
  if {![dict exists $::spare_rows $y]} {
    return {}
  }
  foreach piece [dict get $::spare_rows $y] {
    lassign $piece px1 px2 orient site
    if {$px1 <= $x1 && $x2 <= $px2} {
      return $piece
    }
  }
  return {}
}

# Lower left corner of a free place for a group nearest to x, y
proc spare_free_place {x y} {
  set step [expr {round(4.0 * $::spare_dbu)}]
  set rows [lsort -integer [dict keys $::spare_rows]]
  for {set ring 0} {$ring < 120} {incr ring} {
    set best {}
    set best_distance -1
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set cx [expr {$x + $dx * $step}]
        set cy [expr {$y + $dy * $step}]
        set index [lsearch -sorted -integer -bisect $rows $cy]
        if {$index < 0 || $index + [llength $::spare_kinds] > [llength $rows]} {
          continue
        }
        set y1 [lindex $rows $index]
        set first [spare_row_piece_at $y1 $cx [expr {$cx + $::spare_width}]]
        if {$first eq {}} {
          continue
        }
        lassign $first px1 px2 orient site
        set x1 [expr {$px1 + (($cx - $px1) / $site) * $site}]
        set x2 [expr {$x1 + $::spare_width}]
        set fits 1
        for {set k 0} {$k < [llength $::spare_kinds]} {incr k} {
          set row_y [lindex $rows [expr {$index + $k}]]
          if {$row_y != $y1 + $k * $::spare_row_height || [spare_row_piece_at $row_y $x1 $x2] eq {}} {
            set fits 0
          }
        }
        set box [list $x1 $y1 $x2 [expr {$y1 + [llength $::spare_kinds] * $::spare_row_height}]]
        if {!$fits || [spare_overlaps $box $::spare_taken]} {
          continue
        }
        set distance [expr {hypot($x1 - $x, $y1 - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best [list $x1 $y1]
          set best_distance $distance
        }
      }
    }
    if {$best ne {}} {
      return $best
    }
  }
  return {}
}

# Placed standard cells, and the centre of each seed module's cells
# The port buffers stand fixed at their pins and are left out. So is a cell
# that this first global placement left over a blockage, hard or soft, or in
# an exclusive region of which it is no member, since the placement that
# follows moves it (in a 140 MHz build an APB gate lay in the hard-blocked
# margin beside a north slice, where no group could go). The floorplan check
# holds the reach on the finished layout.
set cells {}
set module_points [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y

  # A tie cell ends beside the pin that it holds (a slice's SRAM test pins
  # run to the SRAM's far end), not where global placement left it, so its
  # reach is taken from that pin, which may lie in the SRAM's keep-out. A
  # flop that it holds moves like any other cell, so the test below takes
  # the flop in its place (in the 8-lane top a flop that this placement left
  # over a slice's blockage held its tie cell 346 um from every group).
  set holder $inst
  if {[string match sg13g2_tie* [$master getName]]} {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          set load_box [$load getBBox]
          set x [$load_box xMin]
          set y [$load_box yMin]
          set holder [$load getInst]
          break
        }
      }
    }
  }
  set moving 0
  set holder_master [$holder getMaster]
  if {![$holder_master isBlock] && [$holder_master getType] eq "CORE" && ![$holder isFixed]} {
    set cell_box [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
    set moving [spare_overlaps $cell_box $spare_blocked]
    foreach region [$block getRegions] {
      if {[$region getRegionType] eq "EXCLUSIVE" && [$holder getRegion] ne $region} {
        foreach box [$region getBoundaries] {
          if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set moving 1
          }
        }
      }
    }
  }
  if {$moving} {
    continue
  }
  lappend cells [list $x $y [$inst getName]]
  set module [lindex [split [$inst getName] .] 0]
  if {[dict exists $seeds $module]} {
    dict lappend module_points $module [list $x $y]
  }
}

# Seed spare_places: a module's cells split in halves along its longer side
set targets {}
dict for {module count} $seeds {
  if {![dict exists $module_points $module]} {
    utl::error FLW 130 "no placed cell of $module for its spare groups"
  }
  set points [dict get $module_points $module]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set total [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set part [lrange $sorted [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set sum_x 0
    set sum_y 0
    foreach point $part {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend targets [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}] $module]
  }
}

proc spare_nearest_group {x y spare_places} {
  set nearest -1
  foreach place $spare_places {
    lassign $place gx gy
    set distance [expr {hypot($gx + $::spare_width / 2 - $x, $gy + $::spare_row_height - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc spare_add_group {x y module {cell {}}} {
  set place [spare_free_place [expr {$x - $::spare_width / 2}] [expr {$y - $::spare_row_height}]]
  if {$place eq {}} {
    utl::error FLW 131 "no free place for a spare group near ([expr {$x / $::spare_dbu}], [expr {$y / $::spare_dbu}]) $cell"
  }
  lassign $place x1 y1
  lappend ::spare_taken [list [expr {$x1 - 20 * $::spare_site}] [expr {$y1 - $::spare_row_height}] \
                        [expr {$x1 + $::spare_width + 20 * $::spare_site}] \
                        [expr {$y1 + ([llength $::spare_kinds] + 1) * $::spare_row_height}]]
  lappend ::spare_places [list $x1 $y1 $module]
}

set spare_places {}
foreach target $targets {
  spare_add_group {*}$target
}
while {[llength $spare_places] < $group_limit} {
  set furthest 0
  set furthest_cell {}
  foreach cell $cells {
    set distance [spare_nearest_group {*}[lrange $cell 0 1] $spare_places]
    if {$distance > $furthest} {
      set furthest $distance
      set furthest_cell $cell
    }
  }
  if {$furthest <= $reach_aim_dbu} {
    break
  }
  spare_add_group {*}[lrange $furthest_cell 0 1] {} [lindex $furthest_cell 2]
}

set furthest 0
foreach cell $cells {
  set furthest [expr {max($furthest, [spare_nearest_group {*}[lrange $cell 0 1] $spare_places])}]
}
if {$furthest > $reach_dbu} {
  utl::error FLW 132 "a cell lies [format %.0f [expr {$furthest / $dbu}]] um from the nearest spare group, over $reach um"
}

# Nets the groups join: the scan enable that the other scan flops see, and the clocks
set scan_enable "NULL"
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SCE] getNet]
    break
  }
}
if {$scan_enable eq "NULL"} {
  utl::error FLW 133 "no scan enable net for the spare flops"
}
set clock_net(clk) [[$block findBTerm clk] getNet]
if {$::env(DESIGN_NAME) eq "cid_top"} {
  set clock_net(pclk) [[$block findBTerm pclk] getNet]
}

# Cells of each group, row by row from its lower left corner
set counts [dict create]
set group_index 0
foreach place $spare_places {
  lassign $place x1 y1 module
  set prefix [format "spare_%02d" $group_index]
  set flop_clocks {clk clk}
  if {[lsearch -exact $pclk_modules $module] >= 0} {
    set flop_clocks {pclk clk}
  }
  set low_loads {}
  set high_loads {}
  set lows {}
  set highs {}
  set flop_count 0
  set kind_counts [dict create]
  for {set k 0} {$k < [llength $spare_kinds]} {incr k} {
    set y [expr {$y1 + $k * $spare_row_height}]
    set orient [lindex [spare_row_piece_at $y $x1 [expr {$x1 + $spare_width}]] 2]
    set x $x1
    foreach kind [lindex $spare_kinds $k] {
      dict incr kind_counts $kind
      set master [$db findMaster sg13g2_$kind]
      set inst [odb::dbInst_create $block $master "${prefix}_[regsub {_1$} $kind {}]_[dict get $kind_counts $kind]"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      dict incr counts $kind

      switch -glob $kind {
        tielo {
          lappend lows $inst
        }
        tiehi {
          lappend highs $inst
        }
        sdfrbp* {
          [$inst findITerm CLK] connect $clock_net([lindex $flop_clocks $flop_count])
          [$inst findITerm SCE] connect $scan_enable
          lappend low_loads [$inst findITerm D]
          lappend high_loads [$inst findITerm RESET_B]
          incr flop_count
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              lappend low_loads $iterm
            }
          }
        }
      }
    }
  }

  # Ties, each with up to its fanout of inputs
  foreach {ties loads level} [list $lows $low_loads low $highs $high_loads high] {
    set needed [expr {([llength $loads] + $tie_fanout - 1) / $tie_fanout}]
    if {$needed > [llength $ties]} {
      utl::error FLW 134 "$prefix has [llength $loads] inputs to tie $level and [llength $ties] ties"
    }
    set n 0
    foreach tie [lrange $ties 0 [expr {$needed - 1}]] {
      set net [odb::dbNet_create $block "[$tie getName]_net"]
      [$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] connect $net
      foreach iterm [lrange $loads [expr {$n * $tie_fanout}] [expr {($n + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr n
    }
  }
  incr group_index
}
global_connect

# Held from here on, the flops once their chains are stitched
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

set summary {}
dict for {kind count} $counts {
  lappend summary "$count $kind"
}
utl::info FLW 135 "[llength $spare_places] spare groups: [join $summary {, }]"
utl::info FLW 136 "every placed cell within [format %.0f [expr {$furthest / $dbu}]] um of a spare group (limit $reach um)"
