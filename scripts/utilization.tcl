# Utilization of the final routed layout, as the specification defines it:
# the area of every standard cell except fill and decap (well taps count),
# plus the area of every macro, over the core area. The core area is the
# box of the placement rows. 52% is a target value, met within one point
# either way. PD_LANE's own density must stay at or below 60%.
set target 52.0
set tolerance 1.0

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  puts "utilization: FAIL: no layout to read (CHECK_DEF)"
  exit 1
}

# libraries and layout
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILL* $name]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$core_area <= 0.0 || $cells == 0} {
  puts "utilization: FAIL: [file tail $::env(CHECK_DEF)] has no core rows or no standard cells"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: core %.1f um2, %d standard cells %.1f um2, %d macros %.1f um2, fill and decap %.1f um2 (not counted)" \
  $core_area $cells $cell_area $macros $macro_area $fill_area]
puts [format "utilization: %.2f%% against the target of %.0f%%, met within %.0f point either way" $utilization $target $tolerance]
set faults {}
if {abs($utilization - $target) > $tolerance} {
  lappend faults [format "%.2f%% is more than %.0f point from %.0f%%" $utilization $tolerance $target]
}

# PD_LANE density: the standard cells of the group PD_LANE over the region's
# area less a keep-out for each macro of the group, its box with the 1.08 um
# halo on the three sides that face the region, as the floorplan counts it.
# Well taps, fill and decap join no group and are not counted.
set density_limit 60.0
set halo [expr {1.08 * $dbu}]
set region [$block findRegion PD_LANE]
set lane_group [$block findGroup PD_LANE]
if {$region eq "NULL" || $lane_group eq "NULL"} {
  lappend faults "[file tail $::env(CHECK_DEF)] has no PD_LANE region and group"
} else {
  set region_area 0.0
  foreach box [$region getBoundaries] {
    set region_area [expr {$region_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
  }
  set keepout_area 0.0
  set keepouts 0
  set lane_area 0.0
  set lane_cells 0
  foreach inst [$lane_group getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set keepout_area [expr {$keepout_area + ([$master getWidth] + 2 * $halo) * ([$master getHeight] + $halo) / ($dbu * $dbu)}]
      incr keepouts
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]] && ![string match FILL* [$master getName]]} {
      set lane_area [expr {$lane_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      incr lane_cells
    }
  }
  set free_area [expr {$region_area - $keepout_area}]
  if {$free_area <= 0.0 || $lane_cells == 0} {
    lappend faults "PD_LANE has no free area or no standard cells"
  } else {
    set lane_density [expr {100.0 * $lane_area / $free_area}]
    puts [format "utilization: PD_LANE %.1f um2 less %d macro keep-outs %.1f um2 leaves %.1f um2 free, %d lane cells %.1f um2" \
      $region_area $keepouts $keepout_area $free_area $lane_cells $lane_area]
    puts [format "utilization: PD_LANE density %.2f%% of its free area, at most %.0f%%" $lane_density $density_limit]
    if {$lane_density > $density_limit} {
      lappend faults [format "PD_LANE density %.2f%% is above %.0f%%" $lane_density $density_limit]
    }
  }
}

foreach fault $faults {
  puts "utilization: FAIL: $fault"
}
if {[llength $faults] > 0} {
  puts "utilization: FAIL, [join $faults {; }] in [file tail $::env(CHECK_DEF)]"
  exit 1
}
puts "utilization: PASS"
exit 0
