# Picture of a placed level
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply grid covers the cells, so this session drops its wires and pins
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# About 1,600 pixels across, whatever the level's size
set die [[ord::get_db_block] getDieArea]
set microns [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {max(0.5, $microns / 1600.0)}] $::env(PNG)
