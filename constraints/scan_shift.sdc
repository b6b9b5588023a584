set sdc_dir [file dirname [info script]]
set sdc_mode scan_shift

set clk_period 10000
set clk_setup_uncertainty 30
set pclk_period 10000
set pclk_setup_uncertainty 30
source [file join $sdc_dir clocks.sdc]

# Test mode: the forcing gates hold the clamps open, the rail requested and the
# lanes out of reset.
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]

# scan_en is timed here as an input under its port budget, so this mode checks
# the enable tree, shift and capture; it reaches the apb chain too
set_input_delay {*}$apb -max $apb_other -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
