# The NAND2, NOR2, AOI22 and OAI22 of a cluster are the kit's smallest sizes,
# which the dont-use list keeps out of synthesis and repair. A change that
# needs more drive takes the AND2 or the buffer.
set spare_cells {
  nand2_0 NAND2xp5_ASAP7_75t_L
  nand2_1 NAND2xp5_ASAP7_75t_L
  nor2_0 NOR2xp33_ASAP7_75t_L
  nor2_1 NOR2xp33_ASAP7_75t_L
  inv_0 INVx2_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
  inv_1 INVx2_ASAP7_75t_L
  aoi22_0 AOI22xp5_ASAP7_75t_L
  oai22_0 OAI22xp5_ASAP7_75t_L
  and2_0 AND2x2_ASAP7_75t_L
  buf_0 BUFx2_ASAP7_75t_L
}
set cluster_width 0
foreach {kind master_name} $spare_cells {
  incr cluster_width [[[$block getDb] findMaster $master_name] getWidth]
}

# grid bands: PD_LANE, the VDD band south of it, and the VDD part east of it
set spare_pitch 35.0
set core [$block getCoreArea]
set region_box [lindex [[lane_region] getBoundaries] 0]
set spare_bands [list \
  [list lane [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]] \
  [list vdd [$core xMin] [$core yMin] [$core xMax] [$region_box yMin]] \
  [list vdd [$region_box xMax] [$region_box yMin] [$core xMax] [$core yMax]]]

# Lane 2's history SRAM leaves rows of 1.1 um between its halo and PD_LANE's
# east edge. No cluster fits there, and a cell placed there would stand 30 um
# from the nearest lane cluster, so these rows are blocked between their end
# caps, which a blockage must not cover.
set halo_dbu [expr {round($halo * $dbu)}]
set end_cap [[[$block getDb] findMaster TAPCELL_ASAP7_75t_L] getWidth]
set strips [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] == [$region_box xMax] && [$box dx] < $cluster_width} {
    dict lappend strips [$box xMin] [$box yMin] [$box yMax]
  }
}
dict for {strip_x0 ys} $strips {
  set um_box [lmap value [list [expr {$strip_x0 + $end_cap}] [tcl::mathfunc::min {*}$ys] \
    [expr {[$region_box xMax] - $end_cap}] [tcl::mathfunc::max {*}$ys]] {expr {$value / double($dbu)}}]
  create_blockage -region $um_box
  lassign $um_box x0 y0 x1 y1
  puts "spares: rows blocked at x [format {%.3f to %.3f, y %.3f to %.3f} $x0 $x1 $y0 $y1] um"
}

# keep-outs: macros with their halos, blockages and the pass-through fences
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  if {[$region getName] eq "PD_LANE"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# cells already placed (taps and end caps), by row
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# free stretches of a row, west to east
proc free_spans {row} {
  set box [$row getBBox]
  set blocked [expr {[dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {}}]
  foreach keepout $::keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 < [$box yMax] && [$box yMin] < $y1} {
      lappend blocked [list $x0 $x1]
    }
  }
  set spans {}
  set start [$box xMin]
  foreach stretch [lsort -integer -index 0 $blocked] {
    lassign $stretch x0 x1
    if {$x0 > $start} {
      lappend spans [list $start [expr {min($x0, [$box xMax])}]]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} {
    lappend spans [list $start [$box xMax]]
  }
  return $spans
}

# Each grid node stands at the centre of its cell of the band. The cluster
# goes on the free row sites of its own supply nearest to the node, which
# moves the nodes that fall on a macro or a blockage to its edge.
proc nearest_free_place {supply node_x node_y band} {
  lassign [lrange $band 1 end] bx0 by0 bx1 by1
  set best {}
  set best_distance inf
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $node_y) > 20 * $::dbu || $row_y < $by0 || $row_y > $by1} {
      continue
    }
    set in_lane [inside_lane_region [expr {([$box xMin] + [$box xMax]) / 2}] $row_y]
    if {$in_lane != ($supply eq "lane")} {
      continue
    }
    set site [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    foreach span [free_spans $row] {
      lassign $span x0 x1
      set x0 [expr {max($x0, $bx0)}]
      set x1 [expr {min($x1, $bx1)}]
      set first [expr {$origin + int(ceil(double($x0 - $origin) / $site)) * $site}]
      set last [expr {$origin + int(floor(double($x1 - $::cluster_width - $origin) / $site)) * $site}]
      if {$last < $first} {
        continue
      }
      set x [expr {$origin + round(double($node_x - $::cluster_width / 2 - $origin) / $site) * $site}]
      set x [expr {min(max($x, $first), $last)}]
      set distance [expr {hypot($x + $::cluster_width / 2 - $node_x, $row_y - $node_y)}]
      if {$distance < $best_distance} {
        set best [list $row $x]
        set best_distance $distance
      }
    }
  }
  return $best
}

# clusters, each on one row with its inputs on its own tie-low
set vdd_rows 0
set clusters 0
foreach band $spare_bands {
  lassign $band supply x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / ($spare_pitch * $dbu)))}]
  set rows [expr {int(ceil(($y1 - $y0) / ($spare_pitch * $dbu)))}]
  set first_row [expr {$supply eq "vdd" ? $vdd_rows : 0}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set node_x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
      set node_y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]
      set place [nearest_free_place $supply $node_x $node_y $band]
      if {$place eq ""} {
        error "spares: no free row for the $supply cluster at ([expr {$node_x / double($dbu)}], [expr {$node_y / double($dbu)}]) um"
      }
      lassign $place placement_row x
      set prefix spare_${supply}_${column}_[expr {$first_row + $row}]
      set low [odb::dbNet_create $block ${prefix}_low]
      set orient [$placement_row getOrient]
      set y [[$placement_row getBBox] yMin]
      foreach {kind master_name} $spare_cells {
        set master [[$block getDb] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        # odb's FIRM is the DEF's FIXED
        $inst setPlacementStatus FIRM
        if {$supply eq "lane"} {
          $lane_group addInst $inst
        }
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] || ($kind eq "tielo" && [$pin isOutputSignal])} {
            $pin connect $low
          }
        }
        incr x [$master getWidth]
      }
      dict lappend taken $y [list [expr {$x - $cluster_width}] $x]
      incr clusters
    }
  }
  if {$supply eq "vdd"} {
    incr vdd_rows $rows
  }
}

# Timing repair, buffer removal and the tree builder leave them and their
# tie nets as drawn. Their supplies are connected first, because no pin of a
# dont-touch cell can be connected afterwards.
connect_supplies
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_low]
puts "spares: $clusters clusters, [llength [get_cells spare_lane_*]] cells in PD_LANE, [llength [get_cells spare_vdd_*]] on VDD"
