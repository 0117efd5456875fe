# A net's wire as a list of steps that name their layers, vias and pins, so
# that it can be written to a file in one session and encoded in another. An
# empty list leaves the net without a wire.

proc wire_steps {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_SHORT {
        lappend steps [list short [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getPoint] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point [$decoder getPoint] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_RECT {
        lappend steps [list rect [$decoder getRect]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } default {
        utl::error FLW 420 "Net [$net getName]: wire step $op is not handled."
      }
  }
  return $steps
}

proc encode_steps {net steps} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength $steps]} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  array set junctions {}
  foreach step $steps {
    lassign $step kind first second third
    switch -- $kind {
      path {
        $encoder newPath [$tech findLayer $first] $second
      }
      junction {
        $encoder newPath $junctions($third) $second
      }
      short {
        $encoder newPathShort $junctions($third) [$tech findLayer $first] $second
      }
      point {
        set junctions($second) [$encoder addPoint {*}$first]
      }
      via {
        set junctions($second) [$encoder addVia [$block findVia $first]]
      }
      tech_via {
        set junctions($second) [$encoder addTechVia [$tech findVia $first]]
      }
      rect {
        $encoder addRect {*}$first
      }
      iterm {
        $encoder addITerm [[$block findInst $first] findITerm $second]
      }
      bterm {
        $encoder addBTerm [$block findBTerm $first]
      }
    }
  }
  $encoder end
}
