# Hold in scan shift on the routed database, after the functional ECO
# In shift the tester drives clk and pclk in phase, so the paths of the
# settings and read crossings are timed for hold. Behind clock gates the two
# trees no longer match leaf by leaf: in run r15 a pclk flop launched 0.79 ns
# ahead of its clk capture flop and hold missed by 0.27 ns. The functional
# constraints cannot see these paths, so they are repaired here, in the shift
# constraints with scan_en free.
source $::env(ROUTER_HOOKS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# Functional ports
# Their hold in shift equals their hold in functional use, which the
# functional ECO has already repaired, so this stage leaves their paths alone.
# In a 4-thread build it padded the paths of rpt_ready for hold in shift and
# left the report register 0.58 ns short of setup in functional use.
set functional_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {![regexp {^(clk|pclk|scan_in.*|scan_en|test_mode)$} [get_full_name $port]]} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [get_ports -filter "direction == output"] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file join [file dirname [info script]] via_resistance.tcl]
set extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules]
extract_for_timing {*}$extract_args

proc shift_misses {when} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  utl::info FLW 104 [format "%s, shift: setup %.3f ns, hold %.3f ns" $when $setup $hold]
  return $hold
}

# The sign-off's extraction read 20 ps less hold on a crossing path than
# this one in a trial build of release 1.3, so hold is repaired to a margin.
set shift_hold_margin 0.05
if {[shift_misses "routed"] < $shift_hold_margin} {
  set fill_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fill_masters [[$inst getMaster] getName]
    }
  }
  remove_fillers
  repair_routed $extract_args $shift_hold_margin
  filler_placement [lsort -unique $fill_masters]
  global_connect
  check_placement
  extract_for_timing {*}$extract_args
  shift_misses "after the shift ECO"
} else {
  utl::info FLW 105 "shift hold met with its margin, nothing changed"
}

report_route_violations
write_db $::env(ODB_OUT)
