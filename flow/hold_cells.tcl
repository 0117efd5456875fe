# Hold padding of a layout by the endpoints it serves, at the one corner
# loaded
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set layout $::env(HOLD_LAYOUT)
set stage $::env(HOLD_STAGE)
set corner $::env(CORNERS)
read_db $layout/$stage.odb

# Parasitics
# An earlier stage is timed on the estimate that its repair saw
source $::env(PLATFORM_DIR)/setRC.tcl
switch $stage {
  4_cts {
    estimate_parasitics -placement
  }
  5_1_grt {
    estimate_parasitics -global_routing
  }
  default {
    read_spef $layout/${stage}_$corner.spef
  }
}

# Mode constraints, read from the repository root for their sourced parts
set ::clock_tree_built 1
cd [file dirname $::env(FLOW_DIR)]
read_sdc constraints/$::env(HOLD_MODE).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Padding cells
# The repair's and the crossings' cells go by their names. Delay cells under
# other names (setup moves, spare clock joins) are listed apart.
set padding {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(crossing_hold|hold)[0-9]} [$inst getName]] || [string match sg13g2_dlygate* $master]} {
    lappend padding $inst
  }
}

# Netlist helpers
proc is_padding {name} {
  regexp {^(crossing_hold|hold)[0-9]} $name
}

proc is_repeater {master} {
  regexp {^sg13g2_(buf|dlygate|clkbuf)} $master
}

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

# Register or port name without bit
proc base_name {name} {
  regsub {\$.*$} $name "" name
  regsub {\[[0-9]+\]$} $name "" name
  regsub {_?[0-9]+$} $name "" name
  return $name
}

proc unit_of {name} {
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# Class of a timed path
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  if {[sta::Pin_is_top_level_port $end]} {
    return "output [base_name $end_name]"
  }
  set end_inst [get_full_name [sta::Pin_instance $end]]
  set end_port [lindex [split $end_name /] end]
  set end_master [get_name [get_property [sta::Pin_instance $end] liberty_cell]]
  if {[string match spare_* $end_inst]} {
    return "spares"
  }
  if {[string match RM_IHPSG13* $end_master]} {
    if {[regexp {g_fifo\[([0-9]+)\]} $end_inst -> index]} {
      set macro "FIFO $index"
    } elseif {[regexp {g_bank\[([0-9]+)\]} $end_inst -> index]} {
      set macro "output bank $index"
    } else {
      set macro $end_inst
    }
    switch -regexp -- $end_port {
      {_BIST_} { set kind BIST }
      {_ADDR} { set kind address }
      {_DIN} { set kind data }
      {_BM} { set kind mask }
      {_(MEN|WEN|REN)$} { set kind enable }
      default { set kind [base_name $end_port] }
    }
    return "SRAM $macro $kind"
  }
  if {$end_port eq "SCD" || [string match sg13g2_dllrq* $end_master]} {
    return "scan shift $start_clock to $end_clock"
  }
  if {$end_port eq "SCE"} {
    return "scan enable"
  }
  if {$end_port in {RESET_B SET_B}} {
    return "reset removal $end_clock"
  }
  if {[sta::Pin_is_top_level_port $start]} {
    return "input [base_name $start_name]"
  }
  set start_inst [get_full_name [sta::Pin_instance $start]]
  if {$start_clock ne $end_clock} {
    return "$start_clock to $end_clock [base_name $start_inst]"
  }
  return "$end_clock [unit_of $end_inst]"
}

# Class of an untimed cell
proc untimed_class {inst} {
  while {1} {
    set net [[input_iterm $inst] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return "untimed, from input [base_name [[lindex [$net getBTerms] 0] getName]]"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "untimed, undriven"
    }
    if {![is_repeater [[$driver getMaster] getName]]} {
      return "untimed, from [unit_of [$driver getName]] [[$driver getMaster] getName]"
    }
    set inst $driver
  }
}

# Pins reached through repeaters
proc reach {inst} {
  set pins {}
  set logic 0
  set todo [list [[output_iterm $inst] getNet]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[is_repeater [$master getName]]} {
        lappend todo [[output_iterm $load] getNet]
      } else {
        lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
        if {![$master isBlock] && ![$master isSequential]} {
          set logic 1
        }
      }
    }
  }
  return [list $pins $logic]
}

# Launch clock arrival, early
# A lockup latch launches on the falling edge, so the edge taken is the
# latest one ahead of the register's output.
proc launch_arrival {pin clock output_arrival} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set launch ""
  foreach line [split $text \n] {
    if {![regexp "^\\([get_name $clock] " $line]} {
      continue
    }
    foreach {- value} [regexp -all -inline {(-?[0-9][0-9.]*):} $line] {
      if {$value <= $output_arrival && ($launch eq "" || $value > $launch)} {
        set launch $value
      }
    }
  }
  return $launch
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return ""
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2}]
}

proc ns {value} {
  if {$value eq ""} {
    return -
  }
  format %.3f $value
}

# Figures of one path
# They are read at once, because the timer's path objects do not outlive its
# next search.
proc path_figures {path cell_pin} {
  set start [get_property $path startpoint]
  set figures [dict create class [path_class $path] slack [get_property $path slack] \
    endpoint [get_full_name [get_property $path endpoint]] startpoint [get_full_name $start] \
    capture [expr {[$path target_clk_arrival] * 1e9}] required [expr {[$path data_required_time] * 1e9}] \
    arrival [expr {[$path data_arrival_time] * 1e9}] edge [expr {[$path target_clk_time] * 1e9}]]
  # An input counts from its reference register's clock, where it arrives
  # with no delay. A register's clock pin follows its output in the pins.
  set points [get_property $path points]
  dict set figures launch [get_property [lindex $points 0] arrival]
  dict set figures clock_pin ""
  if {![sta::Pin_is_top_level_port $start]} {
    set pins [[$path path] pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    dict set figures clock_pin [get_full_name $clock_pin]
    dict set figures clock [get_name [get_property $path startpoint_clock]]
  }
  # Padding delays on the path
  set padding 0.0
  set count 0
  set own ""
  set previous {"" 0}
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    set cell [lindex [split $pin /] 0]
    if {[lindex $previous 0] eq $cell} {
      if {[is_padding $cell]} {
        set padding [expr {$padding + $time - [lindex $previous 1]}]
        incr count
      }
      if {$pin eq $cell_pin} {
        set own [expr {$time - [lindex $previous 1]}]
      }
    }
    set previous [list $cell $time]
  }
  dict set figures padding $padding
  dict set figures padding_count $count
  dict set figures own $own
  return $figures
}

# Worst hold path of each class through each cell
# A cell counts in the class of its worst path, and lists the others.
set margin $::env(HOLD_SLACK_MARGIN)
set cell_rows {}
set ends [dict create]
foreach inst $padding {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  regexp {^([a-z_]*[a-z])} $name -> owner
  set cell_pin $name/[[[output_iterm $inst] getMTerm] getName]
  set by_class [dict create]
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -through [get_pins $cell_pin] -group_path_count 100000 \
                  -endpoint_path_count 8 -unique_paths_to_endpoint] {
    set class [path_class $path]
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
    if {![dict exists $by_class $class] || [get_property $path slack] < [dict get $by_class $class slack]} {
      dict set by_class $class [path_figures $path $cell_pin]
    }
  }
  set worst ""
  dict for {class figures} $by_class {
    if {$worst eq "" || [dict get $figures slack] < [dict get $worst slack]} {
      set worst $figures
    }
  }
  lassign [reach $inst] pins logic
  set row [dict create cell $name owner $owner master $master area $area endpoints [dict size $endpoints] \
    reach [expr {$logic ? "through logic" : "direct"}] others {}]
  if {$owner eq "spare_clock"} {
    dict set row class "spare clock joining"
  } elseif {$worst eq ""} {
    dict set row class [untimed_class $inst]
    dict set row endpoint [lindex $pins 0]
  } else {
    set row [dict merge $row $worst]
    dict for {class figures} $by_class {
      if {$class ne [dict get $worst class]} {
        dict lappend row others "$class [ns [dict get $figures slack]]"
      }
    }
    set key "[dict get $worst class]|[dict get $worst endpoint]"
    if {![dict exists $ends $key] || [dict get $worst slack] < [dict get $ends $key slack]} {
      dict set ends $key $worst
    }
  }
  if {![is_padding $name] && $owner ne "spare_clock"} {
    dict set row class "$owner cells, [dict get $row class]"
  }
  lappend cell_rows $row
}

# Launch clock arrivals
set launches [dict create]
dict for {key figures} $ends {
  set pin [dict get $figures clock_pin]
  set output_arrival [dict get $figures launch]
  if {$pin ne "" && ![dict exists $launches $pin]} {
    dict set launches $pin [launch_arrival [get_pins $pin] [get_clocks [dict get $figures clock]] $output_arrival]
  }
  if {$pin ne ""} {
    dict set ends $key launch [dict get $launches $pin]
  }
}

proc field {row key {format ns}} {
  if {![dict exists $row $key] || [dict get $row $key] eq ""} {
    return -
  }
  if {$format eq "ns"} {
    return [ns [dict get $row $key]]
  }
  return [dict get $row $key]
}

set out $::env(HOLD_OUT)
set file [open $out/cells.tsv w]
puts $file [join {cell owner master area_um2 class slack_ns own_ns endpoint startpoint endpoints other_classes reach} \t]
foreach row $cell_rows {
  set others [dict get $row others]
  puts $file [join [list [dict get $row cell] [dict get $row owner] [dict get $row master] \
    [format %.2f [dict get $row area]] [dict get $row class] [field $row slack] [field $row own] \
    [field $row endpoint text] [field $row startpoint text] [dict get $row endpoints] \
    [expr {[llength $others] ? [join $others ", "] : "-"}] [dict get $row reach]] \t]
}
close $file

# Endpoint table
set file [open $out/endpoints.tsv w]
puts $file [join {endpoint class startpoint launch_ns capture_ns check_ns data_ns padding_ns padding_cells slack_ns \
  unpadded_ns} \t]
set class_figures [dict create]
dict for {key figures} $ends {
  # From the capture edge
  set class [dict get $figures class]
  set check [expr {[dict get $figures required] - [dict get $figures capture]}]
  set data [expr {[dict get $figures arrival] - [dict get $figures launch]}]
  set launch [expr {[dict get $figures launch] - [dict get $figures edge]}]
  dict set figures capture [expr {[dict get $figures capture] - [dict get $figures edge]}]
  set unpadded [expr {[dict get $figures slack] - [dict get $figures padding]}]
  puts $file [join [list [dict get $figures endpoint] $class [dict get $figures startpoint] [ns $launch] \
    [ns [dict get $figures capture]] [ns $check] [ns $data] [ns [dict get $figures padding]] \
    [dict get $figures padding_count] [ns [dict get $figures slack]] [ns $unpadded]] \t]
  foreach {name value} [list launch $launch capture [dict get $figures capture] check $check data $data \
                          padding [dict get $figures padding] slack [dict get $figures slack] unpadded $unpadded] {
    dict lappend class_figures $class $name $value
  }
}
close $file

# Class table
# A surplus cell leaves its path above the repair's margin without its own
# delay. Figures are medians over the class's endpoints.
set masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set summary [dict create]
foreach row $cell_rows {
  set class [dict get $row class]
  if {![dict exists $summary $class]} {
    dict set summary $class [dict create counts [lrepeat [llength $masters] 0] other 0 delay_area 0.0 \
      buffer_area 0.0 shared 0 surplus 0 cells 0]
  }
  set entry [dict get $summary $class]
  dict incr entry cells
  set index [lsearch -exact $masters [dict get $row master]]
  if {$index >= 0} {
    set counts [dict get $entry counts]
    lset counts $index [expr {[lindex $counts $index] + 1}]
    dict set entry counts $counts
  } else {
    dict incr entry other
  }
  set area_key [expr {[string match *dlygate* [dict get $row master]] ? "delay_area" : "buffer_area"}]
  dict set entry $area_key [expr {[dict get $entry $area_key] + [dict get $row area]}]
  if {[llength [dict get $row others]]} {
    dict incr entry shared
  }
  if {[dict exists $row own] && [dict get $row own] ne "" && [dict get $row slack] - [dict get $row own] > $margin} {
    dict incr entry surplus
  }
  dict set summary $class $entry
}
set file [open $out/classes.tsv w]
puts $file [join {class cells sd1 sd2 sd3 buf1 buf2 buf4 other delay_area_um2 buffer_area_um2 shared surplus endpoints \
  launch_ns capture_ns check_ns data_ns padding_ns slack_ns unpadded_ns} \t]
foreach class [lsort [dict keys $summary]] {
  set entry [dict get $summary $class]
  set figures [expr {[dict exists $class_figures $class] ? [dict get $class_figures $class] : {}}]
  set medians {}
  foreach key {launch capture check data padding slack unpadded} {
    set values {}
    foreach {name value} $figures {
      if {$name eq $key} {
        lappend values $value
      }
    }
    lappend medians [ns [median $values]]
  }
  puts $file [join [list $class [dict get $entry cells] {*}[dict get $entry counts] [dict get $entry other] \
    [format %.1f [dict get $entry delay_area]] [format %.1f [dict get $entry buffer_area]] [dict get $entry shared] \
    [dict get $entry surplus] [expr {[llength $figures] / 14}] {*}$medians] \t]
}
close $file

# Worst path of each class
set worst_paths [dict create]
dict for {key figures} $ends {
  set class [dict get $figures class]
  if {![dict exists $worst_paths $class] || [dict get $figures slack] < [dict get $worst_paths $class slack]} {
    dict set worst_paths $class $figures
  }
}
proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  expr {[llength $pin] ? $pin : [get_ports $name]}
}

set report $out/paths.rpt
close [open $report w]
foreach class [lsort [dict keys $worst_paths]] {
  set figures [dict get $worst_paths $class]
  set file [open $report a]
  puts $file "Class: $class"
  close $file
  report_checks -path_delay min -through [pin_or_port [dict get $figures startpoint]] \
    -to [pin_or_port [dict get $figures endpoint]] -format full_clock_expanded -digits 3 >> $report
}
utl::info FLW 140 "Hold padding: [llength $padding] cells in [dict size $summary] classes, [dict size $ends] endpoints."
