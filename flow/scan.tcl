proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(L|R|SL)$} $master_name -> edge vt]} {
    return [list SDF${edge}x4_ASAP7_75t_$vt 1]
  }
  return {}
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# ASAP7's scan flops have only QN. A flop with Q gets its scan twin and an
# inverter, and no scan flop has an asynchronous reset, so the reset
# synchronizers' first flops stay as they are.
proc replace_scan_flops {} {
  set db [$::block getDb]
  set scan_enable [port_net scan_en]
  set replaced 0
  set inverted 0
  set kept {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![string match *FF* [$master getName]] || ![$master isSequential]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      dict incr kept [$master getName]
      continue
    }
    lassign $twin twin_name needs_inverter
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
        dict set nets [[$pin getMTerm] getName] [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $::block [$db findMaster $twin_name] $name]
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    foreach pin {CLK D QN} {
      if {[dict exists $nets $pin]} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    if {$needs_inverter && [dict exists $nets Q]} {
      set inverted_net [odb::dbNet_create $::block ${name}_qn]
      [$scan_flop findITerm QN] connect $inverted_net
      set inverter [odb::dbInst_create $::block [$db findMaster INVx2_ASAP7_75t_L] ${name}_q_inv]
      if {$group ne "NULL"} {
        $group addInst $inverter
      }
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect [dict get $nets Q]
      incr inverted
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
  }
  puts "scan: $replaced flops replaced by scan flops ($inverted with an inverter for Q)"
  dict for {master count} $kept {
    puts "scan: $count $master left off the chains"
  }
}

# Synthesis ties the test enable of the clock gates it infers low; in scan
# shift every gate must pass the clock, so each tied enable joins scan_en.
proc join_clock_gate_test_enables {} {
  set scan_enable [port_net scan_en]
  set joined 0
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_enable} {
      continue
    }
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
      foreach other [$net getITerms] {
        if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      continue
    }
    $pin disconnect
    $pin connect $scan_enable
    remove_dead_tie $net
    incr joined
  }
  puts "scan: $joined clock gate test enables joined to scan_en"
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [list pin $pin]
    }
  }
  return {none {}}
}

# clock root of a pin: the port reached through clock gates and buffers
proc clock_root {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return none
    }
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return $driver
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return none
    }
    set pin $next
  }
  return none
}

# Order points {x y item} in bands across their bounding box, alternating
# direction, so that the chain ends next to the point it leaves from.
proc order_by_bands {points end_x end_y} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set count [llength $points]
  set area [expr {max(1.0, double($x1 - $x0) * ($y1 - $y0))}]
  set band [expr {max(2.7 * $::dbu, 2.0 * sqrt($area / $count))}]
  set bands [expr {max(1, int(ceil(($y1 - $y0 + 1) / $band)))}]
  set rows {}
  for {set b 0} {$b < $bands} {incr b} {
    lappend rows {}
  }
  foreach point $points {
    lassign $point x y item
    set b [expr {min($bands - 1, int(($y - $y0) / $band))}]
    lset rows $b [concat [lindex $rows $b] [list [list $x $item]]]
  }
  if {abs($end_y - $y0) < abs($end_y - $y1)} {
    set rows [lreverse $rows]
  }
  set east_last [expr {$end_x > ($x0 + $x1) / 2}]
  set order {}
  set index 0
  foreach row $rows {
    set eastward [expr {(($bands - 1 - $index) % 2 == 0) == $east_last}]
    set sorted [lsort -real -index 0 [expr {$eastward ? "-increasing" : "-decreasing"}] $row]
    foreach entry $sorted {
      lappend order [lindex $entry 1]
    }
    incr index
  }
  return $order
}

# The flops of one inferred clock gate share a leaf of the tree, while
# neighbours on different gates can be tens of picoseconds apart, and every
# shift link between them then needs hold buffers. Each such group is
# therefore stitched in one run, placed in the bands at its centre. Flops on
# the ungated clock or behind a large gate are stitched one by one.
set ::scan_group_limit 64

proc order_by_gates {flops end_x end_y} {
  set members [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    lassign [net_driver $net] kind driver
    set key ""
    if {$kind eq "pin" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set key [$net getName]
    }
    dict lappend members $key $inst
  }
  set points {}
  dict for {key insts} $members {
    if {$key eq "" || [llength $insts] > $::scan_group_limit} {
      foreach inst $insts {
        lappend points [concat [inst_center $inst] [list [list $inst]]]
      }
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set located {}
    foreach inst $insts {
      lassign [inst_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend located [list $x $y $inst]
    }
    set group [lmap item [lsort -real -index 0 [lsort -real -index 1 $located]] {lindex $item 2}]
    lappend points [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $group]
  }
  set order {}
  foreach group [order_by_bands $points $end_x $end_y] {
    lappend order {*}$group
  }
  return $order
}

proc pin_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {0 0}
}

# first stage of a synchronizer: its D comes from an asynchronous port or
# from a flop on another clock
proc is_first_sync_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    return [expr {$driver eq "rail_ack"}]
  }
  if {$kind eq "pin"} {
    set source [$driver getInst]
    if {[[$source getMaster] isSequential] && [$source findITerm CLK] ne "NULL"} {
      return [expr {[clock_root [$source findITerm CLK]] ne $root}]
    }
  }
  return 0
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

# the clamp cell that drives scan_out[lane], through buffers
proc scan_clamp {lane} {
  set net [port_net "scan_out\[$lane\]"]
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[regexp $::clamp_pattern [$inst getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# Chains as the design's test plan sets them: one per lane inside PD_LANE on
# its gated clock, two for the core clock in PD_TOP, one for the APB clock.
proc stitch_scan_chains {} {
  set lanes 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      incr lanes
    }
  }
  set chains [dict create]
  foreach inst [$::block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    set lane [lane_index [$inst getName]]
    if {$lane >= 0} {
      dict lappend chains $lane $inst
    } elseif {$root eq "clk"} {
      dict lappend chains core $inst
    } elseif {$root eq "pclk"} {
      dict lappend chains [expr {$lanes + 2}] $inst
    } else {
      error "scan: [$inst getName] has no known clock ($root)"
    }
    dict set roots $inst $root
  }

  # the core clock's flops split west and east into two chains
  set core [lsort -real -index 1 [lmap inst [dict get $chains core] {list $inst [lindex [inst_center $inst] 0]}]]
  set half [expr {[llength $core] / 2}]
  dict set chains $lanes [lmap item [lrange $core 0 [expr {$half - 1}]] {lindex $item 0}]
  dict set chains [expr {$lanes + 1}] [lmap item [lrange $core $half end] {lindex $item 0}]
  dict unset chains core

  set report {}
  for {set chain 0} {$chain < $lanes + 3} {incr chain} {
    set flops [dict get $chains $chain]
    set scan_in [port_net "scan_in\[$chain\]"]
    set scan_out_port [$::block findBTerm "scan_out\[$chain\]"]
    if {$chain < $lanes} {
      set clamp [scan_clamp $chain]
      if {$clamp eq "NULL"} {
        error "scan: no clamp drives scan_out\[$chain\]"
      }
      lassign [inst_center $clamp] end_x end_y
    } else {
      lassign [pin_location $scan_out_port] end_x end_y
    }
    set order [order_by_gates $flops $end_x $end_y]

    # a chain must not end on a synchronizer's first stage
    set last [lindex $order end]
    if {[is_first_sync_stage $last [dict get $roots $last]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $order $index]
        if {![is_first_sync_stage $candidate [dict get $roots $candidate]]} {
          set order [lreplace $order $index $index]
          lappend order $candidate
          break
        }
      }
    }

    set previous $scan_in
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst]
    }

    if {$chain < $lanes} {
      set tail [$clamp findITerm A]
      set old [$tail getNet]
      $tail disconnect
      $tail connect $previous
      remove_dead_tie $old
    } else {
      set old [$scan_out_port getNet]
      $scan_out_port connect $previous
      remove_dead_tie $old
    }
    puts "scan: chain $chain, [llength $order] flops, ends at [[lindex $order end] getName]"
    lappend report "chain $chain length [llength $order] inverted [expr {[llength $order] % 2}]"
  }

  # Every link runs from QN, so a chain of odd length inverts.
  set file [open $::layout_dir/scan_chains.txt w]
  puts $file [join $report \n]
  close $file
}

proc remove_dead_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
      lappend ties [$pin getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
