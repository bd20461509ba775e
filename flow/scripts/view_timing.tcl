# One corner's parasitics and timing view of a finished level

set design $::env(DESIGN)
set corner $::env(CORNER)
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)

# Via resistance from the technology LEF
# The flow's set_layer_rc leaves a tenth of the LEF's 20 ohm on Via1 to Via4 in the database.
set channel [open $::env(TECH_LEF)]
set tech [read $channel]
close $channel
foreach {match layer body} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n(.*?)\nEND\s+\1} $tech] {
  if {[regexp {TYPE\s+CUT} $body] && [regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Parasitics
# The kit's calibrated rules are nominal only. The slow corner takes their capacitance 12%
# higher and the fast one 12% lower, which is the spread of the kit's min and max rule sets
# about their own nominal set. Resistance stays nominal.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
extract_parasitics -ext_model_file $::env(RULES)
set spef $::env(OUT)/${design}_$corner.spef
write_spef $spef.raw
set channel [open $spef.raw]
set text [read $channel]
close $channel
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
  error "no C_UNIT line in $spef.raw"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
file delete $spef.raw
unset text
read_spef $spef

# Constraints, with the clock ideal at its port
source [file join [file dirname [info script]] view_constraints.tcl]

write_timing_model -library_name $design $::env(OUT)/${design}_$corner.lib
