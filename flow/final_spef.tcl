# Parasitics of each corner: the extracted file with its capacitance unit
# scaled by RC_CORNER_SCALES
set file [open $::env(RESULTS_DIR)/6_final.spef r]
set text [read $file]
close $file
if {![regexp -line {^\*C_UNIT 1 (PF|FF)$} $text -> unit]} {
  utl::error FLW 70 "6_final.spef has no capacitance unit of 1 PF or 1 FF."
}
foreach {corner scale} $::env(RC_CORNER_SCALES) {
  regsub -line {^\*C_UNIT 1 (PF|FF)$} $text "*C_UNIT $scale $unit" scaled
  set file [open $::env(RESULTS_DIR)/6_final_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  utl::info FLW 71 "6_final_$corner.spef: capacitance times $scale."
}
