# The scan cells were dont_touch only through the buffer removal ahead of
# timing-driven placement: placement repair may size them now
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^scan_(en_l[0-9]+_[0-9]+_buf|out_[0-9]+_buf|lockup_[0-9]+_[0-9]+)$} [$inst getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [string match scan_en_l* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
utl::info FLW 45 "Released $released scan cells for repair."
