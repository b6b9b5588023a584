set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CHECK_CORNER)
set pvt [string toupper $corner]

# the kit's libraries of one corner and the two memories
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${pvt}_nldm] $group]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# hand-off netlist, parasitics and constraints; openroad links a netlist
# only against cells that it has abstracts of
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(CHECK_NETLIST)
link_design grep_engine
read_spef $::env(CHECK_SPEF)

# A hand-off file is read as an integrator reads it. The project's own
# constraints are sourced as the layout's final stages source them, with the
# clock tree built, so that their budgets count from the registers' arrival.
if {[info exists ::env(CHECK_PROJECT_SDC)]} {
  set ::clock_tree_built 1
  source $::env(CHECK_PROJECT_SDC)
  puts "handoff constraints $::env(CHECK_PROJECT_SDC)"
} else {
  read_sdc $::env(CHECK_SDC)
  puts "handoff constraints $::env(CHECK_SDC)"
}
puts "handoff corner $corner"

proc picoseconds {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

# worst slack over every path group, and the paths behind it
puts "handoff worst setup [picoseconds [sta::worst_slack_cmd max]]"
puts "handoff worst hold [picoseconds [sta::worst_slack_cmd min]]"
report_checks -path_delay max -format end -group_path_count 3 > $::env(CHECK_REPORT_DIR)/setup_$corner.rpt
report_checks -path_delay min -format end -group_path_count 3 > $::env(CHECK_REPORT_DIR)/hold_$corner.rpt
report_checks -path_delay max -fields {slew cap} > $::env(CHECK_REPORT_DIR)/setup_path_$corner.rpt
report_checks -path_delay min -fields {slew cap} > $::env(CHECK_REPORT_DIR)/hold_path_$corner.rpt

# worst slack through every port, for the comparison with a flat session
foreach object [concat [all_inputs] [all_outputs]] {
  set port [get_full_name $object]
  foreach side {max min} {
    set slack [get_property $object slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      set slack [format %.2f $slack]
    } else {
      set slack none
    }
    puts "handoff port-slack $port $side $slack"
  }
}

# Every path from or to a port in sign-off's reports of this corner, which are
# in ns, is timed again, so that the port delays are compared even where they
# do not set the worst slack.
proc endpoint_object {name} {
  set port [get_ports -quiet [list $name]]
  if {[llength $port]} {
    return $port
  }
  set cell [get_cells -quiet [list $name]]
  if {[llength $cell]} {
    return $cell
  }
  error "no port or instance $name in the netlist"
}

proc worst_slack {paths} {
  if {![llength $paths]} {
    return none
  }
  set worst [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]
  picoseconds $worst
}

# Only the paths launched and captured by the clocks that sign-off's report
# names: a port with a delay against each clock has one path for each.
proc same_clocks {paths start_kind end_kind} {
  set found {}
  foreach path $paths {
    set same 1
    foreach {kind property} [list $start_kind startpoint_clock $end_kind endpoint_clock] {
      if {[regexp {clocked by ([^\s)]+)} $kind -> clock]} {
        set other [get_property $path $property]
        if {$other in {"" NULL} || [get_name $other] ne $clock} {
          set same 0
        }
      }
    }
    if {$same} {
      lappend found $path
    }
  }
  return $found
}

set signoff_reports {}
if {[info exists ::env(CHECK_SIGNOFF_REPORTS)]} {
  set signoff_reports $::env(CHECK_SIGNOFF_REPORTS)
}
foreach report $signoff_reports {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set point ""
  foreach line $lines {
    if {[regexp {^(Startpoint|Endpoint): (\S+)(.*)$} $line -> point name kind]} {
      set names($point) $name
      set kinds($point) $kind
    } elseif {$point ne "" && [regexp {^\s+\((.*)\)\s*$} $line -> kind]} {
      set kinds($point) $kind
      set point ""
    } elseif {[regexp {^Path Type: (max|min)} $line -> side]} {
      set point ""
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \(} $line -> signoff]} {
      set start $names(Startpoint)
      set end $names(Endpoint)
      if {[string match "*port*" $kinds(Startpoint)] || [string match "*port*" $kinds(Endpoint)]} {
        set paths [find_timing_paths -from [endpoint_object $start] -to [endpoint_object $end] -path_delay $side \
          -group_path_count 10 -endpoint_path_count 10]
        puts "handoff path $side $start $end signoff [format %.2f [expr {$signoff * 1000}]] here [worst_slack [same_clocks $paths $kinds(Startpoint) $kinds(Endpoint)]]"
      }
    }
  }
}

# Port timing of the flat design against its clock port, with no budget, for
# comparison with the block's Liberty view. The constraints are then read
# without drivers, as the views are written.
if {[info exists ::env(CHECK_PORT_TIMING)]} {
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
      report_checks {*}$from -path_delay $side -fields {slew cap} > $::env(CHECK_REPORT_DIR)/port_[string map {[ _ ] {}} $port]_${side}_$corner.rpt
    }
  }
}
