# Input port buffers, and read flops held at the pin edge of their SRAM

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] port_buffers.tcl]

# The top runs this first before its scan chains are ordered, and the regions
# and blockages are then already in the database at global placement
if {[llength [$block getRegions]] > 0} {
  return
}

set depth [expr {round(30.0 * $dbu)}]
set keepout [expr {round(2.0 * $dbu)}]

# The SRAM's clock to data takes most of the cycle, so each A_DOUT flop goes
# into a region that spans the pin edge and runs 30 um into the gap.
set read_flops [dict create]
set read_bands [dict create]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        lappend flops [$load getInst]
      }
    }
  }
  if {[llength $flops] == 0} {
    continue
  }

  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $keepout - $depth}]
    set y2 [expr {[$box yMin] - $keepout}]
  } else {
    set y1 [expr {[$box yMax] + $keepout}]
    set y2 [expr {[$box yMax] + $keepout + $depth}]
  }
  set name "read_[string map {. _ / _} [$inst getName]]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
  $region setRegionType INCLUSIVE
  foreach flop $flops {
    $region addInst $flop
    dict set read_flops [$flop getName] $inst
  }
  dict set read_bands [$inst getName] [list $region $y1 $y2]
  utl::info FLW 40 "[llength $flops] read flops of [$inst getName] held at its pin edge"
}

if {$::env(DESIGN_NAME) eq "cid_top"} {

  # Sample-bus pin registers at the west pins
  # The bus leaves about 1.7 ns inside the block at 140 MHz, for the port
  # buffer, its wire and the flop's setup. Each flop that a sample-bus input
  # buffer drives goes into a band along the west edge beside the pins, 60 um
  # deep, which leaves room for the port buffers and the taps.
  set pin_flops {}
  set pin_low inf
  set pin_high -inf
  foreach bterm [$block getBTerms] {
    if {![string match smp_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set pin_low [expr {min($pin_low, [$box yMin])}]
      set pin_high [expr {max($pin_high, [$box yMax])}]
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set output "NULL"
      foreach candidate [[$iterm getInst] getITerms] {
        if {[$candidate isOutputSignal]} {
          set output $candidate
        }
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
          lappend pin_flops [$load getInst]
        }
      }
    }
  }

  # The flops behind smp_ready join them, since the ready output has the
  # same 1.7 ns from its flops to the pin.
  set queue [list [[$block findBTerm smp_ready] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend pin_flops $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  set pin_flops [lsort -unique $pin_flops]

  if {[llength $pin_flops] > 0} {
    set core [$block getCoreArea]
    set band_depth [expr {round(60.0 * $dbu)}]
    set band_reach [expr {round(40.0 * $dbu)}]
    set region [odb::dbRegion_create $block sample_pins]
    odb::dbBox_create $region [$core xMin] [expr {$pin_low - $band_reach}] \
      [expr {[$core xMin] + $band_depth}] [expr {$pin_high + $band_reach}]
    $region setRegionType INCLUSIVE
    foreach flop $pin_flops {
      $region addInst $flop
    }
  }
  utl::info FLW 44 "[llength $pin_flops] sample-bus pin registers held at the west pins"

  # Pair multiplexer beside the read flops
  # Each psum pair shares a column, so bit i of both SRAMs leaves at the same
  # x. A gate fed only by read flops of one pair joins the first flop's region,
  # and one wire a bit leaves the gap instead of two.
  set joined 0
  foreach {flop_name sram} $read_flops {
    if {![string match RM_IHPSG13_1P_512x64* [[$sram getMaster] getName]]} {
      continue
    }
    set region [lindex [dict get $read_bands [$sram getName]] 0]
    set q [[$block findInst $flop_name] findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      continue
    }
    foreach load [[$q getNet] getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [[$gate getMaster] isSequential] || [$gate getRegion] ne "NULL"} {
        continue
      }
      set column [[$sram getBBox] xMin]
      set same_pair 1
      foreach input [$gate getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$input getNet] getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set driver_name [[$driver getInst] getName]
          if {[dict exists $read_flops $driver_name]} {
            set driver_sram [dict get $read_flops $driver_name]
            if {[[$driver_sram getBBox] xMin] != $column} {
              set same_pair 0
            }
          }
        }
      }
      if {$same_pair} {
        $region addInst $gate
        incr joined
      }
    }
  }
  utl::info FLW 41 "$joined pair multiplexer gates held beside their read flops"

  # Tie cells of the read flops and of the SRAMs
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set regions {}
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[dict exists $read_bands [$load_inst getName]]} {
          lappend regions [lindex [dict get $read_bands [$load_inst getName]] 0]
        } elseif {[dict exists $read_flops [$load_inst getName]]} {
          lappend regions [$load_inst getRegion]
        } else {
          lappend regions NULL
        }
      }
    }
    set regions [lsort -unique $regions]
    if {[llength $regions] == 1 && $regions ne "NULL"} {
      $regions addInst $inst
      incr joined
    }
  }
  utl::info FLW 43 "$joined tie cells held beside their read flops and SRAMs"

  # Soft blockage between the read regions of a pair
  # Global placement otherwise fills the middle of the gap with logic and
  # buffers of nets that only pass along it. Repair and legalization may still
  # use it, so tie and delay cells at the SRAM pins stay next to them.
  foreach upper [$block getInsts] {
    if {![string match RM_IHPSG13_1P_512x64* [[$upper getMaster] getName]] || [$upper getOrient] ne "R0"} {
      continue
    }
    foreach lower [$block getInsts] {
      if {[$lower getMaster] ne [$upper getMaster] || [$lower getOrient] ne "MX"
          || [[$lower getBBox] xMin] != [[$upper getBBox] xMin]} {
        continue
      }
      set y1 [lindex [dict get $read_bands [$lower getName]] 2]
      set y2 [lindex [dict get $read_bands [$upper getName]] 1]
      set box [$upper getBBox]
      create_blockage -soft -region [list [expr {[$box xMin] / double($dbu)}] [expr {$y1 / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {$y2 / double($dbu)}]]
      utl::info FLW 42 "middle of the gap between [$upper getName] and [$lower getName] kept for repair only"

      # Corner of the pair toward the centre block
      # Wires that cross a pair on Metal5 can change layer only at its ends,
      # because the SRAMs' supply bars take most of Metal4 over them. At the
      # inner end they come down beside the gap's own wires, so the cells of
      # the centre block are kept 60 um beyond the side keep-out there.
      set side_keepout [expr {round(10.0 * $dbu)}]
      set corner_width [expr {round(60.0 * $dbu)}]
      set corner_height [expr {round(40.0 * $dbu)}]
      if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
        set x1 [expr {[$box xMax] + $side_keepout}]
        set x2 [expr {$x1 + $corner_width}]
      } else {
        set x2 [expr {[$box xMin] - $side_keepout}]
        set x1 [expr {$x2 - $corner_width}]
      }
      create_blockage -soft -region [list [expr {$x1 / double($dbu)}] \
        [expr {([[$lower getBBox] yMax] - $corner_height) / double($dbu)}] [expr {$x2 / double($dbu)}] \
        [expr {([$box yMin] + $corner_height) / double($dbu)}]]
    }
  }
}
