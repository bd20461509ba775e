# Manifest of the hand-off views: write it, or check the folder against it
# tclsh view_manifest.tcl write FOLDER COMMIT LEVEL RELEASE ..., or tclsh view_manifest.tcl check FOLDER

lassign $argv action folder commit
set releases [lrange $argv 3 end]
set manifest [file join $folder manifest.txt]
set levels {cid_slice cid_top}

# View and corner or mode of a file, from its name
proc describe {level name} {
  set patterns [list \
    "^$level\\.gds\$" {gds -} \
    "^$level\\.lef\$" {lef -} \
    "^${level}_(slow|typ|fast)\\.lib\$" {liberty CORNER} \
    "^${level}_(slow|typ|fast)\\.spef\$" {spef CORNER} \
    "^$level\\.v\$" {netlist -} \
    "^${level}_physical\\.v\$" {netlist_physical -} \
    "^${level}_(func|shift)\\.sdc\$" {sdc CORNER} \
    "^grade\\.tcl\$" {grade func,shift}]
  foreach {pattern kind} $patterns {
    if {[regexp $pattern $name -> which]} {
      return [string map [list CORNER $which] $kind]
    }
  }
  error "$level/$name is no hand-off view"
}

proc checksum {path} {
  lindex [exec sha256sum $path] 0
}

if {$action eq "write"} {
  set lines [list "# file level view corner_or_mode sha256 release commit"]
  foreach level $levels {
    set names [lsort [lmap path [glob -nocomplain -directory [file join $folder $level] *] {file tail $path}]]
    if {![llength $names]} {
      error "no views in [file join $folder $level]"
    }
    foreach name $names {
      if {![dict exists $releases $level]} {
        error "no release given for $level"
      }
      lappend lines [join [list $level/$name $level {*}[describe $level $name] [checksum [file join $folder $level $name]] \
        [dict get $releases $level] $commit]]
    }
  }
  set channel [open $manifest w]
  puts $channel [join $lines \n]
  close $channel
  exit 0
}

if {$action ne "check"} {
  error "write or check, not '$action'"
}

# Every file named, present, not empty and unchanged, and every file in the folders named
set channel [open $manifest]
set named {}
set failures 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 7} {
    puts "unparsed manifest line: $line"
    incr failures
    continue
  }
  lassign $line name level view corner sum release built
  dict set named $name 1
  set path [file join $folder $name]
  if {![file exists $path] || [file size $path] == 0} {
    puts "$name: missing or empty"
    incr failures
  } elseif {[checksum $path] ne $sum} {
    puts "$name: checksum differs from the manifest"
    incr failures
  } elseif {[describe $level [file tail $name]] ne [list $view $corner] || ![regexp {^[0-9a-f]{40}(-dirty)?$} $built]
             || ![regexp {^[0-9]+\.[0-9]+(_l[0-9]+)?$} $release]} {
    puts "$name: view, corner, release or commit does not fit the file"
    incr failures
  }
}
close $channel
foreach level $levels {
  foreach path [glob -nocomplain -directory [file join $folder $level] *] {
    set name $level/[file tail $path]
    if {![dict exists $named $name]} {
      puts "$name: not in the manifest"
      incr failures
    }
  }
  set expected [list $level.gds $level.lef $level.v ${level}_physical.v ${level}_func.sdc ${level}_shift.sdc grade.tcl]
  foreach corner {slow typ fast} {
    lappend expected ${level}_$corner.lib ${level}_$corner.spef
  }
  foreach name $expected {
    if {![dict exists $named $level/$name]} {
      puts "$level/$name: no such view in the manifest"
      incr failures
    }
  }
}
puts "manifest: [dict size $named] files named, $failures failed"
if {$failures || ![dict size $named]} {
  exit 1
}
