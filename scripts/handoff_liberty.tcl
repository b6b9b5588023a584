set view $::env(CHECK_LIB)
set work_dir $::env(CHECK_WORK_DIR)

read_liberty $view
set cell [get_lib_cells -quiet */grep_engine]
if {![llength $cell]} {
  error "$view holds no cell grep_engine"
}

# A wrapper with one instance of the block, its ports declared as the
# hand-off netlist declares them.
set channel [open $::env(CHECK_NETLIST)]
set declarations {}
set names {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range $name;"
    lappend names $name
  } elseif {[llength $names] && [regexp {^\s*wire\s} $line]} {
    break
  }
}
close $channel
if {![llength $names]} {
  error "no port declarations in $::env(CHECK_NETLIST)"
}
set wrapper $work_dir/wrapper.v
set channel [open $wrapper w]
puts $channel "module grep_engine_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  grep_engine block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design grep_engine_wrapper
puts "handoff view [get_full_name $cell]: [llength [get_lib_pins -of_objects $cell]] pins, wrapper linked"

# clocks, uncertainties and loads as in constraints/func.sdc
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]
set_load 10 [all_outputs]

# A top times the view under its own derates, and the view's arcs carry none:
# the global derates of the func hand-off file of the view's corner are applied
# here, as the flat design has them.
set derates 0
set channel [open $::env(CHECK_DERATE_SDC)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind value]} {
    set_timing_derate -$side -${kind}_delay $value
    puts "handoff derate $side $kind $value"
    incr derates
  }
}
close $channel
if {$derates == 0} {
  error "no global set_timing_derate in $::env(CHECK_DERATE_SDC)"
}

# The view's arcs hold the block's own clock tree delay. With ideal clocks
# the timer takes that delay off again ("macro clock tree delay"), so the
# clocks are propagated, as at a top after its tree is built.
set_propagated_clock [all_clocks]

proc worst_slack {paths} {
  if {![llength $paths]} {
    return none
  }
  format %.2f [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]]
}

foreach {port clock} $::env(CHECK_PORT_TIMING) {
  set object [get_ports [list $port]]
  if {[get_property $object direction] eq "input"} {
    set_input_delay -clock $clock 0 $object
    set from [list -from $object]
  } else {
    set_output_delay -clock $clock 0 $object
    set from [list -to $object]
  }
  foreach side {max min} {
    puts "handoff port $port $side [worst_slack [find_timing_paths {*}$from -path_delay $side]]"
  }
}

report_checks -path_delay max -from [get_ports {din_tdata[0]}] > $work_dir/din_setup.rpt
report_checks -path_delay min -from [get_ports {din_tdata[0]}] > $work_dir/din_hold.rpt
report_checks -path_delay max -to [get_ports {hit_tdata[0]}] > $work_dir/hit_output.rpt
