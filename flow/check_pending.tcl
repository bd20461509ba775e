# Flow results against signoff/pending: negative slack of a stage, or router DRC
# violations, fail unless listed
# Usage: tclsh flow/check_pending.tcl PENDING LEVEL:STAGE:REPORT ... (STAGE drc reads a route log)

lassign $argv pending_file
set listed {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend listed [lindex [split $line] 0]
  }
  close $channel
}

set failures 0
foreach item [lrange $argv 1 end] {
  lassign [split $item :] level stage report
  if {![file exists $report]} {
    puts "FAIL $level $stage: no report $report"
    incr failures
    continue
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {$stage eq "drc"} {
    set counts [regexp -all -inline {Number of violations = ([0-9]+)} $text]
    if {[llength $counts] == 0} {
      puts "FAIL $level drc: no violation count in $report"
      incr failures
      continue
    }
    set count [lindex $counts end]
    set key "flow_route_drc_$level"
    if {$count > 0 && [lsearch -exact $listed $key] < 0} {
      puts "FAIL $level drc: $count router violations, and $key is not in $pending_file"
      incr failures
    } elseif {$count > 0} {
      puts "OPEN $level drc: $count router violations, listed as $key"
    } else {
      puts "PASS $level drc: no router violations"
    }
    continue
  }
  if {![regexp {worst slack max (-?[0-9.]+)} $text -> slack]} {
    puts "FAIL $level $stage: no setup slack in $report"
    incr failures
    continue
  }
  set key "flow_${stage}_slack_$level"
  if {$slack < 0 && [lsearch -exact $listed $key] < 0} {
    puts "FAIL $level $stage: setup slack $slack ns, and $key is not in $pending_file"
    incr failures
  } elseif {$slack < 0} {
    puts "OPEN $level $stage: setup slack $slack ns, listed as $key"
  } else {
    puts "PASS $level $stage: setup slack $slack ns"
  }
}
if {$failures > 0} {
  puts "pending check: $failures failed"
  exit 1
}
puts "pending check: passed"
