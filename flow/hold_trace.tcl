# Hold at the register file's padded pins, in the corners that the session loads
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set out $::env(TRACE_OUT)
set corners $::env(CORNERS)
set tag [join $corners _]
set margin $::env(HOLD_SLACK_MARGIN)
read_db $::env(TRACE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Global route ahead of its repair
# The stage's own steps up to repair_timing, so that the database written is
# the one that the repair started from
if {$::env(TRACE_STEP) eq "route"} {
  read_sdc $::env(TRACE_SDC)
  source $::env(FLOW_DIR)/route_setup.tcl
  pin_access
  global_route -congestion_report_file $out/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  write_db $out/5_1_grt_before_repair.odb
  exit
}

# Constraints
# The stage's SDC names the slow library in its driving cells, which a
# session without the slow corner cannot read. A copy without that name
# serves every session, so that only the corners differ between them.
set sdc_file [open $::env(TRACE_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
regsub -all {\-library \S+ } $sdc_text "" sdc_text
set sdc_copy $out/constraints_$tag.sdc
set sdc_file [open $sdc_copy w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Netlist helpers
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {master} {
  regexp {^sg13g2_(buf|dlygate|clkbuf|inv)} $master
}

proc is_padding {name} {
  regexp {^(crossing_hold|hold)[0-9]} $name
}

# Register D pins and clock gate enables reached through repeaters
proc reach {inst} {
  set pins {}
  set todo [list [[output_iterm $inst] getNet]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater [[$load getMaster] getName]] && ![string match sg13g2_inv* [[$load getMaster] getName]]} {
        lappend todo [[output_iterm $load] getNet]
      } else {
        lappend pins [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Clock gate ahead of a register, through the gated branch's inverters and
# buffers
proc clock_gate {register} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return $driver
    }
    if {![is_repeater $master]} {
      return NULL
    }
    set net [[input_iterm $driver] getNet]
  }
  return NULL
}

# Worst hold path into a pin or through one, read at once
proc hold_figures {args} {
  set paths [find_timing_paths -path_delay min {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set padding 0.0
  set previous {"" 0}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    set cell [lindex [split $pin /] 0]
    if {[lindex $previous 0] eq $cell && [is_padding $cell]} {
      set padding [expr {$padding + $time - [lindex $previous 1]}]
    }
    set previous [list $cell $time]
  }
  return [dict create slack [get_property $path slack] padding $padding \
    capture [expr {[$path target_clk_arrival] * 1e9}] \
    launch [get_property [lindex [get_property $path points] 0] arrival] \
    startpoint [get_full_name [get_property $path startpoint]] \
    endpoint [get_full_name [get_property $path endpoint]]]
}

proc ns {value} {
  if {$value eq ""} {
    return -
  }
  format %.3f $value
}

# Padded pins
# On the repair's own database the cells are found by name and reach. A
# database from before the repair takes the list that that session wrote.
set cells_file $::env(TRACE_CELLS)
set cells {}
if {$::env(TRACE_STEP) eq "padded"} {
  foreach inst [$block getInsts] {
    if {![is_padding [$inst getName]]} {
      continue
    }
    set pins [lsearch -all -inline -regexp [reach $inst] {^u_regs\.[^/]*/(D|GATE)$}]
    if {[llength $pins]} {
      lappend cells [list [$inst getName] [[$inst getMaster] getName] $pins]
    }
  }
  set file [open $cells_file w]
  foreach cell $cells {
    puts $file [join [list [lindex $cell 0] [lindex $cell 1] [join [lindex $cell 2] " "]] \t]
  }
  close $file
} else {
  set file [open $cells_file]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name master pins
    lappend cells [list $name $master [split $pins " "]]
  }
  close $file
}
set pins [dict create]
foreach cell $cells {
  foreach pin [lindex $cell 2] {
    dict set pins $pin 1
  }
}
set pins [lsort [dict keys $pins]]

# Pin table
# Slack, padding on the worst path, launch and capture clock arrivals, and the
# capture register's clock gate with its own clock arrival and enable slack
proc pin_table {name} {
  global block corners pins pin_slack
  set file [open $name w]
  puts $file [join {pin corner slack_ns padding_ns unpadded_ns launch_ns capture_ns startpoint gate gate_clock_ns \
    gate_slack_ns} \t]
  foreach pin $pins {
    set register [$block findInst [lindex [split $pin /] 0]]
    set gate [clock_gate $register]
    foreach corner $corners {
      set figures [hold_figures -to [get_pins $pin] -corner $corner]
      if {$figures eq ""} {
        puts $file [join [list $pin $corner - - - - - untimed - - -] \t]
        continue
      }
      set gate_name -
      set gate_figures {}
      if {$gate ne "NULL"} {
        set gate_name [$gate getName]
        set gate_figures [hold_figures -to [get_pins $gate_name/GATE] -corner $corner]
      }
      set unpadded [expr {[dict get $figures slack] - [dict get $figures padding]}]
      dict set pin_slack $pin $corner [dict get $figures slack]
      puts $file [join [list $pin $corner [ns [dict get $figures slack]] [ns [dict get $figures padding]] \
        [ns $unpadded] [ns [dict get $figures launch]] [ns [dict get $figures capture]] \
        [dict get $figures startpoint] $gate_name \
        [expr {[llength $gate_figures] ? [ns [dict get $gate_figures capture]] : "-"}] \
        [expr {[llength $gate_figures] ? [ns [dict get $gate_figures slack]] : "-"}]] \t]
    }
  }
  close $file
}

# Endpoints under the margin, by corner
proc summary {file label} {
  global corners margin pins
  puts $file "$label:"
  foreach corner $corners {
    set under 0
    set under_pins 0
    set under_regs 0
    set worst ""
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 100000 \
                    -endpoint_path_count 1] {
      incr under
      if {$worst eq "" || [get_property $path slack] < $worst} {
        set worst [get_property $path slack]
      }
      set end [get_full_name [get_property $path endpoint]]
      if {[lsearch -exact -sorted $pins $end] >= 0} {
        incr under_pins
      }
      if {[string match u_regs.* $end]} {
        incr under_regs
      }
    }
    puts $file "  $corner: worst slack [ns $worst], $under endpoints under the margin, $under_regs of them in u_regs,\
      $under_pins of them padded pins"
  }
}

set pin_slack [dict create]
pin_table $out/pins_$::env(TRACE_STEP)_$tag.tsv
set summary_file [open $out/summary_$::env(TRACE_STEP)_$tag.txt w]
puts $summary_file "Database $::env(TRACE_DB), corners loaded: $corners, margin $margin ns"
puts $summary_file "Padded cells: [llength $cells], padded pins: [llength $pins]"
summary $summary_file "As loaded"

# Cell table
# A cell's worst path through it, and that path's slack less all of its
# padding (the crossing step's cells included). Before the repair the cells
# are absent, and the least slack of the pins that they were to reach stands
# for them.
set file [open $out/cells_$::env(TRACE_STEP)_$tag.tsv w]
puts $file [join {cell master corner slack_ns padding_ns unpadded_ns endpoint} \t]
foreach cell $cells {
  lassign $cell name master cell_pins
  foreach corner $corners {
    if {[$block findInst $name] ne "NULL"} {
      set out_pin [get_pins $name/[[[output_iterm [$block findInst $name]] getMTerm] getName]]
      set figures [hold_figures -through $out_pin -corner $corner]
      if {$figures eq ""} {
        puts $file [join [list $name $master $corner - - - untimed] \t]
        continue
      }
      puts $file [join [list $name $master $corner [ns [dict get $figures slack]] [ns [dict get $figures padding]] \
        [ns [expr {[dict get $figures slack] - [dict get $figures padding]}]] [dict get $figures endpoint]] \t]
    } else {
      set least ""
      set least_pin ""
      foreach pin $cell_pins {
        if {[dict exists $pin_slack $pin $corner]} {
          set value [dict get $pin_slack $pin $corner]
          if {$least eq "" || $value < $least} {
            set least $value
            set least_pin $pin
          }
        }
      }
      puts $file [join [list $name $master $corner [ns $least] - [ns $least] $least_pin] \t]
    }
  }
}
close $file

# Hold slack of every timed endpoint
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max 1e3 -group_path_count 10000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# Hold slack at every input pin, the worst of the paths through it
proc pin_slacks {} {
  set slacks [dict create]
  foreach pin [get_pins -hierarchical -filter direction==input *] {
    dict set slacks [get_full_name $pin] [get_property $pin slack_min]
  }
  return $slacks
}

proc slack_of {slacks pin} {
  if {[dict exists $slacks $pin]} {
    return [dict get $slacks $pin]
  }
  return ""
}

proc new_cells {known} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]] && [is_padding [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Paths through chosen pins, and the other loads on each net of the path
# that fans out
proc path_report {name} {
  set file [open $name w]
  close $file
  set chosen [expr {[info exists ::env(TRACE_PATH_PINS)] ? $::env(TRACE_PATH_PINS) : ""}]
  foreach pin [split $chosen] {
    if {$pin eq ""} {
      continue
    }
    sta::redirect_file_append_begin $name
    report_checks -path_delay min -through [get_pins $pin] -format full_clock_expanded \
      -fields {fanout cap slew} -digits 3
    sta::redirect_file_end
    set file [open $name a]
    set paths [find_timing_paths -path_delay min -through [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
    foreach point [get_property [lindex $paths 0] points] {
      set path_pin [get_property $point pin]
      if {[catch {get_nets -of_objects $path_pin} net] || [get_property $path_pin direction] ne "output"} {
        continue
      }
      set loads [get_pins -of_objects $net -filter direction==input]
      if {[llength $loads] < 2} {
        continue
      }
      puts $file "Loads of [get_full_name $path_pin]:"
      foreach load $loads {
        puts $file "  [get_full_name $load] [ns [get_property $load slack_min]]"
      }
    }
    puts $file ""
    close $file
  }
}

proc masters {} {
  global block
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

# Hold pass one fix at a time
# Every fix is a call of its own, so the slacks that it starts from are the
# ones timed just before it. A row per pin that a new cell reaches, with its
# slack before and after the fix, and a row per fix in the second table with
# the endpoints that met the margin before it and miss it after.
proc fix_table {name} {
  global margin start_slack
  set limit [expr {[info exists ::env(TRACE_FIXES)] ? $::env(TRACE_FIXES) : 1000}]
  set file [open $name w]
  puts $file [join {fix cell master endpoint before_ns start_ns after_ns} \t]
  set fix_file [open [file rootname $name]_summary.tsv w]
  puts $fix_file [join {fix under_before cells resized dropped dropped_endpoints} \t]
  set slacks [endpoint_slacks]
  set pin_before [pin_slacks]
  set known [masters]
  set idle 0
  for {set fix 1} {$fix <= $limit && $idle < 3} {incr fix} {
    set under 0
    dict for {pin value} $slacks {
      if {$value < $margin} {
        incr under
      }
    }
    repair_timing -hold -hold_margin $margin -max_iterations 1
    set cells [new_cells $known]
    set now [masters]
    set resized 0
    dict for {inst master} $known {
      if {[dict exists $now $inst] && [dict get $now $inst] ne $master} {
        incr resized
      }
    }
    set after [endpoint_slacks]
    set pin_after [pin_slacks]
    foreach inst $cells {
      foreach pin [reach $inst] {
        puts $file [join [list $fix [$inst getName] [[$inst getMaster] getName] $pin [ns [slack_of $pin_before $pin]] \
          [ns [slack_of $start_slack $pin]] [ns [slack_of $pin_after $pin]]] \t]
      }
    }
    set dropped {}
    dict for {pin value} $after {
      set old [slack_of $slacks $pin]
      if {$value < $margin && $old ne "" && $old >= $margin} {
        lappend dropped "$pin [ns $old] [ns $value]"
      }
    }
    puts $fix_file [join [list $fix $under [llength $cells] $resized [llength $dropped] [join $dropped ", "]] \t]
    flush $file
    flush $fix_file
    set idle [expr {[llength $cells] || $resized ? 0 : $idle + 1}]
    set slacks $after
    set pin_before $pin_after
    set known $now
  }
  close $file
  close $fix_file
  set calls [expr {$fix - 1}]
  if {$idle >= 3} {
    return "fixes: $calls calls, the last three without a change"
  }
  return "fixes: stopped at the limit of $limit calls"
}

# The router's option for keeping nothing in hand at endpoints that meet the
# margin is set with the tool settings
proc missed_args {} {
  if {![info exists ::env(TRACE_MISSED_ARGS)] || $::env(TRACE_MISSED_ARGS) eq ""} {
    utl::error FLW 162 "TRACE_MISSED_ARGS is not set."
  }
  return $::env(TRACE_MISSED_ARGS)
}

# Area, power at default activity and worst slacks
proc design_report {name} {
  global corners
  sta::redirect_file_begin $name
  report_design_area
  foreach corner $corners {
    report_power -corner $corner -digits 5
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  sta::redirect_file_end
}

# Repair passes, in this session's corners
# setup and hold are the two halves of the repair alone, flow is the repair
# through the flow's helper, and stage is the repair with the stage's own
# options. missed and stage_missed keep nothing in hand at endpoints that
# meet the margin, and fixes is the hold pass one fix at a time. After each
# pass the padded pins are timed again, and the cells added so far are listed
# with the pins that they reach and the least slack of those pins before the
# first pass.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

if {[llength $::env(TRACE_REPAIR)]} {
  set start_slack [pin_slacks]
  path_report $out/paths_$::env(TRACE_STEP)_$tag.rpt
  design_report $out/design_$::env(TRACE_STEP)_$tag.rpt
}
foreach pass $::env(TRACE_REPAIR) {
  switch $pass {
    setup {
      repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
      write_db $out/5_1_grt_after_setup.odb
    }
    hold {
      repair_timing -hold -hold_margin $margin -verbose
    }
    missed {
      repair_timing -hold -hold_margin $margin {*}[missed_args] -verbose
    }
    stage {
      repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $margin -repair_tns $::env(TNS_END_PERCENT) \
        -verbose
    }
    stage_missed {
      repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $margin -repair_tns $::env(TNS_END_PERCENT) \
        {*}[missed_args] -verbose
    }
    fixes {
      set fix_end [fix_table $out/fixes_$::env(TRACE_STEP)_$tag.tsv]
    }
    flow {
      repair_timing_helper
    }
    default {
      utl::error FLW 161 "Unknown repair pass $pass."
    }
  }
  set label [join [lrange $::env(TRACE_REPAIR) 0 [lsearch $::env(TRACE_REPAIR) $pass]] _]
  pin_table $out/pins_$::env(TRACE_STEP)_${label}_$tag.tsv
  set added 0
  set added_regs 0
  set added_pins 0
  set file [open $out/added_$::env(TRACE_STEP)_${label}_$tag.tsv w]
  set added_met 0
  set added_area 0.0
  set micron [$block getDbUnitsPerMicron]
  puts $file [join {cell master pins start_slack_ns} \t]
  foreach inst [new_cells $before] {
    incr added
    set master [$inst getMaster]
    set added_area [expr {$added_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set reached [reach $inst]
    set least ""
    foreach pin $reached {
      set value [slack_of $start_slack $pin]
      if {$value ne "" && ($least eq "" || $value < $least)} {
        set least $value
      }
    }
    if {$least ne "" && $least >= $margin} {
      incr added_met
    }
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] [join $reached " "] [ns $least]] \t]
    if {[llength [lsearch -all -inline -regexp $reached {^u_regs\.[^/]*/(D|GATE)$}]]} {
      incr added_regs
    }
    foreach pin $reached {
      if {[lsearch -exact -sorted $pins $pin] >= 0} {
        incr added_pins
        break
      }
    }
  }
  close $file
  summary $summary_file "After $label"
  puts $summary_file "  hold cells added: $added, $added_regs at u_regs D or enable pins, $added_pins at the padded pins,\
    [format %.0f $added_area] um2"
  puts $summary_file "  cells whose pins all met the margin before the repair: $added_met"
  if {$pass eq "fixes"} {
    puts $summary_file "  $fix_end"
  }
  path_report $out/paths_$::env(TRACE_STEP)_${label}_$tag.rpt
  design_report $out/design_$::env(TRACE_STEP)_${label}_$tag.rpt
}
close $summary_file
utl::info FLW 160 "Hold trace $::env(TRACE_STEP) with $corners: [llength $cells] cells, [llength $pins] pins."
