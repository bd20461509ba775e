# A level's Liberty view against the routed level's timing at the same corner

set design $::env(DESIGN)
set corner $::env(CORNER)

# Port arcs of the view within this much of the routed timing pass
set tolerance_ns 0.005
set tolerance_share 0.01

# Liberty reader
# Every statement must be a simple attribute, a complex attribute or a group, and every
# character of the file must belong to a token, or the view fails as unparsed.
set channel [open $::env(VIEW)]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text " " text
regsub -all {\\\n} $text " " text
set token_pattern {"[^"]*"|[A-Za-z0-9_.+\-!\[\]']+|[{}();:,]}
set tokens [regexp -all -inline $token_pattern $text]
regsub -all $token_pattern $text "" rest
if {[string trim $rest] ne ""} {
  error "$::env(VIEW): unparsed characters: [string range [string trim $rest] 0 40]"
}
unset text rest
set position 0

proc next_token {} {
  global tokens position
  if {$position >= [llength $tokens]} {
    error "$::env(VIEW): ends inside a statement"
  }
  set token [lindex $tokens $position]
  incr position
  return $token
}

proc expect {wanted} {
  set token [next_token]
  if {$token ne $wanted} {
    error "$::env(VIEW): unparsed statement, '$wanted' expected at token $::position, '$token' found"
  }
}

proc bare {token} {
  string trim $token \"
}

# A statement as {attribute NAME VALUE}, {complex NAME ARGUMENTS} or {group NAME ARGUMENTS BODY}
proc read_statement {} {
  set name [next_token]
  set token [next_token]
  if {$token eq ":"} {
    set value [bare [next_token]]
    expect ";"
    return [list attribute $name $value]
  }
  if {$token ne "("} {
    error "$::env(VIEW): unparsed statement at '$name $token'"
  }
  set arguments {}
  set token [next_token]
  while {$token ne ")"} {
    if {$token ne ","} {
      lappend arguments [bare $token]
    }
    set token [next_token]
  }
  set token [next_token]
  if {$token eq ";"} {
    return [list complex $name $arguments]
  }
  if {$token ne "\{"} {
    error "$::env(VIEW): unparsed statement after '$name ($arguments)'"
  }
  set body {}
  while {[lindex $::tokens $::position] ne "\}"} {
    lappend body [read_statement]
  }
  expect "\}"
  return [list group $name $arguments $body]
}

set library [read_statement]
if {$position != [llength $tokens]} {
  error "$::env(VIEW): text after the library group"
}
unset tokens

proc items {group kind name} {
  set found {}
  foreach item [lindex $group 3] {
    if {[lindex $item 0] eq $kind && [lindex $item 1] eq $name} {
      lappend found $item
    }
  }
  return $found
}

proc attribute {group name} {
  set item [lindex [items $group attribute $name] 0]
  return [lindex $item 2]
}

# Table templates, each as its variables and their index values
set templates {}
foreach template [items $library group lu_table_template] {
  set axes {}
  foreach axis {1 2} {
    set variable [attribute $template variable_$axis]
    if {$variable ne ""} {
      set index [lindex [items $template complex index_$axis] 0 2 0]
      lappend axes $variable [split $index ,]
    }
  }
  dict set templates [lindex $template 2 0] $axes
}

# Timing groups of every pin, buses included
set cells [items $library group cell]
if {[llength $cells] != 1} {
  error "$::env(VIEW): [llength $cells] cells, one expected"
}
set pins {}
foreach item [lindex $cells 0 3] {
  if {[lindex $item 0] eq "group" && [lindex $item 1] eq "pin"} {
    dict set pins [lindex $item 2 0] $item
  } elseif {[lindex $item 0] eq "group" && [lindex $item 1] eq "bus"} {
    foreach bit [items $item group pin] {
      dict set pins [lindex $bit 2 0] $bit
    }
  }
}

# Value of a table at the named conditions, linear between index points
proc look_up {table conditions} {
  global templates
  set template [lindex $table 2 0]
  set rows [lindex [items $table complex values] 0 2]
  if {$template eq "scalar"} {
    return [lindex $rows 0]
  }
  set axes [dict get $templates $template]
  set weights {}
  foreach {variable index} $axes {
    if {![dict exists $conditions $variable]} {
      error "$::env(VIEW): no condition for the table variable $variable"
    }
    set value [dict get $conditions $variable]
    set last [expr {[llength $index] - 1}]
    set lower 0
    while {$lower < $last - 1 && [lindex $index $lower+1] < $value} {
      incr lower
    }
    set span [expr {[lindex $index $lower+1] - [lindex $index $lower]}]
    set share [expr {$last == 0 ? 0.0 : ($value - [lindex $index $lower]) / $span}]
    lappend weights [list $lower $share]
  }
  if {[llength $weights] == 1} {
    lassign [lindex $weights 0] column share
    set line [split [lindex $rows 0] ,]
    return [expr {[lindex $line $column] + $share * ([lindex $line $column+1] - [lindex $line $column])}]
  }
  lassign [lindex $weights 0] row row_share
  lassign [lindex $weights 1] column column_share
  set corners {}
  foreach r [list $row [expr {$row + 1}]] {
    set line [split [lindex $rows $r] ,]
    lappend corners [expr {[lindex $line $column] + $column_share * ([lindex $line $column+1] - [lindex $line $column])}]
  }
  lassign $corners first second
  return [expr {$first + $row_share * ($second - $first)}]
}

# The view's value of one arc, or "" where the view has none
proc view_value {port related type early table conditions} {
  global pins
  if {![dict exists $pins $port]} {
    return ""
  }
  foreach timing [items [dict get $pins $port] group timing] {
    if {[bare [attribute $timing related_pin]] ne $related || [attribute $timing timing_type] ne $type} {
      continue
    }
    if {([llength [items $timing attribute sdf_cond]] > 0) != $early} {
      continue
    }
    set found [items $timing group $table]
    if {[llength $found] == 1} {
      return [look_up [lindex $found 0] $conditions]
    }
  }
  return ""
}

proc view_arc_exists {port type} {
  global pins
  if {![dict exists $pins $port]} {
    return 0
  }
  foreach timing [items [dict get $pins $port] group timing] {
    if {[attribute $timing timing_type] eq $type} {
      return 1
    }
  }
  return 0
}

# Routed level at this corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Constraints as the view was written
# Uncertainty is left out, because the view leaves it to the level that reads it.
source [file join [file dirname [info script]] scripts view_constraints.tcl]
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set_clock_uncertainty 0 [all_clocks]

# Paths of one report, each as a dict of what the arcs need
# A line that fits none of the report's forms fails the check.
set report_steps {
  "clock network delay (propagated)" "clock source latency" "clock uncertainty"
  "clock reconvergence pessimism" "library setup time" "library hold time"
  "clock gating setup time" "clock gating hold time" "input external delay"
  "output external delay" "max_delay" "min_delay"
}
proc read_paths {report} {
  set paths {}
  set path {}
  set part launch
  foreach line [split $report \n] {
    set numbers {}
    set words $line
    while {[regexp {^\s*(-?[0-9]+\.[0-9]+)(.*)$} $words -> number words]} {
      lappend numbers $number
    }
    set words [string trim $words]
    if {[regexp {^Startpoint: } $line]} {
      if {[dict size $path]} {
        lappend paths $path
      }
      set path {}
      set part launch
      continue
    }
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(Endpoint|Path Group|Path Type): } $line]
        || [regexp {^(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description$} [string trim $line]]
        || $line eq "No paths found."} {
      continue
    }
    if {[llength $numbers] == 0} {
      error "unparsed line in the timing report: $line"
    }
    set time [lindex $numbers end]
    if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $words -> clock edge]} {
      if {$part eq "launch"} {
        dict set path launch_edge $time
        dict set path launch_clock $clock
      } else {
        dict set path capture_edge $time
        dict set path clock $clock
      }
    } elseif {[regexp {^[v^] \S+ \(in\)$} $words]} {
      dict set path port_time $time
      dict set path port_slew [lindex $numbers end-2]
    } elseif {[regexp {^[v^] \S+ \(out\)$} $words]} {
      dict set path port_time $time
    } elseif {$words eq "data arrival time"} {
      if {$part eq "launch"} {
        dict set path arrival $time
        set part capture
      }
    } elseif {$words eq "data required time"} {
      dict set path required $time
    } elseif {[regexp {^slack \((MET|VIOLATED)\)$} $words]} {
    } elseif {[regexp {^[v^] \S+ \(\S+\)$} $words]} {
      if {$part eq "launch" && [llength $numbers] == 4} {
        dict set path driver_load [lindex $numbers 0]
      }
    } elseif {[regsub {^[v^] } $words ""] ni $::report_steps} {
      error "unparsed line in the timing report: $line"
    }
  }
  if {[dict size $path]} {
    lappend paths $path
  }
  return $paths
}

proc report {args} {
  with_output_to_variable text {report_checks {*}$args -fields {slew cap} -digits 4 -group_path_count 1 -no_line_splits}
  return [read_paths $text]
}

set results {}
set misses 0
set left_out {}
proc compare {port arc edge view routed} {
  global results misses tolerance_ns tolerance_share
  if {$view eq "" || $routed eq ""} {
    set state [expr {$view eq "" ? "missing in the view" : "no routed path"}]
    incr misses
    lappend results [format "%-22s %-14s %-5s %9s %9s %9s  %s" $port $arc $edge \
      [expr {$view eq "" ? "--" : [format %.4f $view]}] [expr {$routed eq "" ? "--" : [format %.4f $routed]}] -- $state]
    return
  }
  set difference [expr {$view - $routed}]
  set allowed [expr {$tolerance_ns + $tolerance_share * abs($routed)}]
  set state pass
  if {abs($difference) > $allowed} {
    set state miss
    incr misses
  }
  lappend results [format "%-22s %-14s %-5s %9.4f %9.4f %+9.4f  %s" $port $arc $edge $view $routed $difference $state]
}

# Skipped ports
# A port under case analysis has no arc. A port whose bound is a path exception is listed
# in SKIP_PORTS by the caller, because its view arc holds a different quantity.
set skipped [split [string trim $::env(SKIP_PORTS)]]
set compared 0

# Setup and hold of the inputs
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $skipped || [get_property $port direction] ne "input"} {
    continue
  }
  foreach edge {rise fall} {
    foreach {arc delay} {setup max hold min} {
      set worst ""
      foreach path [report -${edge}_from $port -path_delay $delay] {
        if {![dict exists $path capture_edge] || ![dict exists $path port_time]} {
          continue
        }
        set data [expr {[dict get $path arrival] - [dict get $path port_time]}]
        set clock_side [expr {[dict get $path required] - [dict get $path capture_edge]}]
        set margin [expr {$arc eq "setup" ? $data - $clock_side : $clock_side - $data}]
        if {$worst eq "" || $margin > $worst} {
          set worst $margin
          set clock [dict get $path clock]
          set slew [dict get $path port_slew]
        }
      }
      if {$worst eq ""} {
        if {[view_arc_exists $name ${arc}_rising]} {
          compare $name ${arc}_rising $edge 0.0 ""
        } else {
          lappend left_out $name
        }
        continue
      }
      set related [get_property [get_property [get_clocks $clock] sources] full_name]
      set conditions [list related_pin_transition 0.0 constrained_pin_transition $slew]
      set view [view_value $name $related ${arc}_rising 0 ${edge}_constraint $conditions]
      compare $name ${arc}_rising $edge $view $worst
      incr compared
    }
  }
}

# Clock to output, underated
# The view holds these arcs without the grade's derates, because the level that reads it
# derates cell arcs itself. Its setup and hold arcs above hold the derates, since no level
# derates a check arc.
unset_timing_derate
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped || [get_property $port direction] ne "output"} {
    continue
  }
  foreach edge {rise fall} {
    foreach {delay early} {max 0 min 1} {
      set arc [expr {$early ? "clock_to_out_min" : "clock_to_out_max"}]
      set found ""
      foreach path [report -${edge}_to $port -path_delay $delay] {
        if {[dict exists $path launch_clock] && [dict exists $path port_time]} {
          set found $path
        }
      }
      if {$found eq ""} {
        if {[view_arc_exists $name rising_edge]} {
          compare $name $arc $edge 0.0 ""
        } else {
          lappend left_out $name
        }
        continue
      }
      set related [get_property [get_property [get_clocks [dict get $found launch_clock]] sources] full_name]
      set routed [expr {[dict get $found port_time] - [dict get $found launch_edge]}]
      set conditions [list input_net_transition 0.0 total_output_net_capacitance [dict get $found driver_load]]
      set view [view_value $name $related rising_edge $early cell_$edge $conditions]
      compare $name $arc $edge $view $routed
      incr compared
    }
  }
}

puts [format "%-22s %-14s %-5s %9s %9s %9s  %s" port arc edge view routed difference state]
puts [join $results \n]
puts "no routed path and no arc: [lsort -unique $left_out]"
puts "left out: $clock_ports $skipped"
puts "$design $corner: $compared arcs compared, $misses failed, tolerance $tolerance_ns ns + [expr {100 * $tolerance_share}]%"
if {$misses > 0 || $compared == 0} {
  error "$design $corner: the view does not match the routed timing"
}
