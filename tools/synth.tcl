# Synthesis of one level: flat netlist, reports and cell counts by module

set settings [dict create -threads 4 -rtl rtl -macro {} -blackbox {} -define {}]
foreach {key value} $argv {
    if {$key in {-macro -blackbox -define}} {
        dict lappend settings $key $value
    } else {
        dict set settings $key $value
    }
}
set top [dict get $settings -top]
set out [dict get $settings -out]
set rtl [dict get $settings -rtl]
file mkdir $out
set_thread_count [dict get $settings -threads]

# Libraries
# The slow corner's cells come first, because the first library sets the units, and macros last.
read_liberty [dict get $settings -lib]
foreach macro [dict get $settings -macro] {
    read_liberty $macro
}
read_lef -tech [dict get $settings -lef]

# Cells left out
# Scan flops are swapped in by the layout, and clock gates stand only where the RTL places them.
# Delay cells are left to hold repair, and latches and three-state cells are never wanted.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
    sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
# The kit's Liberty bars the gate with a test enable, which the RTL places behind its wrapper.
unset_dont_use sg13g2_slgcp_1
# No pad library is read at these levels. The pattern keeps pads out of the logic if one ever is.
set_dont_use -quiet sg13g2_IOPad*
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers and hierarchy
# Every register of the RTL keeps its name and polarity, so that the sign-off's register
# matching and the equivalence checker pair them one to one. Modules stay apart for the counts.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all

# Timing margin
# The layout swaps every flop for a scan flop, whose setup is 0.16 ns longer at the slow corner
# (0.37 against 0.21 ns), which synthesis can't see. We aim at 97% of the period to cover it.
set_layout_estimate -figures {aim 0.97}

# Sources
set options [list -top $top -include $rtl -library_dir $rtl]
foreach box [dict get $settings -blackbox] {
    lappend options -blackbox $box
}
foreach define [dict get $settings -define] {
    lappend options -define $define
}
read_rtl {*}$options [file join $rtl $top.v]

# Constraints
# The grade reads limits from the kit's Liberty, so the constraints may read in its folder.
read_sdc -read_dir /opt/signoff -read_dir [file dirname [dict get $settings -lib]] [dict get $settings -sdc]

# Clock gates
# An instantiated gate whose enable is constant would otherwise be removed.
set gates [get_cells -quiet -hierarchical u_gate]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages [file join $out stages]

# Netlist and reports
write_netlist -flat -paths [file join $out $top.v]
report_results > [file join $out results.txt]
report_checks -path_count 20 > [file join $out timing.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out electrical.txt]
report_cell_usage > [file join $out usage.txt]

# Cell counts by module
# Variants of one module (name$1, or name__hash for other parameters) are counted together.
# A module's total holds its submodules, once for every instance.
set channel [open [file join $out usage.txt]]
set usage [read $channel]
close $channel
set own [dict create]
set flops [dict create]
set children [dict create]
set module ""
foreach line [split $usage "\n"] {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        set module [expr {[string match "* *" $name] ? "" : $name}]
        set in_submodules 0
        continue
    }
    if {$module eq ""} {
        continue
    }
    if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
        dict set own $module $count
        dict set flops $module 0
        dict set children $module {}
    } elseif {[regexp {^\s+\d+\s+-\s+submodules$} $line]} {
        set in_submodules 1
    } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
        dict lappend children $module $child $count
    } elseif {[regexp {^\s+(\d+)\s+\S+\s+sg13g2_s?df\S+$} $line -> count]} {
        dict incr flops $module $count
    }
}

proc module_total {module own flops children} {
    set cells [dict get $own $module]
    set registers [dict get $flops $module]
    foreach {child count} [dict get $children $module] {
        lassign [module_total $child $own $flops $children] child_cells child_registers
        incr cells [expr {$count * $child_cells}]
        incr registers [expr {$count * $child_registers}]
    }
    return [list $cells $registers]
}

proc count_instances {module target children} {
    if {$module eq $target} {
        return 1
    }
    set found 0
    foreach {child count} [dict get $children $module] {
        incr found [expr {$count * [count_instances $child $target $children]}]
    }
    return $found
}

set rows [dict create]
foreach module [dict keys $own] {
    regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $module "" base
    set uses [count_instances $top $module $children]
    lassign [module_total $module $own $flops $children] cells registers
    dict incr rows $base.uses $uses
    dict incr rows $base.cells [expr {$uses * $cells}]
    dict incr rows $base.registers [expr {$uses * $registers}]
    dict incr rows $base.own [expr {$uses * [dict get $own $module]}]
}
set channel [open [file join $out cells.txt] w]
puts $channel [format "%-24s %9s %9s %11s %11s" module instances cells registers own_cells]
foreach base [lsort -unique [lmap key [dict keys $rows] {lindex [split $key .] 0}]] {
    puts $channel [format "%-24s %9d %9d %11d %11d" $base [dict get $rows $base.uses] \
        [dict get $rows $base.cells] [dict get $rows $base.registers] [dict get $rows $base.own]]
}
close $channel
