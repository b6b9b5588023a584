set stage_input 5_route
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# extracted parasitics at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/eco_before.rpt

# last repairs; only new and resized cells move, and only their nets are rerouted
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed [$inst getName]
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 5 -skip_pin_swap
settle_domain_cells
connect_supplies
foreach name $fixed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach name $fixed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $layout_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/eco_after.rpt

write_db $layout_dir/6_eco.odb
