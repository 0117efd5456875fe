# Trunk wires at the rule's width up to the pins
#
# The router narrows a net with a non-default rule to the layer's own width
# near each pin it enters (a taper), over up to 11 um at the core_clk port.
# The trunk must be twice the least width on every segment, so each trunk net's
# wire is written again with every path under the rule, and the router then
# checks the result for violations.
read_db $::env(TRUNK_DB_IN)
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  utl::error FLW 90 "The design has no clock_trunk rule."
}

proc layer_rule {rule layer} {
  if {$layer eq "NULL"} {
    return NULL
  }
  return [$rule getLayerRule $layer]
}

proc start_path {encoder rule layer type {junction ""}} {
  set layer_rule [layer_rule $rule $layer]
  set args [expr {$junction eq "" ? [list $layer $type] : [list $junction $type]}]
  if {$layer_rule ne "NULL"} {
    lappend args $layer_rule
  }
  $encoder newPath {*}$args
}

set trunk_nets {}
foreach net [$block getNets] {
  set net_rule [$net getNonDefaultRule]
  if {$net_rule ne "NULL" && [$net_rule getName] eq "clock_trunk"} {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] == 0} {
  utl::error FLW 94 "No net carries the trunk rule."
}

proc widen_trunk {trunk_nets rule} {
  set widened 0
  foreach net $trunk_nets {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 91 "Trunk net $name has no wire."
    }

    # Read every step of the old wire first, then write the new one over it
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch -- $op \
        $odb::dbWireDecoder_PATH {
          lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
        } $odb::dbWireDecoder_JUNCTION {
          lappend steps [list junction [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
        } $odb::dbWireDecoder_SHORT {
          lappend steps [list short [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
        } $odb::dbWireDecoder_POINT {
          lappend steps [list point [$decoder getPoint] [$decoder getJunctionId]]
        } $odb::dbWireDecoder_POINT_EXT {
          lappend steps [list point [$decoder getPoint] [$decoder getJunctionId]]
        } $odb::dbWireDecoder_VIA {
          lappend steps [list via [$decoder getVia] [$decoder getJunctionId]]
        } $odb::dbWireDecoder_TECH_VIA {
          lappend steps [list tech_via [$decoder getTechVia] [$decoder getJunctionId]]
        } $odb::dbWireDecoder_RECT {
          lappend steps [list rect [$decoder getRect]]
        } $odb::dbWireDecoder_ITERM {
          lappend steps [list iterm [$decoder getITerm]]
        } $odb::dbWireDecoder_BTERM {
          lappend steps [list bterm [$decoder getBTerm]]
        } $odb::dbWireDecoder_RULE {
        } default {
          utl::error FLW 92 "Trunk net $name: wire step $op is not handled."
        }
    }

    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    array unset junctions
    foreach step $steps {
      lassign $step kind first second third
      switch -- $kind {
        path {
          start_path $encoder $rule $first $second
        }
        junction {
          start_path $encoder $rule $first $second $junctions($third)
        }
        short {
          set layer_rule [layer_rule $rule $first]
          if {$layer_rule ne "NULL"} {
            $encoder newPathShort $junctions($third) $first $second $layer_rule
          } else {
            $encoder newPathShort $junctions($third) $first $second
          }
        }
        point {
          set junctions($second) [$encoder addPoint {*}$first]
        }
        via {
          set junctions($second) [$encoder addVia $first]
        }
        tech_via {
          set junctions($second) [$encoder addTechVia $first]
        }
        rect {
          $encoder addRect {*}$first
        }
        iterm {
          $encoder addITerm $first
        }
        bterm {
          $encoder addBTerm $first
        }
      }
    }
    $encoder end
    incr widened
  }
  return $widened
}

utl::info FLW 93 "Trunk wires written again under the rule on [widen_trunk $trunk_nets $rule] nets."

# The wider wires must leave the route free of violations
set report $::env(REPORTS_DIR)/5_4_trunk_drc.rpt
detailed_route -check_only -output_drc $report

# A widened taper can crowd a signal wire beside a trunk buffer's pin. Those
# signal nets are routed again around the wider trunk, which is then widened
# once more, since the router may taper it again where it passes.
for {set round 1} {$round <= 3 && [file size $report] > 0} {incr round} {
  set crowded [dict create]
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 97 "The check names net $name, which the design does not hold."
      }
      if {[$net getNonDefaultRule] eq "NULL"} {
        dict set crowded [$net getName] $net
      }
    }
  }
  close $stream
  if {[dict size $crowded] == 0} {
    break
  }
  utl::info FLW 96 "Round $round: [dict size $crowded] signal nets beside the trunk are routed again."
  dict for {name net} $crowded {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 0
  utl::info FLW 93 "Trunk wires written again under the rule on [widen_trunk $trunk_nets $rule] nets."
  detailed_route -check_only -output_drc $report
}
if {[file size $report] > 0} {
  utl::error FLW 95 "The widened trunk leaves violations, see $report."
}

write_db $::env(TRUNK_DB_OUT)
