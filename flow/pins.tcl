# Pins at the places of release 1.1
#
# The chip keeps release 1.1's abstract and pin order, so every signal pin goes
# back to the centre, layer and edge that pin_places.txt gives it. Pins on
# Metal2 cross the north and south edges, those on Metal3 the west and east.
set block [ord::get_db_block]
set sizes {Metal2 {0.2 0.72} Metal3 {0.72 0.2}}

set places [dict create]
set stream [open $::env(FLOW_DIR)/pin_places.txt r]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|port\s|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(west|east|north|south)\s+\d+\s+(\w+)\s+([\d.]+)\s+([\d.]+)$} $line -> name edge layer x y]} {
    utl::error FLW 11 "pin_places.txt: cannot read '$line'."
  }
  if {$name in {VDD VSS}} {
    continue
  }
  if {![dict exists $sizes $layer]} {
    utl::error FLW 12 "pin_places.txt: $name on $layer, which no edge uses."
  }
  dict set places $name [list $layer $x $y]
}
close $stream

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $places $name]} {
    utl::error FLW 10 "Port $name has no place in pin_places.txt."
  }
  lassign [dict get $places $name] layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $sizes $layer] \
    -force_to_die_boundary
  dict unset places $name
  incr placed
}
if {[dict size $places]} {
  utl::error FLW 13 "pin_places.txt places pins that the design lacks: [dict keys $places]"
}
utl::info FLW 14 "$placed signal pins placed as in release 1.1."
