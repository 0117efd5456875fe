# Macro placement by query: FIFO and output macros found by master and instance name
source $::env(FLOW_DIR)/geometry.tcl
set floor [floor_geometry]
set block [ord::get_db_block]

set fifo_pattern {u_fifos.*g_fifo\\?\[([0-9]+)\\?\].*u_ram.*u_macro}
set output_pattern {u_output.*g_bank\\?\[([0-9]+)\\?\].*u_ram.*u_macro}

set fifos [dict create]
set outputs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set name [$inst getName]
  if {[regexp $fifo_pattern $name -> index]} {
    dict set fifos $index $inst
  } elseif {[regexp $output_pattern $name -> index]} {
    dict set outputs $index $inst
  } else {
    utl::error FLW 1 "Macro $name is neither a FIFO nor an output macro."
  }
}
if {[lsort -integer [dict keys $fifos]] ne {0 1 2 3 4 5 6 7} ||
    [lsort -integer [dict keys $outputs]] ne {0 1}} {
  utl::error FLW 2 "Expected FIFO macros 0 to 7 and output macros 0 and 1,\
    found FIFO [lsort -integer [dict keys $fifos]] and output [lsort -integer [dict keys $outputs]]."
}

# Slots: column, row and orientation. R0 has its pins on the south edge, MX on the north edge.
set west [dict get $floor west_x]
set east [dict get $floor east_x]
set slots [list \
  [dict get $fifos 0] $west [dict get $floor north_upper_y] R0 \
  [dict get $fifos 1] $east [dict get $floor north_upper_y] R0 \
  [dict get $fifos 2] $west [dict get $floor north_lower_y] MX \
  [dict get $fifos 3] $east [dict get $floor north_lower_y] MX \
  [dict get $outputs 0] $east [dict get $floor out_upper_y] R0 \
  [dict get $outputs 1] $east [dict get $floor out_lower_y] MX \
  [dict get $fifos 4] $west [dict get $floor south_upper_y] R0 \
  [dict get $fifos 5] $east [dict get $floor south_upper_y] R0 \
  [dict get $fifos 6] $west [dict get $floor south_lower_y] MX \
  [dict get $fifos 7] $east [dict get $floor south_lower_y] MX]

set dbu [dict get $floor dbu]
foreach {inst x y orient} $slots {
  $inst setOrient $orient
  $inst setLocation [expr {round([floor_snap $x] * $dbu)}] [expr {round([floor_snap $y] * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 3 [format "%-48s %s at %.2f %.2f to %.2f %.2f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set halo [expr {round($::env(FLOOR_HALO_UM) * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
