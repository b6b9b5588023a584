set stage_input 6_1_clock
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# decaps where there is room, fillers in the rest; those in PD_LANE on VDD_LANE
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

# database, DEF and netlist before extraction, which drops the router's patches
write_db $layout_dir/7_final.odb
write_def $layout_dir/7_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $layout_dir/7_final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP*} $layout_dir/7_final_pg.v

# The router's own extraction serves this stage's reports only. The hand-off
# parasitics are extracted from the final DEF by flow/extract.tcl, since this
# extraction guesses the metal layers' resistance where the kit's LEF gives
# none, and timed setup up to 45 ps below the kit's extraction rules.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner ss -group_path_count 10 > $layout_dir/reports/final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $layout_dir/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/final_electrical.rpt
report_clock_skew -setup -corner ss
report_clock_skew -hold -corner ff
report_design_area
report_cell_usage
