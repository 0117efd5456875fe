# Worst setup path of each path class in one mode, at the one corner loaded,
# on a draw's global-route database and the survey's constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A routed database with sign-off's extracted parasitics in place of the
# global route's estimate, when SURVEY_SPEF names them
if {[info exists ::env(SURVEY_SPEF)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(SURVEY_DEF)
  read_spef $::env(SURVEY_SPEF)
} else {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
set mode $::env(SURVEY_MODE)
set margin $::env(SURVEY_MARGIN_NS)
cd $::env(SURVEY_ROOT)
read_sdc constraints/$mode.sdc

# Path classes, first match wins. Each rule gives a regular expression for
# the startpoint and one for the endpoint (instance/pin or port); a rule with
# both matches either end. "-" leaves that end free. Port A of every macro
# is read only by the BIST collar, so its reads are a BIST class.
set fifo_macro {^u_fifos\.g_fifo\[(\d)\]\.u_ram\.u_macro/}
set output_macro {^u_output\.g_bank\[\d\]\.u_ram\.u_macro/}
set rules [list \
  reset_flags {^(core_rst_n|reg_rst_n)$|^u_(core|reg)_reset\.} - start \
  bist {^u_mbist\.|\.u_collar\.|^bist_} {^u_mbist\.|\.u_collar\.|^bist_} either \
  scan {^scan_|^scan_lockup} {^scan_out} either \
  sym_ready {^sym_ready$} - start \
  symbol_outputs - {^sym_(valid|data|index)} end \
  sample_input {^smp_} {^u_input\.} either \
  axi_registers {^s_axi_|^u_axi\.|^u_regs\.} {^s_axi_|^u_axi\.|^u_regs\.} either \
  bist_port_a_read {\.u_ram\.u_macro/A_DOUT} - start \
  sram_read_inputs - {\.u_ram\.u_macro/B_(MEN|REN|ADDR)} end \
  sram_capture_out {\.u_ram\.g_lane\[\d\]\.[ab]_lane_data} - start \
  fifo_read $fifo_macro "${fifo_macro}B_" either \
  fifo_write - "${fifo_macro}A_" end \
  output_sram_read $output_macro "${output_macro}B_" either \
  output_sram_write - "${output_macro}A_" end \
  loop_engine {^u_engine\.} {^u_engine\.} either \
  snr_estimator {^u_snr\.} {^u_snr\.} either \
  context_rmw - {^u_context\.} end \
  nco_mixer - {^u_pipeline\.(s[234]_|u_sincos\.|u_mixer\.)} end \
  subcarrier_arms - {^u_pipeline\.s5_} end \
  integrate_dump - {^u_pipeline\.} end \
  fifo_control {^u_fifos\.} {^u_fifos\.} either \
  align_combiner {^u_(align|combiner)\.} {^u_(align|combiner)\.} either \
  output_buffer {^u_output\.} {^u_output\.} either \
  other {.} {.} either \
]

proc path_class {start end} {
  foreach {class start_rule end_rule side} $::rules {
    set start_hit [expr {$start_rule ne "-" && [regexp $start_rule $start]}]
    set end_hit [expr {$end_rule ne "-" && [regexp $end_rule $end]}]
    set hit [switch $side {
      start { expr {$start_hit} }
      end { expr {$end_hit} }
      either { expr {$start_hit || $end_hit} }
    }]
    if {$hit} {
      # FIFO macros are told apart by their number
      if {$class in {fifo_read fifo_write}} {
        if {![regexp {g_fifo\[(\d)\]\.u_ram\.u_macro/} "$start $end" -> number]} {
          error "no FIFO number in $start $end"
        }
        return "${class}_$number"
      }
      return $class
    }
  }
  error "no class for $start to $end"
}

# One path an endpoint
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if {[llength $ends] == 0} {
  error "no timed path in $mode"
}
set worst [dict create]
set counts [dict create]
foreach path_end $ends {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start [string map {\\ {}} [get_full_name $start_pin]]
  set end [string map {\\ {}} [get_full_name $end_pin]]
  # get_property gives the slack in ns
  set slack [get_property $path_end slack]
  set class [path_class $start $end]
  dict incr counts $class,paths
  if {$slack < $margin} {
    dict incr counts $class,under_margin
  }
  if {$slack < 0} {
    dict incr counts $class,failing
  }
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end $start_pin $end_pin]
  }
}

# Largest increments of a path report: the cell arc at an output pin, the
# wire at an input pin. ::stage_count is the number of cell arcs.
proc largest_stages {text count} {
  set stages {}
  set ::stage_count 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {![regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin cell]} {
      continue
    }
    # The launching clock pin and ports carry no stage delay
    if {$cell in {in out} || $delay == 0.0} {
      continue
    }
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      error "no pin $pin in the path report"
    }
    set name [string map {\\ {}} $pin]
    if {[get_property $object direction] eq "input"} {
      lappend stages [list $delay "wire to $name"]
    } else {
      lappend stages [list $delay "$cell $name"]
      incr ::stage_count
    }
  }
  set stages [lrange [lsort -real -decreasing -index 0 $stages] 0 [expr {$count - 1}]]
  set words {}
  foreach stage $stages {
    lappend words "[lindex $stage 1] [format %.3f [lindex $stage 0]]"
  }
  return [join $words "; "]
}

proc report_value {text pattern} {
  if {[regexp $pattern $text -> value]} {
    return $value
  }
  return "-"
}

set table [open $::env(SURVEY_OUT).tsv w]
set report [open $::env(SURVEY_OUT).rpt w]
puts $table "mode\tclass\tslack_ns\tpaths\tunder_margin\tfailing\tstartpoint\tendpoint\tlaunch_clock_ns\tcapture_clock_ns\tsetup_ns\tstages\tlargest"
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack start end start_pin end_pin
  with_output_to_variable text {
    report_checks -path_delay max -from $start_pin -to $end_pin -format full -fields {cap slew fanout} \
      -digits 3
  }
  if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> report_slack]} {
    error "the report of $class holds no slack"
  }
  if {abs($report_slack - $slack) > 0.0015} {
    error "the report of $class gives $report_slack ns against $slack ns"
  }
  set launch [report_value $text {(-?[\d.]+)\s+-?[\d.]+\s+clock network delay \(propagated\)}]
  set capture_text [lindex [split [string map {"data arrival time" \x01} $text] \x01] 1]
  set capture [report_value $capture_text {(-?[\d.]+)\s+-?[\d.]+\s+clock network delay \(propagated\)}]
  set setup [report_value $text {(-?[\d.]+)\s+-?[\d.]+\s+library setup time}]
  set row [list $mode $class [format %.3f $slack]]
  foreach key {paths under_margin failing} {
    lappend row [expr {[dict exists $counts $class,$key] ? [dict get $counts $class,$key] : 0}]
  }
  set largest [largest_stages $text 4]
  lappend row $start $end $launch $capture $setup $::stage_count $largest
  puts $table [join $row \t]
  puts $report "==== $mode $class: slack [format %.3f $slack] ns"
  puts $report $text
}
close $table
close $report
