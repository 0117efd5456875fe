# Read capture flops beside their macro's DOUT pins, ahead of global placement
#
# The macro's read access takes most of the core period, so the flop that
# captures each DOUT bit is placed in the first rows outside the halo on the
# macro's pin edge, under its own pin, and kept FIRM there. Port B's flops
# take the nearest row and port A's (read by BIST only) the next one. A flop
# that would overlap a fixed cell or its row neighbour moves along the row to
# the nearest free sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(FLOOR_HALO_UM) * $dbu)}]
set ports $::env(CAPTURE_PORTS)

proc capture_flop {net macro} {
  set flop NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $macro} {
      continue
    }
    if {$flop ne "NULL" || [[$iterm getMTerm] getName] ne "D" || ![[$inst getMaster] isSequential]} {
      return NULL
    }
    set flop $inst
  }
  return $flop
}

# Rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] $row
}
set row_edges [lsort -integer [dict keys $rows]]

# Occupied spans in each row: fixed cells, then the flops placed here
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach edge $row_edges {
    if {$edge >= [$box yMin] && $edge < [$box yMax]} {
      dict lappend taken $edge [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_x {spans x width x_low x_high site} {
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      if {$candidate < $x_low || $candidate + $width > $x_high} {
        continue
      }
      set clear 1
      foreach span $spans {
        lassign $span low high
        if {$candidate < $high && $candidate + $width > $low} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return {}
}

set placed 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set box [$macro getBBox]
  set orient [$macro getOrient]

  # R0 has its pins on the south edge and MX on the north edge
  if {$orient eq "R0"} {
    set candidates [lreverse [lmap edge $row_edges {
      expr {[[[dict get $rows $edge] getBBox] yMax] <= [$box yMin] - $halo ? $edge : [continue]}
    }]]
  } elseif {$orient eq "MX"} {
    set candidates [lmap edge $row_edges {
      expr {$edge >= [$box yMax] + $halo ? $edge : [continue]}
    }]
  } else {
    utl::error FLW 140 "Macro [$macro getName] has orientation $orient, not R0 or MX."
  }

  set depth 0
  foreach port $ports {
    set edge [lindex $candidates $depth]
    set row [dict get $rows $edge]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    # Each flop's place under its pin, then held inside the row's ends with
    # room for its neighbours
    set wanted {}
    for {set bit 0} {$bit < 32} {incr bit} {
      set iterm [$macro findITerm "${port}_DOUT\[$bit\]"]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 141 "[$macro getName] ${port}_DOUT\[$bit\] is unconnected."
      }
      set flop [capture_flop $net $macro]
      if {$flop eq "NULL"} {
        utl::error FLW 142 "[$macro getName] ${port}_DOUT\[$bit\] does not drive exactly one flop D pin."
      }
      set width [[$flop getMaster] getWidth]
      set pin_x [[$iterm getBBox] xCenter]
      lappend wanted [list [expr {$pin_x - $width / 2}] $flop $width]
    }
    set wanted [lsort -integer -index 0 $wanted]
    set limit [$row_box xMax]
    for {set index [expr {[llength $wanted] - 1}]} {$index >= 0} {incr index -1} {
      lassign [lindex $wanted $index] x flop width
      set x [expr {min($x, $limit - $width)}]
      set limit [expr {$x - $site}]
      lset wanted $index 0 $x
    }
    set limit [$row_box xMin]
    for {set index 0} {$index < [llength $wanted]} {incr index} {
      lassign [lindex $wanted $index] x flop width
      set x [expr {max($x, $limit)}]
      set limit [expr {$x + $width + $site}]
      lset wanted $index 0 $x
    }

    foreach entry $wanted {
      lassign $entry x flop width
      set x [expr {[$row_box xMin] + round(($x - [$row_box xMin]) / double($site)) * $site}]
      set spans [expr {[dict exists $taken $edge] ? [dict get $taken $edge] : {}}]
      set x [free_x $spans $x $width [$row_box xMin] [$row_box xMax] $site]
      if {$x eq {}} {
        utl::error FLW 143 "No free sites for [$flop getName] in the row at [expr {$edge / double($dbu)}] um."
      }
      $flop setOrient [$row getOrient]
      $flop setLocation $x $edge
      $flop setPlacementStatus FIRM
      dict lappend taken $edge [list $x [expr {$x + $width}]]
      incr placed
    }
    incr depth
  }
}
utl::info FLW 144 "Placed $placed read capture flops beside their macro pins."
