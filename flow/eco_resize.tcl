# Resizes on the routed and filled layout, from the list in ECO_RESIZE_LIST
#
# Each listed cell takes a stronger master of the same function. It grows to
# the right into the fill cells beside it, so that no other cell moves; the
# gap left over is filled again. Only the resized cells' nets lose their wires
# and are routed again, and the router must then report no violation.
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
}

# Cells of the row to the right of an instance, nearest first
proc right_of {inst} {
  set box [$inst getBBox]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {[$other_box yMin] == [$box yMin] && [$other_box xMin] >= [$box xMax]} {
      lappend found [list [$other_box xMin] $other]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set changes {}
set stream [open $::env(ECO_RESIZE_LIST)]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend changes [lrange $line 0 2]
}
close $stream

if {$changes eq ""} {
  write_db $::env(ECO_DB_OUT)
  return
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental

set nets {}
foreach change $changes {
  lassign $change name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 470 "$name is not in the layout."
  }
  if {[[$inst getMaster] getName] ne $old} {
    utl::error FLW 471 "$name is a [[$inst getMaster] getName], not the listed $old."
  }
  set master [$db findMaster $new]
  set growth [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
  set right [[$inst getBBox] xMax]
  set freed 0
  foreach other [right_of $inst] {
    if {$freed >= $growth || [[$other getBBox] xMin] != $right + $freed || ![is_fill $other]} {
      break
    }
    incr freed [[$other getMaster] getWidth]
    odb::dbInst_destroy $other
  }
  if {$freed < $growth} {
    utl::error FLW 472 "$name needs [expr {$growth / 1000.0}] um more and has [expr {$freed / 1000.0}] um of fill beside it."
  }
  # The swap keeps the origin, which a mirrored cell has on its right edge
  set left [[$inst getBBox] xMin]
  $inst swapMaster $master
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $left - [[$inst getBBox] xMin]}] $y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  utl::info FLW 473 "$name from $old to $new, [expr {$freed / 1000.0}] um of fill taken."
}
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement $::env(FILL_CELLS)
utl::info FLW 474 "[llength $changes] cells resized, [llength [lsort -unique $nets]] nets routed again."

set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
file delete -force $drc_report
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  utl::error FLW 475 "The routing after the resizes leaves violations or no report, see $drc_report."
}
foreach net [lsort -unique $nets] {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 476 "[$net getName] has no wire after the route."
  }
}
write_db $::env(ECO_DB_OUT)
