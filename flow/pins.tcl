# Pins by edge and port prefix
source $::env(FLOW_DIR)/geometry.tcl
set floor [floor_geometry]
set block [ord::get_db_block]
lassign [dict get $floor core] x0 y0 x1 y1
set west [dict get $floor west_x]
set height [dict get $floor height]

# Ports by side, in the order the patterns are tried
set sides {
  left   {smp_* core_rst_n}
  right  {sym_*}
  top    {reg_clk reg_rst_n s_axi_*}
  bottom {core_clk test_mode scan_* bist_*}
}
set names [dict create left {} right {} top {} bottom {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
        break
      }
    }
    if {$side ne ""} {
      break
    }
  }
  if {$side eq ""} {
    utl::error FLW 10 "Port $name has no edge."
  }
  dict lappend names $side $name
}

# The sample inputs along the whole west edge
set_io_pin_constraint -pin_names [dict get $names left] -region left:$y0-$y1

# Symbols leave through the output channel between the two output macros
set low [expr {[dict get $floor out_lower_y] + $height}]
set high [dict get $floor out_upper_y]
set_io_pin_constraint -pin_names [dict get $names right] -region right:$low-$high

# AXI above the logic region
set_io_pin_constraint -pin_names [dict get $names top] -region top:$x0-$west

# core_clk at the south-west corner, test and BIST pins east of it
set clock_x [expr {$x0 + 5.0}]
place_pin -pin_name core_clk -layer Metal2 -location [list $clock_x 0] \
  -force_to_die_boundary
set test_pins [lsearch -all -inline -not -exact [dict get $names bottom] core_clk]
set_io_pin_constraint -pin_names $test_pins -region bottom:[expr {$clock_x + 20.0}]-$west
