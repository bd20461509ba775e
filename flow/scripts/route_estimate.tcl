# Global route of a placed top, with the use of the slice channels

read_db $::env(ODB)
source $::env(FASTROUTE_TCL)

set out $::env(OUT)
global_route -congestion_iterations 50 -congestion_report_file $out.congestion.rpt -allow_congestion
write_guides $out.guides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Vertical wires that cross the middle of each channel, per layer
set channels [dict create]
foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
  lassign [box_of $west] wx1 wy1 wx2 wy2
  lassign [box_of $east] ex1 ey1 ex2 ey2
  dict set channels "$west-$east" [list $wx2 $wy1 $ex1 $wy2]
}

set guides [open $out.guides]
set net ""
set crossing [dict create]
while {[gets $guides line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $line ne "(" && $line ne ")"} {
    set net $line
    continue
  }
  if {[llength $fields] != 5} {
    continue
  }
  lassign $fields x1 y1 x2 y2 layer
  dict for {name box} $channels {
    lassign $box cx1 cy1 cx2 cy2
    set middle [expr {($cy1 + $cy2) / 2}]
    if {$x2 > $cx1 && $x1 < $cx2 && $y1 <= $middle && $y2 >= $middle} {
      dict set crossing $name $layer $net 1
    }
  }
}
close $guides

set tech [ord::get_db_tech]
dict for {name box} $channels {
  lassign $box cx1 cy1 cx2 cy2
  set width [expr {($cx2 - $cx1) / double($dbu)}]
  puts "channel $name: [format %.2f $width] um wide, from y [format %.1f [expr {$cy1 / double($dbu)}]] to [format %.1f [expr {$cy2 / double($dbu)}]] um"
  foreach layer {Metal2 Metal4} {
    set tracks [expr {int($width / 0.48)}]
    set adjustment [[$tech findLayer $layer] getLayerAdjustment]
    set nets 0
    if {[dict exists $crossing $name $layer]} {
      set nets [dict size [dict get $crossing $name $layer]]
    }
    puts "  $layer: $nets nets across the middle, $tracks tracks, [expr {int($tracks * (1.0 - $adjustment))}] after the adjustment of $adjustment"
  }
}
