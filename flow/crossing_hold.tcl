# Hold padding of the domain crossings at their launching registers. The
# reg_clk registers are clocked about 0.6 ns (fast corner) ahead of the
# core_clk registers that take their requests, so every crossing needs hold
# padding. Left to the repair, the padding went onto logic that the crossing
# shares with the core domain's own paths (the register file's write enables
# and data muxes) and put 1.8 ns of delay cells on the worst setup path. Here
# each launching register's output gets the delay cells before the repair
# runs, so that only the crossing's own branch is slowed.

# Worst hold slack of the crossings from each launching pin, and the worst
# setup slack through it
proc crossing_slacks {from_clock to_clock target} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay min -from [all_registers -clock $from_clock] \
                  -to [all_registers -clock $to_clock] -group_path_count 100000 -endpoint_path_count 8 \
                  -unique_paths_to_endpoint -slack_max $target] {
    set pin [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

proc crossing_setup {pin} {
  set path [lindex [find_timing_paths -path_delay max -through [get_pins $pin] -group_path_count 1] 0]
  if {$path eq ""} {
    return inf
  }
  return [get_property $path slack]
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
      # A long crossing from the same pin keeps its setup slack
      set setup [crossing_setup $pin]
      if {$setup < $keep} {
        lappend skipped $pin
        continue
      }
      set cell [expr {$target - $slack > $::env(CROSSING_HOLD_SMALL_NS) ? $large : $small}]
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      set inst [insert_buffer -net $net -buffer_cell $cell -buffer_name crossing_hold -net_name crossing_hold_net]
      set_dont_touch $inst
      lappend cells [get_full_name $inst]
      incr added
    }
    utl::info FLW 130 [format "Crossing hold, round %d: %d launching pins under %.3f ns, %d delay cells added." \
      $round [dict size $slacks] $target $added]
    if {$added == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set left [crossing_slacks $from_clock $to_clock $target]
  utl::info FLW 131 "Crossing hold: [llength $cells] delay cells on the $from_clock to $to_clock crossings,\
    [dict size $left] launching pins still under $target ns, [llength $skipped] left for want of setup slack."
  return $cells
}
