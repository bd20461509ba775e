# After detailed route: the clock-trunk patches

source [file join [file dirname [info script]] trunk_widen.tcl]
