# Global route: signal layers, clock layers and capacity by layer. Clock nets
# that reach no register (the upper levels of the trees) keep off Metal2,
# whose resistance would unbalance the long branches.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The trunk keeps to CLOCK_TRUNK_LAYERS, which cross no macro; the router's
# own command for a net's layers comes with the tool
source $::env(ROUTE_TOOL_TCL)
