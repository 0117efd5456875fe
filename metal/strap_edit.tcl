# Revision bit METAL_BIT moved from its tie-low to its tie-high in the loaded
# routed database, by metal alone. The bit's routing blockages go first,
# because the new strap needs Via1 and Metal2 over the tie-high's output.
# Once the straps have changed places the pair gets the blockages that the
# flow gives it (metal/blockage_rule.tcl).
source $::env(METAL_SCRIPTS)/blockage_rule.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set bit $::env(METAL_BIT)
lassign $::env(SPARE_TIE_LOW) low_master low_pin
lassign $::env(SPARE_TIE_HIGH) high_master high_pin

# The bit's pair and net
set low ""
set high ""
foreach inst [$block getInsts] {
  if {![string match $::env(REVISION_CELLS) [$inst getName]]
      || ![regexp {revision_bit_([0-9]+)} [$inst getName] -> number] || $number != $bit} {
    continue
  }
  switch -- [[$inst getMaster] getName] \
    $low_master { set low $inst } \
    $high_master { set high $inst }
}
if {$low eq "" || $high eq ""} {
  utl::error FLW 450 "Revision bit $bit has no tie-low and tie-high pair."
}
set low_output [$low findITerm $low_pin]
set high_output [$high findITerm $high_pin]

# The database keeps the netlist's escapes in names (metal_revision\[0\])
set strap_net ""
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[string match $::env(REVISION_NETS) $name] && [string match "*\\\[$bit\\\]" $name]} {
    set strap_net $net
  }
}
if {$strap_net eq ""} {
  utl::error FLW 451 "No net of revision bit $bit matches $::env(REVISION_NETS)."
}
if {[$low_output getNet] ne $strap_net} {
  utl::error FLW 452 "[$strap_net getName] is not on [$low getName]/$low_pin, so bit $bit is not at its base value."
}
set free_net [$high_output getNet]
if {$free_net eq "NULL" || [llength [$free_net getITerms]] != 1 || [$free_net getWire] ne "NULL"} {
  utl::error FLW 453 "[$high getName]/$high_pin should have a net of its own with no load and no wire."
}

# The bit's blockages
set old_blockages {}
foreach {iterm expected} [list $low_output {Metal3} $high_output {Metal2 Metal3}] {
  set found [revision_blockages $block $iterm]
  set layers [lsort [lmap item $found {lindex $item 0}]]
  if {$layers ne $expected} {
    utl::error FLW 454 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has blockages on\
      {$layers}, not on {$expected}."
  }
  lappend old_blockages {*}[lmap item $found {lindex $item 1}]
}
foreach obstruction $old_blockages {
  odb::dbObstruction_destroy $obstruction
}

# Straps swapped, with each cell's and net's dont_touch as it was
set objects [list $low $high $strap_net $free_net]
set kept [lmap object $objects {$object isDoNotTouch}]
foreach object $objects {
  $object setDoNotTouch 0
}
$low_output disconnect
$high_output disconnect
$high_output connect $strap_net
$low_output connect $free_net
foreach object $objects flag $kept {
  $object setDoNotTouch $flag
}

# The pair's blockages for the new straps. The strap's old wire is passed
# over, since it is about to be replaced.
set changed_nets [list [$strap_net getName] [$free_net getName]]
foreach iterm [list $low_output $high_output] {
  set pin [$iterm getBBox]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  foreach layer [expr {[strapped $iterm] ? "Metal3" : "Metal2 Metal3"}] {
    set box [blockage_box $block $iterm $layer $changed_nets]
    if {![llength $box]} {
      utl::error FLW 455 "Other nets' wiring leaves no room for a $layer blockage over $name."
    }
    lassign $box x0 y0 x1 y1 trimmed
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
    if {[llength $trimmed]} {
      set dbu [$block getDbUnitsPerMicron]
      utl::info FLW 457 [format "The %s blockage over %s is trimmed from (%.3f %.3f)-(%.3f %.3f) to\
        (%.3f %.3f)-(%.3f %.3f) um, clear of %s." $layer $name \
        {*}[lmap value [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax] $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}] \
        [join $trimmed ", "]]
    }
  }
}
utl::info FLW 456 "Revision bit $bit: [$strap_net getName] moved from [$low getName]/$low_pin to\
  [$high getName]/$high_pin, [$free_net getName] now on the tie-low; [llength $old_blockages] blockages\
  deleted and 3 laid for the new straps."
