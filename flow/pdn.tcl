# Power grid: TopMetal2 and TopMetal1 mesh, Metal1 rails, Metal5 straps over the SRAMs
source $::env(FLOW_DIR)/geometry.tcl
set floor [floor_geometry]

# Supply nets; the SRAM array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh pitch and widths. VDD and VSS straps alternate at half the pitch.
set pitch $::env(PDN_MESH_PITCH_UM)
set width $::env(PDN_MESH_WIDTH_UM)
set wide $::env(PDN_FEED_WIDTH_UM)
set half [expr {$pitch / 2.0}]
lassign [dict get $floor core] x0 y0 x1 y1

# The central band is fed by wider straps: TopMetal1 from the street west of
# the macro columns to the east edge and under each supply tap, TopMetal2
# between the north and south stacks
set feed_x [expr {[dict get $floor west_x] - [dict get $floor street] / 2.0}]
set feed_low [dict get $floor band_low]
set feed_high [dict get $floor band_high]

# Straps as runs of equal width: {first count width}
proc strap_runs {widths} {
  set runs {}
  set first 0
  for {set index 1} {$index <= [llength $widths]} {incr index} {
    if {$index == [llength $widths] || [lindex $widths $index] != [lindex $widths $first]} {
      lappend runs [list $first [expr {$index - $first}] [lindex $widths $first]]
      set first $index
    }
  }
  return $runs
}

set columns {}
for {set x [expr {$x0 + $half / 2.0}]} {$x + $half + $wide / 2.0 < $x1} {set x [expr {$x + $pitch}]} {
  set strap_width $width
  if {$x >= $feed_x} {
    set strap_width $wide
  }
  foreach {edge tap} [supply_taps $floor] {
    if {abs($x - $tap) <= $half || abs($x + $half - $tap) <= $half} {
      set strap_width $wide
    }
  }
  lappend columns $strap_width
}
set rows {}
for {set y [expr {$y0 + $half / 2.0}]} {$y + $half + $wide / 2.0 < $y1} {set y [expr {$y + $pitch}]} {
  lappend rows [expr {$y + $half >= $feed_low && $y <= $feed_high ? $wide : $width}]
}

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach run [strap_runs $columns] {
  lassign $run first count strap_width
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing [expr {$half - $strap_width}] \
    -pitch $pitch -offset [expr {$first * $pitch + $half / 2.0}] -number_of_straps $count \
    -extend_to_boundary
}
foreach run [strap_runs $rows] {
  lassign $run first count strap_width
  add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing [expr {$half - $strap_width}] \
    -pitch $pitch -offset [expr {$first * $pitch + $half / 2.0}] -number_of_straps $count
}

# Rails join TopMetal1 through narrow via stacks, which leave the tracks of
# Metal2 and Metal4 beside each strap free for routing
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PDN_RAIL_VIA_COLUMNS)
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across the Metal4 supply stripes of each macro. The
# grid's halo is 1 um, not the macro's own: with that the via stacks of the
# first rail beside each macro were left out.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -grid_over_boundary \
  -voltage_domains CORE -starts_with POWER -halo 1
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_WIDTH_UM) \
  -pitch $::env(PDN_SRAM_PITCH_UM) -offset $::env(PDN_SRAM_OFFSET_UM)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
