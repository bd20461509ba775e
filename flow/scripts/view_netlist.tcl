# Netlists of a finished level: logic only, and with every cell and supply for LVS

read_db $::env(ODB)
set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $::env(OUT)/$::env(DESIGN).v
write_verilog -include_pwr_gnd $::env(OUT)/$::env(DESIGN)_physical.v
