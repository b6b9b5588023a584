set corner $::env(POWER_CORNER)
set report_dir $::env(POWER_REPORT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# libraries of the corner, the macros' typical views among them
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# final netlist and its parasitics
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(POWER_NETLIST)
link_design grep_engine
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)

# The timer's SAIF reader stops at the escaped flat names of this netlist and
# annotates cell pins only, while the simulator records nets. The net records
# of the design's own scope are therefore read here and set on every pin of
# each net, in the timer's time unit (ps, from the first library).
proc read_net_activity {path scope} {
  set activity [dict create]
  set stack {}
  set duration 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
      continue
    }
    if {[regexp {^\((SAIFILE|INSTANCE (\S+)|NET)$} $line -> kind name]} {
      lappend stack [expr {$name eq "" ? $kind : [string map {\\ {}} $name]}]
      continue
    }
    if {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[join $stack /] ne "SAIFILE/$scope/NET"} {
      continue
    }
    if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> net t0 t1 tx tc]} {
      close $channel
      error "power_modes: $path: cannot read the net record '$line'"
    }
    dict set activity [string map {\\ {}} $net] [list $t0 $t1 $tc]
  }
  close $channel
  if {$duration <= 0 || [dict size $activity] == 0} {
    error "power_modes: $path holds no duration or no net of $scope"
  }
  return [list $duration $activity]
}

set macros [get_cells -filter "ref_name =~ fakeram_*" *]
set lane_gates [get_cells {g_lane*u_lane_cg*}]
set clock_load [lindex [get_pins -of_objects [get_nets clk] -filter "direction == input"] 0]

foreach case $::env(POWER_CASES) {
  lassign [split $case :] name saif from_ns to_ns
  lassign [read_net_activity $saif $::env(POWER_SCOPE)] duration activity

  # every pin takes its net's recorded activity
  set annotated 0
  set missing {}
  foreach net [get_nets *] {
    set net_name [string map {\\ {}} [get_full_name $net]]
    set pins [get_pins -of_objects $net]
    if {[llength $pins] == 0} {
      continue
    }
    if {![dict exists $activity $net_name]} {
      lappend missing $net_name
      continue
    }
    lassign [dict get $activity $net_name] t0 t1 tc
    set duty [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.0}]
    set_power_activity -pins $pins -density [expr {double($tc) / $duration}] -duty $duty
    incr annotated
  }

  # the free-running clock toggles twice a nanosecond in every window
  set clock_density [lindex [get_property $clock_load activity] 0]
  if {abs($clock_density / 2.0e9 - 1.0) > 0.01} {
    error "power_modes: $name: clk density $clock_density per second, expected 2e9"
  }

  set report $report_dir/$corner.$name.rpt
  set out [open $report w]
  puts $out "== window $name $from_ns $to_ns [expr {$duration / 1000.0}]"
  puts $out "== nets annotated $annotated missing [llength $missing]"
  foreach net_name [lrange $missing 0 19] {
    puts $out "missing $net_name"
  }
  puts $out "== macro clocks"
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        puts $out "[get_full_name $macro] [lindex [get_property $pin activity] 0]"
      }
    }
  }
  puts $out "== lane clock gates"
  foreach gate $lane_gates {
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq "GCLK"} {
        puts $out "[get_full_name $gate] [lindex [get_property $pin activity] 0]"
      }
    }
  }
  puts $out "== design"
  close $out
  report_power -digits 6 >> $report
  set out [open $report a]
  puts $out "== instances"
  close $out
  report_power -instances [get_cells *] -digits 6 >> $report
  set out [open $report a]
  puts $out "== end"
  close $out
  puts "power_modes: $corner $name, $annotated nets annotated, [llength $missing] missing, $report"
}
