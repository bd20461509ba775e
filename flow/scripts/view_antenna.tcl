# Antenna areas of a block's pins, from the cells that each pin's net reaches

# Gate and diffusion area of every cell pin in the kit's LEF files
set pin_gate {}
set pin_diff {}
foreach lef $::env(LEFS) {
  set channel [open $lef]
  set macro ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
      set table [expr {$kind eq "GATE" ? "pin_gate" : "pin_diff"}]
      # A pin may state its area on several layers, all of the same device
      if {![dict exists [set $table] $macro/$pin] || $area > [dict get [set $table] $macro/$pin]} {
        dict set $table $macro/$pin $area
      }
    }
  }
  close $channel
}

read_db $::env(ODB)
set block [ord::get_db_block]

# Sum over the net of each signal pin
set gate_of {}
set diff_of {}
set unknown {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set known 0
    if {[dict exists $pin_gate $key]} {
      set gate [expr {$gate + [dict get $pin_gate $key]}]
      set known 1
    }
    if {[dict exists $pin_diff $key]} {
      set diff [expr {$diff + [dict get $pin_diff $key]}]
      set known 1
    }
    if {!$known} {
      lappend unknown "[$bterm getName] $key"
    }
  }
  dict set gate_of [$bterm getName] $gate
  dict set diff_of [$bterm getName] $diff
}
foreach entry [lsort -unique $unknown] {
  puts "no antenna area in the LEF files: $entry"
}

# Abstract, with the areas checked or added pin by pin
# The router's abstract already states areas of its own. Where it does, they must agree with
# ours within rounding, and where it does not, ours are added after the pin's USE line.
set channel [open $::env(LEF)]
set lines [split [read $channel] \n]
close $channel
set output {}
set pin ""
set misses 0
set added 0
set checked 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && [dict exists $gate_of $name]} {
    set pin $name
    set stated {}
    set pending {}
  } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
    dict set stated $kind $area
  } elseif {$pin ne "" && [regexp {^\s*USE\s+} $line]} {
    lappend output $line
    set pending [llength $output]
    continue
  } elseif {$pin ne "" && [regexp {^\s*PORT\s*$} $line]} {
    foreach {kind ours} [list GATE [dict get $gate_of $pin] DIFF [dict get $diff_of $pin]] {
      if {$ours == 0.0 && ![dict exists $stated $kind]} {
        continue
      }
      if {[dict exists $stated $kind]} {
        set theirs [dict get $stated $kind]
        incr checked
        if {abs($theirs - $ours) > 0.01 * max($ours, 0.001)} {
          puts "pin $pin: ANTENNA${kind}AREA $theirs in the abstract, $ours from its net"
          incr misses
        }
        continue
      }
      set text [format "    ANTENNA%sAREA %.4f ;" $kind $ours]
      if {$kind eq "GATE"} {
        set text "    ANTENNAMODEL OXIDE1 ;\n$text"
      }
      set output [linsert $output $pending $text]
      incr added
    }
    set pin ""
  }
  lappend output $line
}

puts "antenna areas: [dict size $gate_of] signal pins, $checked stated values checked, $misses differ, $added added"
if {$misses > 0 || [llength $unknown] > 0} {
  error "antenna areas of the abstract do not match the cells on their nets"
}
set channel [open $::env(OUT) w]
puts -nonewline $channel [join $output \n]
close $channel
