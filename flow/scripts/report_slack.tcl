# Placed slack at the slow corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file join [file dirname [info script]] via_resistance.tcl]
estimate_parasitics -placement

# Planned SRAM clock lead
# Clocks are ideal here, and the early branch that the clock stage builds
# for each SRAM does not exist yet, so every SRAM read would read about
# 0.7 ns short. Each SRAM clock pin is given the planned lead instead.
set sram_lead $::env(SRAM_CLOCK_LEAD)
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend sram_pins [sta::db_to_sta_pin [$inst findITerm A_CLK]]
  }
}
if {[llength $sram_pins] > 0} {
  set_clock_latency [expr {-$sram_lead}] $sram_pins
}
puts "SRAM clock pins: [llength $sram_pins], each $sram_lead ns ahead of the ideal clock"

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
