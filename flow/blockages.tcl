# Soft placement blockages at the channel mouths, so that global placement
# leaves the entries of the channels to the router
source $::env(FLOW_DIR)/geometry.tcl
set floor [floor_geometry]
set block [ord::get_db_block]

# The macro placer leaves blockages of its own around fixed macros, some of
# them over whole channels. Only the rows cut at the halo keep cells off the
# macros here.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

set height [dict get $floor height]
set mouth $::env(FLOOR_MOUTH_UM)
set west [dict get $floor west_x]
set east [dict get $floor east_x]
set street_west [expr {$west + [dict get $floor width]}]

# Channel spans in y
set channel_north [list [expr {[dict get $floor north_lower_y] + $height}] [dict get $floor north_upper_y]]
set channel_south [list [expr {[dict get $floor south_lower_y] + $height}] [dict get $floor south_upper_y]]
set channel_output [list [expr {[dict get $floor out_lower_y] + $height}] [dict get $floor out_upper_y]]

# FIFO channels open to the logic region in the west and cross the street
foreach span [list $channel_north $channel_south] {
  lassign $span low high
  create_blockage -soft -region [list $west $low [expr {$west + $mouth}] $high]
  create_blockage -soft -region [list [expr {$street_west - $mouth}] $low [expr {$east + $mouth}] $high]
}

# The output channel opens to the street
lassign $channel_output low high
create_blockage -soft -region [list [expr {$east - $mouth}] $low [expr {$east + $mouth}] $high]
