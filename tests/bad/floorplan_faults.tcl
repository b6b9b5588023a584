# Faults laid on a good placed database before scripts/check_floorplan.tcl
# runs, one for each of its checks; every check named below must fail.

# banks: bank 2 turned so its pins face away from its channel
set bank [$block findInst {u_probe.u_bank2.u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient R0

# pass_through_pins: pt_out[5] moved 1 um east of pt_in[5]
set pin [lindex [[$block findBTerm {pt_out[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shifted [list [expr {[$box xMin] + 1000}] [$box yMin] [expr {[$box xMax] + 1000}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$shifted

# pin_sides: din_tvalid moved to the east edge
set pin [lindex [[$block findBTerm din_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x1 [[$block getDieArea] xMax]
set moved [list [expr {$x1 - ([$box xMax] - [$box xMin])}] [$box yMin] $x1 [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$moved

# scan_chains: one lane 2 flop taken off its chain
foreach inst [[$block findGroup PD_LANE] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string match {g_lane\\\[2\\\]*} [$inst getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# keepouts: a lane gate placed in the bank row's west strip, and a tap in
# PD_LANE put on VDD
foreach inst [[$block findGroup PD_LANE] getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
    set core [$block getCoreArea]
    $inst setLocation [expr {[$core xMin] + 540}] [expr {[$core yMin] + 540}]
    break
  }
}
set region_box [lindex [[$block findRegion PD_LANE] getBoundaries] 0]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    if {[$box xMin] > [$region_box xMin] && [$box yMin] > [$region_box yMin] + 5000} {
      [$inst findITerm VDD] connect [$block findNet VDD]
      break
    }
  }
}

# spare_clusters and spare_reach: the lane cluster in column 3, row 1 taken
# out, and a VDD spare left movable
[$block findNet spare_lane_3_1_low] setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match spare_lane_3_1_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
[$block findInst spare_vdd_2_0_inv_1] setPlacementStatus PLACED

# spare_ties: an input of a VDD spare taken off its tie-low
set spare [$block findInst spare_vdd_4_1_nand2_0]
$spare setDoNotTouch 0
[$block findNet spare_vdd_4_1_low] setDoNotTouch 0
[$spare findITerm B] disconnect

# spare_ties: a VDD inverter put to use with its input still on the tie-low
set used [$block findInst spare_vdd_5_1_inv_0]
set load [$block findInst spare_vdd_5_1_nand2_0]
foreach inst [list $used $load] {
  $inst setDoNotTouch 0
}
[$block findNet spare_vdd_5_1_low] setDoNotTouch 0
set used_net [odb::dbNet_create $block spare_fault_used]
[$used findITerm Y] connect $used_net
[$load findITerm A] disconnect
[$load findITerm A] connect $used_net
