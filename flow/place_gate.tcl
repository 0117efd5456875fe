# Gate on the placed design: constraints, macros and supplies
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A spare flop whose clock net holds it and its own spare gate alone, with
# the gate's enable on a tie-low
proc spare_held {block flop} {
  set net [[[$block findInst $flop] findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return 0
  }
  set gate [net_driver $net]
  if {$gate eq "" || ![string match spare_* [$gate getName]]} {
    return 0
  }
  set enable [[$gate findITerm GATE] getNet]
  if {$enable eq "NULL"} {
    return 0
  }
  set tie [net_driver $enable]
  return [expr {$tie ne "" && [[$tie getMaster] getName] eq [lindex $::env(SPARE_TIE_LOW) 0]}]
}

set failures 0

# Constraints read again, so that a name matching nothing is seen here
set sdc_log [file join $::env(LOG_DIR) 3_gate_sdc.log]
sta::redirect_file_begin $sdc_log
read_sdc $::env(FLOW_GATE_SDC)
sta::redirect_file_end
set file [open $sdc_log r]
set sdc_text [read $file]
close $file
foreach line [split $sdc_text "\n"] {
  if {[regexp {(?i)warning|error} $line]} {
    puts "GATE FAIL sdc: $line"
    incr failures
  }
}

# Unconstrained endpoints and unclocked registers
set setup_log [file join $::env(LOG_DIR) 3_gate_setup.log]
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end
set file [open $setup_log r]
set setup_text [string trim [read $file]]
close $file
# An endpoint that check_setup lists but a set_max_delay bounds (the reset
# synchronizers' first stages) is constrained in the sign-off sense. The
# timer stops the clock at a spare gate whose enable is tied low, so a spare
# flop clocked by its own spare gate alone is unclocked by design; the
# summary's count must then be exactly those flops.
set block [ord::get_db_block]
set held 0
set unclocked 0
foreach line [split $setup_text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {unconstrained endpoints} $line]} {
    continue
  }
  if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> unclocked]} {
    continue
  }
  if {[regexp {^(spare_[0-9]+_sdfrbpq_[0-9]+)/CLK$} $line -> flop] && [spare_held $block $flop]} {
    incr held
    continue
  }
  set pins [get_pins -quiet $line]
  if {[llength $pins] == 1} {
    set paths [find_timing_paths -to $pins -path_delay max]
    if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] ne "INF"} {
      puts "GATE note: $line is bounded by a maximum delay"
      continue
    }
  }
  puts "GATE FAIL check_setup: $line"
  incr failures
}
if {$unclocked != $held} {
  puts "GATE FAIL check_setup: $unclocked unclocked register pins, $held of them spare flops held by their gates"
  incr failures
}
puts "GATE note: $held spare flops held by their gates' tied enables"

# Macros: placed, fixed, inside the core, on the grid, not overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "GATE FAIL macro [$inst getName] is [$inst getPlacementStatus]"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "GATE FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "GATE FAIL macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "GATE FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}
if {[llength $macros] != 10} {
  puts "GATE FAIL [llength $macros] macros found, 10 expected"
  incr failures
}

# Standard cells legal
if {[catch {check_placement -verbose} message]} {
  puts "GATE FAIL check_placement: $message"
  incr failures
}

# Supplies: every supply pin on its net, every net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "GATE FAIL supply pin [$inst getName]/[$mterm getName] is unconnected"
      incr failures
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "GATE FAIL check_power_grid $net: $message"
    incr failures
  }
}

puts "GATE macros [llength $macros] failures $failures"
if {$failures > 0} {
  exit 1
}
