# A small DEF of revision pairs against the blockage rule, and with
# METAL_CASE_EDIT=1 through the strap edit, each result on a line of its own
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(METAL_CASE)
source $::env(METAL_SCRIPTS)/blockage_rule.tcl
set block [ord::get_db_block]

proc report {label} {
  foreach fault [revision_blockage_faults $::block] {
    puts "$label FAULT $fault"
  }
  foreach inst [lsort [lmap inst [$::block getInsts] {$inst getName}]] {
    set inst [$::block findInst $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [string match $::env(REVISION_CELLS) [$inst getName]]} {
        set net [$iterm getNet]
        set layers [lsort [lmap item [revision_blockages $::block $iterm] {lindex $item 0}]]
        puts "$label PIN [$inst getName]/[[$iterm getMTerm] getName] [$net getName] {$layers}\
          [expr {[$inst isDoNotTouch] ? "dont_touch" : "free"}]"
      }
    }
  }
  puts "$label BLOCKAGES [llength [$::block getObstructions]] CELLS [llength [$::block getInsts]]"
}

report BEFORE
if {$::env(METAL_CASE_EDIT)} {
  source $::env(METAL_SCRIPTS)/strap_edit.tcl
  report AFTER
}
