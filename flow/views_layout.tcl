# Hand-off: abstract and pin order of the final layout
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_abstract_lef {*}$::env(ABSTRACT_LEF_ARGS) $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef

# Pin order: each pin shape with its edge, layer and centre, numbered along
# its edge from the south on west and east and from the west on north and south
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge west
      foreach {side gap} $gaps {
        if {$gap < [dict get $gaps $edge]} {
          set edge $side
        }
      }
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
}

set file [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_pins.txt w]
puts $file [format "%-24s %-6s %5s %-10s %10s %10s" port edge order layer x_um y_um]
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -real -index 1 [lsort -index 2 [lsearch -all -inline -index 0 $rows $edge]]] {
    lassign $row edge along name layer x y
    puts $file [format "%-24s %-6s %5d %-10s %10.3f %10.3f" $name $edge [incr order] $layer $x $y]
  }
}
close $file
utl::info FLW 72 "[llength $rows] pin shapes written."
