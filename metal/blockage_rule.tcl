# Routing blockages over the revision tie outputs, as flow/route_setup.tcl
# lays them: Metal2 and Metal3 over a free tie's output, Metal3 alone over
# the output that the bit's net is strapped to

# Blockages whose box is the pin's own, on Metal2 or Metal3, as {layer object}
proc revision_blockages {block iterm} {
  set box [$iterm getBBox]
  set found {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] in {Metal2 Metal3}
        && [$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin]
        && [$shape xMax] == [$box xMax] && [$shape yMax] == [$box yMax]} {
      lappend found [list [[$shape getTechLayer] getName] $obstruction]
    }
  }
  return $found
}

proc strapped {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] > 1}]
}

# Every tie output of every pair against the rule, as a list of faults
proc revision_blockage_faults {block} {
  set faults {}
  set outputs 0
  foreach inst [$block getInsts] {
    if {![string match $::env(REVISION_CELLS) [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set expected [expr {[strapped $iterm] ? "Metal3" : "Metal2 Metal3"}]
      set layers [lsort [lmap item [revision_blockages $block $iterm] {lindex $item 0}]]
      if {$layers ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has blockages on {$layers}, not on {$expected}"
      }
    }
  }
  if {$outputs != 2 * $::env(REVISION_BITS)} {
    lappend faults "$outputs revision tie outputs, not [expr {2 * $::env(REVISION_BITS)}]"
  }
  return $faults
}
