set stage_input 2_pdn
source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl

# first placement, for the stitching
set density 0.60
global_placement -skip_io -density $density

# Pins of release 1.0.1: each pin that the pin placer placed is moved to
# its centre in that release's pin map, with the placer's depth and width
# for the layer and its status PLACED, since FIXED pins would change the
# final DEF. The pass-through pins, which the floorplan fixed, stay.
set pin_sizes {M4 {0.084 0.024} M6 {0.069 0.032}}
set frozen_pins [dict create]
set pin_map [open $flow_dir/frozen/pin_map.csv]
while {[gets $pin_map line] >= 0} {
  if {[string match #* $line] || [string match port,* $line]} {
    continue
  }
  lassign [split $line ,] port direction side layer x y
  if {$side eq "bumps"} {
    continue
  }
  if {[$block findBTerm $port] eq "NULL"} {
    error "place: $port of the frozen pin map is not a port of the design"
  }
  dict set frozen_pins $port [list $side $layer $y]
}
close $pin_map

set die [$block getDieArea]
set frozen 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  set statuses [lmap pin $pins {$pin getPlacementStatus}]
  if {[$bterm getSigType] in {POWER GROUND} || [lsearch -not -exact $statuses PLACED] >= 0} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $frozen_pins $name]} {
    error "place: $name has no place in the frozen pin map"
  }
  lassign [dict get $frozen_pins $name] side layer y
  if {$side ni {west east} || ![dict exists $pin_sizes $layer]} {
    error "place: $name is on the $side edge on $layer in the frozen pin map, where the pin placer puts no pin"
  }
  lassign [dict get $pin_sizes $layer] depth pin_width
  set depth [expr {round($depth * $dbu)}]
  set half [expr {round($pin_width * $dbu) / 2}]
  set y [expr {round($y * $dbu)}]
  set x [expr {$side eq "west" ? [$die xMin] : [$die xMax] - $depth}]
  foreach pin $pins {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[$block getTech] findLayer $layer] $x [expr {$y - $half}] [expr {$x + $depth}] [expr {$y + $half}]
  $pin setPlacementStatus PLACED
  incr frozen
}
puts "place: $frozen pins placed from the frozen pin map"

# chains by location, then the placement that counts
stitch_scan_chains

# one buffer at every signal port, so that each port drives or loads one known cell
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_unbuffered_ports BUFx2_ASAP7_75t_L
global_placement -timing_driven -routability_driven -density $density
write_db $layout_dir/3_1_global.odb

# The placer puts the open tie of each REVISION bit anywhere, since it has no
# load. It goes beside the connected one, so that a metal-only change that
# sets the bit needs only a short wire.
set moved_ties 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*g_revision.*\.u_tie)\.u_(high|low)$} [$inst getName] -> pair kind]} {
    continue
  }
  set net [[$inst findITerm [expr {$kind eq "high" ? "H" : "L"}]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    continue
  }
  set partner [$block findInst ${pair}.u_[expr {$kind eq "high" ? "low" : "high"}]]
  lassign [$partner getLocation] x y
  $inst setLocation $x [expr {$y + [[$inst getMaster] getHeight]}]
  incr moved_ties
}
puts "place: $moved_ties open REVISION ties moved beside their partners"

# electrical repair, with new buffers settled into their domain
estimate_parasitics -placement
repair_design
settle_domain_cells
connect_supplies

detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $layout_dir/reports/place_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $layout_dir/reports/place_hold.rpt
report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def

# congestion as the global router sees it, for the report only
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/reports/place_congestion.rpt
