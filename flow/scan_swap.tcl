# Scan flop swap: every flop becomes its scan twin, with the scan enable on
# scan_en and the scan input left for the stitching after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $scan_enable
}

# The instance is rebuilt, since the scan twin has more pins than the flop
set count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  if {[$inst isPlaced]} {
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SCE] connect $scan_enable
  incr count
}
utl::info FLW 30 "Swapped $count flops for scan flops."
