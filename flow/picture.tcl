# Picture of the placed design from its DEF, with the power grid hidden
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set options {}
foreach control {Nets/Power Nets/Ground Layers/Metal5 Layers/Via4 Layers/TopVia1 Layers/TopMetal1
                 Layers/TopVia2 Layers/TopMetal2} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(FLOW_IMAGE_WIDTH) {*}$options $::env(FLOW_IMAGE)
