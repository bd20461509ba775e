# Slice abstract and one corner's timing view

set corner $::env(CORNER)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell_$corner_name.lib
read_liberty $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_name.lib
read_db $::env(ODB)

# A routed slice is timed on its built tree and extracted wires
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set ::clock_tree_built 1
}

# The constraints leave the clock port's driver out of a view, which would
# otherwise count it into every arc.
# The grade's derates follow the corner of the view.
set ::cid_timing_view 1
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set ::env(SIGNOFF_CORNER) $corner_name
read_sdc $::env(SDC)

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(OUT)/cid_slice.spef
  read_spef $::env(OUT)/cid_slice.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(OUT)/cid_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/cid_slice.lef
}
