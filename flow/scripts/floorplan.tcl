# Macro placement and keep-outs of both levels

# Hooks are sourced inside a procedure, so what the procedures share is global
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_lx [expr {[$core xMin] / double($dbu)}]
set ::core_ly [expr {[$core yMin] / double($dbu)}]
set ::core_ux [expr {[$core xMax] / double($dbu)}]
set ::core_uy [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

set ::row_height 3.78
set row_height $::row_height
set site_width 0.48
set ::sram_pin_keepout 2.0
set ::sram_side_keepout 10.0

proc snap {value pitch {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc find_macro {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [regexp $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "expected one macro $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc keepout {x1 y1 x2 y2 {kind hard}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x1 [expr {max($x1, $::core_lx)}]
  set y1 [expr {max($y1, $::core_ly)}]
  set x2 [expr {min($x2, $::core_ux)}]
  set y2 [expr {min($y2, $::core_uy)}]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$kind eq "soft"} {
    $blockage setSoft
  }
}

# An SRAM has all its signal pins on its bottom edge, so R0 faces them down
# and MX faces them up. The keep-out is narrow on the pin edge, where the read
# flops must sit, and wider on the other three.
proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  if {$orient eq "R0"} {
    keepout [expr {$lx - $::sram_side_keepout}] [expr {$ly - [pin_edge_keepout $ly down]}] \
      [expr {$ux + $::sram_side_keepout}] [expr {$uy + $::sram_side_keepout}]
  } else {
    keepout [expr {$lx - $::sram_side_keepout}] [expr {$ly - $::sram_side_keepout}] \
      [expr {$ux + $::sram_side_keepout}] [expr {$uy + [pin_edge_keepout $uy up]}]
  }
}

# A row whose n-well faces the SRAM's pin edge from less than a row away
# leaves too little p-well between the two wells (rule NW.b1, 1.8 um): in the
# 8-lane top an MX row 2.18 um above the report queue's pins held two tie
# cells and failed it. Such a row joins the keep-out.
proc pin_edge_keepout {edge direction} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clear $::sram_pin_keepout
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_ly [expr {[$box yMin] / double($dbu)}]
    set row_uy [expr {[$box yMax] / double($dbu)}]
    if {$direction eq "up"} {
      set gap [expr {$row_ly - $edge}]
      set facing [expr {[$row getOrient] eq "MX"}]
      set far [expr {$row_uy - $edge}]
    } else {
      set gap [expr {$edge - $row_uy}]
      set facing [expr {[$row getOrient] eq "R0"}]
      set far [expr {$edge - $row_ly}]
    }
    if {$facing && $gap >= $::sram_pin_keepout - 1e-6 && $gap < $::row_height} {
      set clear [expr {max($clear, $far)}]
    }
  }
  return $clear
}

if {$::env(DESIGN_NAME) eq "cid_slice"} {

  # SRAM block in the north-west corner
  set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
  set smp0 [find_macro $sram_master {^smp_bank0[./]u_sram$}]
  set smp1 [find_macro $sram_master {^smp_bank1[./]u_sram$}]
  set rep0 [find_macro $sram_master {^rep_bank0[./]u_sram$}]
  set rep1 [find_macro $sram_master {^rep_bank1[./]u_sram$}]
  set sram_w [expr {[[$smp0 getMaster] getWidth] / double($dbu)}]
  set sram_h [expr {[[$smp0 getMaster] getHeight] / double($dbu)}]

  # Each bank pair is read at one address in a pass, so a pair shares a
  # column and its two read words meet in the gap between the rows.
  set column_gap 40.32
  set read_gap 90.0
  set x_west [snap $::core_lx $site_width]
  set x_east [snap [expr {$x_west + $sram_w + $column_gap}] $site_width]
  set y_upper [snap [expr {$::core_uy - $sram_h}] $row_height $::core_ly]
  set y_lower [snap [expr {$y_upper - $read_gap - $sram_h}] $row_height $::core_ly]

  place_sram $smp0 $x_west $y_upper R0
  place_sram $smp1 $x_east $y_upper R0
  place_sram $rep0 $x_west $y_lower MX
  place_sram $rep1 $x_east $y_lower MX

  # Channel between the columns carries only supply straps and through wires
  set channel_lx [expr {$x_west + $sram_w}]
  keepout $channel_lx $y_upper $x_east [expr {$y_upper + $sram_h}]
  keepout $channel_lx $y_lower $x_east [expr {$y_lower + $sram_h}]

} elseif {$::env(DESIGN_NAME) eq "cid_top"} {

  # Slices as two mirrored pairs
  set slice_channel 39.84
  set north_strip 39.90
  set south_margin 20.16
  set slice_keepout 5.04
  set slice0 [find_macro cid_slice {^u_slice0$}]
  set slice_w [expr {[[$slice0 getMaster] getWidth] / double($dbu)}]
  set slice_h [expr {[[$slice0 getMaster] getHeight] / double($dbu)}]

  set x_west [snap [expr {($die_w - 2 * $slice_w - $slice_channel) / 2}] $site_width]
  set x_east [expr {$x_west + $slice_w + $slice_channel}]
  set y_south $south_margin
  set y_north [snap [expr {$die_h - $north_strip - $slice_h}] 0.42]
  if {$x_west < $::core_lx || $y_north < $y_south + $slice_h} {
    utl::error FLW 2 "slices of [format %.2f $slice_w] x [format %.2f $slice_h] um do not fit the die"
  }

  place_macro -macro_name u_slice0 -location [list $x_west $y_north] -orientation R0
  place_macro -macro_name u_slice1 -location [list $x_east $y_north] -orientation MY
  place_macro -macro_name u_slice2 -location [list $x_west $y_south] -orientation MX
  place_macro -macro_name u_slice3 -location [list $x_east $y_south] -orientation R180

  # Standard cells only in the spine, but for two pockets in the strip above
  # the north slices: the west margin's end under the APB pins and the channel's
  # mouth under the report pins. They hold the buffers that placement fixes
  # next to those input pins (port_buffers.tcl), so that a pin sees one gate
  # and not the 950 um of wire down to the spine. A soft blockage keeps the
  # global placer out of them; the legalizer places into them.
  set spine_ly [expr {$y_south + $slice_h}]
  set spine_uy $y_north
  set pocket_ly [expr {$y_north + $slice_h + $slice_keepout}]
  set mouth_lx [expr {$x_west + $slice_w}]

  # Where the spine is shorter than its logic needs, each of its ends may
  # reach into the margins beside the slices, TOP_END_BAND um up and down:
  # the ingress and dispatcher at the west pins and the power unit at the
  # east end spread there instead of into the centre block (floorplan page,
  # section The 8-lane derivative).
  set end_band [expr {[info exists ::env(TOP_END_BAND)] ? $::env(TOP_END_BAND) : 0.0}]
  if {$end_band > 0} {
    set slices_lx [expr {$x_west - $slice_keepout}]
    set slices_ux [expr {$x_east + $slice_w + $slice_keepout}]
    keepout $::core_lx $::core_ly $::core_ux [expr {$spine_ly - $end_band}]
    keepout $slices_lx [expr {$spine_ly - $end_band}] $slices_ux [expr {$spine_ly + $slice_keepout}]
    keepout $slices_lx [expr {$spine_uy - $slice_keepout}] $slices_ux [expr {$spine_uy + $end_band}]
    keepout $::core_lx [expr {$spine_uy + $end_band}] $::core_ux $pocket_ly
  } else {
    keepout $::core_lx $::core_ly $::core_ux [expr {$spine_ly + $slice_keepout}]
    keepout $::core_lx [expr {$spine_uy - $slice_keepout}] $::core_ux $pocket_ly
  }
  keepout $x_west $pocket_ly $mouth_lx $::core_uy
  keepout $x_east $pocket_ly $::core_ux $::core_uy
  keepout $::core_lx $pocket_ly $x_west $::core_uy soft
  keepout $mouth_lx $pocket_ly $x_east $::core_uy soft

  # Partial-sum SRAMs stacked in pairs, pin edges facing across the accumulator
  set psum_master RM_IHPSG13_1P_512x64_c2_bm_bist
  set psum0 [find_macro $psum_master {^psum0[./]u_sram$}]
  set psum1 [find_macro $psum_master {^psum1[./]u_sram$}]
  set psum2 [find_macro $psum_master {^psum2[./]u_sram$}]
  set psum3 [find_macro $psum_master {^psum3[./]u_sram$}]
  set psum_w [expr {[[$psum0 getMaster] getWidth] / double($dbu)}]
  set psum_h [expr {[[$psum0 getMaster] getHeight] / double($dbu)}]

  # The centre block spans 350 um either side of the die centre. That keeps
  # the SRAMs clear of the slices' pins at the inner corners, and leaves 140 um
  # between each pair and the report queue for the wires that pass between the
  # halves of the centre block or come down off the pairs.
  set centre_x [expr {$die_w / 2}]
  set centre_y [expr {($spine_ly + $spine_uy) / 2}]
  set centre_half_width 350.0
  set psum_west_x [snap [expr {$centre_x - $centre_half_width - $psum_w}] $site_width]
  set psum_east_x [snap [expr {$centre_x + $centre_half_width}] $site_width]

  # A pair takes the spine's height but for 6 to 9 um at each slice edge, where
  # only wires pass. The accumulator gap gets the rest, because every read and
  # write bit of the pair runs along it.
  set slice_clearance 6.0
  set psum_upper_y [snap [expr {$spine_uy - $slice_clearance - $psum_h}] $row_height $::core_ly]
  set psum_lower_y [snap [expr {$spine_ly + $slice_clearance + $row_height}] $row_height $::core_ly]

  place_sram $psum0 $psum_west_x $psum_upper_y R0
  place_sram $psum1 $psum_west_x $psum_lower_y MX
  place_sram $psum2 $psum_east_x $psum_upper_y R0
  place_sram $psum3 $psum_east_x $psum_lower_y MX

  # Report queue in the centre block, pins up toward the channel to the north edge
  set queue [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist {^rpt_queue[./]u_sram$}]
  set queue_w [expr {[[$queue getMaster] getWidth] / double($dbu)}]
  set queue_h [expr {[[$queue getMaster] getHeight] / double($dbu)}]
  set queue_x [snap [expr {$centre_x - $queue_w / 2}] $site_width]
  set queue_y [snap [expr {$centre_y - $queue_h / 2}] $row_height $::core_ly]
  place_sram $queue $queue_x $queue_y MX

} else {
  utl::error FLW 3 "no floorplan for $::env(DESIGN_NAME)"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
