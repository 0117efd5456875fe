# Port timing at the one corner loaded, of the routed layout (flat) or of
# its hand-off timing model in a wrapper (model), for scripts/model_flat.py
source $::env(SCRIPTS_DIR)/util.tcl
set side $::env(COMPARE_SIDE)

switch $side {
  flat {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    set database $::env(RESULTS_DIR)/6_final.odb
    set parasitics $::env(RESULTS_DIR)/6_final_$::env(CORNERS).spef
    read_db $database
    read_spef $parasitics
    set inputs [list $database $parasitics {*}$::env([string toupper $::env(CORNERS)]_LIB_FILES)]
  }
  model {
    set inputs [list $::env(COMPARE_LIBERTY) $::env(COMPARE_WRAPPER)]
    read_liberty [lindex $inputs 0]
    read_verilog [lindex $inputs 1]
    link_design $::env(COMPARE_WRAPPER_TOP)
  }
  default {
    utl::error FLW 100 "COMPARE_SIDE must be flat or model, not $side."
  }
}

# Clocks at the block's pins. Both sides get the same plain setting, without
# uncertainty, derates or driving cells, so that each figure is the arc itself.
set core_period 6.25
set reg_period 12.5
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Functional mode
set_case_analysis 0 [get_ports {test_mode scan_en bist_en}]

# Port groups: name, clock, direction, ports, mode. The models are of the
# functional mode, in which bist_en is held low, so it has no group.
set groups {
  smp       core_clk in  {smp_*}               func
  sym_ready core_clk in  {sym_ready}           func
  sym_out   core_clk out {sym_*}               func
  bist_out  core_clk out {bist_done bist_fail} func
  axi_in    reg_clk  in  {s_axi_*}             func
  axi_out   reg_clk  out {s_axi_*}             func
}

foreach {group clock direction patterns mode} $groups {
  set port_direction [dict get {in input out output} $direction]
  set ports [get_ports -filter "direction == $port_direction" $patterns]
  if {[llength $ports] == 0} {
    utl::error FLW 101 "Group $group matches no port."
  }
  set group_ports($group) $ports
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}
set_load 0.010 [all_outputs]

set input_names {}
foreach port [all_inputs] {
  lappend input_names [get_full_name $port]
}

# Figure of one check over the group's path ends, against the rising edges
# of its clock at 0 and one period on. A zero port delay drops out of each
# formula.
proc group_figure {group clock direction ports check} {
  global input_names
  set period [get_property [get_clocks $clock] period]
  set min_max [expr {$check in {setup max} ? "max" : "min"}]
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $ports -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    if {$direction eq "in" && [$end is_output_delay]} {
      utl::error FLW 102 "$group: $start reaches the output $finish, which no setup or hold figure covers."
    }
    if {$direction eq "out" && $start in $input_names} {
      utl::error FLW 103 "$group: $finish is reached from the input $start, which no clock-to-output figure covers."
    }
    foreach role {startpoint_clock endpoint_clock} {
      set end_clock [get_property $end $role]
      if {$end_clock eq "" || [get_name $end_clock] ne $clock} {
        utl::error FLW 104 "$group: the path from $start to $finish is not launched and captured by $clock."
      }
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $finish]
    }
  }
  if {$worst eq ""} {
    return {}
  }
  lassign $worst slack start finish
  switch $check {
    setup - max { set value [expr {$period - $slack}] }
    hold { set value [expr {-$slack}] }
    min { set value $slack }
  }
  return [list $value $start $finish]
}

# read_liberty.tcl unsets its own corner, so the corner is read here
set corner $::env(CORNERS)
set out $::env(COMPARE_OUT)
set file [open $out.part w]
puts $file "side $side"
puts $file "corner $corner"
foreach path $inputs {
  puts $file "input $path"
}

foreach {group clock direction patterns mode} $groups {
  puts $file "group $group $clock $direction $mode [llength $group_ports($group)] [join $patterns ,]"
  set checks [expr {$direction eq "in" ? {setup hold} : {max min}}]
  foreach check $checks {
    set figure [group_figure $group $clock $direction $group_ports($group) $check]
    if {$figure eq ""} {
      puts $file "figure $group $clock $check none"
    } else {
      lassign $figure value start finish
      puts $file [format "figure %s %s %s %.4f %s %s" $group $clock $check $value $start $finish]
    }
  }
}
puts $file "complete"
close $file
file rename -force $out.part $out
