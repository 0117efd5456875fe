# Floorplan coordinates in microns, derived from the core and the macro size
proc floor_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set width $::env(FLOOR_MACRO_WIDTH_UM)
  set height $::env(FLOOR_MACRO_HEIGHT_UM)
  set channel $::env(FLOOR_CHANNEL_UM)
  set street $::env(FLOOR_STREET_UM)
  set output_channel $::env(FLOOR_OUTPUT_CHANNEL_UM)

  # Two macro columns flush with the east edge
  set east_x [expr {$x1 - $width}]
  set west_x [expr {$east_x - $street - $width}]

  # North and south stacks flush with the core edges
  set north_upper_y [expr {$y1 - $height}]
  set north_lower_y [expr {$north_upper_y - $channel - $height}]
  set south_lower_y $y0
  set south_upper_y [expr {$y0 + $height + $channel}]

  # Output macros centred in the band between the stacks
  set band_low [expr {$south_upper_y + $height}]
  set band_high $north_lower_y
  set band_centre [expr {($band_low + $band_high) / 2.0}]
  set out_upper_y [expr {$band_centre + $output_channel / 2.0}]
  set out_lower_y [expr {$band_centre - $output_channel / 2.0 - $height}]

  return [dict create dbu $dbu \
    die [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
           [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    core [list $x0 $y0 $x1 $y1] width $width height $height channel $channel street $street \
    east_x $east_x west_x $west_x \
    north_upper_y $north_upper_y north_lower_y $north_lower_y \
    south_upper_y $south_upper_y south_lower_y $south_lower_y \
    band_low $band_low band_high $band_high \
    out_upper_y $out_upper_y out_lower_y $out_lower_y]
}

# Round to the manufacturing grid
proc floor_snap {value} {
  return [expr {round($value * 200.0) / 200.0}]
}

# The chip's supply taps: edge and x in microns
proc supply_taps {floor} {
  lassign [dict get $floor die] x0 y0 x1 y1
  set taps {}
  foreach {edge numerator denominator} {top 1 6 top 1 2 top 5 6 bottom 1 4 bottom 3 4} {
    lappend taps $edge [expr {$x0 + double($numerator) / $denominator * ($x1 - $x0)}]
  }
  return $taps
}
