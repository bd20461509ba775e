# SRAM clock lead, SRAM read slack and clock slew of a level with its tree, slow corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file join [file dirname [info script]] via_resistance.tcl]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(ODB).spef
  read_spef $::env(ODB).spef
} else {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Lead of each SRAM clock over the mean of its read flops
proc pin_of {iterm} {
  return [sta::db_to_sta_pin $iterm]
}
puts [format "%-20s %9s %9s %9s %11s %11s" SRAM clock flops lead read_slack input_hold]
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set total 0.0
  set count 0
  set read_slack inf
  foreach iterm [$sram getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set read_slack [expr {min($read_slack, [get_property [pin_of $iterm] slack_max])}]
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        set total [expr {$total + [get_property [pin_of [[$load getInst] findITerm CLK]] arrival_max_rise]}]
        incr count
      }
    }
  }
  set input_hold inf
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "A_CLK"} {
      set slack [get_property [pin_of $iterm] slack_min]
      if {$slack ne "INF" && $slack < 1e9} {
        set input_hold [expr {min($input_hold, $slack)}]
      }
    }
  }
  set clock [get_property [pin_of [$sram findITerm A_CLK]] arrival_max_rise]
  set flops [expr {$count > 0 ? $total / $count : 0.0}]
  puts [format "%-20s %9.3f %9.3f %9.3f %11.3f %11.3f" [$sram getName] $clock $flops \
    [expr {$flops - $clock}] $read_slack $input_hold]
}

# Clock slew at every pin of the clock network
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_clock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "largest clock slew %.3f ns at %s" $worst_slew $worst_pin]
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock-gating setup at each gate's enable, with the gate's clock arrival
puts [format "%-50s %9s %9s" gate clock setup]
set worst_gate inf
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [pin_of [$inst findITerm GATE]] slack_max]
  set clock [get_property [pin_of [$inst findITerm CLK]] arrival_max_rise]
  set worst_gate [expr {min($worst_gate, $slack)}]
  puts [format "%-50s %9.3f %9.3f" [$inst getName] $clock $slack]
}
puts [format "worst clock-gating setup slack %.3f ns" $worst_gate]
