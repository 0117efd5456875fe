# core_clk trunk and macro lead, ahead of the tree builder
source $::env(FLOW_DIR)/spare_clocks.tcl
spare_clocks_detach
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock layers as the global route will have them, for the tree builder's
# wire estimates
set_routing_layers -clock $::env(CLOCK_LAYERS)

# Sink centroid: the clock pins of every core_clk register and macro
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set box [[$block findInst [get_full_name [$pin instance]]] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr sinks
}
set centroid_x [expr {$sum_x / $sinks}]
set centroid_y [expr {$sum_y / $sinks}]

# Port buffer at the core edge next to the pin, then a buffer every
# CLOCK_TRUNK_STEP_UM along the way to the centroid. The last one drives the
# whole tree.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$core yMin] / double($dbu) + 2.0}]
set length [expr {abs($centroid_x - $port_x) + abs($centroid_y - $port_y)}]
set steps [expr {int(ceil($length / $::env(CLOCK_TRUNK_STEP_UM)))}]

set net [$block findNet core_clk]
set trunk {}
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$port_x + ($centroid_x - $port_x) * $step / double($steps)}]
  set y [expr {$port_y + ($centroid_y - $port_y) * $step / double($steps)}]
  insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -location [list $x $y] \
    -buffer_name core_clk_trunk_$step -net_name core_clk_trunk_net_$step

  # The new buffer sits before or after the old net: name it, the net into it
  # and the net out of it, which carries the loads on. Nets and buffers get
  # different names, because a netlist reader refuses a cell and a net of one
  # name.
  set buffer NULL
  foreach iterm [$net getITerms] {
    if {[string match core_clk_trunk_$step* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL"} {
    utl::error FLW 49 "Trunk buffer $step not found on [$net getName]."
  }
  $buffer rename core_clk_trunk_$step
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "core_clk"} {
      [$iterm getNet] rename core_clk_trunk_net_$step
    }
  }
  set net [output_net $buffer]
  lappend trunk $buffer
}
$net rename core_clk_root

# The trunk is built by hand: the tree builder and the repairs keep it
foreach buffer $trunk {
  set_dont_touch [get_cells [$buffer getName]]
}
utl::info FLW 50 [format "core_clk trunk of %d buffers from the port at %.1f um to the sink centroid at (%.1f, %.1f) um, %d sinks" \
  [llength $trunk] $port_x $centroid_x $centroid_y $sinks]

# Macro clock pins lead the flops around them
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] -filter "name =~ *CLK"]
set_clock_latency -clock core_clk -$::env(CLOCK_MACRO_LEAD_NS) $macro_pins
utl::info FLW 51 "[llength $macro_pins] macro clock pins set $::env(CLOCK_MACRO_LEAD_NS) ns ahead of the tree."
