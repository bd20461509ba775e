# Clock trunks held to Metal4 and Metal5

source $::env(ROUTER_HOOKS)

set trunk_rule [[ord::get_db_block] findNonDefaultRule CID_CLOCK_TRUNK]
set trunk_names {}
foreach net [[ord::get_db_block] getNets] {
  if {$trunk_rule ne "NULL" && [$net getNonDefaultRule] eq $trunk_rule} {
    lappend trunk_names [$net getName]
  }
}
if {[llength $trunk_names] == 0} {
  utl::error FLW 84 "no net on the clock trunk rule"
}
hold_net_layers Metal4-Metal5 $trunk_names
utl::info FLW 85 "[llength $trunk_names] clock trunk nets held to Metal4 and Metal5"
