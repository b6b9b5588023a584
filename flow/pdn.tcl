set stage_input 1_floorplan
source [file dirname [info script]]/setup.tcl

# VDD for PD_TOP, VDD_LANE for PD_LANE, one VSS
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_LANE -region PD_LANE -power VDD_LANE -ground VSS

# Both domains get the same mesh up to M9. The lane grid's horizontal
# offsets are shifted by the region's height above the core, so that the VSS
# straps of the two grids are collinear and can be joined. Vias from M6 to M7
# and from M8 to M9 get a cut pitch, or their spacing breaks the rules.
set core_box [$block getCoreArea]
set region_box [lindex [[lane_region] getBoundaries] 0]
proc lane_offset {offset pitch} {
  set shift [expr {double([$::core_box yMin] - [$::region_box yMin]) / $::dbu}]
  set value [expr {fmod($offset + $shift, $pitch)}]
  return [format %.3f [expr {$value < 0 ? $value + $pitch : $value}]]
}

foreach {grid domain} {core_grid CORE lane_grid PD_LANE} {
  if {$grid eq "core_grid"} {
    set m6_offset 0.513
    set m8_offset 1.0
  } else {
    set m6_offset [lane_offset 0.513 5.4]
    set m8_offset [lane_offset 1.0 10.8]
  }
  define_pdn_grid -name $grid -voltage_domains $domain -pins M9
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset $m8_offset
  add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# macros: supply pins on M4, reached by the M5 straps that cross them
define_pdn_grid -name bank_grid -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid bank_grid -layers {M4 M5}
define_pdn_grid -name history_grid -macro -cells fakeram_256x128 -voltage_domains PD_LANE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid history_grid -layers {M4 M5}

pdngen

# The two grids end 1 um apart at the region's edge. Every VSS strap and rail
# that continues on the same track on the other side is bridged in metal.
set vss [$block findNet VSS]
set segments [dict create]
set region_box [lindex [[lane_region] getBoundaries] 0]
foreach wire [$vss getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [lsearch {M1 M2 M5 M6 M7 M8 M9} [[$box getTechLayer] getName]] < 0} {
      continue
    }
    set layer [$box getTechLayer]
    if {[$box getDY] > [$box getDX]} {
      dict lappend segments [list [$layer getName] V [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    } else {
      dict lappend segments [list [$layer getName] H [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
  }
}
set bridge_wire [odb::dbSWire_create $vss ROUTED]
set bridges 0
dict for {track spans} $segments {
  lassign $track layer_name direction low high
  set layer [[$block getTech] findLayer $layer_name]
  set spans [lsort -integer -index 0 $spans]
  set reach [lindex $spans 0 1]
  foreach span [lrange $spans 1 end] {
    set gap_start $reach
    set gap_end [lindex $span 0]
    set reach [expr {max($reach, [lindex $span 1])}]
    if {$gap_end <= $gap_start || $gap_end - $gap_start > 3 * $dbu} {
      continue
    }
    set edge [expr {$direction eq "V" ? [$region_box yMin] : [$region_box xMax]}]
    if {$edge < $gap_start - $dbu / 10 || $edge > $gap_end + $dbu / 10} {
      continue
    }
    if {$direction eq "V"} {
      odb::dbSBox_create $bridge_wire $layer $low $gap_start $high $gap_end STRIPE
    } else {
      odb::dbSBox_create $bridge_wire $layer $gap_start $low $gap_end $high STRIPE
    }
    incr bridges
  }
}
puts "pdn: $bridges VSS bridges across the PD_LANE boundary"

# Bumps on a 50 um grid, VSS and power alternating; power bumps over PD_LANE
# carry VDD_LANE. The grid's first centre is release 1.0.1's and stays
# fixed with the region, whose edges it keeps clear of every pad.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set bump_pitch 50.0
set pad 16.0
set bump_x0 13.5
set bump_y0 27.5
set columns [expr {int(($width - $pad) / $bump_pitch) + 1}]
set rows [expr {int(($height - $pad) / $bump_pitch) + 1}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {($row + $column) % 2 == 0} {
      set net VSS
    } elseif {[inside_lane_region [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
      set net VDD_LANE
    } else {
      set net VDD
    }
    lappend bumps [list [format %.2f $x] [format %.2f $y] $net]
  }
}
set map [open $::env(BUMP_MAP) w]
puts $map "# bump map written by flow/pdn.tcl: bump centres in um, 16 um pads on a 50 um pitch"
puts $map "x_um,y_um,net"
foreach bump $bumps {
  puts $map [join $bump ,]
}
close $map

# Sign-off feeds each net at points on its M9 straps under every pad, a few
# points a strap, since M9 is thin and one point a bump overstates the drop.
set sources [dict create]
foreach bump $bumps {
  lassign $bump x y net
  set pad_x0 [expr {round(($x - $pad / 2) * $dbu)}]
  set pad_x1 [expr {round(($x + $pad / 2) * $dbu)}]
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$box xMin] < $pad_x0 || [$box xMax] > $pad_x1} {
        continue
      }
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      foreach dy {-6 0 6} {
        set point_y [expr {$y + $dy}]
        if {$point_y * $dbu > [$box yMin] && $point_y * $dbu < [$box yMax]} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
  }
}
set toml [open $::env(POWER_SOURCES) w]
puts $toml "# feed points of the bumps in the bump map, written by flow/pdn.tcl"
puts $toml "\[power.sources\]"
foreach net {VDD VDD_LANE VSS} {
  if {![dict exists $sources $net]} {
    error "pdn: no M9 strap of $net under any bump"
  }
  puts $toml "$net = \[[join [dict get $sources $net] {, }]\]"
  puts "pdn: $net fed at [llength [dict get $sources $net]] points under [llength [lsearch -all -index 2 $bumps $net]] bumps"
}
close $toml

foreach net {VDD VDD_LANE VSS} {
  check_power_grid -net $net
}

write_db $layout_dir/2_pdn.odb
