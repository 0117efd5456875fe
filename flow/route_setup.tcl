# Global route: signal layers, clock layers and capacity by layer. Clock nets
# that reach no register (the upper levels of the trees) keep off Metal2,
# whose resistance would unbalance the long branches.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The estimates of the repair after global route take the vias at the
# technology LEF's resistance. The platform's RC settings give a tenth of it,
# which left the macros' clock pins early enough in the estimate to hide a
# hold miss of 0.016 ns into an SRAM address at sign-off (trial t5, run 052).
source $::env(FLOW_DIR)/tech_vias.tcl
dict for {name ohms} [tech_via_resistances] {
  if {[[[ord::get_db] getTech] findLayer $name] ne "NULL" && [string match *Via* $name]} {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
  }
}

# The trunk keeps to CLOCK_TRUNK_LAYERS, which cross no macro; the router's
# own command for a net's layers comes with the tool
source $::env(ROUTE_TOOL_TCL)

# Repair options of the tool's own, added to the stock helper's call
if {[env_var_exists_and_non_empty ROUTE_REPAIR_TOOL_ARGS]} {
  rename repair_timing_helper repair_timing_stock_helper
  proc repair_timing_helper {args} {
    repair_timing_stock_helper {*}$args {*}$::env(ROUTE_REPAIR_TOOL_ARGS)
  }
  utl::info FLW 129 "Repair after global route adds $::env(ROUTE_REPAIR_TOOL_ARGS)."
}

# Revision tie outputs kept free of other nets' wiring up to Metal3, so that a
# metal revision can move a bit's strap without moving another net. The
# unused tie's output gets a routing blockage on Metal2 and Metal3 over its
# pin. The strapped tie's own net reaches its pin through Via1 on the one
# Metal2 track that crosses it, so that pin is blocked on Metal3 alone.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set keepouts 0
foreach inst [$block getInsts] {
  if {![string match $::env(REVISION_CELLS) [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set layers {Metal2 Metal3}
    if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set layers {Metal3}
    }
    set box [$iterm getBBox]
    foreach layer $layers {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr keepouts
    }
  }
}
utl::info FLW 128 "$keepouts routing blockages over the revision tie outputs."
