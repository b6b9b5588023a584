read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set failures 0
set failed {}
proc verdict {name ok detail} {
  if {$ok} {
    puts "check $name: PASS $detail"
  } else {
    puts "check $name: FAIL $detail"
    incr ::failures
    lappend ::failed $name
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lane_of_name {name} {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\][./]u_lane[./]} $name -> lane]} {
    return $lane
  }
  return -1
}

set die [$block getDieArea]
set core [$block getCoreArea]
set region [$block findRegion PD_LANE]
if {$region eq "NULL"} {
  verdict region 0 "no PD_LANE region"
  puts "check_floorplan: FAIL, $::env(CHECK_DB) has no PD_LANE region, so no other check ran"
  exit 1
}
set region_box [lindex [$region getBoundaries] 0]
set lane_group [$block findGroup PD_LANE]

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 1.5) < 0.005}] "die [um [$die dx]] x [um [$die dy]] um, ratio [format %.3f $ratio]"

# utilization: cells without fill, decap and taps, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set routed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
if {$routed} {
  verdict utilization [expr {abs($utilization - 52) <= 1.0}] "[format %.1f $utilization]% routed, target 52%"
} else {
  verdict utilization [expr {$utilization <= 52.5}] "[format %.1f $utilization]% before routing, at most 52% allowed, 52% targeted once routed"
}

# macros: banks in one row on the south edge, pins of each pair facing a channel
proc pin_side {inst} {
  set box [[$inst findITerm clk] getBBox]
  set macro [$inst getBBox]
  return [expr {abs([$box xMin] - [$macro xMin]) < abs([$box xMax] - [$macro xMax]) ? "west" : "east"}]
}
set banks {}
set histories {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
    fakeram_256x128 {
      lappend histories [list [[$inst getBBox] xMin] $inst]
    }
  }
}
set banks [lmap item [lsort -integer -index 0 $banks] {lindex $item 1}]
set histories [lmap item [lsort -integer -index 0 $histories] {lindex $item 1}]
set ok [expr {[llength $banks] == 8}]
set detail "[llength $banks] banks"
foreach bank $banks {
  if {[[$bank getBBox] yMin] != [$core yMin]} {
    set ok 0
    append detail ", [$bank getName] not on the south edge"
  }
}
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
  set west [lindex $banks [expr {2 * $pair}]]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
    set ok 0
    append detail ", pair $pair: pins face [pin_side $west] and [pin_side $east]"
  }
  if {$channel < 14 * $dbu} {
    set ok 0
    append detail ", pair $pair: channel [um $channel] um"
  }
}
verdict banks $ok $detail

set ok [expr {[llength $histories] > 0}]
set detail "[llength $histories] history SRAMs"
foreach history $histories {
  set box [$history getBBox]
  if {[$box yMax] != [$core yMax] || ![inside $region_box [$box xMin] [$box yMin]] || ![inside $region_box [$box xMax] [$box yMax]]} {
    set ok 0
    append detail ", [$history getName] not flush north inside PD_LANE"
  }
  if {[pin_side $history] ne "west"} {
    set ok 0
    append detail ", [$history getName] pins face [pin_side $history]"
  }
  if {[$history getGroup] eq "NULL"} {
    set ok 0
    append detail ", [$history getName] not in PD_LANE"
  }
}
verdict history_srams $ok $detail

# keep-outs: no cell in a macro halo, PD_LANE holds its own cells only, and
# every cell is on its region's supply
set halo [expr {round(1.08 * $dbu)}]
set in_halo 0
set lane_outside 0
set top_inside 0
set wrong_supply 0
set examples {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
      [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $macro_boxes {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr in_halo
      lappend examples [$inst getName]
      break
    }
  }
  lassign [center $inst] x y
  set inside_region [inside $region_box $x $y]
  set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "PD_LANE"}]
  if {$member && !$inside_region} {
    incr lane_outside
    lappend examples [$inst getName]
  }
  if {!$member && $inside_region && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr top_inside
    lappend examples [$inst getName]
  }
  set supply [$inst findITerm VDD]
  if {$supply ne "NULL" && [$supply getNet] ne "NULL"} {
    set expected [expr {$inside_region ? "VDD_LANE" : "VDD"}]
    if {[[$supply getNet] getName] ne $expected} {
      incr wrong_supply
      lappend examples [$inst getName]
    }
  }
}
verdict keepouts [expr {$in_halo == 0 && $lane_outside == 0 && $top_inside == 0 && $wrong_supply == 0}] \
  "$in_halo cells in macro halos, $lane_outside PD_LANE cells outside it, $top_inside PD_TOP cells inside it, $wrong_supply on the wrong supply [lrange $examples 0 4]"

# PD_LANE: lane cells at most 60% of the free area once repaired, and no
# lane output reaching PD_TOP except through a clamp
set lane_cell_area 0.0
set free_area [expr {double([$region_box dx]) * [$region_box dy]}]
foreach inst [$lane_group getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set free_area [expr {$free_area - ([$box dx] + 2 * $halo) * ([$box dy] + $halo)}]
  } elseif {[$master getType] eq "CORE"} {
    set lane_cell_area [expr {$lane_cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set lane_density [expr {100 * $lane_cell_area / $free_area}]
set unclamped 0
foreach inst [$lane_group getInsts] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {[$load isInputSignal] && [$other getGroup] eq "NULL" && ![regexp {[./]u_clamp[./]} [$other getName]]} {
        incr unclamped
      }
    }
  }
}
verdict lane_region [expr {$lane_density <= 60.0 && $unclamped == 0}] \
  "lane cells at [format %.1f $lane_density]% of PD_LANE's free area, $unclamped lane outputs into PD_TOP without a clamp"

# pass-through: corridor east of both macro bands, outside PD_LANE; stage 1
# flops at its south end, stage 2 at its north end
set ok 1
set detail ""
foreach stage {1 2} {
  set fence [$block findRegion pass_stage$stage]
  if {$fence eq "NULL"} {
    set ok 0
    append detail "no fence for stage $stage; "
    continue
  }
  set fence_box [lindex [$fence getBoundaries] 0]
  set members {}
  foreach inst [[lindex [$fence getGroups] 0] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      lappend members $inst
    }
  }
  set stray 0
  foreach inst $members {
    lassign [center $inst] x y
    incr stray [expr {![inside $fence_box $x $y]}]
  }
  set at_edge [expr {$stage == 1 ? [$fence_box yMin] == [$core yMin] : [$fence_box yMax] == [$core yMax]}]
  if {[llength $members] != 272 || $stray > 0 || !$at_edge || [$fence_box xMin] < [$region_box xMax]} {
    set ok 0
  }
  append detail "stage $stage: [llength $members] flops, $stray outside the fence; "
}
verdict pass_through $ok $detail

# pins by side and layer, pt_in[i] and pt_out[i] at the same x
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return NULL
}
set wrong_side {}
set wrong_layer {}
set wrong_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq "NULL"} {
    lappend wrong_side $name
    continue
  }
  set layer [$box getTechLayer]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set expected east
  if {[regexp {^(din_|fetch_|clk$|rst_n$)} $name]} {
    set expected west
  } elseif {[string match pt_in* $name]} {
    set expected south
  } elseif {[string match pt_out* $name]} {
    set expected north
  }
  if {$side ne $expected} {
    lappend wrong_side $name
  }
  if {$expected eq "west" && [regexp {^(din_|fetch_)} $name] && [$box yMax] > [$region_box yMin]} {
    lappend wrong_side $name
  }
  set direction [expr {$side in {west east} ? "HORIZONTAL" : "VERTICAL"}]
  if {[$layer getDirection] ne $direction || [$layer getRoutingLevel] > 7} {
    lappend wrong_layer $name
  }
  if {[regexp {^pt_in\\?\[([0-9]+)\\?\]$} $name -> bit]} {
    set twin [$block findBTerm "pt_out\[$bit\]"]
    set twin_box [pin_box $twin]
    if {$twin_box eq "NULL" || [$twin_box xMin] != [$box xMin] || [$twin_box xMax] != [$box xMax]} {
      lappend wrong_x $name
    }
  }
}
verdict pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their side [lrange $wrong_side 0 4]"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins on a layer against the edge or above M7 [lrange $wrong_layer 0 4]"
verdict pass_through_pins [expr {[llength $wrong_x] == 0}] "[llength $wrong_x] bits whose pt_in and pt_out differ in x [lrange $wrong_x 0 4]"

# scan chains, traced from each scan_in through buffers, SI and QN
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}
proc through_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set ::chain_nets $net 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "SI"} {
        lappend found [list si $inst]
      } elseif {[regexp {[./]u_clamp[./]} [$inst getName]]} {
        lappend found [list clamp $inst]
      } elseif {[through_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}
proc clock_root {pin} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq "NULL"} {
      return none
    }
    set pin $next
  }
  return none
}

set lanes [llength $histories]
set chains [expr {$lanes + 3}]
set on_chain [dict create]
set chain_nets [dict create]
set chain_faults {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set length 0
  set roots {}
  set supplies {}
  set lanes_seen {}
  set ended ""
  set last ""
  while {$net ne "NULL" && $ended eq ""} {
    set loads [scan_loads $net]
    set next ""
    foreach load $loads {
      lassign $load kind object
      switch $kind {
        si {
          if {$next ne ""} {
            lappend chain_faults "chain $chain forks at [$object getName]"
          }
          set next $object
        }
        clamp {
          if {$length > 0 && [lsearch -exact [scan_loads [[$object findITerm Y] getNet]] [list port "scan_out\[$chain\]"]] >= 0} {
            set ended clamp
          }
        }
        port {
          if {$object eq "scan_out\[$chain\]"} {
            set ended port
          }
        }
      }
    }
    if {$ended ne "" || $next eq ""} {
      break
    }
    if {[dict exists $on_chain $next]} {
      lappend chain_faults "[$next getName] on chains [dict get $on_chain $next] and $chain"
      break
    }
    dict set on_chain $next $chain
    incr length
    set last $next
    dict set roots [clock_root [$next findITerm CLK]] 1
    set supply [$next findITerm VDD]
    if {$supply ne "NULL" && [$supply getNet] ne "NULL"} {
      dict set supplies [[$supply getNet] getName] 1
    }
    dict set lanes_seen [lane_of_name [$next getName]] 1
    set net [[$next findITerm QN] getNet]
  }
  set roots [dict keys $roots]
  set supplies [dict keys $supplies]
  set lanes_seen [dict keys $lanes_seen]
  if {$chain < $lanes} {
    set want_lanes [list $chain]
    set want_end clamp
  } else {
    set want_lanes -1
    set want_end port
  }
  if {$ended ne $want_end} {
    lappend chain_faults "chain $chain ends [expr {$ended eq "" ? "nowhere" : "at its $ended"}] after $length flops"
  }
  if {[llength $roots] != 1 || [llength $supplies] != 1 || $lanes_seen ne $want_lanes} {
    lappend chain_faults "chain $chain mixes clocks {$roots}, supplies {$supplies} or lanes {$lanes_seen}"
  }
  if {$chain == $lanes + 2 && $roots ne "pclk" || $chain >= $lanes && $chain < $lanes + 2 && $roots ne "clk"} {
    lappend chain_faults "chain $chain is on clock {$roots}"
  }
  if {$last ne ""} {
    set source NULL
    foreach driver [[[$last findITerm D] getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set source [$driver getInst]
      }
    }
    set from_port [expr {[lsearch [lmap bterm [[[$last findITerm D] getNet] getBTerms] {$bterm getName}] rail_ack] >= 0}]
    if {$from_port || ($source ne "NULL" && [[$source getMaster] isSequential] && [$source findITerm CLK] ne "NULL" \
        && [clock_root [$source findITerm CLK]] ne $roots)} {
      lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  puts "check: chain $chain, $length flops, clock {$roots}, supply {$supplies}, ends at [expr {$last eq "" ? "-" : [$last getName]}]"
}
set off_chain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![dict exists $on_chain $inst]} {
    lappend off_chain [$inst getName]
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend off_chain [$inst getName]
  }
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && [llength $off_chain] == 0}] \
  "[dict size $on_chain] flops on $chains chains, [llength $off_chain] flops left off [lrange $off_chain 0 2], [lrange $chain_faults 0 4]"

# spare clusters: the count by supply and the cells of each by kind, fixed,
# on their own supply and region, clear of blockages and fences
set spare_clusters {lane 28 vdd 24}
set spare_kinds {nand2 2 nor2 2 inv 2 aoi22 1 oai22 1 and2 1 buf 1 tielo 1}
set spare_masters {nand2 NAND2 nor2 NOR2 inv INV aoi22 AOI22 oai22 OAI22 and2 AND2 buf BUF tielo TIELO}
set spare_supplies {lane VDD_LANE vdd VDD}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(lane|vdd)_([0-9]+)_([0-9]+)_([a-z0-9]+?)(_[0-9]+)?$} [$inst getName] -> supply column row kind]} {
    dict lappend clusters [list $supply $column $row] [list $kind $inst]
  }
}
set keepout_boxes {}
foreach blockage [$block getBlockages] {
  lappend keepout_boxes [$blockage getBBox]
}
foreach fence [$block getRegions] {
  if {[$fence getName] ne "PD_LANE"} {
    lappend keepout_boxes {*}[$fence getBoundaries]
  }
}
set cluster_faults {}
set cluster_counts [dict create lane 0 vdd 0]
set spare_cells 0
set cluster_centres [dict create lane {} vdd {}]
dict for {key members} $clusters {
  lassign $key supply column row
  set name spare_${supply}_${column}_$row
  dict incr cluster_counts $supply
  set kinds [dict create]
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach member $members {
    lassign $member kind inst
    incr spare_cells
    dict incr kinds $kind
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {![dict exists $spare_masters $kind] || ![string match [dict get $spare_masters $kind]* [[$inst getMaster] getName]]} {
      lappend cluster_faults "[$inst getName] is a [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend cluster_faults "[$inst getName] is [$inst getPlacementStatus], not FIXED"
    }
    set power [$inst findITerm VDD]
    set power_net [expr {[$power getNet] eq "NULL" ? "nothing" : [[$power getNet] getName]}]
    if {$power_net ne [dict get $spare_supplies $supply]} {
      lappend cluster_faults "[$inst getName] is on $power_net"
    }
    lassign [center $inst] x y
    set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "PD_LANE"}]
    if {$member != ($supply eq "lane") || [inside $region_box $x $y] != ($supply eq "lane")} {
      lappend cluster_faults "[$inst getName] is [expr {$member ? "in" : "outside"}] group PD_LANE at ([um $x], [um $y])"
    }
    foreach keepout $keepout_boxes {
      if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
        lappend cluster_faults "[$inst getName] is on a blockage or fence"
      }
    }
  }
  if {[lsort -stride 2 [dict get $kinds]] ne [lsort -stride 2 $spare_kinds]} {
    lappend cluster_faults "$name holds {[lsort -stride 2 [dict get $kinds]]}"
  }
  dict lappend cluster_centres $supply [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $name]
}
set ok [expr {[llength $cluster_faults] == 0}]
dict for {supply count} $spare_clusters {
  if {[dict get $cluster_counts $supply] != $count} {
    set ok 0
  }
}
verdict spare_clusters $ok "[dict get $cluster_counts lane] clusters in PD_LANE on VDD_LANE (28 wanted), [dict get $cluster_counts vdd] on VDD (24 wanted), $spare_cells cells, [llength $cluster_faults] faults [lrange $cluster_faults 0 4]"

# Every input of a free spare is on the net of its own cluster's tie-low,
# which drives nothing else; its output is open, and no pin is on a scan
# chain. A spare that a metal change has taken drives a load, and then none
# of its inputs may stay on the tie. Its inputs may read a net that also
# carries a chain link, such as a flop's QN, but its output joins no chain.
proc spare_in_use {inst} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 1
        }
      }
    }
  }
  return 0
}

set tie_faults {}
set spares_in_use {}
dict for {key members} $clusters {
  set low NULL
  foreach member $members {
    lassign $member kind inst
    if {$kind eq "tielo"} {
      set low [[$inst findITerm L] getNet]
    }
  }
  set cluster_pins {}
  foreach member $members {
    lassign $member kind inst
    set in_use [expr {$kind ne "tielo" && [spare_in_use $inst]}]
    if {$in_use} {
      lappend spares_in_use [$inst getName]
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {[$pin isInputSignal] && $in_use} {
        if {$net eq "NULL" || $net eq $low} {
          lappend tie_faults "[$inst getName]/[[$pin getMTerm] getName] is in use but not driven by the design"
        }
      } elseif {[$pin isInputSignal]} {
        lappend cluster_pins $pin
        if {$low eq "NULL" || $net ne $low} {
          lappend tie_faults "[$inst getName]/[[$pin getMTerm] getName] not on its cluster's tie-low"
        }
      } elseif {[$pin isOutputSignal] && $kind ne "tielo" && $net ne "NULL" && !$in_use} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend tie_faults "[$inst getName]/[[$pin getMTerm] getName] drives [[$load getInst] getName]"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend tie_faults "[$inst getName]/[[$pin getMTerm] getName] drives a port"
        }
      }
      if {$net ne "NULL" && [dict exists $chain_nets $net] && !($in_use && [$pin isInputSignal])} {
        lappend tie_faults "[$inst getName]/[[$pin getMTerm] getName] is on a scan chain"
      }
    }
  }
  if {$low ne "NULL"} {
    foreach load [$low getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $cluster_pins $load] < 0} {
        lappend tie_faults "[$low getName] also drives [[$load getInst] getName]"
      }
    }
  }
}
verdict spare_ties [expr {[dict size $clusters] > 0 && [llength $tie_faults] == 0}] \
  "[llength $tie_faults] faults [lrange $tie_faults 0 4], [llength $spares_in_use] spares in use [lrange $spares_in_use 0 4]"

# reach: the straight-line distance from each standard cell's centre to the
# centre of the nearest cluster on the cell's own supply, at most 25 um
set reach_limit [expr {25.0 * $dbu}]
set worst [dict create lane 0.0 vdd 0.0]
set worst_cell [dict create lane "" vdd ""]
set beyond 0
set measured 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match spare_* [$inst getName]]} {
    continue
  }
  set power [$inst findITerm VDD]
  if {$power eq "NULL" || [$power getNet] eq "NULL"} {
    continue
  }
  set supply [expr {[[$power getNet] getName] eq "VDD_LANE" ? "lane" : "vdd"}]
  lassign [center $inst] x y
  set nearest inf
  foreach centre [dict get $cluster_centres $supply] {
    lassign $centre cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  incr measured
  if {$nearest > $reach_limit} {
    incr beyond
  }
  if {$nearest > [dict get $worst $supply]} {
    dict set worst $supply $nearest
    dict set worst_cell $supply "[$inst getName] at ([um $x], [um $y])"
  }
}
set detail "$measured cells, $beyond beyond 25 um"
foreach {supply net} $spare_supplies {
  set distance [dict get $worst $supply]
  append detail ", worst on $net [expr {$distance == inf ? "with no cluster" : "[um $distance] um"}] ([dict get $worst_cell $supply])"
}
verdict spare_reach [expr {$measured > 0 && $beyond == 0}] $detail

# routing layers: the flow's settings, and no signal wire above M7
set settings [read [open $flow_dir/setup.tcl]]
set route_settings [read [open $flow_dir/route.tcl]]
set ok [expr {[regexp {set_routing_layers -signal M2-M7 -clock M4-M7} $settings] && [regexp -- {-top_routing_layer M7} $route_settings]}]
# signal wiring is read from the stage's DEF, written beside its database
set high_wires 0
set unread ""
if {$routed} {
  set def_path [file rootname $::env(CHECK_DB)].def
  if {![file exists $def_path]} {
    set unread ", no DEF beside the routed database to read its wires from"
  } else {
    set def [open $def_path]
    set in_nets 0
    while {[gets $def line] >= 0} {
      if {[string match "NETS *" $line]} {
        set in_nets 1
      } elseif {[string match "END NETS*" $line]} {
        break
      } elseif {$in_nets && [regexp {(ROUTED|NEW) M(8|9) } $line]} {
        incr high_wires
      }
    }
    close $def
  }
}
set power_layers {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
        lappend power_layers [$net getName]
      }
    }
  }
}
verdict routing_layers [expr {$ok && $unread eq "" && $high_wires == 0 && [llength $power_layers] == 0}] \
  "settings [expr {$ok ? "M2-M7" : "changed"}], $high_wires signal shapes above M7, [llength [lsort -unique $power_layers]] non-supply nets on M8 or M9$unread"

if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures checks failed on $::env(CHECK_DB): [join [lsort -unique $failed] {, }]"
  exit 1
}
puts "check_floorplan: all checks passed"
