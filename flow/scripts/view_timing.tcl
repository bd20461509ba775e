# One corner's parasitics and timing view of a finished level

set design $::env(DESIGN)
set corner $::env(CORNER)
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)

# Via resistance of the technology LEF, as the sign-off extracts
source [file join [file dirname [info script]] via_resistance.tcl]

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
