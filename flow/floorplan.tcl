set stage_input netlist
source [file dirname [info script]]/setup.tcl

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set lane_cells [find_lane_cells]
foreach inst $lane_cells {
  set in_lane($inst) 1
}

# final area estimate
set cell_area 0.0
set lane_cell_area 0.0
set flops 0
set lane_flops 0
set macro_area 0.0
set macro_inputs 0
set lane_macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set lane_cell [info exists in_lane($inst)]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set inputs 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] eq "SIGNAL" && [$pin getIoType] eq "INPUT" && [$pin getName] ne "clk"} {
        incr inputs
      }
    }
    incr macro_inputs $inputs
    if {$lane_cell} {
      incr lane_macro_inputs $inputs
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set is_flop [string match DFFHQN* [$master getName]]
  incr flops $is_flop
  if {$lane_cell} {
    set lane_cell_area [expr {$lane_cell_area + $area}]
    incr lane_flops $is_flop
  }
}

# Scan swaps each DFFHQNx1 (0.292 um2) for an SDFHx1 (0.365 um2). Tree and
# repair added 11% from the scan netlist to the routed layout of the first
# full run (8 to 24% is usual on ASAP7). Every macro input gets about five
# hold buffers (BUFx2, 0.073 um2) to reach 50 ps at both corners.
set scan_delta 0.0729
set repair_growth 1.11
set hold_area_per_input [expr {5 * 0.0729}]
set final_cell_area [expr {($cell_area + $flops * $scan_delta) * $repair_growth + $macro_inputs * $hold_area_per_input}]
set lane_final_area [expr {($lane_cell_area + $lane_flops * $scan_delta) * $repair_growth + $lane_macro_inputs * $hold_area_per_input}]
set target_utilization 0.52
set core_target [expr {($final_cell_area + $macro_area) / $target_utilization}]

# outline 1.5 wide by 1 tall with the core inset by 2.16 um (8 rows, 45 M4
# tracks): the height solves (1.5 h - 2 m) (h - 2 m) = core target. Once the
# outline is frozen, DIE_HEIGHT holds it.
set margin 2.16
set height [expr {(5 * $margin + sqrt(25 * $margin * $margin - 6 * (4 * $margin * $margin - $core_target))) / 3}]

# bank row: four mirrored pairs, pins facing a channel whose rows stay
# 14 um wide inside the 1.08 um macro halo, so they get taps
set bank [[$block getDb] findMaster fakeram_256x64]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set halo 1.08
set channel [snap_up [expr {14.0 + 2 * $halo}] 0.054]
set pair_width [expr {2 * $bank_width + $channel}]
set bank_row_width [expr {4 * $pair_width}]
set corridor_width 18.144
set minimum_strip 10.8
set minimum_height [expr {($bank_row_width + $corridor_width + 2 * $minimum_strip + 2 * $margin) / 1.5}]
if {$height < $minimum_height} {
  puts "floorplan: outline raised from [format %.1f $height] to [format %.1f $minimum_height] um high to fit the bank row"
  set height $minimum_height
}
set height [snap $height 2.16]
if {[info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne ""} {
  set height $::env(DIE_HEIGHT)
}
set width [expr {1.5 * $height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$width - $margin}]
set core_y1 [expr {$height - $margin}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# west strip, bank row, corridor, east strip
set strips [expr {$core_x1 - $core_x0 - $bank_row_width - $corridor_width}]
set west_width [snap [expr {$strips / 2}] 0.432]
set bank_x0 [snap [expr {$core_x0 + $west_width}] 0.054]
set corridor_x0 [snap_up [expr {$bank_x0 + $bank_row_width}] 0.054]
set corridor_x1 [expr {$corridor_x0 + $corridor_width}]

# PD_LANE: every lane beside its history SRAM, flush with the north edge and
# west of the corridor. The box is release 1.0.1's and stays fixed, so that
# new lane logic raises the lane density instead of moving the region, the
# pins and the bumps. It must still meet the core and the corridor.
set lane_box {2.160 62.370 229.716 183.600}
lassign $lane_box region_x0 region_y0 region_x1 region_y1
foreach {frozen derived} [list $region_x0 $core_x0 $region_x1 $corridor_x0 $region_y1 $core_y1] {
  if {abs($frozen - $derived) > 0.0005} {
    error "floorplan: PD_LANE edge at $frozen um, where the outline has [format %.3f $derived] um"
  }
}
set history [[$block getDb] findMaster fakeram_256x128]
set history_width [expr {[$history getWidth] / double($dbu)}]
set history_height [expr {[$history getHeight] / double($dbu)}]
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    incr lanes
  }
}
set region_width [expr {$region_x1 - $region_x0}]
set history_keepout [expr {($history_width + 2 * $halo) * ($history_height + $halo)}]
set lane_free_area [expr {$region_width * ($region_y1 - $region_y0) - $lanes * $history_keepout}]
set spine_height [expr {$region_y0 - $core_y0 - $bank_height}]

puts "floorplan: cells [format %.0f $cell_area] um2 synthesized, [format %.0f $final_cell_area] um2 expected after scan, tree, repair and hold buffers"
puts "floorplan: macros [format %.0f $macro_area] um2, core target [format %.0f $core_target] um2 at [expr {int($target_utilization * 100)}]%"
puts "floorplan: die [format %.2f $width] x [format %.2f $height] um, core [format %.0f $core_area] um2, expected final utilization [format %.2f [expr {100 * ($final_cell_area + $macro_area) / $core_area}]]%"
puts "floorplan: PD_LANE x [format %.2f $region_x0] to [format %.2f $region_x1], y [format %.2f $region_y0] to [format %.2f $region_y1], fixed; lane cells [format %.0f $lane_cell_area] um2 synthesized, [format %.0f $lane_final_area] um2 expected, density [format %.2f [expr {100 * $lane_final_area / $lane_free_area}]]% of [format %.0f $lane_free_area] um2 free (60% at most)"
puts "floorplan: spine [format %.1f $spine_height] um high, west strip [format %.2f $west_width] um, east strip [format %.2f [expr {$core_x1 - $corridor_x1}]] um"

# rows, with PD_LANE's own rows
create_voltage_domain PD_LANE -area $lane_box
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The grid loses the vias of a rail that lies on the region's edge, so the
# region's lowest row is left out.
set region_box [lindex [[$block findRegion PD_LANE] getBoundaries] 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$region_box yMin] && [$box xMax] <= [$region_box xMax]} {
    odb::dbRow_destroy $row
  }
}

set lane_group [$block findGroup PD_LANE]
foreach inst $lane_cells {
  $lane_group addInst $inst
}
puts "floorplan: [llength [$lane_group getInsts]] instances in PD_LANE"

# summary banks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {bank([0-9]+)} [$inst getName] -> index]} {
    error "bank index not found in [$inst getName]"
  }
  set pair [expr {$index / 2}]
  set x [expr {$bank_x0 + $pair * $pair_width}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MY
  } else {
    set x [expr {$x + $bank_width + $channel}]
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation R0
  }
}

# history SRAMs at the east end of their lane's slot, pins facing the lane
set slot_width [expr {$region_width / $lanes}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set lane [lane_index [$inst getName]]
  set x [expr {$core_x0 + ($lane + 1) * $slot_width - $history_width - 2 * $halo}]
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] [expr {$core_y1 - $history_height}]] -orientation R0
}

# The 266 pins of a history SRAM leave westward on M4, and with the lane
# logic packed against them global routing overflowed there; the placer
# keeps a strip of 5 um in front of the pins free (repair buffers may use it).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu) - $halo}]
    create_blockage -region [list [expr {$x1 - 5}] [expr {[$box yMin] / double($dbu) - $halo}] $x1 $core_y1] -soft
  }
}

# pass-through stages: first flop after pt_in[i] and last flop before pt_out[i]
proc flop_through_buffers {net direction} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {$direction eq "load" && [$pin isInputSignal]} {
        if {[regexp {^(DFF|SDF)} $master]} {
          return $inst
        }
        set next [$inst findITerm Y]
      }
      if {$direction eq "driver" && [$pin isOutputSignal]} {
        if {[regexp {^(DFF|SDF)} $master]} {
          return $inst
        }
        set next [$inst findITerm A]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return NULL
    }
    set net [$next getNet]
  }
  return NULL
}

# each fence holds 272 scan flops (0.365 um2) at 55% across the corridor
set stage_height [snap_up [expr {272 * 0.365 / 0.55 / $corridor_width}] 0.27]
foreach {stage port direction y0 y1} [list \
    1 pt_in load $core_y0 [expr {$core_y0 + $stage_height}] \
    2 pt_out driver [expr {$core_y1 - $stage_height}] $core_y1] {
  set region [odb::dbRegion_create $block pass_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($corridor_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($corridor_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region pass_stage$stage]
  set found 0
  foreach bterm [$block getBTerms] {
    if {![string match "$port\\\[*" [$bterm getName]]} {
      continue
    }
    set flop [flop_through_buffers [$bterm getNet] $direction]
    if {$flop ne "NULL"} {
      $group addInst $flop
      incr found
    }
  }
  puts "floorplan: pass-through stage $stage, $found flops fenced in the corridor"
}

# pass-through pins: bit i at the same x on both edges, alternating M5 and M7
set pin_pitch 0.064
set bus_width 272
set bus_x0 [expr {($corridor_x0 + $corridor_x1 - $bus_width * $pin_pitch) / 2}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  if {$bit % 2 == 0} {
    set layer M5
    set x [expr {0.012 + [snap [expr {$bus_x0 + $bit * $pin_pitch - 0.012}] 0.048]}]
    set pin_size {0.024 0.4}
  } else {
    set layer M7
    set x [expr {0.016 + [snap [expr {$bus_x0 + $bit * $pin_pitch - 0.016}] 0.064]}]
    set pin_size {0.032 0.4}
  }
  place_pin -pin_name "pt_in\[$bit\]" -layer $layer -location [list $x 0.2] -pin_size $pin_size -force_to_die_boundary
  place_pin -pin_name "pt_out\[$bit\]" -layer $layer -location [list $x [expr {$height - 0.2}]] -pin_size $pin_size -force_to_die_boundary
}

# The other pins by side, only as a start for the first placement: the
# placement stage moves them to release 1.0.1's pin map. Placing them there
# at once gives another layout, since the first placement reads the pins
# even with -skip_io.
constrain_pin_sides
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# taps every 25 um in a checkerboard, so no cell is more than 30 um from one
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# spare gates, fixed before placement
source $flow_dir/spares.tcl

source $flow_dir/scan.tcl
replace_scan_flops
join_clock_gate_test_enables

connect_supplies
write_db $layout_dir/1_floorplan.odb
