set sdc_dir [file dirname [info script]]
set sdc_mode lanes_off

set clk_period 1000
set clk_setup_uncertainty 30
set pclk_period 10000
set pclk_setup_uncertainty 300
source [file join $sdc_dir clocks.sdc]

# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode: test-mode forcing gates open
set_case_analysis 0 [get_ports test_mode]

# Lanes powered down: every lane clamp holds its outputs at the inactive level,
# so the inverted isolate input of each clamp gate is held at 0. The gates are
# named here rather than the clamp's inverter, which repair may fold away.
set_case_analysis 0 [get_pins {g_lane*u_clamp.g_bit*u_and/B}]

# Lanes powered down: the lane clock gates stay closed.
set_case_analysis 0 [get_pins {g_lane*u_lane_cg.u_icg/ENA}]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
