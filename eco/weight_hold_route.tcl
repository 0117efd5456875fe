# Release 1.4's route, in a scratch session on release 1.3's routed database.
#
# The router may move wires that are already there to make way, and lays the
# clock trunk's tapers again wherever it loads them. So every net that the
# change leaves alone is frozen first: its wire becomes special wiring, which
# the router takes as fixed. The trunk nets keep their wires, since special
# wiring would lose their wider spacing rule. Only the wires of the changed
# nets leave this session, written to a file of steps.
source $::env(ECO_DIR)/wire_steps.tcl
read_db $::env(ECO_DB_IN)
set_thread_count $::env(NUM_CORES)
set cells_before [llength [[ord::get_db_block] getInsts]]

source $::env(FLOW_DIR)/route_setup.tcl
global_route -start_incremental
source $::env(ECO_DIR)/weight_hold_edits.tcl

# The rewired nets lose their wires and are laid again, but for revision bit
# 0's strap, which is drawn by hand
source $::env(ECO_DIR)/revision_wire.tcl
set strap [$block findNet {u_regs.metal_revision[0]}]
foreach name $rewired {
  set net [$block findNet $name]
  if {$net ne $strap && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lassign [revision_wire $block $strap [$block findInst u_regs.u_revision_bit_0.u_tiehi]] old_x old_y track_x via_y pin_x
utl::info FLW 415 "Revision strap: the Via1 at ($old_x, $old_y) goes, a new one at ($track_x, $via_y)\
  runs on Metal1 to ($pin_x, $via_y) in the tie-high's pin."

# Frozen nets
set changed [concat $created $rewired]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set frozen 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $changed || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape getTechVia] ne "NULL"} {
      odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
    } elseif {[$shape getVia] ne "NULL"} {
      odb::dbSBox_create $special [$shape getVia] {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr frozen
}
utl::info FLW 413 "$frozen nets frozen as special wiring."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -bridge_antennas \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
if {[file size $::env(REPORTS_DIR)/eco_route_drc.rpt] > 0} {
  utl::error FLW 414 "The route leaves violations, see $::env(REPORTS_DIR)/eco_route_drc.rpt."
}
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 411 "The cell count went from $cells_before to [llength [$block getInsts]]."
}

# Wires of the changed nets
set stream [open $::env(ECO_WIRES) w]
foreach name $changed {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] ne "NULL"} {
    puts $stream [list $name [wire_steps $net]]
  } elseif {$pins < 2} {
    puts $stream [list $name {}]
  } else {
    utl::error FLW 410 "Net $name has no wire after the route."
  }
}
close $stream
