# Worst path of each path class in one mode at the one corner loaded, on the
# database and parasitics of a sign-off run
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MARGIN_ODB)
read_spef $::env(MARGIN_SPEF)
set ::clock_tree_built 1
set mode $::env(MARGIN_MODE)
cd $::env(MARGIN_ROOT)
read_sdc constraints/$mode.sdc

# Path classes
proc pins_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set found [concat $found [get_pins -quiet $pattern]]
  }
  return $found
}
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set fifo_macros {u_fifos.g_fifo*.u_ram.u_macro}
set output_macros {u_output.g_bank*.u_ram.u_macro}
set classes [list \
  west_inputs [list -from [get_ports smp_*]] \
  east_inputs [list -from [get_ports sym_ready]] \
  east_outputs [list -to [get_ports {sym_valid sym_data* sym_index*}]] \
  north_inputs [list -from $axi_inputs] \
  north_outputs [list -to $axi_outputs] \
  south_inputs [list -from [get_ports {bist_en scan_en scan_in*}]] \
  south_outputs [list -to [get_ports {bist_done bist_fail scan_out*}]] \
  resets [list -from [get_ports {core_rst_n reg_rst_n}]] \
  core_registers [list -from [all_registers -clock core_clk -edge_triggered -cells] \
    -to [all_registers -clock core_clk -edge_triggered -data_pins]] \
  reg_registers [list -from [all_registers -clock reg_clk -edge_triggered -cells] \
    -to [all_registers -clock reg_clk -edge_triggered -data_pins]] \
  reg_to_core [list -from [all_registers -clock reg_clk -edge_triggered -cells] \
    -to [all_registers -clock core_clk -edge_triggered -data_pins]] \
  core_to_reg [list -from [all_registers -clock core_clk -edge_triggered -cells] \
    -to [all_registers -clock reg_clk -edge_triggered -data_pins]] \
  reset_tree [list -from [get_cells {u_core_reset.* u_reg_reset.*}]] \
  sram_read [list -through [pins_of [list $fifo_macros/B_DOUT* $output_macros/B_DOUT*]]] \
  sram_write [list -to [pins_of [list $fifo_macros/A_* $output_macros/A_*]]] \
  fifo_read_enables [list -to [pins_of [list $fifo_macros/B_MEN $fifo_macros/B_REN $fifo_macros/B_ADDR*]]] \
  output_read_enables [list -to [pins_of [list $output_macros/B_MEN $output_macros/B_REN $output_macros/B_ADDR*]]] \
  context_loop [list -from [get_cells u_context.*] -to [get_cells u_context.*]] \
]

# One line a class and check, then the worst path in full
set table [open $::env(MARGIN_OUT).tsv w]
set report [open $::env(MARGIN_OUT).rpt w]
puts $table "mode\tcorner\tclass\tcheck\tslack_ns\tstartpoint\tendpoint\tnote"
foreach {class filter} $classes {
  foreach side {max min} {
    set empty 0
    foreach {option objects} $filter {
      if {[llength $objects] == 0} {
        set empty 1
      }
    }
    if {$empty} {
      puts $table "$mode\t$::env(CORNERS)\t$class\t$side\tnone\t-\t-\tno pins"
      continue
    }
    set ends [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts $table "$mode\t$::env(CORNERS)\t$class\t$side\tnone\t-\t-\tno timed path"
      continue
    }
    set slack [format %.4f [expr {[$worst slack] * 1e9}]]
    with_output_to_variable all {
      report_checks -path_delay $side {*}$filter -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4
    }
    # One path a group: keep the one whose slack is the worst found
    set text ""
    foreach block [lrange [split [string map [list "Startpoint: " \x01] $all] \x01] 1 end] {
      if {[regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $block -> block_slack]
          && abs($block_slack - $slack) < 0.00015} {
        set text "Startpoint: $block"
        break
      }
    }
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
      error "the report of $class $side holds no path of slack $slack"
    }
    puts $table "$mode\t$::env(CORNERS)\t$class\t$side\t$slack\t$start\t$end\t-"
    puts $report "==== $class $side: slack $slack ns"
    puts $report $text
  }
}
close $table
close $report
