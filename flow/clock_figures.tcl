# Clock figures at one corner: insertion delay and skew over every sink of a
# clock (register clock pins and macro clock pins), the macro lead, the trunk
# and the scan enable tree

# Early and late arrival of the rising edge at a pin, in ns
proc clock_arrival {clock corner pin} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc clock_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_figures {clock corner file} {
  set macro_master $::env(SRAM_MASTER)
  set macros [get_cells -quiet -filter "ref_name == $macro_master" *]
  set macro_pins [get_pins -quiet -of_objects $macros -filter "name =~ *CLK"]
  # A clock pin behind a clock gate whose enable is tied off (the spare
  # flops) holds a constant, so the clock never reaches it. Such pins are
  # counted apart.
  set register_pins {}
  set held 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held
    } else {
      lappend register_pins $pin
    }
  }
  if {[llength $register_pins] == 0} {
    utl::error FLW 60 "$clock reaches no register."
  }

  set early {}
  set register_late {}
  set macro_late {}
  foreach pin $register_pins {
    set times [clock_arrival $clock $corner $pin]
    if {$times eq ""} {
      utl::error FLW 61 "No arrival of $clock at [get_full_name $pin]."
    }
    lappend early [lindex $times 0]
    lappend register_late [lindex $times 1]
  }
  foreach pin $macro_pins {
    set times [clock_arrival $clock $corner $pin]
    if {$times ne ""} {
      lappend early [lindex $times 0]
      lappend macro_late [lindex $times 1]
    }
  }
  set all_late [concat $register_late $macro_late]
  set register_late [lsort -real $register_late]
  set count [llength $register_late]

  puts $file [format "%s at %s: %d register and %d macro clock pins" $clock $corner $count [llength $macro_late]]
  puts $file [format "  register clock pins held constant  %d" $held]
  puts $file [format "  insertion delay (late)          %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$all_late] [tcl::mathfunc::max {*}$all_late]]
  puts $file [format "  skew over all sinks (late)      %.3f ns" \
    [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]]
  puts $file [format "  skew with derates (late-early)  %.3f ns" \
    [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$early]}]]
  puts $file [format "  registers: min %.3f, 1%% %.3f, median %.3f, 99%% %.3f, max %.3f, mean %.3f ns" \
    [lindex $register_late 0] [lindex $register_late [expr {$count / 100}]] \
    [lindex $register_late [expr {$count / 2}]] [lindex $register_late [expr {$count - 1 - $count / 100}]] \
    [lindex $register_late end] [clock_mean $register_late]]

  # Spare flops apart from the clock's own registers
  set spare_late {}
  set own_late {}
  foreach pin $register_pins late [lrange $all_late 0 [expr {[llength $register_pins] - 1}]] {
    if {[string match spare_* [get_full_name [$pin instance]]]} {
      lappend spare_late $late
    } else {
      lappend own_late $late
    }
  }
  if {[llength $spare_late] > 0} {
    puts $file [format "  spare flops (late)              %d, %.3f to %.3f ns, other registers %.3f to %.3f ns" \
      [llength $spare_late] [tcl::mathfunc::min {*}$spare_late] [tcl::mathfunc::max {*}$spare_late] \
      [tcl::mathfunc::min {*}$own_late] [tcl::mathfunc::max {*}$own_late]]
  } else {
    puts $file [format "  spare flops (late)              0, other registers %.3f to %.3f ns" \
      [tcl::mathfunc::min {*}$own_late] [tcl::mathfunc::max {*}$own_late]]
  }
  if {[llength $macro_late] > 0} {
    puts $file [format "  macros: min %.3f, max %.3f, mean %.3f ns" \
      [tcl::mathfunc::min {*}$macro_late] [tcl::mathfunc::max {*}$macro_late] [clock_mean $macro_late]]
    puts $file [format "  macro lead on the mean register %.3f ns" \
      [expr {[clock_mean $register_late] - [clock_mean $macro_late]}]]

    # Lead on the registers that drive macro inputs or take macro outputs
    set neighbours {}
    foreach macro $macros {
      foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![string match *CLK [get_property $pin name]]} {
          lappend neighbours {*}[get_fanin -to $pin -startpoints_only -only_cells]
        }
      }
      foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
        lappend neighbours {*}[get_fanout -from $pin -endpoints_only -only_cells]
      }
    }
    set neighbour_late {}
    foreach cell [lsort -unique $neighbours] {
      if {[get_full_name $cell] eq "" || [get_property $cell is_macro]} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $cell -filter "name == CLK"] {
        set times [clock_arrival $clock $corner $pin]
        if {$times ne ""} {
          lappend neighbour_late [lindex $times 1]
        }
      }
    }
    if {[llength $neighbour_late] > 0} {
      puts $file [format "  macro lead on the %d registers at macro pins: %.3f ns (least %.3f)" \
        [llength $neighbour_late] [expr {[clock_mean $neighbour_late] - [clock_mean $macro_late]}] \
        [expr {[tcl::mathfunc::min {*}$neighbour_late] - [tcl::mathfunc::max {*}$macro_late]}]]
    }
  }
}

# Buffers and inverters of a net's tree below it, level by level
proc clock_tree_levels {net_name} {
  set block [ord::get_db_block]
  set nets [list [$block findNet $net_name]]
  set levels {}
  set widest 0
  set sinks 0
  while {[llength $nets] > 0} {
    set next {}
    set buffers 0
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
          incr buffers
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {$buffers > 0} {
      lappend levels $buffers
    }
    set nets $next
  }
  return [list $levels $widest $sinks]
}
