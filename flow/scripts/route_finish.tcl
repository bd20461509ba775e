# After detailed route: the trunk rule on the tapered pieces of the clock trunks

source [file join [file dirname [info script]] trunk_widen.tcl]
