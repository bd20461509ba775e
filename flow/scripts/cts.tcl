# After the clock tree: SRAM clock branch, trunk rule, port budgets, repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare flops held again before any repair
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Port budgets against the built tree
# The constraints count port budgets from the tree's mean arrival once it is
# built, so they are read again here. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] via_resistance.tcl]
estimate_parasitics -placement

proc clock_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Tree nets above a clock pin, nearest first, as pairs of net and driving pin
# (the port itself for the clock port's net).
# The SRAMs run on the free clock, so where the walk meets a clock gate, the
# gated nets found so far are dropped and the walk goes on above the gate.
proc clock_ancestors {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      # The clock port's own net ends the walk. It is the earliest tap, for an
      # SRAM whose read flops hang only a few levels below the root.
      if {[llength [$net getBTerms]] > 0} {
        lappend chain [list $net [lindex [$net getBTerms] 0]]
      }
      break
    }
    set inst [$driver getInst]
    if {[string match *slgcp* [[$inst getMaster] getName]]} {
      set chain {}
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![is_buffer $inst]} {
      break
    }
    lappend chain [list $net $driver]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc read_flops {sram} {
  set flops {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        lappend flops [$load getInst]
      }
    }
  }
  return $flops
}

# Clock roots at their pins
# The tree builder put pclk's root 40 um east of its pin, beyond the APB pins,
# so the port net crossed the strip between the core and the die's edge where
# the APB wires leave, and the router left 35 um of it narrow there (run r23).
# Each top root is moved to its pin, input under the pin, before the buffers
# that follow it. The legalizer then puts it at the nearest free site, which
# in crowded rows can be 20 to 35 um away. The slice's port net also feeds
# SRAM clock taps and stays as built.
if {$::env(DESIGN_NAME) eq "cid_top"} {
  set core [$block getCoreArea]
  foreach clock [all_clocks] {
    set bterm [$block findBTerm [get_full_name [get_property $clock sources]]]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      utl::error FLW 90 "[$bterm getName] drives [llength $loads] pins and not one root buffer"
    }
    set root [[lindex $loads 0] getInst]
    set master [$root getMaster]
    set input_box [[lindex [[$master findMTerm A] getMPins] 0] getBBox]
    set input_x [expr {([$input_box xMin] + [$input_box xMax]) / 2}]
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {min(max($pin_x - $input_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$root getLocation] old_x old_y
    $root setLocation $x $y
    utl::info FLW 91 [format "%s: root buffer %s moved from (%.2f, %.2f) to (%.2f, %.2f), next to its pin" \
      [$bterm getName] [$root getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  estimate_parasitics -placement
}

# Clocks in phase
# In scan shift the tester drives clk and pclk from one source, in phase, and
# paths between them are timed. The top's clk tree waits for the slices'
# insertion delay, so the pclk tree would launch about 0.8 ns early and break
# hold into the clk side. Buffers after the root of each earlier tree bring its
# registers' mean arrival up to that of the latest clock, or one buffer past it.
proc mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $clock_pin]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $clock_name] < 0} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

if {[llength [all_clocks]] > 1} {
  set latest 0.0
  foreach clock [all_clocks] {
    set arrival([get_name $clock]) [mean_register_arrival [get_name $clock]]
    set latest [expr {max($latest, $arrival([get_name $clock]))}]
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port_net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
    set root "NULL"
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set root [$iterm getInst]
      }
    }
    set delays 0
    while {$root ne "NULL" && $arrival($name) < $latest && $delays < 20} {
      lassign [$root getLocation] x y
      set root [$block findInst [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 \
        -net [get_full_name [sta::db_to_sta_net [[output_of $root] getNet]]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${name}_delay -net_name ${name}_delay]]]
      incr delays
      estimate_parasitics -placement
      set arrival($name) [mean_register_arrival $name]
    }
    utl::info FLW 67 "$name: $delays root buffers added, registers at [format %.3f $arrival($name)] ns on average, latest clock [format %.3f $latest] ns"
  }
}

# Early SRAM clock branch
# The SRAM's aged clock to A_DOUT (up to 7.20 ns) is longer than the 7.14 ns
# period, so each SRAM clock pin gets a buffer of its own next to the pin, fed
# from a tree net above its read flops that puts the pin ahead of them. The
# lead must lie in a window. The read into the flops sets the lower bound,
# and the read check credits only about 0.86 of a lead measured on late
# arrivals, since it takes the flops' branch early and the SRAM's late. The
# SRAM's inputs, with its own setup of up to 0.53 ns, set the upper bound. Taps
# are tried from the read flops' leaf upward, each only while its net stays
# within the kit's fanout limit of 8 and the slew aim. Each is timed, and the
# smallest lead whose read and input slack both keep their margins is taken;
# where no tap does, the stage stops (review rows T1 and T2).
set sram_buffer sg13g2_buf_8
set sram_far_buffer sg13g2_buf_16
set sram_tap_fanout 8
set sram_tap_slew 0.25
set sram_read_margin 0.10
set sram_input_margin 0.30
set sram_read_credit 0.862
if {![info exists ::sram_clock_nets]} {
  set ::sram_clock_nets [dict create]
}

proc worst_setup_slack {iterms} {
  set worst inf
  foreach iterm $iterms {
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

dict for {name net_name} $::sram_clock_nets {
  set sram [$block findInst $name]
  set pin [$sram findITerm A_CLK]
  set flops [read_flops $sram]
  if {[llength $flops] == 0} {
    utl::error FLW 61 "$name has no read flops to time its clock branch against"
  }
  set read_pins [lmap flop $flops {$flop findITerm D}]
  set input_pins {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "A_CLK"} {
      lappend input_pins $iterm
    }
  }

  # Read flop nearest the clock pin, whose branch gives the taps
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest [lindex $flops 0]
  set best_distance inf
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $flop
    }
  }
  set taps [clock_ancestors [$nearest findITerm CLK]]
  if {[llength $taps] == 0} {
    utl::error FLW 62 "no clock buffer above the read flops of $name"
  }

  # Buffer just outside the pin-edge keep-out
  set offset [expr {round(6.0 * $dbu)}]
  if {[$sram getOrient] eq "R0"} {
    set buffer_y [expr {[[$sram getBBox] yMin] - $offset}]
  } else {
    set buffer_y [expr {[[$sram getBBox] yMax] + $offset}]
  }
  $pin connect [lindex [lindex $taps 0] 0]
  set buffer [insert_buffer -buffer_cell $sram_buffer -load_pins [list [sta::db_to_sta_pin $pin]] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name sram_clock_[string map {. _ / _} $name] -net_name sram_clock_[string map {. _ / _} $name]]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  set buffer_input [$buffer_inst findITerm A]

  set chosen ""
  set window_low ""
  set window_high ""
  set tried {}
  # Read flops one buffer later where no tap is early enough
  # A slice's tree may hang the read flops only two levels below the root, and
  # then even the root gives too little lead. A buffer between the read flops
  # and their leaf nets moves them later, at the cost of the paths that they
  # start, which have time to spare.
  for {set attempt 0} {$attempt < 2 && $chosen eq ""} {incr attempt} {
    if {$attempt == 1} {
      set flop_nets [dict create]
      foreach flop $flops {
        set clock_pin [$flop findITerm CLK]
        dict lappend flop_nets [[$clock_pin getNet] getName] [sta::db_to_sta_pin $clock_pin]
      }
      set delays 0
      dict for {net_name pins} $flop_nets {
        lassign [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name read_delay_[string map {. _ / _} $name]_$delays \
          -net_name read_delay_[string map {. _ / _} $name]_$delays
        incr delays
      }
      estimate_parasitics -placement
      set taps [clock_ancestors [$nearest findITerm CLK]]
      lappend tried "read flops one buffer later on $delays clock nets"
    }
    set slew_misses [sta::max_slew_violation_count]
    foreach tap $taps {
      set tap_name [[lindex $tap 0] getName]
      set sinks 0
      foreach iterm [[lindex $tap 0] getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $buffer_input} {
          incr sinks
        }
      }
      if {$sinks + 1 > $sram_tap_fanout} {
        lappend tried "$tap_name full"
        continue
      }
      # The buffer sits by the SRAM's pin, or else on the way to the tap net's
      # driver, where the tap net gains less wire and the buffer drives the rest,
      # as a buf_16 where a buf_8 would break the slew limit. The top's trunk nets have little slew to spare: in a first
      # gated build two SRAM buffers on one took it to 0.45 ns routed against the
      # clock limit of 0.4, where the placement estimate read 0.31.
      $buffer_input connect [lindex $tap 0]
      set driver_box [[lindex $tap 1] getBBox]
      set placed ""
      set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
      set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
      foreach share {0.0 0.33 0.67 1.0} {
        set location [list [expr {round($pin_x + $share * ($driver_x - $pin_x))}] \
          [expr {round($buffer_y + $share * ($driver_y - $buffer_y))}]]
        $buffer_inst setLocation {*}$location
        foreach cell [list $sram_buffer $sram_far_buffer] {
          $buffer_inst swapMaster [[ord::get_db] findMaster $cell]
          estimate_parasitics -placement
          if {[sta::max_slew_violation_count] <= $slew_misses
              && [get_property [sta::db_to_sta_pin $buffer_input] slew_max] <= $sram_tap_slew} {
            set placed [concat $location $cell]
            break
          }
        }
        if {$placed ne ""} {
          break
        }
      }
      $buffer_inst swapMaster [[ord::get_db] findMaster $sram_buffer]
      if {$placed eq ""} {
        lappend tried "$tap_name slew"
        continue
      }
      $buffer_inst setLocation {*}[lrange $placed 0 1]
      $buffer_inst swapMaster [[ord::get_db] findMaster [lindex $placed 2]]
      estimate_parasitics -placement
      set total 0.0
      foreach flop $flops {
        set total [expr {$total + [clock_arrival [$flop findITerm CLK]]}]
      }
      set lead [expr {$total / [llength $flops] - [clock_arrival $pin]}]
      set read_slack [worst_setup_slack $read_pins]
      set input_slack [worst_setup_slack $input_pins]
      lappend tried [format "%s lead %.3f read %.3f input %.3f, %s at %.1f %.1f um" $tap_name $lead $read_slack $input_slack \
        [lindex $placed 2] [expr {[lindex $placed 0] / double($dbu)}] [expr {[lindex $placed 1] / double($dbu)}]]

      # Window from the first tap that is timed
      if {$window_low eq ""} {
        set window_low [expr {$lead + ($sram_read_margin - $read_slack) / $sram_read_credit}]
        set window_high [expr {$lead + $input_slack - $sram_input_margin}]
      }
      if {$read_slack >= $sram_read_margin && $input_slack >= $sram_input_margin
          && ($chosen eq "" || $lead < [lindex $chosen 1])} {
        set chosen [list $tap $lead $read_slack $input_slack $placed]
      }
    }
  }
  foreach line $tried {
    utl::info FLW 69 "$name tap $line"
  }
  if {$window_low eq ""} {
    utl::error FLW 65 "every clock net above the read flops of $name already drives $sram_tap_fanout pins or would break the slew limit"
  }
  if {$chosen eq ""} {
    utl::error FLW 66 "no tap above the read flops of $name gives a clock lead inside its window of [format %.3f $window_low] to [format %.3f $window_high] ns"
  }
  lassign $chosen tap lead read_slack input_slack placed
  $buffer_input connect [lindex $tap 0]
  $buffer_inst setLocation {*}[lrange $placed 0 1]
  $buffer_inst swapMaster [[ord::get_db] findMaster [lindex $placed 2]]
  utl::info FLW 63 [format "%s clock from %s, %.3f ns ahead of %d read flops, window %.3f to %.3f ns, read slack %.3f, input slack %.3f" \
    $name [[lindex $tap 0] getName] $lead [llength $flops] $window_low $window_high $read_slack $input_slack]
}
estimate_parasitics -placement

# Clock trunks
# Nets of the tree that drive only tree buffers get the grade's trunk rule and
# Metal4 and Metal5 (global route reads the clock layers). Nets at registers,
# clock gates and macros keep the default rule.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [string match *lgcp* [[$inst getMaster] getName]]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $seen]
}

set trunk_rule [create_clock_trunk_rule]
set trunks 0
set leaves 0
foreach net [clock_tree_nets] {
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
      set trunk 0
    }
  }
  if {$trunk} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    incr trunks
  } else {
    $net setNonDefaultRule NULL
    incr leaves
  }
}
utl::info FLW 64 "$trunks clock trunk nets on $trunk_rule, $leaves leaf nets on the default rule"


# scan_en is held at 0 in the functional constraints, so setup repair sees its
# buffer tree as idle and would take buffers out of it.
set scan_enable_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend scan_enable_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
foreach net $scan_enable_nets {
  $net setDoNotTouch 1
}

# Sample-bus pin hold
# A sample-bus pin register sits near the mean clock arrival, which the bus's
# minimum input delay counts from, so it needs a little delay for hold at the
# fast corner (about +0.02 ns without one, against the 0.1 ns hold margin).
# Left to repair, it got a four-stage delay cell of 0.65 ns at the slow
# corner, out of the 1.7 ns that the bus leaves inside the block, and behind
# a one-stage cell (0.08 ns at the fast corner) repair still stacked one. So
# each such pin gets a two-stage cell (0.12 to 0.16 ns fast, about 0.3 ns
# slow), and the nets on either side of it are held from repair.
set bus_nets {}
foreach bterm [$block getBTerms] {
  if {![string match smp_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set output [output_of [$iterm getInst]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend bus_nets [[$output getNet] getName]
    }
  }
}
set pin_delays 0
set held_nets {}
foreach inst [$block getInsts] {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL" || [lsearch -exact $bus_nets [[$d getNet] getName]] < 0} {
    continue
  }
  set pin [sta::db_to_sta_pin $d]
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack > 0.15} {
    continue
  }
  set pin_box [$d getBBox]
  set name [string map {\\ {} . _ / _ [ _ ] _ $ _} [$inst getName]]
  lappend held_nets [$d getNet]
  set_dont_touch [insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins [list $pin] \
    -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]] \
    -buffer_name hold_$name -net_name hold_$name]
  lappend held_nets [$d getNet]
  incr pin_delays
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
utl::info FLW 70 "$pin_delays sample-bus pin registers given a two-stage delay cell for hold"

# Repair at both corners
# The top's setup is repaired to 0.1 ns, since the sign-off's slow corner read
# its squarer 0.10 ns below the flow's extraction of the same routed top (run
# r21). The slice keeps 0.15 ns at sign-off without it, and its utilization
# has little room left under 64%.
set setup_margin [expr {$::env(DESIGN_NAME) eq "cid_top" ? 0.1 : 0.0}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# The net from the scan_en pin to its own buffer stays held (port_buffers.tcl)
foreach net $scan_enable_nets {
  if {[llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
  }
}

# SRAM input hold
# Sign-off read hold into the SRAM data and address pins about 0.1 ns below
# the flow's figure at the fast corner, so any SRAM input under 0.2 ns gets a
# delay cell at the pin. These paths have several ns of setup to spare.
set sram_delays 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack > 0.2} {
      continue
    }
    set pin_box [$iterm getBBox]
    set name [string map {. _ / _ [ _ ] _} [$sram getName]_[[$iterm getMTerm] getName]]
    set_dont_touch [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] \
      -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]] \
      -buffer_name hold_$name -net_name hold_$name]
    incr sram_delays
  }
}
utl::info FLW 68 "$sram_delays SRAM inputs given a delay cell for hold"

detailed_placement

check_placement
