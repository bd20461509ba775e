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
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set microns [expr {[$die dx] / $dbu}]
if {![info exists ::env(ZOOM_PREFIX)] && ![info exists ::env(ZOOM_FILE)]} {
  save_image -resolution [expr {max(0.5, $microns / 1600.0)}] $::env(PNG)
  exit
}

# Or the cells whose names start with ZOOM_PREFIX, or that ZOOM_FILE lists,
# with 20 um around them
set listed {}
if {[info exists ::env(ZOOM_FILE)]} {
  set listed [split [string trim [read [open $::env(ZOOM_FILE)]]] "\n"]
}
proc zoomed {name} {
  if {[info exists ::env(ZOOM_PREFIX)]} {
    return [string match $::env(ZOOM_PREFIX)* $name]
  }
  return [expr {[lsearch -exact $::listed $name] >= 0}]
}
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[zoomed [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $boxes]} {
  error "no cell to zoom on"
}
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / $dbu - 20}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / $dbu - 20}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / $dbu + 20}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / $dbu + 20}]
# Only the wires of nets that reach those cells
foreach net [[ord::get_db_block] getNets] {
  set reached 0
  foreach iterm [$net getITerms] {
    if {[zoomed [[$iterm getInst] getName]]} {
      set reached 1
      break
    }
  }
  if {!$reached && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {max(0.05, ($x1 - $x0) / 1200.0)}] $::env(PNG)
