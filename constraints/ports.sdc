# Drivers and loads. Timing views are written with views set, and without the
# drivers, which would count into every arc of the view.
if {![info exists ::views] || !$::views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# In scan shift every port has 40% of its clock period.
set shift [expr {$sdc_mode eq "scan_shift"}]
set core_other [expr {0.4 * $clk_period}]
set apb_other [expr {0.4 * $pclk_period}]
set din_budget [expr {$shift ? $core_other : 450}]
set fetch_budget [expr {$shift ? $core_other : 400}]
set hit_budget [expr {$shift ? $core_other : 400}]
set pass_budget [expr {$shift ? $core_other : 500}]
set apb_budget [expr {$shift ? $apb_other : 4000}]

# data in
set din_inputs [get_ports {din_tdata* din_tkeep* din_tid* din_tlast din_tvalid}]
set_input_delay {*}$core -max $din_budget $din_inputs
set_input_delay {*}$core -min 0 $din_inputs
set_output_delay {*}$core -max $din_budget [get_ports din_tready]
set_output_delay {*}$core -min 0 [get_ports din_tready]

# fetch requests
set fetch_outputs [get_ports {fetch_req* fetch_valid}]
set_output_delay {*}$core -max $fetch_budget $fetch_outputs
set_output_delay {*}$core -min 0 $fetch_outputs
set_input_delay {*}$core -max $fetch_budget [get_ports fetch_ready]
set_input_delay {*}$core -min 0 [get_ports fetch_ready]

# hits
set hit_outputs [get_ports {hit_tdata* hit_tlast hit_tvalid}]
set_output_delay {*}$core -max $hit_budget $hit_outputs
set_output_delay {*}$core -min 0 $hit_outputs
set_input_delay {*}$core -max $hit_budget [get_ports hit_tready]
set_input_delay {*}$core -min 0 [get_ports hit_tready]

# pass-through bus
set_input_delay {*}$core -max $pass_budget [get_ports pt_in*]
set_input_delay {*}$core -min 0 [get_ports pt_in*]
set_output_delay {*}$core -max $pass_budget [get_ports pt_out*]
set_output_delay {*}$core -min 0 [get_ports pt_out*]

# apb
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max $apb_budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# rail request
set_output_delay {*}$core -max $core_other [get_ports rail_req]
set_output_delay {*}$core -min 0 [get_ports rail_req]

# test control
set_input_delay {*}$core -max $core_other [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# Scan chains: the last chain holds the apb flops, the others core flops.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [get_ports "scan_in\[$chain\]"]
  set scan_out [get_ports "scan_out\[$chain\]"]
  if {$chain == $chains - 1} {
    set reference $apb
    set budget $apb_other
  } else {
    set reference $core
    set budget $core_other
  }
  set_input_delay {*}$reference -max $budget $scan_in
  set_input_delay {*}$reference -min 0 $scan_in
  set_output_delay {*}$reference -max $budget $scan_out
  set_output_delay {*}$reference -min 0 $scan_out
}
