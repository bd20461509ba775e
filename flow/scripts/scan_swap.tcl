# Replace every flop by its scan twin ahead of the power grid

set block [ord::get_db_block]
set db [ord::get_db]
# A flop with Q alone takes the scan twin with Q alone, 63.5 um2 against
# 68.9 for the one with QN, which took the slice to 64.5% utilization after
# the tree and hold repair.
set scan_masters {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_masters $old_master]} {
    continue
  }
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_masters $old_master]]

  # The scan twin has SCD and SCE besides the plain flop's pins, so the cell is
  # rebuilt under the same name rather than swapped in place.
  $inst rename "${name}__plain"
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdfrbp* [$master getName]]
      && ![string match *slgcp* [$master getName]]} {
    lappend unswapped [$inst getName]
  }
}
if {[llength $unswapped] > 0} {
  utl::error FLW 21 "registers without a scan twin: [lrange $unswapped 0 9]"
}
utl::info FLW 22 "swapped $swapped flops to scan flops"
