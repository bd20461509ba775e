# Long-life grade: aged derates, transition and fanout limits, clock trunk rule

# Corner of this session
# Sign-off names the corner of each session. Any other session (synthesis, the layout's repair)
# gets the slow corner's aged derates, which is the tighter choice.
set grade_role slow
set grade_corner slow_1p08V_125C
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set grade_role $::env(SIGNOFF_ROLE)
    set grade_corner $::env(SIGNOFF_CORNER)
}

# Derates
# Setup at the slow corner carries the 5% end-of-life slowdown on top of the 5% OCV. Hold at the
# slow corner is checked in the same session, so it sees the aged late derate on the capture clock.
set grade_early 0.95
set grade_late 1.05
if {$grade_role eq "slow"} {
    set grade_late [expr {1.05 * 1.05}]
}
set_timing_derate -early -cell_delay $grade_early
set_timing_derate -early -net_delay $grade_early
set_timing_derate -late -cell_delay $grade_late
set_timing_derate -late -net_delay $grade_late

# Limits of the kit
set grade_kit_transition 1e9
set grade_kit_fanout 1e9
set grade_kit /opt/pdk
if {[info exists ::env(PDK_ROOT)]} {
    set grade_kit $::env(PDK_ROOT)
}
set grade_library [file join $grade_kit ihp-sg13g2 libs.ref sg13g2_stdcell lib sg13g2_stdcell_$grade_corner.lib]
if {![file exists $grade_library]} {
    set grade_library [file join $grade_kit ihp-sg13g2 libs.ref sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
}
if {![catch {open $grade_library} grade_channel]} {
    set grade_header [read $grade_channel 8192]
    close $grade_channel
    regexp {default_max_transition\s*:\s*([0-9.]+)} $grade_header -> grade_kit_transition
    regexp {default_max_fanout\s*:\s*([0-9.]+)} $grade_header -> grade_kit_fanout
}

# Transition and fanout limits
# Pin limits in the kit's Liberty that are tighter (0.595 ns at the SRAM inputs) stay in force,
# because the timer always takes the smaller of the Liberty and SDC limits.
set_max_transition [expr {min(0.8, $grade_kit_transition)}] [current_design]
set_max_transition -clock_path [expr {min(0.4, $grade_kit_transition)}] [all_clocks]
if {$grade_kit_fanout < 1e9} {
    set_max_fanout $grade_kit_fanout [current_design]
}

# Clock trunk rule
# Called from the clock-tree hook, once the tree is built. It returns the rule's name, and the hook
# gives the rule to the trunk nets above the leaf buffers. Widths and spacings come from the
# technology LEF that the database holds.
proc create_clock_trunk_rule {} {
    set rule CID_CLOCK_TRUNK
    if {[[ord::get_db_block] findNonDefaultRule $rule] ne "NULL"} {
        return $rule
    }
    set widths {}
    set spacings {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set name [$layer getName]
        set factor [expr {$name in {Metal4 Metal5} ? 2 : 1}]
        lappend widths $name [expr {$factor * [ord::dbu_to_microns [$layer getWidth]]}]
        lappend spacings $name [expr {$factor * [ord::dbu_to_microns [$layer getSpacing]]}]
    }
    create_ndr -name $rule -width $widths -spacing $spacings
    return $rule
}
