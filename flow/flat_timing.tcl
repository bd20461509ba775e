# Flat timing of the top with every slice's netlist and parasitics under it

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Netlist and placement estimate of one level
# Ahead of routing there is no extracted SPEF, so a session of its own writes
# the level's netlist and its estimated wires from a placed database.
if {[info exists ::env(ESTIMATE_ODB)]} {
  read_db $::env(ESTIMATE_ODB)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
  write_verilog $::env(ESTIMATE_NETLIST)
  exit
}

set label "$::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER)"
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cid_top

# The grade reads SIGNOFF_ROLE and SIGNOFF_CORNER from the environment.
# The top's port budgets count from the mean clock arrival of the top's own
# registers, as in the top's sign-off, where the slices are macros and none of
# their registers count. Flat, the slices' registers would pull that mean
# about 0.2 ns earlier and move every port budget with it, so they are left
# out of the registers that the constraints see while they are read.
set ::clock_tree_built 1
set register_commands {}
foreach command {::all_registers ::sta::all_registers} {
  if {[info commands $command] ne ""} {
    rename $command ${command}_flat
    proc $command {args} "lmap pin \[${command}_flat {*}\$args\] {
      if {\[string match u_slice* \[get_full_name \$pin\]\]} continue
      set pin
    }"
    lappend register_commands $command
  }
}
read_sdc $::env(SDC)
foreach command $register_commands {
  rename $command {}
  rename ${command}_flat $command
}
set_propagated_clock [all_clocks]

# Parasitics of the top, then of each slice copy under its instance
set slices [get_cells -filter "ref_name == cid_slice" *]
if {[llength $slices] != 4} {
  puts "FLAT TIMING FAIL $label: [llength $slices] slices in the top's netlist, not 4"
  exit 1
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
puts "flat timing of cid_top, $label, parasitics: $::env(PARASITICS)"
puts "top: $::env(TOP_NETLIST), $::env(TOP_SPEF)"
puts "slices [lmap slice $slices {get_full_name $slice}]: $::env(SLICE_NETLIST), $::env(SLICE_SPEF)"

# Slack
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
report_tns -digits 3
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "worst setup slack $setup ns, worst hold slack $hold ns"

if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
  puts "FLAT TIMING FAIL $label: no constrained paths"
  exit 1
}
if {$setup < 0.0 || $hold < 0.0} {
  puts [format "FLAT TIMING FAIL %s: setup %.3f ns, hold %.3f ns" $label $setup $hold]
  exit 1
}
puts [format "FLAT TIMING PASS %s: setup %.3f ns, hold %.3f ns" $label $setup $hold]
