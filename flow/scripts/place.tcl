# Read flops held at the pin edge of their SRAM

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round(30.0 * $dbu)}]
set keepout [expr {round(2.0 * $dbu)}]

# The SRAM's clock to data takes most of the cycle, so each A_DOUT flop goes
# into a region that spans the pin edge and runs 30 um into the gap.
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        lappend flops [$load getInst]
      }
    }
  }
  if {[llength $flops] == 0} {
    continue
  }

  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $keepout - $depth}]
    set y2 [expr {[$box yMin] - $keepout}]
  } else {
    set y1 [expr {[$box yMax] + $keepout}]
    set y2 [expr {[$box yMax] + $keepout + $depth}]
  }
  set name "read_[string map {. _ / _} [$inst getName]]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
  $region setRegionType INCLUSIVE
  foreach flop $flops {
    $region addInst $flop
  }
  utl::info FLW 40 "[llength $flops] read flops of [$inst getName] held at its pin edge"
}
