# Via resistances of the technology LEF, in ohms a cut by cut layer
proc tech_via_resistances {} {
  set cuts {}
  set cut 0
  set file [open $::env(TECH_LEF) r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
      dict set cuts $name ""
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $name $ohms
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && [info exists name] && $ended eq $name} {
      set cut 0
    }
  }
  close $file
  dict for {name ohms} $cuts {
    if {$ohms eq ""} {
      utl::error FLW 80 "Cut layer $name has no RESISTANCE in $::env(TECH_LEF)."
    }
  }
  if {[dict size $cuts] == 0} {
    utl::error FLW 83 "No cut layer with a resistance in $::env(TECH_LEF)."
  }
  return $cuts
}
