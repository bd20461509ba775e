# Via resistance of the kit's technology LEF

# The platform's RC script gives Via1 to Via4 a tenth of the LEF's 20 ohm, and the
# sign-off extracts with the LEF's values. Layer hops then looked cheap: one top
# output with 134 vias read about 0.3 kohm in the flow and 5.9 kohm at sign-off,
# and its slew of 1.38 ns went unrepaired.
set via_channel [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set via_tech [read $via_channel]
close $via_channel
foreach {match via_layer via_body} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n(.*?)\nEND\s+\1} $via_tech] {
  if {[regexp {TYPE\s+CUT} $via_body] && [regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)} $via_body -> via_ohms]} {
    [[ord::get_db_tech] findLayer $via_layer] setResistance $via_ohms
    if {[regexp {^(Via|TopVia)} $via_layer]} {
      set_layer_rc -via $via_layer -resistance [expr {$via_ohms / 1000.0}]
    }
  }
}
unset via_tech
