# Supply pins: the chip's five taps per rail on TopMetal2, three on the north
# edge and two on the south edge. Each tap is a TopMetal2 pad at the die edge,
# joined by a via array to the TopMetal1 strap of its net below it.
source $::env(FLOW_DIR)/geometry.tcl
set floor [floor_geometry]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [dict get $floor dbu]
lassign [dict get $floor die] die_x0 die_y0 die_x1 die_y1

set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set via_size 1.9
set via_pitch 1.96
set pad_width $::env(SUPPLY_TAP_WIDTH_UM)
set pad_depth $::env(SUPPLY_TAP_DEPTH_UM)

# TopMetal1 straps that reach the die edge, by net, as {x0 x1}
proc edge_straps {net layer die_y0 die_y1 dbu} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {[$box yMin] <= round($die_y0 * $dbu) && [$box yMax] >= round($die_y1 * $dbu)} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  return [lsort -real -index 0 $straps]
}

proc nearest_strap {straps x} {
  set best {}
  foreach strap $straps {
    set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0}]
    if {$best eq "" || abs($centre - $x) < abs([lindex $best 2] - $x)} {
      set best [list {*}$strap $centre]
    }
  }
  return $best
}

set taps [supply_taps $floor]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps [edge_straps $net $top_metal1 $die_y0 $die_y1 $dbu]
  if {[llength $straps] == 0} {
    utl::error FLW 20 "No TopMetal1 strap of $net_name reaches the die edge."
  }
  set swire [lindex [$net getSWires] 0]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  # The grid makes pins where straps reach the die edge: only the taps stay
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }

  foreach {edge target} $taps {
    lassign [nearest_strap $straps $target] strap_x0 strap_x1 centre
    if {$edge eq "top"} {
      set pad_y0 [expr {$die_y1 - $pad_depth}]
      set pad_y1 $die_y1
    } else {
      set pad_y0 $die_y0
      set pad_y1 [expr {$die_y0 + $pad_depth}]
    }
    set pad_x0 [floor_snap [expr {$centre - $pad_width / 2.0}]]
    set pad_x1 [floor_snap [expr {$centre + $pad_width / 2.0}]]
    set box [list [expr {round($pad_x0 * $dbu)}] [expr {round($pad_y0 * $dbu)}] \
      [expr {round($pad_x1 * $dbu)}] [expr {round($pad_y1 * $dbu)}]]

    odb::dbSBox_create $swire $top_metal2 {*}$box STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_metal2 {*}$box
    $pin setPlacementStatus FIRM

    # Via array over the overlap of pad and strap
    set columns [expr {int(floor(($strap_x1 - $strap_x0 - $via_size) / $via_pitch)) + 1}]
    set rows [expr {int(floor(($pad_depth - $via_size) / $via_pitch)) + 1}]
    set first_x [expr {$centre - ($columns - 1) * $via_pitch / 2.0}]
    set first_y [expr {($pad_y0 + $pad_y1) / 2.0 - ($rows - 1) * $via_pitch / 2.0}]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x [floor_snap [expr {$first_x + $column * $via_pitch}]]
        set y [floor_snap [expr {$first_y + $row * $via_pitch}]]
        odb::dbSBox_create $swire $via [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] STRIPE
      }
    }
    utl::info FLW 21 [format "%s tap on the %s edge at x %.2f, %d vias" $net_name $edge $centre \
      [expr {$columns * $rows}]]
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
