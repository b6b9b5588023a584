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
# so the isolate input of each clamp inverter is held at 1.
set_case_analysis 1 [get_pins {g_lane*u_clamp.u_iso_inv/A}]

# Lanes powered down: the lane clock gates stay closed.
set_case_analysis 0 [get_pins {g_lane*u_lane_cg.u_icg/ENA}]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
