# Spare cell groups, added after global placement and its repair so that
# detailed placement legalizes them with the rest. Their clock gates go onto
# the trees after the tree builder (spare_clocks.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set radius [expr {$::env(SPARE_RADIUS_UM) * $dbu}]
set row_pitch [expr {$::env(SPARE_ROW_PITCH_UM) * $dbu}]
set point_pitch [expr {$::env(SPARE_POINT_PITCH_UM) * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Logic cells: every standard cell but ties, fill, taps, antenna diodes and
# spares. There is no clock tree yet.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^sg13g2_(tie|fill|decap|antenna)} [$master getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  lappend logic [spare_centre $inst]
}
if {[llength $logic] == 0} {
  utl::error FLW 110 "No logic cells to place spares among."
}

# Places that later cells may take: the signal pins of the macros and of the
# block, whose nets the repairs and the clock trunk buffer after this step
# (a repair inverter at an SRAM's far pins and the trunk's port buffer lay
# 216 and 246 um from every group otherwise). Pins on the die's edge count
# at the nearest point of the core.
set places $logic
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    lappend places [list $x $y]
  }
}

# Lattice: rows a row pitch apart with points a point pitch apart, every
# other row offset by half a point pitch, so that the diamonds of the radius
# around the points tile the core. Each logic cell falls in the diamond of its
# nearest point.
set x0 [$core xMin]
set y0 [$core yMin]
set held [dict create]
foreach cell $logic {
  lassign $cell x y
  set row [expr {int(floor(($y - $y0) / double($row_pitch)))}]
  set best ""
  foreach j [list $row [expr {$row + 1}]] {
    set offset [expr {($j % 2) * $point_pitch / 2}]
    set i [expr {int(round(($x - $x0 - $offset) / double($point_pitch)))}]
    set px [expr {$x0 + $offset + $i * $point_pitch}]
    set py [expr {$y0 + $j * $row_pitch}]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  dict incr held [lrange $best 1 2]
}

# Free rows: the rows less the placement blockages (macros and halos have no
# rows). A site sits on one with room for a group on either side.
set group_width 0
foreach {name count} $::env(SPARE_CELLS) {
  incr group_width [expr {$count * [[$db findMaster $name] getWidth]}]
}
set half_span [expr {$group_width / $::env(SPARE_GROUP_ROWS) / 2 + 2 * $dbu}]
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set cut [$blockage getBBox]
    if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span low high
      if {[$cut xMin] > $low} {
        lappend kept [list $low [expr {min($high, [$cut xMin])}]]
      }
      if {[$cut xMax] < $high} {
        lappend kept [list [expr {max($low, [$cut xMax])}] $high]
      }
    }
    set spans $kept
  }
  foreach span $spans {
    lassign $span low high
    if {$high - $low >= 2 * $half_span} {
      lappend free [list [expr {$low + $half_span}] [expr {$high - $half_span}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

proc spare_snap {free x y} {
  set best ""
  foreach span $free {
    lassign $span low high row_y
    set sx [expr {max($low, min($high, $x))}]
    set distance [expr {abs($sx - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $sx $row_y]
    }
  }
  return [lrange $best 1 2]
}

# Points whose diamond holds logic, each moved onto the nearest free row
set sites {}
foreach point [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $held]]] {
  lappend sites [spare_snap $free {*}$point]
}
set lattice_sites [llength $sites]

# Logic cells and pins still beyond the radius get sites of their own, at the
# centre of the strays around them. A site counts a row height beyond the
# radius, because moving a lattice point onto the middle of its row alone
# would otherwise leave strays along every diamond's edge.
proc spare_strays {logic sites radius} {
  set strays {}
  foreach cell $logic {
    lassign $cell x y
    set near 0
    foreach site $sites {
      if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) <= $radius} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend strays $cell
    }
  }
  return $strays
}

set stray_radius [expr {$radius + $row_height}]
set strays [spare_strays $places $sites $stray_radius]
set stray_count [llength $strays]
while {[llength $strays] > 0} {
  lassign [lindex [lsort -index 0 -integer $strays] 0] sx sy
  set sum_x 0
  set sum_y 0
  set count 0
  foreach cell $strays {
    lassign $cell x y
    if {abs($x - $sx) + abs($y - $sy) <= $radius} {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set site [spare_snap $free [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {abs([lindex $site 0] - $sx) + abs([lindex $site 1] - $sy) > $radius} {
    set site [spare_snap $free $sx $sy]
  }
  lappend sites $site
  set left [spare_strays $strays [list $site] $stray_radius]
  # A stray that no free row can serve within the radius stays uncovered,
  # and the floorplan check reports its distance
  if {[llength $left] == [llength $strays]} {
    utl::warn FLW 155 [format "No spare site within reach of the cell at %.2f %.2f um." \
      [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]]
    set left [lrange [lsort -index 0 -integer $left] 1 end]
  }
  set strays $left
}
set added [expr {[llength $sites] - $lattice_sites}]

# A site whose every logic cell and pin is also within the radius of another
# site, less SPARE_KEEP_MARGIN_UM, is dropped, the sites with the fewest such
# places first. The margin keeps a group near the cells that the clock trees
# and repairs add after this step (a leaf buffer in the macro street and the
# reg_clk root buffer ended 163 to 187 um from every group without it).
set keep_radius [expr {$stray_radius - $::env(SPARE_KEEP_MARGIN_UM) * $dbu}]
set cover {}
set cover_kept {}
foreach cell $places {
  lassign $cell x y
  set near {}
  set near_kept {}
  for {set index 0} {$index < [llength $sites]} {incr index} {
    lassign [lindex $sites $index] sx sy
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance <= $stray_radius} {
      lappend near $index
    }
    if {$distance <= $keep_radius} {
      lappend near_kept $index
    }
  }
  lappend cover $near
  lappend cover_kept $near_kept
}
set alive [lrepeat [llength $sites] 1]
set own [lrepeat [llength $sites] 0]
foreach near $cover {
  foreach index $near {
    lset own $index [expr {[lindex $own $index] + 1}]
  }
}
set order {}
for {set index 0} {$index < [llength $sites]} {incr index} {
  lappend order [list $index [lindex $own $index]]
}
foreach entry [lsort -integer -index 1 $order] {
  set index [lindex $entry 0]
  set needed_here 0
  foreach near $cover near_kept $cover_kept {
    if {$index ni $near} {
      continue
    }
    set others 0
    foreach other $near_kept {
      if {$other != $index && [lindex $alive $other]} {
        set others 1
        break
      }
    }
    if {!$others} {
      set needed_here 1
      break
    }
  }
  if {!$needed_here} {
    lset alive $index 0
  }
}
set kept {}
for {set index 0} {$index < [llength $sites]} {incr index} {
  if {[lindex $alive $index]} {
    lappend kept [lindex $sites $index]
  }
}
set dropped [expr {[llength $sites] - [llength $kept]}]
set sites $kept

# Count: the spare gates and flops of the first clock (ties aside) against
# the logic cells
set spare_gates [expr {[tcl::mathop::+ {*}[dict values $::env(SPARE_CELLS)]] + 2}]
set needed [expr {int(ceil($::env(SPARE_MIN_SHARE) * [llength $logic]))}]
if {[llength $sites] * $spare_gates < $needed} {
  utl::error FLW 111 "[llength $sites] spare groups hold [expr {[llength $sites] * $spare_gates}] cells,\
    under $needed for [llength $logic] logic cells: lower SPARE_ROW_PITCH_UM."
}

# Clocks of the groups' flops: the first clock in every group, and each
# further one in the groups within reach of one of its registers
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
set group_clocks {}
foreach site $sites {
  lappend group_clocks [list [lindex $::env(SPARE_CLOCKS) 0]]
}
foreach clock [lrange $::env(SPARE_CLOCKS) 1 end] {
  set places {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend places [spare_centre $inst]
    }
  }
  for {set group 0} {$group < [llength $sites]} {incr group} {
    lassign [lindex $sites $group] site_x site_y
    foreach place $places {
      if {abs([lindex $place 0] - $site_x) + abs([lindex $place 1] - $site_y) <= $reach} {
        lset group_clocks $group [concat [lindex $group_clocks $group] $clock]
        break
      }
    }
  }
}

# Groups: the cells side by side in adjacent rows around the site, every
# input tied, outputs open. Each flop's clock comes from a clock gate of its
# own, whose clock pin joins its clock port's net.
set tie_low_master [$db findMaster [lindex $::env(SPARE_TIE_LOW) 0]]
set tie_low_pin [lindex $::env(SPARE_TIE_LOW) 1]
set tie_high_master [$db findMaster [lindex $::env(SPARE_TIE_HIGH) 0]]
set tie_high_pin [lindex $::env(SPARE_TIE_HIGH) 1]
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set gate_master [$db findMaster $::env(SPARE_CLOCK_GATE)]

proc spare_kind {master} {
  regsub {^sg13g2_} [$master getName] "" kind
  regsub {_[0-9]+$} $kind "" kind
  return $kind
}

proc spare_inst {block master group} {
  upvar 1 made made
  set kind [spare_kind $master]
  set index [expr {[dict exists $made $group $kind] ? [dict get $made $group $kind] : 0}]
  dict set made $group $kind [expr {$index + 1}]
  set inst [odb::dbInst_create $block $master [format "spare_%03d_%s_%d" $group $kind $index]]
  return $inst
}

set made [dict create]
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
set total 0
set tie_count 0
for {set group 0} {$group < [llength $sites]} {incr group} {
  lassign [lindex $sites $group] site_x site_y
  set insts {}
  set low_loads {}
  set high_loads {}
  set clocked {}
  foreach clock [lindex $group_clocks $group] {
    set flop [spare_inst $block $flop_master $group]
    set gate [spare_inst $block $gate_master $group]
    lappend insts $flop $gate
    lappend clocked $flop $gate
    lappend low_loads [$flop findITerm D] [$flop findITerm SCD] [$flop findITerm SCE] \
      [$gate findITerm GATE] [$gate findITerm SCE]
    lappend high_loads [$flop findITerm RESET_B]
    set gclk [odb::dbNet_create $block "[$gate getName]_gclk"]
    [$gate findITerm GCLK] connect $gclk
    [$flop findITerm CLK] connect $gclk
    [$gate findITerm CLK] connect [[$block findBTerm $clock] getNet]
  }
  foreach {name count} $::env(SPARE_CELLS) {
    for {set k 0} {$k < $count} {incr k} {
      set inst [spare_inst $block [$db findMaster $name] $group]
      lappend insts $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend low_loads $iterm
        }
      }
    }
  }

  # Ties, each within the fanout limit
  set ties {}
  foreach {master pin loads} [list $tie_high_master $tie_high_pin $high_loads $tie_low_master $tie_low_pin $low_loads] {
    for {set first 0} {$first < [llength $loads]} {incr first $::env(SPARE_TIE_FANOUT)} {
      set tie [spare_inst $block $master $group]
      set net [odb::dbNet_create $block "[$tie getName]_net"]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $loads $first [expr {$first + $::env(SPARE_TIE_FANOUT) - 1}]] {
        $iterm connect $net
      }
      lappend ties $net
      lappend insts $tie
    }
  }

  # Side by side, each cell into the row that is least filled so far
  set widths [lrepeat $::env(SPARE_GROUP_ROWS) 0]
  set rows {}
  foreach inst $insts {
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lappend rows [list $inst $row [lindex $widths $row]]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
  }
  foreach entry $rows {
    lassign $entry inst row offset
    set x [expr {$site_x - [lindex $widths $row] / 2 + $offset}]
    set y [expr {$site_y - $row_height / 2 + ($row - $::env(SPARE_GROUP_ROWS) / 2) * $row_height}]
    $inst setLocation $x [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
    $inst setPlacementStatus PLACED
  }

  # Repairs must neither size nor remove the spares. The flop and the gate
  # stay free, because the tree builder connects the gate's clock pin.
  foreach inst $insts {
    if {$inst ni $clocked} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }

  puts $report [format "group %03d site %.2f %.2f" $group [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]
  foreach inst $insts {
    puts $report "  [$inst getName] [[$inst getMaster] getName]"
  }
  incr total [llength $insts]
  incr tie_count [llength $ties]
}
close $report
global_connect

set gates_and_flops [expr {$total - $tie_count}]
utl::info FLW 112 "Spare groups: [llength $sites] ($lattice_sites on the lattice, $added for $stray_count stray cells,\
  $dropped dropped), $total cells, $gates_and_flops of them gates and flops\
  for [llength $logic] logic cells ([format %.2f [expr {100.0 * $gates_and_flops / [llength $logic]}]]%)."
