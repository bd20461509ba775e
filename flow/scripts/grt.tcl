# Top: routing capacity cut only where cells are

# The capacity cuts leave room for pin access and detours around cells, which
# only the spine has. The slice channels, the north strip and the margins hold
# no cells, and with the cuts the 40 um channel could not carry the north ports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_ly 0
set spine_uy [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cid_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
    set spine_ly [expr {max($spine_ly, [$box yMax])}]
  } else {
    set spine_uy [expr {min($spine_uy, [$box yMin])}]
  }
}
set die [$block getDieArea]
set spine [list [expr {[$die xMin] / double($dbu)}] [expr {$spine_ly / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {$spine_uy / double($dbu)}]]

foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer 0.0
  set_global_routing_region_adjustment $spine -layer $layer -adjustment $adjustment
}
