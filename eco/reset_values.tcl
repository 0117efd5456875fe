# Reset value ECO on the released routed database
#
# The flops have an active-low reset to 0 and no inverted output, so a
# register that resets to 1 holds its complement. A reset value is changed by
# turning the stored polarity around: an inverter on the functional D input,
# ahead of the flop's scan multiplexer, and one at the Q pin in front of the
# functional loads. The scan path keeps the raw Q, so shift is unchanged.
# Cells go into filler gaps next to their pins, and no placed cell moves.
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)
set dbu [$block getDbUnitsPerMicron]

# Registers that change, as synthesis names them
set changes {}
set stream [open $::env(ECO_CHANGES) r]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} continue
  lappend changes $line
}
close $stream
if {![llength $changes]} {
  utl::error FLW 300 "$::env(ECO_CHANGES) lists no register."
}

set flop_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set flops {}
foreach change $changes {
  lassign $change name kind old new
  set inst [$block findInst "${name}\$${kind}"]
  if {$inst eq "NULL"} {
    utl::error FLW 301 "No register ${name}\$${kind} in the database."
  }
  set master [[$inst getMaster] getName]
  if {$master ni $flop_masters} {
    utl::error FLW 302 "[$inst getName] is a $master, not a flop with a reset to 0."
  }
  lappend flops $inst
}
utl::info FLW 303 "[llength $flops] registers change their reset value."

# Scan path pins
# A load is a scan pin when it is a flop's scan input, a lockup latch's D or
# a scan output buffer. Repair may have put buffers or inverter pairs between
# the flop and its scan successor, so loads are followed through them.
set scan_flops {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

proc is_scan_pin {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SCD" && $master in $::scan_flops} {
    return 1
  }
  if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
    return 1
  }
  return [expr {$pin eq "A" && [string match scan_out_*_buf [$inst getName]]}]
}

proc passes_signal {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# What a load pin leads to, as {class parity}: class is scan, functional or
# mixed, and parity counts the inverters between the pin and its scan pins
proc subtree {iterm} {
  if {[is_scan_pin $iterm]} {
    return {scan 0}
  }
  set inst [$iterm getInst]
  if {![passes_signal $inst]} {
    return {functional 0}
  }
  set inverted [is_inverter $inst]
  set classes {}
  set parities {}
  foreach load [[[single_output $inst] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [subtree $load] class parity
    lappend classes $class
    if {$class eq "scan"} {
      lappend parities [expr {$parity ^ $inverted}]
    }
  }
  set classes [lsort -unique $classes]
  set parities [lsort -unique $parities]
  if {$classes eq "scan" && [llength $parities] == 1} {
    return [list scan $parities]
  }
  if {"scan" in $classes || "mixed" in $classes} {
    return {mixed 0}
  }
  return {functional 0}
}

# Roots of the parts of a net's fanout that feed scan pins alone, as
# {iterm parity}, found through buffers and inverters that also feed logic
proc scan_roots {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [subtree $iterm] class parity
    if {$class eq "scan"} {
      lappend roots [list $iterm $parity]
    } elseif {$class eq "mixed"} {
      lappend roots {*}[scan_roots [[single_output [$iterm getInst]] getNet]]
    }
  }
  return $roots
}

# Free sites: runs of abutting fill cells in each row
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  dict set fill_masters [$db findMaster $name] [[$db findMaster $name] getWidth]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fills_by_row [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $fill_masters [$inst getMaster]]} continue
  set box [$inst getBBox]
  dict lappend fills_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set runs {}
dict for {y fills} $fills_by_row {
  set run {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x0 x1 inst
    if {[llength $run] && [lindex $run 1] == $x0} {
      lset run 1 $x1
      lset run 3 [concat [lindex $run 3] [list $inst]]
    } else {
      if {[llength $run]} { lappend runs $run }
      set run [list $x0 $x1 $y [list $inst]]
    }
  }
  if {[llength $run]} { lappend runs $run }
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Place an inverter in the nearest run wide enough, take out the fill cells
# under it and fill what they leave either side
set fill_count 0
proc place_in_fill {inst x y} {
  global runs row_orient fill_masters site_width block fill_count
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  set index 0
  foreach run $runs {
    lassign $run x0 x1 run_y
    if {$x1 - $x0 >= $width} {
      set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set left [expr {$x0 + (($left - $x0) / $site_width) * $site_width}]
      set distance [expr {abs($left + $width / 2 - $x) + abs($run_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $left]
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best eq ""} {
    utl::error FLW 306 "No free sites for [$inst getName]."
  }
  lassign $best index left
  lassign [lindex $runs $index] x0 x1 run_y fills
  set right [expr {$left + $width}]

  # Fill cells under the new cell go; the gaps they leave are filled again
  set kept {}
  set gaps {}
  foreach fill $fills {
    set box [$fill getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right} {
      lappend kept $fill
      continue
    }
    if {[$box xMin] < $left} { lappend gaps [list [$box xMin] $left] }
    if {[$box xMax] > $right} { lappend gaps [list $right [$box xMax]] }
    odb::dbInst_destroy $fill
  }
  $inst setOrient [dict get $row_orient $run_y]
  $inst setLocation $left $run_y
  $inst setPlacementStatus PLACED
  foreach gap $gaps {
    lassign $gap gap_x0 gap_x1
    while {$gap_x0 < $gap_x1} {
      dict for {master fill_width} $fill_masters {
        if {$fill_width <= $gap_x1 - $gap_x0} break
      }
      set fill [odb::dbInst_create $block $master "eco_fill_[incr fill_count]"]
      $fill setOrient [dict get $row_orient $run_y]
      $fill setLocation $gap_x0 $run_y
      $fill setPlacementStatus PLACED
      lappend kept $fill
      incr gap_x0 $fill_width
    }
  }

  # The run splits around the new cell
  set pieces {}
  foreach {piece_x0 piece_x1} [list $x0 $left $right $x1] {
    if {$piece_x1 > $piece_x0} {
      set piece_fills {}
      foreach fill $kept {
        set box [$fill getBBox]
        if {[$box xMin] >= $piece_x0 && [$box xMax] <= $piece_x1} { lappend piece_fills $fill }
      }
      lappend pieces [list $piece_x0 $piece_x1 $run_y $piece_fills]
    }
  }
  set runs [lreplace $runs $index $index {*}$pieces]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Supplies of the new cells
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
proc connect_supplies {inst} {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect $::power_net }
      GROUND { $iterm connect $::ground_net }
    }
  }
}

# Incremental global route around the nets that change
source $::env(FLOW_DIR)/route_setup.tcl
global_route -start_incremental

set touched {}
set added {}
set log [open $::env(ECO_REPORT) w]
set index 0
foreach flop $flops {
  set name [$flop getName]
  set size [string index [[$flop getMaster] getName] end]
  incr index

  # Functional D through an inverter
  set d_pin [$flop findITerm D]
  set d_net [$d_pin getNet]
  set d_inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] "eco_reset_inv_d_$index"]
  set d_new [odb::dbNet_create $block "eco_reset_d_$index"]
  $d_pin disconnect
  [$d_inverter findITerm A] connect $d_net
  [$d_inverter findITerm Y] connect $d_new
  $d_pin connect $d_new
  place_in_fill $d_inverter {*}[pin_centre $d_pin]

  # Q through an inverter to the functional loads, raw Q to the scan path.
  # The inverter matches the flop's drive.
  set q_pin [$flop findITerm Q]
  set q_net [$q_pin getNet]
  set scan_pins [scan_roots $q_net]
  set q_inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_$size] "eco_reset_inv_q_$index"]
  set q_raw [odb::dbNet_create $block "eco_reset_q_$index"]
  $q_pin disconnect
  $q_pin connect $q_raw
  [$q_inverter findITerm A] connect $q_raw
  [$q_inverter findITerm Y] connect $q_net
  # A scan root behind an odd number of inverters takes the inverted Q
  foreach root $scan_pins {
    lassign $root iterm parity
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect [expr {$parity ? $q_net : $q_raw}]
  }
  place_in_fill $q_inverter {*}[pin_centre $q_pin]

  foreach inst [list $d_inverter $q_inverter] {
    connect_supplies $inst
    lappend added $inst
  }
  lappend touched $d_net $d_new $q_net $q_raw
  set scan_names {}
  foreach root $scan_pins {
    lassign $root iterm parity
    lappend scan_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[$iterm getNet] getName])"
  }
  puts $log "register $name: D [$d_net getName] via [$d_inverter getName], Q [$q_net getName] via\
    [$q_inverter getName], scan path: [join $scan_names {, }]"
}

# Old wires of every touched net go, and the router lays them again
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst $added {
  set box [$inst getBBox]
  puts $log [format "cell %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
foreach net $touched {
  puts $log "net [$net getName]"
}
puts $log "fill cells added $fill_count"
close $log
utl::info FLW 307 "[llength $added] cells and $fill_count fill cells added, [llength $touched] nets to route."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 308 "Net [$net getName] has no wire after the ECO."
  }
}
write_db $::env(ECO_DB_OUT)
