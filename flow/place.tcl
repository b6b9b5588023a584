set stage_input 2_pdn
source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl

# first placement, pins again on their sides once the cells have settled
set density 0.60
global_placement -skip_io -density $density
constrain_pin_sides
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# chains by location, then the placement that counts
stitch_scan_chains

# one buffer at every signal port, so that each port drives or loads one known cell
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_unbuffered_ports BUFx2_ASAP7_75t_L
global_placement -timing_driven -routability_driven -density $density
write_db $layout_dir/3_1_global.odb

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
