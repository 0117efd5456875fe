# Spare clock gates around the tree builder. Taken as sinks, the gates got a
# branch each and the core_clk tree grew by three levels and 0.3 ns of
# insertion delay, so they are taken off their clocks before the tree is
# built and joined to it afterwards, at a net whose timing balances the
# spare flop. Nets that reach a macro are passed over: a far gate on one
# slowed an SRAM's clock by 0.4 ns.

proc spare_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $::env(SPARE_CLOCK_GATE)} {
      lappend gates $inst
    }
  }
  return $gates
}

# Each gate's clock is kept by name for the attachment after the tree, in a
# global because the hooks are sourced inside procs
proc spare_clocks_detach {} {
  set block [ord::get_db_block]
  set ::spare_gate_clocks [dict create]
  foreach gate [spare_gates $block] {
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      utl::error FLW 115 "[$gate getName] is not on a clock port's net."
    }
    dict set ::spare_gate_clocks [$gate getName] [[lindex [$net getBTerms] 0] getName]
    $clock disconnect
  }
  foreach clock [lsort -unique [dict values $::spare_gate_clocks]] {
    set count [llength [lsearch -all [dict values $::spare_gate_clocks] $clock]]
    utl::info FLW 120 "$count spare clock gates taken off $clock for the tree builder."
  }
}

proc spare_clocks_attach_all {} {
  set block [ord::get_db_block]
  foreach clock [lsort -unique [dict values $::spare_gate_clocks]] {
    set gates {}
    dict for {name gate_clock} $::spare_gate_clocks {
      if {$gate_clock eq $clock} {
        lappend gates [$block findInst $name]
      }
    }
    spare_clocks_attach $clock $gates
  }
}

# Late arrival of the clock's rising edge at a pin at the slow corner, in ns,
# as a rising (r) or, past an odd number of inverters, a falling (f) edge
proc spare_arrival {clock pin {edge r}} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r \\S+:(\\S+) f \\S+:(\\S+)" $text -> rise fall]} {
    set late [expr {$edge eq "f" ? $fall : $rise}]
    if {[string is double -strict $late]} {
      return $late
    }
  }
  return ""
}

proc spare_inverters {} {
  return [expr {[info exists ::env(SPARE_CLOCK_INVERTERS)] ? $::env(SPARE_CLOCK_INVERTERS) : ""}]
}

proc spare_median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Tree nets with room for a load: reached from the port through buffers and
# inverters, driven by a cell that the tree builder placed, and with no macro
# among their loads. Each comes with its driver's arrival, the places of its
# pins and whether it carries the clock inverted. Inverted nets are taken
# only where SPARE_CLOCK_INVERTERS names cells to join them.
proc spare_tree_nets {block clock limit} {
  set found {}
  set nets [list [list [[$block findBTerm $clock] getNet] 0]]
  while {[llength $nets] > 0} {
    set next {}
    foreach entry $nets {
      lassign $entry net inverted
      set loads 0
      set macros 0
      set places {}
      set driver ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend places {*}[$inst getLocation]
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        incr loads
        set master [$inst getMaster]
        if {[$master isBlock]} {
          incr macros
        } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] [expr {$inverted ^ ($kind eq "inv")}]]
            }
          }
        }
      }
      if {$driver eq "" || ($inverted && [spare_inverters] eq "") || $macros > 0 || $loads >= $limit
          || [[$driver getInst] isDoNotTouch]} {
        continue
      }
      set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {[llength $pin] == 1} {
        set arrival [spare_arrival $clock $pin [expr {$inverted ? "f" : "r"}]]
        if {$arrival ne ""} {
          lappend found [list $net $loads $places $arrival $inverted]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Enables off their tie nets, so that the timer carries the clock through the
# spare gates while they are placed on the tree, and back
proc spare_enables_free {gates} {
  set freed {}
  foreach gate $gates {
    foreach name {GATE SCE} {
      set iterm [$gate findITerm $name]
      set net [$iterm getNet]
      $net setDoNotTouch 0
      $iterm disconnect
      lappend freed [list $iterm $net]
    }
  }
  return $freed
}

proc spare_enables_tie {freed} {
  foreach entry $freed {
    lassign $entry iterm net
    $iterm connect $net
  }
  foreach entry $freed {
    [lindex $entry 1] setDoNotTouch 1
  }
}

# A spare gate's clock pin on a tree net, directly or through a buffer of its
# own (master) at the net's pin px, py. The buffer keeps a long wire to the
# gate off the tree net, whose other sinks it would slow.
proc spare_hook {block clock gate net master px py} {
  set pin [$gate findITerm CLK]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $pin disconnect
    if {[string match spare_clock_* [$old getName]]} {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }
  if {$master eq ""} {
    $pin connect $net
    return ""
  }
  regexp {^spare_([0-9]+)_} [$gate getName] -> group
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "spare_clock_${group}_${clock}"]
  set output [odb::dbNet_create $block "spare_clock_${group}_${clock}_net"]
  $output setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $pin connect $output
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Best place for a gate at x, y among the tree nets with room and a pin within
# reach: the least miss of the window, then the shortest distance. Each net is
# tried directly within the join distance and behind each buffer master, with
# the delays that the first round measured up to the farthest distance it
# measured them at (the first master, for the far gates, straight on beyond),
# plus what the estimate missed by at the gate's last place
# (bias), or with the flop's arrival itself where an earlier round measured it
# there (known, by net index and master). With only_known, only those places
# are tried. An inverted net is joined through an inverter alone, never
# directly.
proc spare_pick {nets limit current x y join reach within early late target delays known bias only_known} {
  set best ""
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net loads places arrival inverted
    set cells [expr {$inverted ? [spare_inverters] : $::env(SPARE_CLOCK_BUFFERS)}]
    set strong [lindex $cells 0]
    if {$loads >= $limit && $index != $current} {
      continue
    }
    set near ""
    foreach {px py} $places {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$near eq "" || $distance < [lindex $near 0]} {
        set near [list $distance $px $py]
      }
    }
    lassign $near distance px py
    if {$distance > $within && $index != $current} {
      continue
    }
    set modes [lmap mode [dict keys [dict remove $delays gate]] {
      expr {[lsearch -exact $cells $mode] >= 0 ? $mode : [continue]}
    }]
    if {$distance <= $join && !$inverted} {
      lappend modes ""
    }
    foreach mode $modes {
      set delay [dict get $delays gate]
      if {$mode ne ""} {
        lassign [dict get $delays $mode] base slope curve farthest
        set um [expr {$distance / 1000.0}]
        if {$um > $farthest && $mode ne $strong && ![dict exists $known "$index $mode"]} {
          continue
        }
        set span [expr {min($um, $farthest)}]
        set delay [expr {$delay + $base + $slope * $span + $curve * $span * $span
                         + ($slope + 2 * $curve * $span) * ($um - $span)}]
      }
      if {[dict exists $known "$index $mode"]} {
        set end [dict get $known "$index $mode"]
      } elseif {$only_known} {
        continue
      } else {
        set end [expr {$arrival + $delay + $bias}]
      }
      set end [expr {$end + $::env(SPARE_CLOCK_WIRE_NS_PER_UM) * max(0.0, $distance - $reach) / 1000.0}]
      set miss [expr {$end > $target + $late ? 2 * ($end - $target - $late) : max(0.0, $target - $early - $end)}]
      set miss [expr {round($miss * 100) / 100.0}]
      if {$best eq "" || $miss < [lindex $best 0] || ($miss == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $miss $distance $index $mode $px $py]
      }
    }
  }
  return $best
}

# The spare gates of one clock go onto its tree after the tree is built, so
# that each spare flop's clock pin arrives within the spread of the clock's
# own sinks, a margin inside the earliest sink and the latest register, as
# the tree builder balances a functional gate's branch. A gate joins a tree
# net with room directly where one of its pins lies within the join
# distance, or through a buffer or a delay cell of its own there, at the
# nearest net within reach whose timing fits, or else at the one that comes
# closest within six times the reach.
#
# A first round puts every gate behind a buffer at its nearest net, the
# first buffer master where that net lies beyond reach and the masters in
# turn otherwise, and measures the delays behind the buffers and the gates.
# Where the tree has inverted nets with room, a second round does the same
# with the inverters at the nearest inverted net. A wire beyond reach counts
# an allowance by its length, because such wires came out later once routed
# than the estimate had them. Each further round moves the spare flops that
# are still outside the window, with what it measured behind each one.
proc spare_clocks_attach {clock gates} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit $::env(SPARE_CLOCK_FANOUT)
  set join [expr {$::env(SPARE_CLOCK_JOIN_UM) * $dbu}]
  set reach [expr {$::env(SPARE_CLOCK_REACH_UM) * $dbu}]
  set margin $::env(SPARE_CLOCK_MARGIN_NS)
  set masters $::env(SPARE_CLOCK_BUFFERS)
  if {[llength $gates] == 0} {
    return
  }

  set arrivals {}
  set macro_arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [spare_arrival $clock $pin]
    if {$arrival eq ""} {
      continue
    } elseif {[get_property [$pin instance] is_macro]} {
      lappend macro_arrivals $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  set target [spare_median $arrivals]
  set first [tcl::mathfunc::min {*}$arrivals {*}$macro_arrivals]
  set early [expr {max($::env(SPARE_CLOCK_EARLY_NS), $target - $first - $margin)}]
  set late [expr {max($margin / 2, [tcl::mathfunc::max {*}$arrivals] - $target - $margin)}]

  set freed [spare_enables_free $gates]
  set nets [spare_tree_nets $block $clock $limit]
  set probes [list $masters]
  if {[lsearch -exact -index 4 $nets 1] >= 0} {
    lappend probes [spare_inverters]
  }
  set state [dict create]
  set delays [dict create]
  for {set round 0} {$round < $::env(SPARE_CLOCK_ROUNDS)} {incr round} {
    set moved 0
    set count 0
    foreach gate $gates {
      lassign [$gate getLocation] x y
      set current -1
      set mode ""
      set known [dict create]
      set bias 0.0
      if {[dict exists $state [$gate getName]]} {
        lassign [dict get $state [$gate getName]] current mode - - known bias
      }
      set last [expr {$round == $::env(SPARE_CLOCK_ROUNDS) - 1}]
      if {$round < [llength $probes]} {
        set cells [lindex $probes $round]
        set pick [spare_pick $nets $limit $current $x $y -1 inf inf 2e9 0.0 1e9 \
          [dict create gate 0.0 [lindex $cells 0] {0.0 0.0 0.0 inf}] $known 0.0 0]
        if {$pick eq "" && $round > 0} {
          continue
        }
        if {[lindex $pick 1] <= $reach} {
          lset pick 3 [lindex $cells [expr {$count % [llength $cells]}]]
        }
      } else {
        set pick [spare_pick $nets $limit $current $x $y $join $reach [expr {$last ? "inf" : $reach}] $early $late \
          $target $delays $known $bias $last]
        if {$pick ne "" && [lindex $pick 0] > 0 && !$last} {
          set wide [spare_pick $nets $limit $current $x $y $join $reach [expr {6 * $reach}] $early $late \
            $target $delays $known $bias 0]
          if {[lindex $wide 0] < [lindex $pick 0]} {
            set pick $wide
          }
        }
      }
      incr count
      if {$pick eq ""} {
        utl::error FLW 116 "No net of the $clock tree has room for [$gate getName]."
      }
      lassign $pick miss distance index new_mode px py
      if {$current == $index && $current >= 0 && $mode eq $new_mode} {
        continue
      }
      if {$current >= 0} {
        lset nets $current 1 [expr {[lindex [lindex $nets $current] 1] - 1}]
      }
      set buffer [spare_hook $block $clock $gate [lindex [lindex $nets $index] 0] $new_mode $px $py]
      lset nets $index 1 [expr {[lindex [lindex $nets $index] 1] + 1}]
      dict set state [$gate getName] [list $index $new_mode $buffer $distance $known $bias]
      incr moved
    }

    # Time the spare flops. The first rounds measure the gates' delay and
    # each join master's by distance, and every round keeps each flop's
    # arrival at the place it tried. The last round takes the best of them.
    estimate_parasitics -placement
    set errors {}
    set gate_delays {}
    set points [dict create]
    foreach gate $gates {
      lassign [dict get $state [$gate getName]] index mode buffer distance known bias
      set flop_pin ""
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set flop_pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      set end [spare_arrival $clock $flop_pin]
      set at_gate [spare_arrival $clock [get_pins -quiet "[$gate getName]/CLK"]]
      if {$end eq "" || $at_gate eq ""} {
        utl::error FLW 118 "No arrival of $clock at the spare flop behind [$gate getName]."
      }
      set arrival [lindex [lindex $nets $index] 3]
      lappend gate_delays [expr {$end - $at_gate}]
      if {$mode ne ""} {
        dict lappend points $mode [list [expr {$distance / 1000.0}] [expr {$at_gate - $arrival}]]
      }
      dict set known "$index $mode" $end
      if {$round >= [llength $probes]} {
        set estimate [expr {$arrival + [dict get $delays gate]}]
        if {$mode ne ""} {
          lassign [dict get $delays $mode] base slope curve
          set um [expr {$distance / 1000.0}]
          set estimate [expr {$estimate + $base + $slope * $um + $curve * $um * $um}]
        }
        set bias [expr {$end - $estimate}]
      }
      dict set state [$gate getName] [list $index $mode $buffer $distance $known $bias]
      lappend errors [expr {$end - $target}]
    }
    if {$round == 0} {
      dict set delays gate [spare_median $gate_delays]
    }
    if {$round < [llength $probes]} {
      dict for {mode mode_points} $points {
        dict set delays $mode [concat [spare_fit $mode_points] \
          [tcl::mathfunc::max {*}[lmap point $mode_points {lindex $point 0}]]]
      }
    }
    set outside 0
    foreach error $errors {
      incr outside [expr {$error > $late || $error < -$early}]
    }
    utl::info FLW 117 [format "%s spare gates, round %d: %d moved, flops %.3f to %.3f ns from the median register at %.3f ns,\
      %d outside the window of %.3f to %.3f ns." $clock $round $moved [tcl::mathfunc::min {*}$errors] \
      [tcl::mathfunc::max {*}$errors] $target $outside [expr {-$early}] $late]
    if {$round >= [llength $probes] && $outside == 0} {
      break
    }
  }
  spare_trim $clock $gates $state $target $early $late
  spare_enables_tie $freed
  set buffers 0
  foreach gate $gates {
    set buffer [lindex [dict get $state [$gate getName]] 2]
    if {$buffer ne ""} {
      $buffer setDoNotTouch 1
      incr buffers
    }
  }
  global_connect
  utl::info FLW 119 "[llength $gates] spare gates on the $clock tree, $buffers of them through a join cell of their own."
}

# Least-squares parabola through points {x y}: its three coefficients, from
# the constant up. Wire delay grows with the square of a long wire's length.
# Points at fewer than three distances give their mean delay alone: a slope
# through two close points is mostly the difference of their nets' arrivals,
# and extrapolated to a far gate it overshot by 0.12 ns.
proc spare_fit {points} {
  set distances [lmap point $points {lindex $point 0}]
  if {[llength [lsort -unique -real $distances]] < 3} {
    set delays [lmap point $points {lindex $point 1}]
    return [list [expr {[tcl::mathop::+ 0.0 {*}$delays] / [llength $delays]}] 0.0 0.0]
  }

  set sums [lrepeat 5 0.0]
  set moments [lrepeat 3 0.0]
  foreach point $points {
    lassign $point x y
    for {set power 0} {$power < 5} {incr power} {
      lset sums $power [expr {[lindex $sums $power] + pow($x, $power)}]
    }
    for {set power 0} {$power < 3} {incr power} {
      lset moments $power [expr {[lindex $moments $power] + $y * pow($x, $power)}]
    }
  }

  # Normal equations, solved by elimination
  set rows {}
  for {set row 0} {$row < 3} {incr row} {
    lappend rows [list [lindex $sums $row] [lindex $sums [expr {$row + 1}]] [lindex $sums [expr {$row + 2}]] \
      [lindex $moments $row]]
  }
  for {set pivot 0} {$pivot < 3} {incr pivot} {
    set value [lindex $rows $pivot $pivot]
    if {abs($value) < 1e-12} {
      return [list [expr {[lindex $moments 0] / max(1.0, [lindex $sums 0])}] 0.0 0.0]
    }
    for {set row 0} {$row < 3} {incr row} {
      if {$row == $pivot} {
        continue
      }
      set factor [expr {[lindex $rows $row $pivot] / $value}]
      for {set column 0} {$column < 4} {incr column} {
        lset rows $row $column [expr {[lindex $rows $row $column] - $factor * [lindex $rows $pivot $column]}]
      }
    }
  }
  return [lmap row {0 1 2} {expr {[lindex $rows $row 3] / [lindex $rows $row $row]}}]
}

# Flops still early after the rounds sit behind a join cell that is too fast
# for them. Where no net of the tree has room at the right arrival, the
# rounds can only choose among the masters that they measured, which for
# gates beyond reach is the strong buffer alone. Each such join cell is
# therefore swapped for the next slower master in SPARE_CLOCK_TRIM_BUFFERS,
# or in SPARE_CLOCK_INVERTERS for an inverter, timed, and swapped back if its
# flop then ends late.
proc spare_trim {clock gates state target early late} {
  set swaps 0
  set trying {}
  foreach gate $gates {
    set buffer [lindex [dict get $state [$gate getName]] 2]
    if {$buffer ne ""} {
      lappend trying [list $gate $buffer]
    }
  }
  while {[llength $trying] > 0} {
    set swapped {}
    foreach entry $trying {
      lassign $entry gate buffer
      set end [spare_flop_arrival $clock $gate]
      set masters $::env(SPARE_CLOCK_TRIM_BUFFERS)
      if {[lsearch -exact [spare_inverters] [[$buffer getMaster] getName]] >= 0} {
        set masters [spare_inverters]
      }
      set index [lsearch -exact $masters [[$buffer getMaster] getName]]
      if {$end eq "" || $end - $target >= -$early || $index < 0 || $index + 1 >= [llength $masters]} {
        continue
      }
      replace_cell [get_cells [$buffer getName]] [lindex $masters [expr {$index + 1}]]
      lappend swapped [list $gate $buffer [lindex $masters $index]]
    }
    estimate_parasitics -placement
    set trying {}
    foreach entry $swapped {
      lassign $entry gate buffer previous
      set end [spare_flop_arrival $clock $gate]
      utl::info FLW 127 [format "%s: %s to %s, flop %.3f ns from the median register." [$gate getName] $previous \
        [[$buffer getMaster] getName] [expr {$end - $target}]]
      if {$end - $target > $late} {
        replace_cell [get_cells [$buffer getName]] $previous
      } else {
        incr swaps
        lappend trying [list $gate $buffer]
      }
    }
  }
  estimate_parasitics -placement
  set errors [lmap gate $gates {expr {[spare_flop_arrival $clock $gate] - $target}}]
  utl::info FLW 126 [format "%s spare gates: %d join cells made slower, flops %.3f to %.3f ns from the median register." \
    $clock $swaps [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}

proc spare_flop_arrival {clock gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [spare_arrival $clock [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return ""
}
