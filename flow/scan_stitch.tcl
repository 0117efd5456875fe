# Scan chains stitched by location after the first global placement.
# Flops are ordered along a Hilbert curve over the core and cut into chains of
# equal length. Within a chain the reg_clk flops form one block between two
# core_clk flops, and a lockup latch passes the chain from them back to the
# core_clk flops. A reset synchronizer's stages stay together in their own
# order, so no chain ends on a first stage.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set fanout $::env(SCAN_FANOUT)
set leaf_master [$db findMaster $::env(SCAN_LEAF_BUFFER)]
set trunk_master [$db findMaster $::env(SCAN_TRUNK_BUFFER)]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master [$db findMaster [lindex $::env(SCAN_TIE_CELL) 0]]
set tie_pin [lindex $::env(SCAN_TIE_CELL) 1]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Loads of a net and of the buffers it drives
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[buffered_loads $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Remove a cell whose outputs drive nothing, and then its drivers if they are left idle
proc remove_idle {inst} {
  if {[$inst isDoNotTouch]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] == 0} {
      set driver [net_driver $net]
      if {$driver ne "" && [llength [$net getITerms]] == 1} {
        remove_idle [$driver getInst]
      }
    }
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 40 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc place_new {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc hilbert_key {x y order} {
  set side [expr {1 << $order}]
  set key 0
  for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set key [expr {$key + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $key
}

# Scan flops and their clock domains
set flops {}
set domain [dict create]
set unknown 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lappend flops $inst
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    incr unknown
    set root unknown
  }
  dict set domain $inst $root
}
if {$unknown > 0} {
  utl::warn FLW 41 "$unknown scan flops have no clock port behind them; they go last in their chains."
}

# Synchronizer stages, grouped from the first stage that the reset port feeds
set grouped [dict create]
set groups {}
foreach port $::env(SCAN_SYNC_PORTS) {
  foreach load [buffered_loads [port_net $block $port]] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || [[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    set group [list $inst]
    dict set grouped $inst 1
    while {1} {
      set next ""
      set q [[lindex $group end] findITerm Q]
      if {[$q getNet] ne "NULL"} {
        foreach iterm [[$q getNet] getITerms] {
          set candidate [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "D" && [[$candidate getMaster] getName] in $scan_masters
              && ![dict exists $grouped $candidate]} {
            set next $candidate
            break
          }
        }
      }
      if {$next eq ""} {
        break
      }
      lappend group $next
      dict set grouped $next 1
    }
    lappend groups $group
    utl::info FLW 42 "Synchronizer from $port: [llength $group] stages from [[lindex $group 0] getName]."
  }
}

# Units on the curve: single flops and synchronizer groups
set core [$block getCoreArea]
set order 10
set cells [expr {(1 << $order) - 1}]
set span_x [expr {double([$core dx])}]
set span_y [expr {double([$core dy])}]
set units {}
proc unit_key {inst core cells span_x span_y order} {
  lassign [centre $inst] x y
  set grid_x [expr {max(0, min($cells, int(($x - [$core xMin]) / $span_x * $cells)))}]
  set grid_y [expr {max(0, min($cells, int(($y - [$core yMin]) / $span_y * $cells)))}]
  return [hilbert_key $grid_x $grid_y $order]
}
foreach group $groups {
  set first [lindex $group 0]
  lappend units [list [unit_key $first $core $cells $span_x $span_y $order] [dict get $domain $first] $group]
}
foreach inst $flops {
  if {![dict exists $grouped $inst]} {
    lappend units [list [unit_key $inst $core $cells $span_x $span_y $order] [dict get $domain $inst] [list $inst]]
  }
}
set units [lsort -integer -index 0 $units]

# Cut into chains of equal length
set total [llength $flops]
set chains {}
set chain {}
set done 0
set index 0
foreach unit $units {
  lappend chain $unit
  incr done [llength [lindex $unit 2]]
  if {$done >= round(($index + 1) * $total / double($chain_count)) && $index < $chain_count - 1} {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain

# Domain order within a chain. The scan ports are timed on the last domain
# of the list (core_clk), so a chain starts and ends on its flops: a chain
# that began on a reg_clk flop had an unbounded core_clk to reg_clk crossing
# from its scan input. Flops of the other domains go in as blocks between
# two port-domain flops, where they sit closest on the curve.
set port_domain [lindex $::env(SCAN_CHAIN_DOMAINS) end]
set inner_domains [lrange $::env(SCAN_CHAIN_DOMAINS) 0 end-1]
foreach name [lsort -unique [dict values $domain]] {
  if {$name ni $::env(SCAN_CHAIN_DOMAINS)} {
    lappend inner_domains $name
  }
}

proc unit_distance {first second} {
  lassign [centre [lindex [lindex $first 2] end]] x0 y0
  lassign [centre [lindex [lindex $second 2] 0]] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc order_chain {chain port_domain inner_domains} {
  set ordered [lsearch -all -inline -index 1 -exact $chain $port_domain]
  foreach name $inner_domains {
    set block [lsearch -all -inline -index 1 -exact $chain $name]
    if {[llength $block] == 0} {
      continue
    }
    if {[llength $ordered] < 2} {
      utl::error FLW 46 "A scan chain has too few $port_domain flops to enclose its $name flops."
    }
    set best 1
    set best_cost ""
    for {set at 1} {$at < [llength $ordered]} {incr at} {
      set cost [expr {[unit_distance [lindex $ordered [expr {$at - 1}]] [lindex $block 0]]
                      + [unit_distance [lindex $block end] [lindex $ordered $at]]}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $at
        set best_cost $cost
      }
    }
    set ordered [linsert $ordered $best {*}$block]
  }
  return $ordered
}

# Scan enable tree: the enable of every flop and clock gate, in clusters of
# at most the fanout limit, buffered level by level up to the port
proc split_cluster {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set groups [expr {int(ceil([llength $items] / double($fanout)))}]
  set cut [expr {int(ceil($groups / 2.0)) * $fanout}]
  return [concat [split_cluster [lrange $items 0 [expr {$cut - 1}]] $fanout] \
            [split_cluster [lrange $items $cut end] $fanout]]
}

set enable_net [port_net $block $::env(SCAN_ENABLE_PORT)]
set sinks {}
foreach iterm [$enable_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks [list {*}[centre [$iterm getInst]] $iterm]
  }
}
set level 0
set tree {}
while {[llength $sinks] > $fanout} {
  set next_sinks {}
  set cluster 0
  foreach group [split_cluster $sinks $fanout] {
    set name "scan_en_l${level}_${cluster}"
    set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
    set buffer [odb::dbInst_create $block $master "${name}_buf"]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    place_new $buffer $x $y
    lappend tree $buffer $net
    lappend next_sinks [list $x $y [$buffer findITerm A]]
    incr cluster
  }
  set sinks $next_sinks
  incr level
}
foreach sink $sinks {
  set iterm [lindex $sink 2]
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}

# Kept whole through the buffer removal ahead of timing-driven placement,
# and released for repair after it
foreach {buffer net} $tree {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
utl::info FLW 43 "Scan enable tree: [expr {[llength $tree] / 2}] buffers in $level levels."

# Stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set ordered [order_chain [lindex $chains $index] $port_domain $inner_domains]

  set previous [port_net $block "scan_in\[$index\]"]
  set previous_inst ""
  set previous_domain ""
  set length 0
  set lockups 0
  puts $report "chain $index"
  foreach unit $ordered {
    set unit_domain [lindex $unit 1]
    foreach inst [lindex $unit 2] {
      if {$previous_domain ne "" && $unit_domain ne $previous_domain && $unit_domain eq $port_domain} {
        # Lockup latch, open while the launching clock is low
        set name "scan_lockup_${index}_${lockups}"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_reset"]
        set latch_net [odb::dbNet_create $block "${name}_q"]
        [$tie findITerm $tie_pin] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        lassign [centre $previous_inst] x y
        place_new $latch $x $y
        place_new $tie $x $y
        $latch setDoNotTouch 1
        set previous $latch_net
        incr lockups
        puts $report "  lockup $name"
      }
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
      }
      set previous [$q getNet]
      set previous_inst $inst
      set previous_domain $unit_domain
      incr length
      puts $report "  $unit_domain [$inst getName]"
    }
  }

  # The scan output port was tied low in the netlist
  set out_net [port_net $block "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_idle $inst
    }
  }
  set buffer [odb::dbInst_create $block $leaf_master "scan_out_${index}_buf"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  place_new $buffer {*}[centre $previous_inst]
  $buffer setDoNotTouch 1

  utl::info FLW 44 "Scan chain $index: $length flops, $lockups lockup latches."
}
close $report

# Supply pins of the new cells
global_connect
