# After the tree: spare clock gates on its leaves, trunk rule, clock and scan
# enable trees checked, port budgets read against the built tree, then timing
# repair
source $::env(FLOW_DIR)/clock_figures.tcl
source $::env(FLOW_DIR)/spare_clocks.tcl
spare_clocks_attach_all
set block [ord::get_db_block]

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Trunk: every segment from the port to the first level of the tree, the
# tree's root net included, at twice the least width and spacing
set layers $::env(CLOCK_TRUNK_RULE_LAYERS)
create_ndr -name clock_trunk -width [list $layers *2] -spacing [list $layers *2]
set trunk_nets [list core_clk]
for {set step 0} {[$block findInst core_clk_trunk_$step] ne "NULL"} {incr step} {
  lappend trunk_nets [[driven_net [$block findInst core_clk_trunk_$step]] getName]
}

# The tree's first buffers may stand in a chain of one load each, which the
# rule must also cover, up to the first net that branches (with the tree
# built to the library's slew limit, two such nets ran at the least width)
while 1 {
  set net [$block findNet [lindex $trunk_nets end]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|inv)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set next [driven_net [[lindex $loads 0] getInst]]
  if {$next eq "NULL" || [lsearch -exact $trunk_nets [$next getName]] >= 0} {
    break
  }
  lappend trunk_nets [$next getName]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
utl::info FLW 52 "Trunk rule on [llength $trunk_nets] nets: $trunk_nets"

# A clock port whose net reaches registers has no tree: give it a buffer, so
# that sign-off finds one and the timer sees a driven clock
foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_property $clock sources]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    if {$direct > 0} {
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
        -buffer_name [get_name $clock]_tree -net_name [get_name $clock]_tree
      utl::warn FLW 53 "[get_name $clock] drove $direct pins from its port: buffered."
    }
  }
}

# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
estimate_parasitics -placement

source $::env(FLOW_DIR)/crossing_hold.tcl
set crossing_cells [crossing_hold_pad reg_clk core_clk]
source $::env(FLOW_DIR)/capture_clock.tcl
set capture_cells [capture_clock_lag]
detailed_placement

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing_helper

# Scan enable nets over the fanout limit, which the repair's buffer removal
# can leave (17 loads on one net in placement draw 2, run 053): their loads
# go behind new leaf buffers in groups along x
proc scan_enable_split {} {
  set block [ord::get_db_block]
  set limit $::env(SCAN_FANOUT)
  set nets [list [$block findNet $::env(SCAN_ENABLE_PORT)]]
  set split 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lappend loads $iterm
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      if {[llength $loads] <= $limit} {
        continue
      }
      set sorted [lsort -integer -index 0 [lmap iterm $loads {
        list [lindex [[$iterm getInst] getLocation] 0] $iterm
      }]]
      set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
      if {$groups > $limit} {
        utl::error FLW 55 "[$net getName] has [llength $loads] loads, more than one level of leaf buffers can take."
      }
      for {set group 0} {$group < $groups} {incr group} {
        set pins {}
        foreach entry [lrange $sorted [expr {$group * $limit}] [expr {($group + 1) * $limit - 1}]] {
          set iterm [lindex $entry 1]
          lappend pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
            -filter "name == [[$iterm getMTerm] getName]"]
        }
        set inst [insert_buffer -load_pins $pins -buffer_cell $::env(SCAN_LEAF_BUFFER) \
          -buffer_name scan_en_split -net_name scan_en_split_net]
        foreach out [[$block findInst [get_full_name $inst]] getITerms] {
          if {[$out isOutputSignal]} {
            lappend next [$out getNet]
          }
        }
      }
      utl::warn FLW 56 "[$net getName] had [llength $loads] loads: split behind $groups buffers."
      incr split
    }
    set nets $next
  }
  return $split
}
scan_enable_split
detailed_placement
check_placement -verbose

# New cells of the repair, by the stem of their names
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    regsub {[0-9_]+$} [$inst getName] "" stem
    dict incr added $stem
  }
}

# Scan enable: a buffered tree within the fanout limit
lassign [clock_tree_levels $::env(SCAN_ENABLE_PORT)] levels widest sinks
if {[llength $levels] == 0 || $widest > $::env(SCAN_FANOUT)} {
  utl::error FLW 54 "$::env(SCAN_ENABLE_PORT) is no buffered tree: levels $levels, widest net $widest loads."
}

set report [file join $::env(REPORTS_DIR) 4_clock.rpt]
set file [open $report w]
puts $file "Delay cells on the crossings ahead of the repair: [llength $crossing_cells]"
puts $file "Delay cells behind the read capture clock gates: [llength $capture_cells]"
puts $file "Cells added by the repair after the tree: $added"
puts $file "$::env(SCAN_ENABLE_PORT) tree: buffers by level $levels, widest net $widest loads, $sinks pins"
foreach clock {core_clk reg_clk} {
  lassign [clock_tree_levels [[[$block findBTerm $clock] getNet] getName]] levels widest sinks
  puts $file "$clock tree down to the clock gates: buffers by level $levels, widest net $widest loads, $sinks other loads"
}
puts $file "Trunk nets: $trunk_nets"
close $file
