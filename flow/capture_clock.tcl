# Read capture clocks behind their macro's clock
#
# The macro's read access takes most of the period, so each DOUT capture
# lane is clocked CAPTURE_CLOCK_LAG_NS or more after its macro's clock pin.
# The lag is built after the tree, with delay cells in front of the lane's
# clock gate, and never takes a lane's latest flop more than
# CAPTURE_CLOCK_ROOM_NS past the latest register of the rest of the tree, so
# that the skew over all sinks keeps its width. Arrivals are the late ones at
# the slow corner, on the estimate after the tree.
source $::env(FLOW_DIR)/clock_figures.tcl

proc capture_late {pin} {
  set times [clock_arrival core_clk slow $pin]
  if {$times eq ""} {
    utl::error FLW 150 "No arrival of core_clk at [get_full_name $pin]."
  }
  return [lindex $times 1]
}

proc capture_group_flops {macro port lane} {
  set flops {}
  for {set bit [expr {$lane * 8}]} {$bit < ($lane + 1) * 8} {incr bit} {
    set net [[$macro findITerm "${port}_DOUT\[$bit\]"] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $macro && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
      }
    }
  }
  if {[llength $flops] != 8} {
    utl::error FLW 151 "[$macro getName] port $port lane $lane has [llength $flops] capture flops, not 8."
  }
  return $flops
}

proc capture_clock_lag {} {
  set block [ord::get_db_block]
  set target $::env(CAPTURE_CLOCK_LAG_NS)

  # The latest register outside the capture groups bounds the lag
  set capture_pins [dict create]
  set groups {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(SRAM_MASTER)} {
      continue
    }
    regsub {u_macro$} [$macro getName] "" prefix
    foreach port $::env(CAPTURE_PORTS) {
      for {set lane 0} {$lane < 4} {incr lane} {
        set gate [$block findInst "${prefix}g_lane\\\[$lane\\\].u_[string tolower $port]_capture_gate.u_cell"]
        if {$gate eq "NULL"} {
          set gate [$block findInst "${prefix}g_lane\[$lane\].u_[string tolower $port]_capture_gate.u_cell"]
        }
        if {$gate eq "NULL"} {
          utl::error FLW 152 "No capture clock gate for [$macro getName] port $port lane $lane."
        }
        set flops [capture_group_flops $macro $port $lane]
        foreach pin $flops {
          dict set capture_pins [get_full_name $pin] 1
        }
        lappend groups [list $macro "$port$lane" $gate $flops]
      }
    }
  }
  set latest 0.0
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro] || [dict exists $capture_pins [get_full_name $pin]]} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set latest [expr {max($latest, [capture_late $pin])}]
  }

  set cells {}
  set short 0
  foreach group $groups {
    lassign $group macro port gate flops
    set macro_pin [get_pins -of_objects [get_cells [$macro getName]] -filter "name == [string index $port 0]_CLK"]
    set gate_pin [get_pins -of_objects [get_cells [$gate getName]] -filter "name == CLK"]
    for {set round 1} {$round <= $::env(CAPTURE_CLOCK_ROUNDS)} {incr round} {
      set macro_time [capture_late $macro_pin]
      set arrivals [lmap pin $flops {capture_late $pin}]
      set first [tcl::mathfunc::min {*}$arrivals]
      set last [tcl::mathfunc::max {*}$arrivals]
      set lag [expr {$first - $macro_time}]
      set room [expr {$latest + $::env(CAPTURE_CLOCK_ROOM_NS) - $last}]
      set missing [expr {$target - $lag}]

      # The largest cell that fits the room left and passes what is needed by
      # no more than the overshoot. With 0.02 ns over, a lane short by less
      # than 0.05 ns took no cell, as the fastest one adds 0.07 ns.
      set chosen {}
      foreach {cell delay} $::env(CAPTURE_CLOCK_CELLS) {
        if {$delay <= $room && $delay <= $missing + $::env(CAPTURE_CLOCK_OVERSHOOT_NS)} {
          set chosen $cell
        }
      }
      if {$lag >= $target || $chosen eq {}} {
        break
      }
      set inst [insert_buffer -load_pins $gate_pin -buffer_cell $chosen -buffer_name capture_lag \
        -net_name capture_lag_net]
      set_dont_touch $inst
      lappend cells [get_full_name $inst]
      estimate_parasitics -placement
    }
    set macro_time [capture_late $macro_pin]
    set arrivals [lmap pin $flops {capture_late $pin}]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    set lag [expr {$first - $macro_time}]
    if {$lag < $target} {
      incr short
    }
    utl::info FLW 153 [format "Capture clock of %s lane %s: macro %.3f ns, flops %.3f to %.3f ns, lag %.3f ns." \
      [$macro getName] $port $macro_time $first $last $lag]
  }
  utl::info FLW 154 [format "Capture clocks: %d delay cells, %d of %d groups short of %.3f ns, latest other register %.3f ns." \
    [llength $cells] $short [llength $groups] $target $latest]
  return $cells
}
