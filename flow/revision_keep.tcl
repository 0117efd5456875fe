# Metal revision cells kept as synthesis left them, ahead of the floorplan's
# dead-logic removal and tie repair. The removal would take each unloaded
# tie-high, and the repair would replace each tie-low by a new one beside its
# load, so that a metal-only change would find no pair to flip.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[string match $::env(REVISION_CELLS) [$inst getName]]} {
    lappend cells $inst
  }
}
set nets {}
foreach net [$block getNets] {
  if {[string match $::env(REVISION_NETS) [$net getName]]} {
    lappend nets $net
  }
}
if {[llength $cells] != 2 * $::env(REVISION_BITS) || [llength $nets] != $::env(REVISION_BITS)} {
  utl::error FLW 121 "Expected [expr {2 * $::env(REVISION_BITS)}] revision cells and $::env(REVISION_BITS) revision nets,\
    found [llength $cells] and [llength $nets]."
}
foreach inst $cells {
  $inst setDoNotTouch 1
}
foreach net $nets {
  $net setDoNotTouch 1
}
utl::info FLW 122 "[llength $cells] revision cells and [llength $nets] revision nets set dont_touch."
