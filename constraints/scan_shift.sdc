set sdc_dir [file dirname [info script]]
set sdc_mode scan_shift

set clk_period 10000
set clk_setup_uncertainty 30
set pclk_period 10000
set pclk_setup_uncertainty 30
source [file join $sdc_dir clocks.sdc]

# scan shift: every chain shifts
set_case_analysis 1 [get_ports scan_en]
# Test mode: the forcing gates hold the clamps open, the rail requested and the
# lanes out of reset.
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
