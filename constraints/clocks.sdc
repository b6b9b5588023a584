if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# apb clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup $pclk_setup_uncertainty [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The macro Liberty views are typical only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
