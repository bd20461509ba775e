# Before global route: clock layers

# Trunks (clock nets that reach no register or macro clock pin) on Metal4 and Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# The clock layers alone left trunks below clock gates, and the ways into
# buffer pins, on Metal2 and Metal3 for up to 10 um. Each net on the trunk
# rule is held to Metal4 and Metal5, so that only the via stack over a pin
# lies below them.
source $::env(FLOW_SCRIPTS)/trunk_layers.tcl
