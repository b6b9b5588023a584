set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set lib_dir $::env(ASAP7_LIB_DIR)
set units_only [expr {[info exists ::env(SYNTH_UNITS_ONLY)] && $::env(SYNTH_UNITS_ONLY)}]
set_thread_count $::env(SYNTH_THREADS)

# libraries: LVT first (units, flops, clock gates), then RVT and SLVT logic, macros last
foreach flavour {LVT RVT SLVT} {
  set files {}
  if {$flavour eq "LVT"} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  }
  lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
  read_liberty {*}$files
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# design
read_rtl -top $top {*}$::env(SYNTH_FILES)
set_register_policy keep
set_keep_registers

# The unit count build keeps every module, with logic optimised across the
# borders, only so that each cell carries the path of its unit.
if {$units_only} {
  set_keep_hierarchy -all -across
} else {
  # The lanes keep their ports and nothing crosses their borders, so every lane cell
  # carries its instance path and the PD_LANE domain boundary is the lane's ports.
  set_keep_hierarchy -ports lane
}
link_design $top

# Cells that the RTL instantiates (clamps, clock gates, test-mode gates) stay as written.
set kit_cells [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]
set_dont_touch $kit_cells

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates for shared enables, with the test enable left for scan insertion to drive
if {$::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS)
}

# unit count build
if {$units_only} {
  synthesize
  write_netlist -flat -paths $out/units.v
  set unit_of {
    g_lane*.u_lane.u_matcher.* lane_matcher
    g_lane*.u_lane.* lane
    g_lane*.u_clamp.* clamps
    u_din.* din_stage
    u_probe.* probe_unit
    u_sched.* block_scheduler
    u_merger.* hit_merger
    u_regs.* apb_regs
    u_mbist.* mbist
    u_seq.* lane_power_seq
    u_pt.* pass_through
    * top
  }
  set count [dict create]
  set flops [dict create]
  set total 0
  set netlist [open $out/units.v]
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    foreach {pattern unit} $unit_of {
      if {[string match $pattern $name]} break
    }
    dict incr count $unit
    dict incr flops $unit [string match DFF* $cell]
    incr total
  }
  close $netlist
  file delete $out/units.v

  set lanes [llength [get_ports scan_in*]]
  incr lanes -3
  set report [open $out/units.txt w]
  puts $report [format "%-16s %8s %8s" unit cells flops]
  foreach {pattern unit} $unit_of {
    if {![dict exists $count $unit]} continue
    puts $report [format "%-16s %8d %8d" $unit [dict get $count $unit] [dict get $flops $unit]]
  }
  puts $report [format "%-16s %8d" total $total]
  set per_lane [expr {([dict get $count lane] + [dict get $count lane_matcher] + [dict get $count clamps]) / $lanes}]
  set shared [expr {$total - $per_lane * $lanes}]
  puts $report ""
  puts $report "each lane with its matcher and clamps: $per_lane cells, outside the lanes: $shared ($lanes lanes built)"
  foreach option {3 4 5} {
    puts $report "LANES = $option: about [expr {$shared + $option * $per_lane}] cells"
  }
  close $report
  exit
}

# netlist build
# With SYNTH_BORDERS the kept lanes are built to the port times and loads of an
# earlier run, so that edits outside them leave their netlist as it was.
set build_options [list -effort $::env(SYNTH_EFFORT) -stages $out/hints]
if {$::env(SYNTH_BORDERS) ne ""} {
  lappend build_options -borders $::env(SYNTH_BORDERS)
}
synthesize {*}$build_options
write_hints $out/hints
report_borders > $out/borders.txt
write_netlist $out/$top.synth.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_checks -path_count 20 -format end > $out/slack_ends.txt
report_checks > $out/worst_path.txt
report_cell_usage -flat > $out/cell_usage.txt

set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
set report [open $out/flavours.txt w]
dict for {flavour number} $flavours {
  puts $report [format "%-4s %8d %6.2f%%" $flavour $number [expr {100.0 * $number / $cells}]]
}
close $report
