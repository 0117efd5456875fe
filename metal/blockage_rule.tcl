# Routing blockages over the revision tie outputs, as flow/route_setup.tcl
# lays them: Metal2 and Metal3 over a free tie's output, Metal3 alone over
# the output that the bit's net is strapped to
#
# The flow lays them ahead of the route, so each covers its pin's box. A
# metal change lays them on a routed database, where another net may pass a
# pin closer than the layer's spacing, because a strapped output is open on
# Metal2. The router counts a blockage as metal, so the box is trimmed on
# that side until it keeps the spacing. The check recomputes the same box.

# Wiring of every other net on a layer within reach of a box, as
# {net xMin yMin xMax yMax}. A via counts with its whole box on both its
# layers.
proc wiring_near {block layer box reach skipped} {
  set x0 [expr {[lindex $box 0] - $reach}]
  set y0 [expr {[lindex $box 1] - $reach}]
  set x1 [expr {[lindex $box 2] + $reach}]
  set y1 [expr {[lindex $box 3] + $reach}]
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getName] in $skipped} {
      continue
    }
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {$layer in $layers} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach special [$net getSWires] {
      foreach piece [$special getWires] {
        if {[$piece isVia]} {
          set via [expr {[$piece getTechVia] ne "NULL" ? [$piece getTechVia] : [$piece getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$piece getTechLayer] getName]]
        }
        if {$layer in $layers} {
          lappend boxes [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
        }
      }
    }
    foreach item $boxes {
      lassign $item sx0 sy0 sx1 sy1
      if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
        lappend found [list [$net getName] {*}$item]
      }
    }
  }
  return $found
}

# The blockage box of a tie output on a layer, as {xMin yMin xMax yMax
# {nets it was trimmed for}}, or an empty list when the wiring leaves no room.
# The output's own net and the nets in skipped are passed over.
proc blockage_box {block iterm layer {skipped {}}} {
  set tech_layer [[[$block getDataBase] getTech] findLayer $layer]
  set pin [$iterm getBBox]
  lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x0 y0 x1 y1
  if {[$iterm getNet] ne "NULL"} {
    lappend skipped [[$iterm getNet] getName]
  }
  set reach [$tech_layer getSpacing 1000000000 1000000000]
  set trimmed {}
  foreach item [wiring_near $block $layer [list $x0 $y0 $x1 $y1] $reach $skipped] {
    lassign $item net sx0 sy0 sx1 sy1
    set gap_x [expr {max($sx0 - $x1, $x0 - $sx1)}]
    set gap_y [expr {max($sy0 - $y1, $y0 - $sy1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      return {}
    }
    set width [expr {max(min($x1 - $x0, $y1 - $y0), min($sx1 - $sx0, $sy1 - $sy0))}]
    set run [expr {$gap_x >= 0 ? max(0, min($y1, $sy1) - max($y0, $sy0)) : max(0, min($x1, $sx1) - max($x0, $sx0))}]
    set spacing [$tech_layer getSpacing $width $run]
    if {max($gap_x, $gap_y) >= $spacing} {
      continue
    }

    # Cut on the side of the shape that keeps the larger box
    set best {}
    foreach {side cut} [list left [expr {$sx1 <= $x0}] right [expr {$sx0 >= $x1}] \
                          bottom [expr {$sy1 <= $y0}] top [expr {$sy0 >= $y1}]] {
      if {!$cut} {
        continue
      }
      lassign [list $x0 $y0 $x1 $y1] cx0 cy0 cx1 cy1
      switch -- $side {
        left { set cx0 [expr {$sx1 + $spacing}] }
        right { set cx1 [expr {$sx0 - $spacing}] }
        bottom { set cy0 [expr {$sy1 + $spacing}] }
        top { set cy1 [expr {$sy0 - $spacing}] }
      }
      set area [expr {max(0, $cx1 - $cx0) * max(0, $cy1 - $cy0)}]
      if {$best eq "" || $area > [lindex $best 0]} {
        set best [list $area $cx0 $cy0 $cx1 $cy1]
      }
    }
    lassign $best area x0 y0 x1 y1
    if {$net ni $trimmed} {
      lappend trimmed $net
    }
  }
  set width [$tech_layer getWidth]
  if {$x1 - $x0 < $width || $y1 - $y0 < $width} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1 $trimmed]
}

# Blockages on Metal2 or Metal3 whose box is the output's blockage box on
# that layer (the pin's own box where no room is left), as {layer object}
proc revision_blockages {block iterm} {
  set pin [$iterm getBBox]
  set found {}
  foreach layer {Metal2 Metal3} {
    set expected [lrange [blockage_box $block $iterm $layer] 0 3]
    if {![llength $expected]} {
      set expected [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] eq $layer
          && [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $expected} {
        lappend found [list $layer $obstruction]
      }
    }
  }
  return $found
}

proc strapped {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] > 1}]
}

# Every tie output of every pair against the rule, as a list of faults
proc revision_blockage_faults {block} {
  set faults {}
  set outputs 0
  foreach inst [$block getInsts] {
    if {![string match $::env(REVISION_CELLS) [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set expected [expr {[strapped $iterm] ? "Metal3" : "Metal2 Metal3"}]
      set layers [lsort [lmap item [revision_blockages $block $iterm] {lindex $item 0}]]
      if {$layers ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has blockages on {$layers}, not on {$expected}"
      }
      foreach layer $expected {
        if {![llength [blockage_box $block $iterm $layer]]} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] leaves no room for a $layer blockage"
        }
      }
    }
  }
  if {$outputs != 2 * $::env(REVISION_BITS)} {
    lappend faults "$outputs revision tie outputs, not [expr {2 * $::env(REVISION_BITS)}]"
  }
  return $faults
}
