# Via resistances of the technology LEF for the final extraction

# The platform's RC settings give each via a tenth of the kit's resistance
# (2 against 20 ohms on Via1 to Via4), and set_layer_rc writes that value
# into the database's cut layers, where the extraction takes it. The final
# layout is extracted with the kit's values, as sign-off extracts it.

source $::env(FLOW_DIR)/tech_vias.tcl
set cuts [tech_via_resistances]

# Database's cut layers
dict for {name ohms} $cuts {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 81 "Cut layer $name of the technology LEF is not in the database."
  }
  utl::info FLW 82 "$name: [$layer getResistance] to $ohms ohms per cut."
  $layer setResistance $ohms
}
