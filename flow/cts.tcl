set stage_input 3_place
source [file dirname [info script]]/setup.tcl

proc clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the flops. Their clock pins come off before the tree is built and
# hang on the register tree of their own gate afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# The root buffer stands in the middle of the spine, between the bank row
# and PD_LANE, and the clock port's wire runs to it from the west edge.
set core [$block getCoreArea]
set region_box [lindex [[lane_region] getBoundaries] 0]
set bank_top 0
foreach item $macro_clocks {
  set box [[lindex $item 0] getBBox]
  if {[$box yMax] < [$region_box yMin]} {
    set bank_top [expr {max($bank_top, [$box yMax])}]
  }
}
set root_x [expr {([$core xMin] + [$region_box xMax]) / 2.0 / $dbu}]
set root_y [expr {($bank_top + [$region_box yMin]) / 2.0 / $dbu}]
insert_buffer -net [[[$block findBTerm clk] getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L \
  -location [list $root_x $root_y] -buffer_name clk_root -net_name clk_root_net
settle_domain_cells
detailed_placement

# LVT buffers, the tree's wire estimated on M5 (19 ohm/um, the platform's
# default is 51), skew bounded so the builder does not trade it for slack
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -max_skew 30 -apply_ndr none

# trunk nets (those that drive other tree buffers) at double width and spacing
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![clock_buffer $driver]} {
    continue
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [clock_buffer [$load getInst]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
      break
    }
  }
}
puts "cts: $trunks trunk nets on the double rule"

# macros back on the tree: the leaf buffer of their gate's branch nearest
# to each clock pin, or the gate's own output where the macros were its only
# loads
foreach item $macro_clocks {
  lassign $item macro gate_net
  set pin_box [[$macro findITerm clk] getBBox]
  set macro_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set macro_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best $gate_net
  set best_distance inf
  set pending [list $gate_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![clock_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend pending $output
      set leaf 0
      foreach sink [$output getITerms] {
        if {[$sink isInputSignal] && ![clock_buffer [$sink getInst]]} {
          set leaf 1
        }
      }
      if {!$leaf} {
        continue
      }
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
      if {$distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }
  }
  [$macro findITerm clk] connect $best
}

# Buffers of the lane branches placed in PD_LANE join the domain.
settle_domain_cells
connect_supplies
detailed_placement

# A gate that clocks only macros would leave them well behind the registers
# (an ICGx1 and 30 um of wire cost over 200 ps). It gets a stronger cell and
# a tap higher up the tree, so that its macros see the registers' latency.
proc rise_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}
estimate_parasitics -placement
set samples {}
set count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [incr count] % 50 == 0} {
    lappend samples [rise_arrival $inst CLK]
  }
}
set register_latency [expr {[tcl::mathop::+ {*}$samples] / [llength $samples]}]
set macro_gates {}
foreach item $macro_clocks {
  set gate [driver_inst [lindex $item 1]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set only_macros 1
  foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$pin isInputSignal] && ![[[$pin getInst] getMaster] isBlock]} {
      set only_macros 0
    }
  }
  if {$only_macros} {
    dict set macro_gates $gate [lindex $item 0]
  }
}
dict for {gate macro} $macro_gates {
  $gate swapMaster [[$block getDb] findMaster ICGx4_ASAP7_75t_L]
}
estimate_parasitics -placement
dict for {gate macro} $macro_gates {
  set late [expr {[rise_arrival $macro clk] - $register_latency}]
  set moved 0
  while {$late > 20} {
    set driver [driver_inst [[$gate findITerm CLK] getNet]]
    if {$driver eq "NULL" || ![clock_buffer $driver]} {
      break
    }
    set gain [expr {[rise_arrival $gate CLK] - [rise_arrival $driver A]}]
    if {$late - $gain < -20} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $upper
    set late [expr {$late - $gain}]
    incr moved
  }
  puts "cts: [$gate getName] $moved levels up, macro about [format %.0f $late] ps from the registers' mean latency"
}
detailed_placement

# Port budgets follow the mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner ss
report_clock_latency -corner ss > $layout_dir/reports/cts_latency.rpt

# Macros need about 50 ps of hold at both corners. Logic is resized and
# buffered but not rebuilt, because a rebuilt cone can take a lane signal
# around its clamp into PD_TOP.
repair_timing -setup -hold -hold_margin 5 -skip_pin_swap
settle_domain_cells
connect_supplies
detailed_placement
check_placement -verbose

report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 > $layout_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 > $layout_dir/reports/cts_hold.rpt

write_db $layout_dir/4_cts.odb
