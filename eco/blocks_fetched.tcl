set stage_input base
set clock_tree_built 1
source [file dirname [file normalize [info script]]]/../flow/setup.tcl

# names that synthesis gives the new registers in the patched netlist
set strobe_name ""
set counter_names {}
set netlist [open $::env(ECO_SYNTH)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*\S+\s+\\(u_sched\.first_chunk_sent\$\S*)\s+\($} $line -> name]} {
    set strobe_name $name
  }
  if {[regexp {^\s*\S+\s+\\(u_regs\.u_engine\.blocks_fetched\[([0-9]+)\]\$\S*)\s+\($} $line -> name bit]} {
    dict set counter_names $bit $name
  }
}
close $netlist
if {$strobe_name eq "" || [dict size $counter_names] != 23} {
  error "eco: FAIL: the patched netlist names [expr {$strobe_name ne ""}] strobe and [dict size $counter_names] counter registers, not 1 and 23"
}

# start state: every cell, its place and status, and every net
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# registers by the name that synthesis gave them, without the cell suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(.*)\$[^$]*$} [$inst getName] -> base]} {
    dict set registers [string map {\\ {}} $base] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: FAIL: register $name not found"
  }
  return [dict get $::registers $name]
}

proc register_qn {name} {
  return [[[register $name] findITerm QN] getNet]
}

# the register side of a port, behind its port buffer
proc port_side_net {name} {
  set net [[$::block findBTerm $name] getNet]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$pin isOutputSignal]} {
      return [[$inst findITerm A] getNet]
    }
    if {[$pin isInputSignal] && [llength [$net getITerms]] == 1} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "eco: FAIL: port $name has no port buffer"
}

# Clock source of a net: the port reached back through buffers and
# inverters, and the clock gates passed on the way.
proc clock_source {net} {
  set gates {}
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return [list none $gates]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list "a $master output" $gates]
    }
  }
  return [list none $gates]
}

proc require_ungated_clk {net} {
  lassign [clock_source $net] port gates
  if {$port ne "clk" || [llength $gates] > 0} {
    error "eco: FAIL: clock net [$net getName] is refused: it comes from $port through [llength $gates] clock gates [join $gates {, }]"
  }
}

# new cells, named by the patch's registers or by their function
set new_cells {}
set new_nets {}
set touched_nets [dict create]

# the database keeps the brackets of a netlist's escaped names escaped
proc new_cell {name master} {
  set inst [odb::dbInst_create $::block [[$::block getDb] findMaster $master] [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: FAIL: cell $name ($master) was not created"
  }
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[dict exists $::start_nets [$net getName]]} {
    dict set ::touched_nets [$net getName] $net
  }
  $iterm connect $net
}

# a gate on a new output net, with its inputs as pin and net pairs
proc gate {name master args} {
  set inst [new_cell $name $master]
  set output [new_net ${name}_out]
  join_pin $inst Y $output
  foreach {pin net} $args {
    join_pin $inst $pin $net
  }
  return $output
}

proc move_load {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  dict set ::touched_nets [$old getName] $old
  $iterm disconnect
  join_pin $inst $pin $net
}

global_route -start_incremental
remove_fillers

# strobe of each first chunk request on the fetch port
set valid [port_side_net fetch_valid]
set ready [port_side_net fetch_ready]
proc request_bit {bit} {
  return [port_side_net "fetch_req\[$bit\]"]
}
set index_low [gate first_chunk_index_low OR4x1_ASAP7_75t_R A [request_bit 14] B [request_bit 15] C [request_bit 16] D [request_bit 17]]
set index_high [gate first_chunk_index_high OR4x1_ASAP7_75t_R A [request_bit 18] B [request_bit 19] C [request_bit 20] D [request_bit 47]]
set index_zero [gate first_chunk_index_zero NOR2x1_ASAP7_75t_R A $index_low B $index_high]
set strobe_next [gate first_chunk_sent_next AND4x1_ASAP7_75t_R A $index_zero B [request_bit 46] C $valid D $ready]
set strobe [new_cell $strobe_name SDFHx1_ASAP7_75t_L]
join_pin $strobe D $strobe_next
set strobe_n [new_net first_chunk_sent_n]
join_pin $strobe QN $strobe_n

# counter flops; each QN holds the inverted count
set counter_n {}
for {set bit 0} {$bit < 23} {incr bit} {
  set flop [new_cell [dict get $counter_names $bit] SDFHx1_ASAP7_75t_L]
  set net [new_net blocks_fetched_n_$bit]
  join_pin $flop QN $net
  lappend counter_flops $flop
  lappend counter_n $net
}

# Increment: the inverted carry into each bit is the OR of the inverted
# strobe and the inverted count bits below it, over groups of four bits.
for {set group 0} {$group < 5} {incr group} {
  set base [expr {4 * $group}]
  lappend group_n [gate blocks_fetched_group_$group OR4x1_ASAP7_75t_R \
    A [lindex $counter_n $base] B [lindex $counter_n [expr {$base + 1}]] \
    C [lindex $counter_n [expr {$base + 2}]] D [lindex $counter_n [expr {$base + 3}]]]
}
set prefix_n [list $strobe_n]
lappend prefix_n [gate blocks_fetched_prefix_1 OR2x2_ASAP7_75t_R A $strobe_n B [lindex $group_n 0]]
lappend prefix_n [gate blocks_fetched_prefix_2 OR3x1_ASAP7_75t_R A $strobe_n B [lindex $group_n 0] C [lindex $group_n 1]]
lappend prefix_n [gate blocks_fetched_prefix_3 OR4x1_ASAP7_75t_R A $strobe_n B [lindex $group_n 0] C [lindex $group_n 1] D [lindex $group_n 2]]
lappend prefix_n [gate blocks_fetched_prefix_4 OR5x1_ASAP7_75t_R A $strobe_n B [lindex $group_n 0] C [lindex $group_n 1] D [lindex $group_n 2] E [lindex $group_n 3]]
lappend prefix_n [gate blocks_fetched_prefix_5 OR3x1_ASAP7_75t_R A [lindex $prefix_n 3] B [lindex $group_n 3] C [lindex $group_n 4]]

set carry_n {}
for {set bit 0} {$bit < 23} {incr bit} {
  set group [expr {$bit / 4}]
  set base [expr {4 * $group}]
  set below [lrange $counter_n $base [expr {$bit - 1}]]
  switch [llength $below] {
    0 { lappend carry_n [lindex $prefix_n $group] }
    1 { lappend carry_n [gate blocks_fetched_carry_$bit OR2x2_ASAP7_75t_R A [lindex $prefix_n $group] B {*}$below] }
    2 { lappend carry_n [gate blocks_fetched_carry_$bit OR3x1_ASAP7_75t_R A [lindex $prefix_n $group] B [lindex $below 0] C [lindex $below 1]] }
    3 { lappend carry_n [gate blocks_fetched_carry_$bit OR4x1_ASAP7_75t_R A [lindex $prefix_n $group] B [lindex $below 0] C [lindex $below 1] D [lindex $below 2]] }
  }
}

# Clear by the core reset or the registered start pulse. The reset is taken
# from the reset synchronizer's buffer tree where it has the true polarity.
set reset_root [register_qn u_rst_sync.sync_stage\[1\]]
set search_start [gate blocks_fetched_start INVx1_ASAP7_75t_R A [register_qn u_regs.u_engine.search_start]]

set target [register u_regs.u_engine.search_start]
lassign [inst_center $target] target_x target_y
set reset ""
set best ""
set queue [list [list $reset_root 1]]
for {set head 0} {$head < [llength $queue]} {incr head} {
  lassign [lindex $queue $head] net inverted
  if {!$inverted} {
    set driver [driver_inst $net]
    lassign [inst_center $driver] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set reset $net
    }
  }
  foreach pin [$net getITerms] {
    set master [[[$pin getInst] getMaster] getName]
    if {![$pin isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    set output [[[$pin getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend queue [list $output [expr {$inverted ^ [string match INV* $master]}]]
    }
  }
}
if {$reset eq ""} {
  set reset [gate blocks_fetched_reset INVx1_ASAP7_75t_R A $reset_root]
}
puts "eco: core reset taken from [$reset getName]"

# The sum gates are LVT because the FF view of RVT XNOR2x1 lacks an arc
# group of the slow view, which the timer then passes by.
for {set bit 0} {$bit < 23} {incr bit} {
  set sum_n [gate blocks_fetched_sum_$bit XNOR2x1_ASAP7_75t_L A [lindex $counter_n $bit] B [lindex $carry_n $bit]]
  set next [gate blocks_fetched_next_$bit NOR3x1_ASAP7_75t_R A $reset B $search_start C $sum_n]
  join_pin [lindex $counter_flops $bit] D $next
}

# address decode of word 0x013 from the held command address
proc address_n {bit} {
  return [register_qn "u_regs.u_engine.cmd_addr\[$bit\]"]
}
set word_ones [gate blocks_fetched_word_ones NOR3x1_ASAP7_75t_R A [address_n 2] B [address_n 3] C [address_n 6]]
set word_low_zeros [gate blocks_fetched_word_low_zeros AND4x1_ASAP7_75t_R A [address_n 4] B [address_n 5] C [address_n 7] D [address_n 8]]
set word_high_zeros [gate blocks_fetched_word_high_zeros AND3x1_ASAP7_75t_R A [address_n 9] B [address_n 10] C [address_n 11]]
set word [gate blocks_fetched_word AND3x1_ASAP7_75t_R A $word_ones B $word_low_zeros C $word_high_zeros]
set read_n [gate blocks_fetched_read_n NAND2x1_ASAP7_75t_R A $word B [register_qn u_regs.u_engine.cmd_write]]
set known_n [gate blocks_fetched_known_n NAND3x1_ASAP7_75t_R A $word B [address_n 0] C [address_n 1]]

# the word is known: the unknown flag's next state is masked by it
set unknown [register u_regs.u_engine.unknown_q]
set unknown_next [gate blocks_fetched_unknown AND2x2_ASAP7_75t_R A [[$unknown findITerm D] getNet] B $known_n]
move_load $unknown D $unknown_next

# read data: bits 0 to 22 of the held read data take the count
for {set bit 0} {$bit < 23} {incr bit} {
  set flop [register "u_regs.u_engine.ack_rdata\[$bit\]"]
  set count [gate blocks_fetched_read_$bit NOR2x1_ASAP7_75t_R A $read_n B [lindex $counter_n $bit]]
  set data [gate blocks_fetched_rdata_$bit OR2x2_ASAP7_75t_R A [[$flop findITerm D] getNet] B $count]
  move_load $flop D $data
}

# places: a new cell starts at the middle of the existing pins that it
# joins, the strobe beside the fetch output register and the rest beside
# the engine-side register block, and is then legalized with every start
# cell held in place
lassign [inst_center [register u_sched.fetch_valid]] fetch_x fetch_y
foreach inst $new_cells {
  set xs {}
  set ys {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![dict exists $start_nets [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $start_cells [$other_inst getName]] && [$other_inst isPlaced]} {
        lassign [inst_center $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[string match first_chunk* [$inst getName]] || $inst eq $strobe} {
    lassign [list $fetch_x $fetch_y] x y
  } else {
    lassign [list $target_x $target_y] x y
  }
  if {[llength $xs] > 0 && [llength $xs] < 40} {
    set x [expr {([tcl::mathop::+ {*}$xs] + $x) / ([llength $xs] + 1)}]
    set y [expr {([tcl::mathop::+ {*}$ys] + $y) / ([llength $ys] + 1)}]
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc hold_start_cells {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 0] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}

proc legalize_new_cells {} {
  hold_start_cells LOCKED
  detailed_placement
  hold_start_cells PLACED
}
legalize_new_cells

# Clocks: each new flop takes the nearest clk leaf whose path back to the
# port passes no clock gate, at most four new flops a leaf. ECO_CLOCK_FROM
# names a register whose clock net every new flop must take instead; the
# same rule refuses it if it is gated or not clk.
set new_flops [concat [list $strobe] $counter_flops]
if {[info exists ::env(ECO_CLOCK_FROM)] && $::env(ECO_CLOCK_FROM) ne ""} {
  set forced [[[register $::env(ECO_CLOCK_FROM)] findITerm CLK] getNet]
  require_ungated_clk $forced
  set leaves [list $forced]
} else {
  set leaves {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [in_lane_group $inst]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [dict exists $seen [[$pin getNet] getName]]} {
      continue
    }
    set net [$pin getNet]
    if {[$net isSpecial]} {
      continue
    }
    dict set seen [$net getName] 1
    lassign [clock_source $net] port gates
    if {$port eq "clk" && [llength $gates] == 0} {
      lappend leaves $net
    }
  }
}
puts "eco: [llength $leaves] ungated clk leaves to choose from"
set leaf_load [dict create]
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  set best ""
  foreach net $leaves {
    if {[dict exists $leaf_load [$net getName]] && [dict get $leaf_load [$net getName]] >= 4 && [llength $leaves] > 1} {
      continue
    }
    lassign [inst_center [driver_inst $net]] leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf $net
    }
  }
  require_ungated_clk $leaf
  join_pin $flop CLK $leaf
  dict incr leaf_load [$leaf getName]
  puts "eco: [$flop getName] clocked from [$leaf getName]"
}

# Scan: the chains are read back from each scan_out port, and the new flops
# join the clk chain in PD_TOP with the fewest flops where the least wire is
# added. Each link runs from QN, and a buffer or clamp on the way is passed.
proc trace_chain {chain} {
  set sink [$::block findBTerm "scan_out\[$chain\]"]
  set net [$sink getNet]
  set links {}
  set flops {}
  set inverters 0
  for {set step 0} {$step < 20000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [lreverse $flops] [lreverse $links] $inverters]
      }
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      error "eco: FAIL: scan chain $chain breaks at net [$net getName]"
    }
    if {[string match *dbITerm $sink]} {
      lappend links [list $net $sink]
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
      lappend flops $driver
      set sink [$driver findITerm SI]
    } else {
      set sink [$driver findITerm A]
      if {$sink eq "NULL"} {
        error "eco: FAIL: scan chain $chain passes [$driver getName], which has no input A"
      }
      incr inverters [regexp {^(INV|CKINV)} [[$driver getMaster] getName]]
    }
    set net [$sink getNet]
  }
  set last [lmap link [lrange $links end-5 end] {list [[lindex $link 0] getName] [[[lindex $link 1] getInst] getName]}]
  error "eco: FAIL: scan chain $chain does not end: $last"
}

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
set chosen ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] flops links
  set core_clock 1
  foreach flop $flops {
    if {[in_lane_group $flop] || [lindex [clock_source [[$flop findITerm CLK] getNet]] 0] ne "clk"} {
      set core_clock 0
      break
    }
  }
  puts "eco: chain $chain, [llength $flops] flops, [expr {$core_clock ? "clk in PD_TOP" : "other"}]"
  if {$core_clock && ($chosen eq "" || [llength $flops] < $chosen_length)} {
    set chosen $chain
    set chosen_length [llength $flops]
  }
}
if {$chosen eq ""} {
  error "eco: FAIL: no clk chain in PD_TOP"
}

proc pin_center {pin} {
  return [inst_center [$pin getInst]]
}

proc insert_in_chain {chain flops} {
  lassign [trace_chain $chain] chain_flops links
  lassign [inst_center [lindex $flops 0]] first_x first_y
  lassign [inst_center [lindex $flops end]] last_x last_y
  set best ""
  foreach link $links {
    lassign $link net sink
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [inst_center $driver] from_x from_y
    lassign [pin_center $sink] to_x to_y
    set added [expr {abs($from_x - $first_x) + abs($from_y - $first_y) + abs($last_x - $to_x) + abs($last_y - $to_y)
      - abs($from_x - $to_x) - abs($from_y - $to_y)}]
    if {$best eq "" || $added < $best} {
      set best $added
      set chosen_link $link
    }
  }
  lassign $chosen_link net sink
  set nearest ""
  foreach flop $chain_flops {
    lassign [inst_center $flop] x y
    set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set enable [[$flop findITerm SE] getNet]
    }
  }
  move_load [$sink getInst] [[$sink getMTerm] getName] [[[lindex $flops end] findITerm QN] getNet]

  # The link into the new flops gets a delay cell on a net of its own, since
  # the start net that feeds it is held in timing repair and the new flops
  # may be clocked later than the flop before them.
  set first [lindex $flops 0]
  set name [regsub {\$.*} [string map {\\ {} [ _ ] {}} [$first getName]] {}]
  set previous [gate [regsub -all {\.} $name _]_scan_in HB1xp67_ASAP7_75t_R A $net]
  set buffer [lindex $::new_cells end]
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED
  foreach flop $flops {
    join_pin $flop SI $previous
    join_pin $flop SE $enable
    set previous [[$flop findITerm QN] getNet]
  }
  puts "eco: [llength $flops] flops join chain $chain before [[$sink getInst] getName], the link's length changes by [format %.1f [expr {$best / double($::dbu)}]] um between cell centres"
}
insert_in_chain $chosen [list $strobe]
insert_in_chain $chosen $counter_flops

# Route the new and touched nets. Timing repair may change only the new
# cells and nets, so every start cell and net is held for it.
connect_supplies
foreach name [dict keys $touched_nets] {
  set wire [[dict get $touched_nets $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

proc hold_start_objects {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$::block getNets] {
    if {[dict exists $::start_nets [$net getName]]} {
      $net setDoNotTouch $flag
    }
  }
}

global_route -start_incremental
hold_start_objects 1
repair_design
repair_timing -setup -hold -hold_margin 5 -skip_pin_swap
hold_start_objects 0
settle_domain_cells
connect_supplies
legalize_new_cells
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $layout_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# no start cell may move, change status or go, fill cells aside
set moved {}
set removed {}
foreach {name start} $start_cells {
  if {[string match FILLER_* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } elseif {[list [$inst getPlacementStatus] {*}[$inst getLocation]] ne $start} {
    lappend moved $name
  }
}
if {[llength $moved] + [llength $removed] > 0} {
  error "eco: FAIL: [llength $moved] start cells moved ([lrange $moved 0 4]) and [llength $removed] removed ([lrange $removed 0 4])"
}

# fill as the finish stage does
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

write_db $layout_dir/7_final.odb
write_def $layout_dir/7_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $layout_dir/7_final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP*} $layout_dir/7_final_pg.v

# scan chain report of the layout after the ECO
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_chain $chain] flops links inverters
  lappend report "chain $chain length [llength $flops] inverted [expr {([llength $flops] + $inverters) % 2}]"
}
set file [open $layout_dir/scan_chains.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

# what changed
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
    incr added
    puts "eco: added [$inst getName] [[$inst getMaster] getName]"
  }
}
puts "eco: $added cells added, [dict size $touched_nets] start nets rewired"

# paths through the new logic, on the router's own extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set gate_pins [get_pins -of_objects [get_cells {first_chunk_* blocks_fetched_*}] -filter "direction == output"]
report_checks -path_delay max -corner ss -through $gate_pins -group_path_count 5 > $layout_dir/reports/eco_setup.rpt
report_checks -path_delay min -corner ff -through $gate_pins -group_path_count 5 > $layout_dir/reports/eco_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/eco_electrical.rpt
report_design_area
