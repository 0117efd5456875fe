# Metal revision cells in one row beside the register file's read path: the
# eight pairs abut in bit order, each bit's tie-low before its tie-high, at
# the free row place nearest the centre of the cells that read them, and are
# fixed there so that detailed placement moves the rest around them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pairs [dict create]
set loads {}
foreach inst [$block getInsts] {
  if {![regexp {revision_bit_([0-9]+)} [$inst getName] -> bit] || ![string match $::env(REVISION_CELLS) [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict set pairs $bit $master $inst
  if {$master eq [lindex $::env(SPARE_TIE_LOW) 0]} {
    foreach iterm [[[$inst findITerm [lindex $::env(SPARE_TIE_LOW) 1]] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
  }
}
if {[dict size $pairs] != $::env(REVISION_BITS) || [llength $loads] == 0} {
  utl::error FLW 123 "Found [dict size $pairs] revision bits with [llength $loads] loads, not $::env(REVISION_BITS)."
}

set sum_x 0
set sum_y 0
foreach inst $loads {
  set box [$inst getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$sum_x / [llength $loads]}]
set centre_y [expr {$sum_y / [llength $loads]}]

# Width of the row of pairs, in sites
set order {}
set width 0
foreach bit [lsort -integer [dict keys $pairs]] {
  foreach master [list [lindex $::env(SPARE_TIE_LOW) 0] [lindex $::env(SPARE_TIE_HIGH) 0]] {
    set inst [dict get $pairs $bit $master]
    lappend order $inst
    incr width [[$inst getMaster] getWidth]
  }
}

# Nearest place on a row, clear of blockages and fixed cells
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && $inst ni $order} {
    lappend fixed [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend fixed [$blockage getBBox]
}
set best ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {$centre_x - $width / 2}]
  set x [expr {[$box xMin] + $site * round(($x - [$box xMin]) / double($site))}]
  set x [expr {max([$box xMin], min([$box xMax] - $width, $x))}]
  set distance [expr {abs($x + $width / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  if {$best ne "" && $distance >= [lindex $best 0]} {
    continue
  }
  set clear 1
  foreach cut $fixed {
    if {[$cut xMin] < $x + $width && $x < [$cut xMax] && [$cut yMin] < [$box yMax] && [$box yMin] < [$cut yMax]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set best [list $distance $x [$box yMin] [$row getOrient]]
  }
}
if {$best eq ""} {
  utl::error FLW 124 "No row has room for the revision cells."
}

lassign $best distance x y orient
foreach inst $order {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
}
utl::info FLW 125 [format "%d revision cells fixed in one row at (%.2f, %.2f) um, %.1f um from the centre of their %d loads." \
  [llength $order] [expr {[lindex $best 1] / double($dbu)}] [expr {$y / double($dbu)}] \
  [expr {$distance / double($dbu)}] [llength $loads]]
