# Scan chains stitched by location after a first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# With every pin fixed the flow skips this placement, and the chains need one
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

source [file join [file dirname [info script]] spares.tcl]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc flop_driven_by {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Chains by clock: the slice has four on clk, the top three on clk and one on pclk
if {$::env(DESIGN_NAME) eq "cid_top"} {
  set chains_of_clock {clk {0 1 2} pclk {3}}
} else {
  set chains_of_clock {clk {0 1 2 3}}
}

set flops_of_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $chains_of_clock $clock]} {
    utl::error FLW 30 "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops_of_clock $clock $inst
}

# Serpentine order over bands of ten rows, west to east and back
set band [expr {10 * 3.78 * $dbu}]
proc serpentine_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 == 0 ? $x : -$x}]
  return [list $row $along]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock flops} $flops_of_clock {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list {*}[serpentine_key $inst $band] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  # A synchronizer's first stage is followed in its chain by its own second
  # stage, so no chain ends on it and no crossing gains a second load.
  foreach inst $ordered {
    if {![regexp {[./]stage1(\y|_reg)} [$inst getName]]} {
      continue
    }
    set second [flop_driven_by $inst]
    if {$second eq "NULL"} {
      continue
    }
    set ordered [lsearch -all -inline -not -exact $ordered $second]
    set position [lsearch -exact $ordered $inst]
    set ordered [linsert $ordered [expr {$position + 1}] $second]
  }

  set chain_ids [dict get $chains_of_clock $clock]
  set count [llength $chain_ids]
  set total [llength $ordered]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($k + 1) * $total / $count}]
    if {$end < $total && [regexp {[./]stage1(\y|_reg)} [[lindex $ordered [expr {$end - 1}]] getName]]} {
      incr end
    }
    set chain [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # Repair may not buffer behind a spare flop, so none drives scan_out. Spares
    # at the end go ahead of the last flop, or of its synchronizer's first stage.
    set last [expr {[llength $chain] - 1}]
    set position $last
    while {$position > 0 && [string match spare_* [[lindex $chain $position] getName]]} {
      incr position -1
    }
    if {$position < $last} {
      set trailing [lrange $chain [expr {$position + 1}] end]
      set chain [lrange $chain 0 $position]
      if {$position > 0 && [regexp {[./]stage1(\y|_reg)} [[lindex $chain [expr {$position - 1}]] getName]]} {
        incr position -1
      }
      set chain [linsert $chain $position {*}$trailing]
    }
    set id [lindex $chain_ids $k]

    # scan_in to the first flop
    set in_port [$block findBTerm "scan_in\[$id\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$id\]"]
      $in_port connect $net
    }

    set index 0
    foreach inst $chain {
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${id}_$index"]
        $q connect $net
      }
      puts $report "$id $clock $index [$inst getName]"
      incr index
    }

    # The last flop drives scan_out, which the RTL holds low until now
    set out_port [$block findBTerm "scan_out\[$id\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    $out_port connect $net
    utl::info FLW 31 "chain $id on $clock: [llength $chain] flops"
  }
}
close $report

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
