set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc_file [file normalize $::env(HANDOFF_SDC_DIR)/$mode.sdc]

# libraries of the corner
set pvt [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${pvt}_nldm] $group]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# Final netlist and its parasitics. The netlist is read rather than the DEF:
# from the DEF, about 2,000 parasitic names with escaped brackets find no net
# (STA-1648, STA-1650), and the clock tree came out 40 ps fast.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design grep_engine
read_spef $::env(HANDOFF_SPEF)

# Every constraint command and every object query that the mode's files make
# at their own level is recorded with its words as evaluated. Calls made
# inside procs, such as the budget helper's, are left out.
set constraint_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_sense set_sense set_clock_gating_check
  set_input_delay set_output_delay set_input_transition set_driving_cell set_drive set_load
  set_fanout_load set_port_fanout_number set_max_fanout set_max_transition set_max_capacitance
  set_min_capacitance set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_false_path set_multicycle_path set_max_delay set_min_delay group_path set_disable_timing
  set_timing_derate set_ideal_network set_ideal_latency set_ideal_transition set_max_time_borrow
  set_min_pulse_width set_data_check set_operating_conditions set_wire_load_model
  set_wire_load_mode set_resistance set_max_area set_units
}
set object_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
set recorded {}
set queries {}

proc record_command {command operation} {
  if {[info level] != 1} return
  set file ""
  for {set depth 2} {$depth < [info frame]} {incr depth} {
    set frame [info frame -$depth]
    if {$depth == 2} {
      set text [string trim [dict get $frame cmd]]
    }
    if {[dict exists $frame file]} {
      set file [dict get $frame file]
      set line [dict get $frame line]
      break
    }
  }
  if {$file eq ""} {
    error "no source line for: $command"
  }
  lappend ::recorded [list $command $file $line $text]
}

proc record_query {command code result operation} {
  if {[info level] == 1 && $code == 0 && $result ne ""} {
    dict set ::queries $result $command
  }
}

foreach command $constraint_commands {
  trace add execution $command enter record_command
}
foreach command $object_queries {
  trace add execution $command leave record_query
}

# Read with source rather than read_sdc, whose line reader leaves the
# commands inside an if body without their file and line.
set ::clock_tree_built 1
source $sdc_file

foreach command $constraint_commands {
  trace remove execution $command enter record_command
}
foreach command $object_queries {
  trace remove execution $command leave record_query
}
if {![llength $recorded]} {
  error "$sdc_file gave no constraint"
}

# The comment block that a command's source line carries: the one above it,
# or above the variables and loop around it. A block above an if stays out,
# since it explains a choice that the written file no longer makes.
proc comment_block {file line text} {
  if {![info exists ::file_lines($file)]} {
    set channel [open $file]
    set ::file_lines($file) [split [read $channel] \n]
    close $channel
  }
  set lines $::file_lines($file)
  set index [expr {$line - 1}]
  while {$index < [llength $lines] && [string trim [lindex $lines $index]] ne $text} {
    incr index
  }
  if {$index == [llength $lines]} {
    error "$file: no line holds: $text"
  }
  for {incr index -1} {$index >= 0} {incr index -1} {
    if {![regexp {^(set |if |for |foreach |\}|\} else)} [string trim [lindex $lines $index]]]} {
      break
    }
  }
  if {$index < 0 || ![string match #* [string trim [lindex $lines $index]]]} {
    return {}
  }
  set next [string trim [lindex $lines $index+1]]
  if {$next ne $text && ![string match "set *" $next]} {
    return {}
  }
  set last $index
  while {$index > 0 && [string match #* [string trim [lindex $lines $index-1]]]} {
    incr index -1
  }
  set block {}
  foreach comment [lrange $lines $index $last] {
    lappend block [string trim $comment]
  }
  return [list $file:$index $block]
}

# A word that a recorded query returned is written as that query.
proc write_word {word} {
  if {[dict exists $::queries $word]} {
    return "\[[dict get $::queries $word]\]"
  }
  if {[regexp {_[0-9a-f]+_p_[A-Za-z]+} $word]} {
    error "an object that no query of the constraints returned: $word"
  }
  return [list $word]
}

# Clock arrival at a reference register, from the clock edge at the port: the
# late arrival for -max and the early one for -min, as the timer takes it.
proc reference_arrival {pin clock side} {
  set edge [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  dict set ::arrivals $clock $side [list [expr {$time - $edge}] [get_full_name $pin]]
  expr {$time - $edge}
}

# A port delay with a reference pin is written with the reference register's
# clock arrival folded into its value, once for -max and once for -min.
proc resolve_delay {command} {
  set name [lindex $command 0]
  set clock ""
  set reference ""
  set sides {}
  set flags {}
  set values {}
  for {set index 1} {$index < [llength $command]} {incr index} {
    set word [lindex $command $index]
    switch -- $word {
      -clock {
        incr index
        set clock [lindex $command $index]
      }
      -reference_pin {
        incr index
        set reference [lindex $command $index]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -clock_fall {
        error "$name with -clock_fall is not written: $command"
      }
      default {
        if {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {$reference eq ""} {
    return [list $command]
  }
  if {[llength $values] != 2} {
    error "$name: expected a delay and a port list: $command"
  }
  lassign $values delay ports
  if {![llength $sides]} {
    set sides {max min}
  }
  set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
  set written {}
  foreach side $sides {
    set value [expr {$delay + $sign * [reference_arrival $reference $clock $side]}]
    lappend written [list $name -clock $clock -$side {*}$flags [format %.2f $value] $ports]
  }
  return $written
}

set arrivals {}
set lines {}
set seen {}
foreach entry $recorded {
  lassign $entry command file line text
  set block [comment_block $file $line $text]
  if {[llength $block] && ![dict exists $seen [lindex $block 0]]} {
    dict set seen [lindex $block 0] 1
    lappend lines "" {*}[lindex $block 1]
  }
  foreach resolved [resolve_delay $command] {
    lappend lines [join [concat [lindex $resolved 0] [lmap word [lrange $resolved 1 end] { write_word $word }]]]
  }
}

# The file names the parasitics under their hand-off name, grep_engine.CORNER.spef.
if {![regexp {\.([a-z]+)\.spef$} $::env(HANDOFF_SPEF) -> spef_corner]} {
  error "no corner in the parasitics name $::env(HANDOFF_SPEF)"
}
set design [[ord::get_db_block] getName]
set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# Generated by scripts/handoff_sdc.tcl from constraints/[file tail $sdc_file] on the final"
puts $channel "# layout, for the $corner corner. Do not edit: make views writes it again."
puts $channel "#"
puts $channel "# Time it with the kit's $corner libraries and $design.$spef_corner.spef. Every port"
puts $channel "# delay counts from the clock edge at the clock port. The layout's constraints"
puts $channel "# count each budget from the mean clock arrival at the registers, taken at one"
puts $channel "# reference register, and this corner's arrival is folded into the values here:"
puts $channel "# the late arrival into every -max value and the early arrival into every -min"
puts $channel "# value. Another corner has its own file."
puts $channel "#"
puts $channel "# clock     late    early  reference register"
dict for {clock sides} $arrivals {
  foreach side {max min} {
    if {![dict exists $sides $side]} {
      error "no $side arrival of $clock"
    }
  }
  lassign [dict get $sides max] late pin
  lassign [dict get $sides min] early other
  if {$other ne $pin} {
    error "$clock: -max and -min refer to different registers, $pin and $other"
  }
  puts $channel [format "# %-6s %8.2f %8.2f  %s" $clock $late $early $pin]
}
puts $channel ""
puts $channel "set_units -time ps -capacitance fF"
puts $channel "current_design $design"
puts $channel [join $lines \n]
close $channel
puts "wrote $::env(HANDOFF_OUT): [llength $recorded] constraints"
