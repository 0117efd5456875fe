# WEIGHT_HOLD from release 1.3's spare cells, edited into the loaded design.
#
# The hold register is group 59's spare flop, beside the register file. Its
# clock gate takes the CONTROL register's own gate enable, and a spare mux
# keeps the bit unless byte lane 0 is written, so the flop loads exactly where
# RUN does. Group 68 ORs the bit into read data bit 1 at CONTROL's address,
# and group 47 forces the estimator's write-phase term off beside the context
# file's weight gate decoders. Revision bit 0 moves to its tie-high.
#
# Every other name below is a net or pin of 1.3's netlist, which the stage
# has checked by the digest of its routed DEF; each is checked again here by
# the cell and pin that drive it.
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_inst {name {master ""}} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 400 "No instance $name in the design."
  }
  if {$master ne "" && [[$inst getMaster] getName] ne $master} {
    utl::error FLW 401 "$name is a [[$inst getMaster] getName], not a $master."
  }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 402 "$inst_name has no pin $pin."
  }
  return $iterm
}

# A net of 1.3, found by name and checked by its driver
proc eco_net {name driver pin} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 403 "No net $name in the design."
  }
  set iterm [eco_iterm $driver $pin]
  if {[$iterm getNet] ne $net} {
    utl::error FLW 404 "$name is not driven by $driver/$pin."
  }
  return $net
}

set touched {}
set created {}
set used {}

proc eco_connect {inst_name pin net} {
  set iterm [eco_iterm $inst_name $pin]
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::touched $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm connect $net
    lappend ::touched $net
  }
  if {[string match spare_* $inst_name] && $inst_name ni $::used} {
    lappend ::used $inst_name
  }
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 405 "Net $name exists already."
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::created $net
  return $net
}

# Spare cells, by their names in the spare-cell map
set hold_flop [eco_inst spare_059_sdfrbpq_0 sg13g2_sdfrbpq_1]
set hold_gate [eco_inst spare_059_slgcp_0 sg13g2_slgcp_1]
eco_inst spare_059_mux2_0 sg13g2_mux2_1
eco_inst spare_068_inv_0 sg13g2_inv_2
eco_inst spare_068_a21oi_0 sg13g2_a21oi_1
eco_inst spare_047_nor2_0 sg13g2_nor2_1
eco_inst spare_047_inv_0 sg13g2_inv_2

# Nets of 1.3 that the change reads or splits
set control_enable [eco_net u_regs.u_control_gate._01_ u_regs.u_control_gate._02_ Y]
set control_lane0 [eco_net u_regs._2012_ u_regs._4013_ Y]
set write_data_1 [eco_net net2857 rebuffer2858 X]
set core_reset [eco_net net15611 fanout15825 X]
set control_selected [eco_net u_regs._0089_ u_regs._2090_ Y]
set read_data_1_n [eco_net u_regs._0223_ u_regs._2224_ Y]
set write_phase_n [eco_net _3970_ _4788_ Y]
foreach {net inst pin} {
  u_regs.u_control_gate._01_ u_regs.u_control_gate.u_cell GATE
  net15611 u_regs.ant_enable[0]$_DFFE_PP1P_ RESET_B
  u_regs._0223_ u_regs._2227_ A2
  _3970_ u_context._07074_ B
  _3970_ u_context._07086_ A
} {
  if {[[eco_iterm $inst $pin] getNet] ne [$block findNet $net]} {
    utl::error FLW 406 "$inst/$pin is not on $net."
  }
}

# Hold register, loaded where RUN is
set hold [eco_new_net eco_weight_hold]
set hold_next [eco_new_net eco_weight_hold_next]
eco_connect spare_059_slgcp_0 GATE $control_enable
eco_connect spare_059_mux2_0 S $control_lane0
eco_connect spare_059_mux2_0 A1 $write_data_1
eco_connect spare_059_mux2_0 A0 $hold
eco_connect spare_059_mux2_0 X $hold_next
eco_connect spare_059_sdfrbpq_0 D $hold_next
eco_connect spare_059_sdfrbpq_0 RESET_B $core_reset
eco_connect spare_059_sdfrbpq_0 Q $hold

# In shift the gate opens on the scan enable and the flop loads its tied scan
# input, so that it holds a known 0 in every test pattern while staying off
# the chains. The enable is the CONTROL gate's own scan enable branch.
set scan_enable [[eco_iterm u_regs.u_control_gate.u_cell SCE] getNet]
eco_connect spare_059_slgcp_0 SCE $scan_enable
eco_connect spare_059_sdfrbpq_0 SCE $scan_enable

# Read-back at CONTROL[1]
set read_data_1 [eco_new_net eco_read_data_1]
set read_data_1_held_n [eco_new_net eco_read_data_1_n]
eco_connect spare_068_inv_0 A $read_data_1_n
eco_connect spare_068_inv_0 Y $read_data_1
eco_connect spare_068_a21oi_0 A1 $control_selected
eco_connect spare_068_a21oi_0 A2 $hold
eco_connect spare_068_a21oi_0 B1 $read_data_1
eco_connect spare_068_a21oi_0 Y $read_data_1_held_n
eco_connect u_regs._2227_ A2 $read_data_1_held_n

# The estimator's write phase, off while held
set hold_phase [eco_new_net eco_write_phase_held]
set write_phase_held_n [eco_new_net eco_write_phase_n]
eco_connect spare_047_nor2_0 A $write_phase_n
eco_connect spare_047_nor2_0 B $hold
eco_connect spare_047_nor2_0 Y $hold_phase
eco_connect spare_047_inv_0 A $hold_phase
eco_connect spare_047_inv_0 Y $write_phase_held_n
eco_connect u_context._07074_ B $write_phase_held_n
eco_connect u_context._07086_ A $write_phase_held_n

# Revision bit 0 from its tie-high. Its wire is drawn by hand in the route
# (eco/revision_wire.tcl), since neighbours cover the tie-high's pin.
set revision_bit [eco_net u_regs.metal_revision\[0\] u_regs.u_revision_bit_0.u_tielo L_LO]
set revision_high [eco_net u_regs.u_revision_bit_0._1_ u_regs.u_revision_bit_0.u_tiehi L_HI]
eco_connect u_regs.u_revision_bit_0.u_tiehi L_HI $revision_bit
eco_connect u_regs.u_revision_bit_0.u_tielo L_LO $revision_high
[eco_inst u_regs.u_revision_bit_0.u_tielo] setDoNotTouch 1
[eco_inst u_regs.u_revision_bit_0.u_tiehi] setDoNotTouch 1
$revision_bit setDoNotTouch 1

# A tie net left with no load keeps its cell's output but loses its wire.
# The netlist keeps every cell connected, as a cell with no net at all would
# count as removed.
set removed {}
set rewired {}
foreach name [lsort -unique [lmap net $touched {$net getName}]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    lappend removed $name
  } else {
    lappend rewired $name
  }
}
set created [lmap net $created {$net getName}]
set rewired [lsort [lmap name $rewired {expr {$name in $created ? [continue] : $name}}]]
utl::info FLW 407 "[llength $used] spare cells used, [llength $created] nets added,\
  [llength $rewired] rewired and [llength $removed] removed."
