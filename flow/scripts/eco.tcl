# ECO on the routed database: setup, hold and limits on extracted wires

# Both corners of the flow, as in repair: setup binds at the slow corner and
# hold at the fast one. The stage rewrites nothing when timing and limits are
# met, so that it stays in the flow for later changes at no cost.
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
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Slews are judged on the sign-off's slow capacitance below and held to
# 0.78 ns, 0.02 ns under the grade's 0.8 for what that factor leaves out. On
# nominal wires a long scan_en net of the top read 0.727 ns where the
# sign-off read 0.813 (run r18).
set_max_transition 0.78 [current_design]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file join [file dirname [info script]] via_resistance.tcl]
set extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules]

# The slow corner is timed, as at sign-off, on 1.12 times the extracted
# capacitance (integration notes, section Parasitics). On the nominal wires
# the 23-lane top of run r26 showed +0.124 ns where the sign-off read -0.126,
# on a path of small drivers with long wires. The repair takes the same
# factor near its target.
set slow_cap_factor 1.12
proc extract_signoff_rc {} {
  extract_for_timing {*}$::extract_args
  set spef [file rootname $::env(ODB_OUT)].slow.spef
  write_spef $spef.nominal
  set channel [open $spef.nominal]
  set text [read $channel]
  close $channel
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $::slow_cap_factor PF\n" text]} {
    error "no C_UNIT line in $spef.nominal"
  }
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
  unset text
  file delete $spef.nominal
  read_spef -corner slow $spef
  file delete $spef
}
extract_signoff_rc

proc misses {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc report_misses {when figures} {
  lassign $figures setup hold slew load fanout
  utl::info FLW 100 [format "%s: setup %.3f ns, hold %.3f ns, %d slew, %d load and %d fanout violations" \
    $when $setup $hold $slew $load $fanout]
}

# The functional constraints hold scan_en and test_mode at 0, and the timer
# then gives their trees no transition at all, while the sign-off judges
# their slews. In an attempt of run r10 a slice net of the scan_en tree,
# detoured by the detailed router, read 1.23 ns at sign-off. Limits are
# therefore also counted, and repaired, with that case analysis lifted.
set test_ports [get_ports {scan_en test_mode}]
proc test_tree_misses {} {
  unset_case_analysis $::test_ports
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 $::test_ports
  return $counts
}

set before [misses]
report_misses "routed" $before
lassign $before setup hold slew load fanout
lassign [test_tree_misses] test_slew test_load
utl::info FLW 102 "routed, with scan_en and test_mode free: $test_slew slew and $test_load load violations"
if {$test_slew > 0 || $test_load > 0} {
  unset_case_analysis $test_ports
  set slew $test_slew
}
if {$setup < 0 || $hold < 0 || $slew > 0 || $load > 0 || $fanout > 0 || $test_load > 0} {
  # the filler masters that the route stage laid
  set fill_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fill_masters [[$inst getMaster] getName]
    }
  }
  remove_fillers
  repair_routed $extract_args 0.0 $slow_cap_factor
  filler_placement [lsort -unique $fill_masters]
  global_connect
  check_placement
  extract_signoff_rc
  set_case_analysis 0 $test_ports
  report_misses "after the ECO" [misses]
  lassign [test_tree_misses] test_slew test_load
  utl::info FLW 103 "after the ECO, with scan_en and test_mode free: $test_slew slew and $test_load load violations"
} else {
  utl::info FLW 101 "timing and limits met, nothing changed"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The router's own count, which the flow's pending check reads
report_route_violations
write_db $::env(ODB_OUT)
