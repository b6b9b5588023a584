set stage_input 4_cts
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# global route, then repair against the routed estimate; an overflow is
# left to the detailed router and shows in its violation count
global_route -allow_congestion -congestion_report_file $layout_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin 5 -skip_pin_swap
settle_domain_cells
connect_supplies
detailed_placement
check_placement -verbose
global_route -allow_congestion -verbose

# detailed route on M2 to M7; M8 and M9 carry only power
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -save_guide_updates \
  -output_drc $layout_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $layout_dir/5_route.odb
