# Before global route: clock layers, and at the top the slice-edge diodes and capacity cuts

# Trunks (clock nets that reach no register or macro clock pin) on Metal4 and Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# The clock layers alone left trunks below clock gates, and the ways into
# buffer pins, on Metal2 and Metal3 for up to 10 um. Each net on the trunk
# rule is held to Metal4 and Metal5, so that only the via stack over a pin
# lies below them.
source $::env(FLOW_SCRIPTS)/trunk_layers.tcl

if {$::env(DESIGN_NAME) eq "cid_top"} {

  # Diodes at the slice edges
  # The slice's abstract has no antenna values, so a top wire into a slice
  # input, or from a slice output to a gate, can break the rule in the GDS
  # while check_antennas passes. Every slice input gets a diode beside its
  # pin, and every gate that a slice drives gets one beside it.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set edge_offset [expr {round(8.0 * $dbu)}]
  set ::diode_count 0

  proc add_diode {net x y} {
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block $::diode_master "slice_diode_$::diode_count"]
    incr ::diode_count
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }

  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "cid_slice"} {
      continue
    }
    set slice_box [$slice getBBox]
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set pin_box [$iterm getBBox]
        set x [$pin_box xMin]
        if {abs([$pin_box yMin] - [$slice_box yMin]) < abs([$pin_box yMax] - [$slice_box yMax])} {
          set y [expr {[$slice_box yMin] - $edge_offset}]
        } else {
          set y [expr {[$slice_box yMax] + $edge_offset}]
        }
        add_diode $net $x $y
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$load_master isBlock] && $load_master ne $::diode_master} {
            lassign [[$load getInst] getLocation] x y
            add_diode $net $x $y
          }
        }
      }
    }
  }
  utl::info FLW 70 "$::diode_count diodes at the slice edges"
  global_connect
  detailed_placement
  check_placement

  # Capacity cuts over the spine only
  source $::env(FLOW_SCRIPTS)/grt.tcl
}
