# Setup repair before the clock tree, and the scan enable tree

# Scan enable tree from its port: the nets, and the largest number of loads on one
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set tree {}
  set worst 0
  set enables 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        incr enables
      } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    set worst [expr {max($worst, $loads)}]
  }
  return [list $tree $worst $enables]
}

# Pin pockets for port buffers and repeaters only
# The pockets above the north slices hold the north pins' port buffers and
# the repeaters that repair adds on their long nets down to the spine. Global
# placement drew an APB inverter of synthesis beside its port buffer in the
# west pocket, 977 um from the nearest spare group, where an ECO would find
# no spare. Any such cell is moved to the top of the spine below it, and
# detailed placement legalizes it there.
if {$::env(DESIGN_NAME) eq "cid_top"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  set spine_top [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] >= $middle} {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
  set north_slices $spine_top
  set spine_top [expr {$spine_top - round(20.0 * $dbu)}]
  set moved 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] || [$box yMin] < $north_slices} {
      continue
    }
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $inst setLocation $x $spine_top
        incr moved
      }
    }
  }
  utl::info FLW 46 "$moved cells moved out of the pin pockets into the spine"
}

# Long wires get repeaters whatever their estimated slew. A top output that
# ran 950 um up the channel between the north slices hopped between Metal4
# and Metal5 134 times, and with 20 ohm a via its slew read 1.38 ns at sign-off
# against 0.4 ns in the flow's extraction.
repair_design -max_wire_length 400

# scan_en is held at 0 in the functional constraints, so setup repair sees the
# tree that repair_design built as idle and would take its buffers out.
lassign [scan_enable_tree] tree worst enables
foreach net $tree {
  $net setDoNotTouch 1
}

repair_timing -setup -setup_margin 0.0 -skip_last_gasp

# The net from the scan_en pin to its own buffer stays held (port_buffers.tcl)
foreach net $tree {
  if {[llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 0
  }
}

lassign [scan_enable_tree] tree worst enables
if {$worst > 8} {
  utl::error FLW 50 "a net of the scan_en tree drives $worst pins"
}
utl::info FLW 51 "scan_en reaches $enables scan enables, at most $worst loads a net"
