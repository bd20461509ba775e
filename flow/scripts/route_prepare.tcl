# Before global route: clock layers

# Trunks (clock nets that reach no register or macro clock pin) on Metal4 and Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# The clock layers alone left trunks below clock gates, and the ways into
# buffer pins, on Metal2 and Metal3 for up to 10 um. Each net on the trunk
# rule is held to Metal4 and Metal5, so that only the via stack over a pin
# lies below them.
source $::env(FLOW_SCRIPTS)/trunk_layers.tcl

if {$::env(DESIGN_NAME) eq "cid_top"} {

  # Diodes beside the slice inputs
  # The router's antenna check counts a diode that only a higher metal joins,
  # so a diode that its repair put anywhere on a net left the wire at a slice
  # input unprotected: the sign-off read three such nets at ratios of 218 to
  # 321 against 200, where the router found none. Each slice input gets a
  # diode beside its pin, where the wire into the pin reaches it low down. A
  # slice output needs none, since its driver's diffusion sits at the pin.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set edge_offset [expr {round(8.0 * $dbu)}]
  set diodes 0
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "cid_slice"} {
      continue
    }
    set slice_box [$slice getBBox]
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      set pin_box [$iterm getBBox]
      if {abs([$pin_box yMin] - [$slice_box yMin]) < abs([$pin_box yMax] - [$slice_box yMax])} {
        set y [expr {[$slice_box yMin] - $edge_offset}]
      } else {
        set y [expr {[$slice_box yMax] + $edge_offset}]
      }
      set diode [odb::dbInst_create $block $diode_master "slice_input_diode_$diodes"]
      $diode setLocation [$pin_box xMin] $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
  utl::info FLW 70 "$diodes diodes beside the slice inputs"
  global_connect
  detailed_placement
  check_placement
}
