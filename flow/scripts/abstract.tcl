# Slice abstract and one corner's timing view, for the top's flow

set corner $::env(CORNER)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set ::env(DESIGN) cid_slice
set ::env(LIBS) [list $kit/lib/sg13g2_stdcell_$corner_name.lib $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_name.lib]
set ::env(TECH_LEF) $kit/lef/sg13g2_tech.lef
set ::env(RULES) $kit/rcx_patterns.rules
source [file join [file dirname [info script]] view_timing.tcl]

# The antenna step writes the LEF that the top reads from this one
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/cid_slice_abstract.lef
}
