set stage_input base
set clock_tree_built 1
source [file dirname [file normalize [info script]]]/../flow/setup.tcl

# start state: every cell with its master, place and status
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation]]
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

proc instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $pattern} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: FAIL: [llength $found] cells named $pattern, not one"
  }
  return [lindex $found 0]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc supply_of {inst} {
  set pin [$inst findITerm VDD]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return none
  }
  return [[$pin getNet] getName]
}

# A spare is free while its output is open. Spares are found by kind and by
# the supply that their power pin is on, never by their place in a cluster,
# so that a change on an always-on net cannot take a lane spare.
proc nearest_spare {kind supply x y} {
  set best ""
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || ![string match ${kind}x* [[$inst getMaster] getName]]} {
      continue
    }
    if {[supply_of $inst] ne $supply || [[$inst findITerm Y] getNet] ne "NULL"} {
      continue
    }
    lassign [inst_center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: FAIL: no free $kind spare on $supply"
  }
  puts "eco: [$best getName] ([[$best getMaster] getName], $supply) taken, [format %.1f [expr {$best_distance / double($::dbu)}]] um from the target"
  return $best
}

# a spare must be on the supply of every cell that it joins
proc require_supply_of {spare cells} {
  foreach inst $cells {
    if {[supply_of $inst] ne [supply_of $spare]} {
      error "eco: FAIL: [$inst getName] is on [supply_of $inst], and its always-on net takes no spare on [supply_of $spare], so [$spare getName] is refused"
    }
  }
}

set touched_nets [dict create]

proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

# A spare's input leaves its cluster's tie for a net of the design. Spares
# and their tie nets are dont-touch, which the database also applies to
# edits, so the mark is lifted for the edit and set again.
proc rewire_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch 1
}

proc connect_output {inst pin net} {
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  touch $net
  $inst setDoNotTouch 1
}

proc middle {args} {
  set xs {}
  set ys {}
  foreach inst $args {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

global_route -start_incremental

# RAIL_HOLD: all_idle's next state is ANDed with the inverted ECO_CTRL bit 0,
# which the bit's own QN gives. Both registers and the gate are always-on.
set idle [register all_idle]
set hold_bit [register "u_regs.u_engine.eco_ctrl\[0\]"]
set idle_pin [$idle findITerm D]
set idle_next [$idle_pin getNet]
set hold_n [[$hold_bit findITerm QN] getNet]
if {$hold_n eq "NULL"} {
  error "eco: FAIL: [$hold_bit getName] has no QN net"
}
foreach inst [list $idle $hold_bit] {
  if {[supply_of $inst] ne "VDD"} {
    error "eco: FAIL: [$inst getName] is on [supply_of $inst], not VDD"
  }
}
set idle_driver ""
foreach pin [$idle_next getITerms] {
  if {[$pin isOutputSignal]} {
    set idle_driver [$pin getInst]
  }
}
lassign [middle $idle $hold_bit $idle_driver] target_x target_y
set gate_supply VDD
if {[info exists ::env(ECO_SPARE_SUPPLY)] && $::env(ECO_SPARE_SUPPLY) ne ""} {
  set gate_supply $::env(ECO_SPARE_SUPPLY)
}
set gate [nearest_spare AND2 $gate_supply $target_x $target_y]
require_supply_of $gate [list $idle $hold_bit $idle_driver]
set gated_next [odb::dbNet_create $block rail_hold_idle_next]
connect_output $gate Y $gated_next
rewire_input $gate A $idle_next
rewire_input $gate B $hold_n
$idle_pin disconnect
$idle_pin connect $gated_next
touch $gated_next

# Metal revision 1: bit 0 moves from its tie-low to its tie-high, and the
# tie-low takes the tie-high's open net, so each tie keeps a net.
set low [instance "u_regs.u_engine.g_revision\[0\].u_tie.u_low"]
set high [instance "u_regs.u_engine.g_revision\[0\].u_tie.u_high"]
set revision_net [[$low findITerm L] getNet]
set high_pin [$high findITerm H]
set open_net [$high_pin getNet]
if {$open_net eq "NULL"} {
  error "eco: FAIL: [$high getName] has no net of its own"
}
set objects [list $low $high $revision_net $open_net]
set held [lmap object $objects {$object isDoNotTouch}]
foreach object $objects {
  $object setDoNotTouch 0
}
[$low findITerm L] disconnect
$high_pin disconnect
$high_pin connect $revision_net
[$low findITerm L] connect $open_net
touch $revision_net
touch $open_net
foreach object $objects flag $held {
  $object setDoNotTouch $flag
}
puts "eco: REVISION bit 0 now driven by [$high getName]"

# Hold: the ECO_CTRL bit may sit on a later clock leaf than all_idle. A hold
# miss on the new input takes a spare buffer in series, never a new cell.
estimate_parasitics -placement
set idle_d [get_pins {all_idle*/D}]
set hold_slack ""
foreach path [find_timing_paths -path_delay min -corner ff -to $idle_d -group_path_count 1] {
  set hold_slack [get_property $path slack]
}
puts "eco: hold slack at all_idle D before routing: $hold_slack"
if {$hold_slack ne "" && $hold_slack < 10} {
  lassign [inst_center $gate] gate_x gate_y
  set buffer [nearest_spare BUF $gate_supply $gate_x $gate_y]
  require_supply_of $buffer [list $hold_bit $gate]
  set delayed [odb::dbNet_create $block rail_hold_delayed]
  connect_output $buffer Y $delayed
  rewire_input $buffer A $hold_n
  rewire_input $gate B $delayed
  puts "eco: hold slack $hold_slack ps, [$buffer getName] in series on the RAIL_HOLD input"
}

# route the touched nets again, and nothing else on purpose
foreach {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $layout_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# no cell added, removed, resized or moved, fill included
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {[list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation]] ne [dict get $start_cells $name]} {
    lappend changed "$name changed"
  }
}
if {[llength $changed] > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "eco: FAIL: cells changed: [lrange $changed 0 9], [llength [$block getInsts]] cells against [dict size $start_cells]"
}
puts "eco: [dict size $touched_nets] nets rewired: [lsort [dict keys $touched_nets]]"

write_db $layout_dir/7_final.odb
write_def $layout_dir/7_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $layout_dir/7_final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP*} $layout_dir/7_final_pg.v

# paths through the changed pins, on the router's own extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_checks -path_delay max -corner ss -to $idle_d > $layout_dir/reports/eco_setup.rpt
report_checks -path_delay min -corner ff -to $idle_d > $layout_dir/reports/eco_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/eco_electrical.rpt
