# Power grid of both levels

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set sram_masters {}
set slice_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && [lsearch -exact $sram_masters $master] < 0} {
    lappend sram_masters $master
  } elseif {$master eq "cid_slice" && [llength $slice_masters] == 0} {
    lappend slice_masters $master
  }
}

# Standard-cell grid: Metal1 rails joined straight to vertical TopMetal1
# straps. The slice brings its supply out on TopMetal1, the top on TopMetal2.
if {$::env(DESIGN_NAME) eq "cid_slice"} {
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 60.0 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

if {$::env(DESIGN_NAME) eq "cid_top"} {
  add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# SRAMs bring VDD!, VDDARRAY! and VSS! up as vertical Metal4 bars, which the
# cell grid never reaches. Horizontal Metal5 straps at a 20 um pitch cross
# every bar at least twice and join TopMetal1 above.
if {[llength $sram_masters] > 0} {
  define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

# A slice's TopMetal1 supply pins meet the top's TopMetal2 straps
if {[llength $slice_masters] > 0} {
  define_pdn_grid -macro -name slice -cells $slice_masters -voltage_domains CORE \
    -halo {0.0 0.0 0.0 0.0}
  add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}
}
