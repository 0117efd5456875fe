# Hold padding of the domain crossings at their launching registers. The
# reg_clk registers are clocked about 0.6 ns (fast corner) ahead of the
# core_clk registers that take their requests, so every crossing needs hold
# padding. Left to the repair, the padding went onto logic that the crossing
# shares with the core domain's own paths (the register file's write enables
# and data muxes) and put 1.8 ns of delay cells on the worst setup path. Here
# each launching register gets the delay cells before the repair runs, in
# front of the load pins through which its short crossings leave, so that its
# own domain's loads (scan, resets, the reg_clk logic) keep their timing.

# Short crossings by launching pin: the worst hold slack, and the launching
# net's load pins that those paths leave through
proc crossing_slacks {from_clock to_clock target} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay min -from [all_registers -clock $from_clock] \
                  -to [all_registers -clock $to_clock] -group_path_count 100000 -endpoint_path_count 8 \
                  -unique_paths_to_endpoint -slack_max $target] {
    set pin [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set names [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    set load [lindex $names [expr {[lsearch -exact $names $pin] + 1}]]
    if {![dict exists $found $pin]} {
      dict set found $pin [list $slack [list $load]]
    } else {
      lassign [dict get $found $pin] worst loads
      if {$load ni $loads} {
        lappend loads $load
      }
      dict set found $pin [list [expr {min($worst, $slack)}] $loads]
    }
  }
  return $found
}

# Worst setup slack from a launching pin through the given load pins into
# the capturing clock's registers
proc crossing_setup {loads to_clock} {
  set worst inf
  foreach path [find_timing_paths -path_delay max -through [get_pins $loads] \
                  -to [all_registers -clock $to_clock -data_pins] -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc crossing_hold_pad {from_clock to_clock} {
  set target $::env(CROSSING_HOLD_TARGET_NS)
  set keep $::env(CROSSING_SETUP_KEEP_NS)
  lassign $::env(CROSSING_HOLD_CELLS) small large
  set cells {}
  set skipped {}
  for {set round 0} {$round < $::env(CROSSING_HOLD_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set slacks [crossing_slacks $from_clock $to_clock $target]
    set added 0
    dict for {pin slack} $slacks {
      if {$pin in $skipped} {
        continue
      }
      lassign $slack slack loads
      set large_cell [expr {$target - $slack > $::env(CROSSING_HOLD_SMALL_NS)}]
      set cell [expr {$large_cell ? $large : $small}]
      # A long crossing through the same loads keeps its setup slack, with
      # the cell's own delay at the slow corner taken off
      set cost [lindex $::env(CROSSING_HOLD_SLOW_DELAYS) $large_cell]
      if {[crossing_setup $loads $to_clock] - $cost < $keep} {
        lappend skipped $pin
        continue
      }
      set inst [insert_buffer -load_pins [get_pins $loads] -buffer_cell $cell -buffer_name crossing_hold \
        -net_name crossing_hold_net]
      lappend cells [get_full_name $inst]
      incr added
    }
    utl::info FLW 130 [format "Crossing hold, round %d: %d launching pins under %.3f ns, %d delay cells added." \
      $round [dict size $slacks] $target $added]
    if {$added == 0} {
      break
    }
  }
  # The repair after the tree must keep them
  foreach name $cells {
    set_dont_touch [get_cells $name]
  }
  estimate_parasitics -placement
  set left [crossing_slacks $from_clock $to_clock $target]
  utl::info FLW 131 "Crossing hold: [llength $cells] delay cells on the $from_clock to $to_clock crossings,\
    [dict size $left] launching pins still under $target ns, [llength $skipped] left for want of setup slack."
  return $cells
}
