# laypnr: nets under the trunk rule keep to CLOCK_TRUNK_LAYERS (set_net_routing)
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets] == 0} {
  utl::error FLW 56 "No net carries the trunk rule."
}
set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) $trunk_nets
utl::info FLW 57 "[llength $trunk_nets] trunk nets kept to $::env(CLOCK_TRUNK_LAYERS)."
