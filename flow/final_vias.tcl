# Via resistances of the technology LEF for the final extraction

# The platform's RC settings give each via a tenth of the kit's resistance
# (2 against 20 ohms on Via1 to Via4), and set_layer_rc writes that value
# into the database's cut layers, where the extraction takes it. The
# estimates of the repairs keep it. The final layout is extracted with the
# kit's values, as sign-off extracts it.

# Cut layers and their resistance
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

# Database's cut layers
set restored 0
dict for {name ohms} $cuts {
  if {$ohms eq ""} {
    utl::error FLW 80 "Cut layer $name has no RESISTANCE in $::env(TECH_LEF)."
  }
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 81 "Cut layer $name of the technology LEF is not in the database."
  }
  utl::info FLW 82 "$name: [$layer getResistance] to $ohms ohms per cut."
  $layer setResistance $ohms
  incr restored
}
if {$restored == 0} {
  utl::error FLW 83 "No cut layer with a resistance in $::env(TECH_LEF)."
}
