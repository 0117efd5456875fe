# The routed database keeps the blockages of every revision pair for its
# straps, so that a later metal change finds them
source $::env(METAL_SCRIPTS)/blockage_rule.tcl
read_db $::env(METAL_DB)
set faults [revision_blockage_faults [ord::get_db_block]]
foreach fault $faults {
  utl::warn FLW 480 $fault
}
if {[llength $faults]} {
  utl::error FLW 481 "[llength $faults] revision tie outputs lack the blockages of their straps."
}
utl::info FLW 482 "Every revision tie output of [file tail $::env(METAL_DB)] has the blockages of its strap."
