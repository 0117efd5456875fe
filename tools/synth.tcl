# Synthesis of mikulov_ssc at the slow corner (gatesyn)
# Words: output folder, top parameters (NAME=VALUE,... or -), then the RTL files.
lassign $argv out parameters
set sources [lrange $argv 2 end]
set top mikulov_ssc
set macro RM_IHPSG13_2P_256x32_c2_bm_bist
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# Libraries, cells first since the first sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$macro.lef

# Cells the flow must not get: the kit's antenna, fill and decap cells, and the
# platform's DONT_USE_CELLS. The clock gate is among the latter, so only the
# instances that the RTL places appear.
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# No pad library is read here; the pattern keeps pads out should one be added.
set_dont_use -quiet {sg13g2_IOPad*}

# Registers stay as written, under their own names, never inverted
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules are kept only to name the cells by unit; logic is optimised across them
set_keep_hierarchy -all -across

# Design
set options {}
if {$parameters ne "-"} {
    foreach parameter [split $parameters ,] { lappend options -parameter $parameter }
}
read_rtl -top $top {*}$options {*}$sources
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/flow.sdc"}]
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# Clock gates stay as placed
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {![llength $gates]} { error "no clock gate found in the design" }
set_dont_touch $gates

# Revision cells stay in pairs, each bit on a net of its own name with no
# buffer. The tie-high of a bit strapped low drives nothing, so it would go
# without dont_touch.
set revision_cells [get_cells -quiet -filter "ref_name =~ sg13g2_tie*" u_regs/u_revision_bit_*/*]
if {[llength $revision_cells] != 16} {
    error "expected 16 revision cells, found [llength $revision_cells]"
}
set_dont_touch $revision_cells
set revision_nets [get_nets -quiet u_regs/metal_revision\[*\]]
if {[llength $revision_nets] != 8} {
    error "expected 8 revision nets, found [llength $revision_nets]"
}
set_dont_touch $revision_nets

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/checks_end.txt
report_checks -path_count 5 > $out/checks.txt
report_check_types > $out/check_types.txt
report_cell_usage > $out/cell_usage.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt

write_netlist -flat -paths $out/$top.v

# Cell counts by unit, from the flat netlist: the first part of each
# instance name is the unit. Buffers and ties are left out of the logic count.
set counts [dict create]
set stream [open $out/$top.v r]
while {[gets $stream line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    if {$cell eq $macro} {
        set kind macros
    } elseif {[string match sg13g2_* $cell]} {
        if {[regexp {^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp)_} $cell]} {
            set kind flops
        } elseif {[regexp {^sg13g2_(dlhq|dlhr|dlhrq|dllr|dllrq)_} $cell]} {
            set kind latches
        } elseif {[regexp {^sg13g2_(buf_|tiehi|tielo)} $cell]} {
            set kind buffers
        } else {
            set kind logic
        }
    } else {
        continue
    }
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    set area [get_property [get_lib_cells $cell] area]
    foreach key [list $unit TOTAL] {
        dict incr counts $key,$kind
        dict set counts $key,area [expr {[dict exists $counts $key,area] ? [dict get $counts $key,area] + $area : $area}]
        if {$kind ne "macros"} {
            dict set counts $key,cellarea [expr {[dict exists $counts $key,cellarea] ? [dict get $counts $key,cellarea] + $area : $area}]
        }
        dict set units $key 1
    }
}
close $stream

set table [open $out/cell_counts.txt w]
puts $table [format "%-28s %8s %8s %8s %8s %8s %12s" unit logic flops latches buffers macros cell_um2]
foreach unit [concat [lsort [dict keys [dict remove $units TOTAL]]] TOTAL] {
    set row [list $unit]
    foreach kind {logic flops latches buffers macros} {
        lappend row [expr {[dict exists $counts $unit,$kind] ? [dict get $counts $unit,$kind] : 0}]
    }
    lappend row [expr {[dict exists $counts $unit,cellarea] ? [dict get $counts $unit,cellarea] : 0.0}]
    puts $table [format "%-28s %8d %8d %8d %8d %8d %12.1f" {*}$row]
}
close $table

# The flow's constraints as one file, with the shared parts written in
set text "# Written by synthesis from $sdc_file, with its sourced parts in place\n"
set stream [open $sdc_file r]
while {[gets $stream line] >= 0} {
    if {[regexp {^source (constraints/\S+)$} $line -> part]} {
        set inner [open $part r]
        append text "\n# $part\n" [read $inner]
        close $inner
    } else {
        append text $line "\n"
    }
}
close $stream
set sdc [open $out/$top.sdc w]
puts -nonewline $sdc $text
close $sdc
