# Revision bit 0's strap into its tie-high, drawn by hand.
#
# In 1.3's layout the Metal2 tracks over the tie-high's output pin and the one
# to its west are taken by two neighbours. The strap therefore leaves the pin
# on Metal1, westward inside the cell where it has no other Metal1, rises on
# the free Metal2 track between the two neighbours, and joins the net's own
# Metal3 above it. The old drop to the tie-low goes. No other wire moves.
proc revision_wire {block net tie_high} {
  set origin [$tie_high getLocation]
  set pin [[$tie_high findITerm L_HI] getBBox]
  set track_x [expr {[lindex $origin 0] + 960}]
  set via_y [expr {[lindex $origin 1] + 1260}]
  set pin_x [expr {[$pin xMin] + 140}]

  # The old drop: a Metal2 stub from the Metal3 wire down to a Via1 on the tie-low
  set steps [wire_steps $net]
  set drop_via {}
  for {set index 0} {$index < [llength $steps]} {incr index} {
    lassign [lindex $steps $index] kind first
    if {$kind eq "tech_via" && [string match Via1_* $first]} {
      lassign [lindex $steps [expr {$index - 1}]] - point
      set drop_via $point
      break
    }
  }
  if {$drop_via eq ""} {
    utl::error FLW 440 "[$net getName] has no Via1 to move."
  }
  lassign $drop_via old_x old_y

  set result {}
  set skip 0
  for {set index 0} {$index < [llength $steps]} {incr index} {
    set step [lindex $steps $index]
    lassign $step kind first second
    if {$kind eq "path"} {
      set layer $first
      set points {}
      set end $index
      while {[incr end] < [llength $steps] && [lindex $steps $end 0] ne "path"} {
        lappend points [lindex $steps $end]
      }
      set xs [lmap item $points {expr {[lindex $item 0] eq "point" ? [lindex $item 1 0] : [continue]}}]
      set ys [lmap item $points {expr {[lindex $item 0] eq "point" ? [lindex $item 1 1] : [continue]}}]
      set body [lrange $steps $index [expr {$end - 1}]]
      if {$layer eq "Metal1" && [lsearch -exact $xs $old_x] >= 0 && [lsearch -exact $ys $old_y] >= 0} {
        # the Via1 on the tie-low goes
        set index [expr {$end - 1}]
        continue
      }
      if {$layer eq "Metal2" && [llength $xs] == 2 && [lindex $xs 0] == $old_x && [lindex $xs 1] == $old_x
          && $old_y in $ys} {
        set join_y [lindex [lmap y $ys {expr {$y == $old_y ? [continue] : $y}}] 0]
        lappend result [list path Metal2 ROUTED] [list point [list $track_x $via_y] 0] \
          [list point [list $track_x $join_y] 0]
        set index [expr {$end - 1}]
        continue
      }
      set body [lmap item $body {
        if {[lindex $item 0] eq "point" && [lindex $item 1 0] == $old_x && [lindex $item 1 1] != $old_y} {
          lset item 1 0 $track_x
        }
        set item
      }]
      lappend result {*}$body
      set index [expr {$end - 1}]
      continue
    }
    lappend result $step
  }

  # Via1 on the free track and the Metal1 run into the pin
  lappend result [list path Metal1 ROUTED] [list point [list $track_x $via_y] 0] [list tech_via Via1_XY 0]
  lappend result [list path Metal1 ROUTED] [list point [list $track_x $via_y] 0] [list point [list $pin_x $via_y] 0]
  encode_steps $net $result
  return [list $old_x $old_y $track_x $via_y $pin_x]
}
