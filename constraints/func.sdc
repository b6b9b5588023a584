set sdc_dir [file dirname [info script]]
set sdc_mode func

set clk_period 1000
set clk_setup_uncertainty 30
set pclk_period 10000
set pclk_setup_uncertainty 300
source [file join $sdc_dir clocks.sdc]

# A layout run may set scan_free to leave scan_en and test_mode timed, so that
# shift paths get hold repair there.
if {![info exists ::scan_free] || !$::scan_free} {
  # functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: test-mode forcing gates open
  set_case_analysis 0 [get_ports test_mode]
}

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir crossings.sdc]
