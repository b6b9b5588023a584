set design grep_engine
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]

# libraries: slow corner for setup, fast corner for hold
define_corners ss ff
foreach {corner pvt} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${pvt}_nldm] $group]
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# layout of the previous stage, or the netlist
if {$stage_input eq "netlist"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $::env(LAYOUT_NETLIST)
  link_design $design
} else {
  read_db $layout_dir/$stage_input.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints, with scan_en left timed so that shift paths get hold repair
set ::scan_free 1
set tree_built [info exists clock_tree_built]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(LAYOUT_SDC)

# Sign-off wants a buffer between every port and its logic, and setup repair
# had taken out the one on presetn.
set_opt_config -keep_port_buffers 1

# test_mode is held by case analysis in every sign-off mode, so its port
# paths are not worth repairing; it stays at its functional value here.
# scan_en changes only in shift, at a tenth of the core clock, so its paths
# to the 30,000 scan enables get ten core cycles. The scan_shift mode times
# them at 100 MHz under the port budget.
set_case_analysis 0 [get_ports test_mode]
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# wire models; M8 and M9 carry only power and have no resistance in the platform
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
if {$stage_input ne "netlist"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# cell choice; the HB delay cells, which the platform bars with the other
# small cells, are free for hold repair
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */DFFLQ* */DFFASRHQN*}]
unset_dont_use [get_lib_cells */HB*]

# The spare gates are dont-touch, and the global connection warns about each
# of them at every stage; their supply pins are connected where they are placed.
suppress_message ODB 383

# domains
set lane_pattern {^g_lane\\?\[([0-9]+)\\?\][./]u_lane[./]}
set lane_gate_pattern {^g_lane\\?\[([0-9]+)\\?\][./]u_lane_cg[./]}
set clamp_pattern {[./]u_clamp[./]}

proc lane_index {name} {
  if {[regexp $::lane_pattern $name -> lane]} {
    return $lane
  }
  return -1
}

proc is_clamp {inst} {
  return [regexp $::clamp_pattern [$inst getName]]
}

# the lane signal's input of a clamp gate; its other input is the isolation
# enable, which must stay on VDD
proc is_clamp_data_pin {pin} {
  set inst [$pin getInst]
  return [expr {[is_clamp $inst] && [regexp {[./]u_(and|or)$} [$inst getName]]
    && [[$pin getMTerm] getName] eq "A"}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Synthesis names registers by their hierarchy and gates only by number, so
# PD_LANE is found from the netlist: the registers and SRAMs under a lane,
# every cell they drive up to the clamps, and every gate that drives only
# lane cells. A register outside the lanes fed by lane logic without a clamp
# is counted as a domain fault.
proc find_lane_cells {} {
  set lane [dict create]
  set queue {}
  foreach inst [$::block getInsts] {
    if {[lane_index [$inst getName]] >= 0} {
      dict set lane $inst 1
      lappend queue $inst
    }
  }
  set faults 0
  for {set head 0} {$head < [llength $queue]} {incr head} {
    foreach pin [[lindex $queue $head] getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [dict exists $lane $inst] || [is_clamp $inst]} {
          continue
        }
        if {[is_register $inst]} {
          incr faults
          continue
        }
        dict set lane $inst 1
        lappend queue $inst
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$::block getInsts] {
      if {[dict exists $lane $inst] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [is_clamp $inst]} {
        continue
      }
      set loads 0
      set lane_only 1
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set lane_only 0
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![dict exists $lane [$load getInst]]} {
              set lane_only 0
            }
          }
        }
      }
      if {$loads > 0 && $lane_only} {
        dict set lane $inst 1
        set changed 1
      }
    }
  }
  if {$faults > 0} {
    puts "domains: $faults registers outside PD_LANE are fed by lane logic without a clamp"
  }
  return [dict keys $lane]
}

proc is_physical_only {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}}]
}

proc lane_region {} {
  return [$::block findRegion PD_LANE]
}

proc inside_lane_region {x y} {
  foreach box [[lane_region] getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc supply_net {name type} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  $net setSpecial
  $net setSigType $type
  return $net
}

# Region rules of the global connection leave cells on the first rule's
# supply, and a cell copied by repair keeps its original's, so every VDD pin
# is set here: PD_LANE's cells by domain group, physical cells by location.
proc connect_supplies {} {
  set vdd [supply_net VDD POWER]
  set vdd_lane [supply_net VDD_LANE POWER]
  set vss [supply_net VSS GROUND]
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  foreach inst [$::block getInsts] {
    set pin [$inst findITerm VDD]
    if {$pin eq "NULL"} {
      continue
    }
    set in_lane [in_lane_group $inst]
    if {!$in_lane && [is_physical_only $inst] && [$inst isPlaced]} {
      set in_lane [inside_lane_region {*}[inst_center $inst]]
    }
    set supply [expr {$in_lane ? $vdd_lane : $vdd}]
    if {[$pin getNet] ne $supply} {
      $pin connect $supply
    }
  }
  puts "supplies: [llength [$vdd_lane getITerms]] pins on VDD_LANE, [llength [$vdd getITerms]] on VDD, [llength [$vss getITerms]] on VSS"
}

proc driver_inst {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

proc in_lane_group {inst} {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq "PD_LANE"}]
}

# New buffers join no domain. Before each legalization a new cell driven
# from PD_LANE joins the domain, one inside the region that drives only lane
# cells joins it too, and an always-on one inside the region is moved out,
# since the region's rows carry VDD_LANE. Registers, fenced cells and the
# netlist's own gates (named _N_) keep their domain; clock gates that the
# tree builder clones follow their enable.
proc settle_domain_cells {} {
  set region [lane_region]
  set group [lindex [$region getGroups] 0]
  set region_box [lindex [$region getBoundaries] 0]
  set joined 0
  set moved 0
  set unclamped 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$::block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [is_register $inst]
          || [is_physical_only $inst] || [is_clamp $inst] || [regexp {^_[0-9]+_$} [$inst getName]]} {
        continue
      }
      set from_lane 0
      set to_top 0
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        if {[$pin isInputSignal]} {
          set driver [driver_inst $net]
          if {$driver ne "NULL" && [in_lane_group $driver]} {
            set from_lane 1
          }
        } elseif {[$pin isOutputSignal]} {
          if {[llength [$net getBTerms]] > 0} {
            set to_top 1
          }
          foreach load [$net getITerms] {
            set other [$load getInst]
            if {[$load isInputSignal] && ![in_lane_group $other] && ![is_clamp_data_pin $load]} {
              set to_top 1
            }
          }
        }
      }
      lassign [inst_center $inst] x y
      incr unclamped [expr {$from_lane && $to_top}]
      if {$from_lane || (!$to_top && [inside_lane_region $x $y])} {
        $group addInst $inst
        incr joined
        set changed 1
      } elseif {[inside_lane_region $x $y]} {
        set box [$inst getBBox]
        if {$y - [$region_box yMin] < [$region_box xMax] - $x} {
          $inst setLocation [$box xMin] [expr {[$region_box yMin] - 2 * [$box getDY]}]
        } else {
          $inst setLocation [expr {[$region_box xMax] + [$box getDX]}] [$box yMin]
        }
        incr moved
      }
    }
  }

  # The lanes' clock gates are PD_LANE elements of the power intent, but they
  # join the domain above only where placement left them inside the region.
  # One left outside joins all the same and is moved just inside the region.
  foreach inst [$::block getInsts] {
    if {![regexp $::lane_gate_pattern [$inst getName]] || [in_lane_group $inst]} {
      continue
    }
    $group addInst $inst
    incr joined
    lassign [inst_center $inst] x y
    if {![inside_lane_region $x $y]} {
      set box [$inst getBBox]
      set new_x [expr {min(max([$box xMin], [$region_box xMin]), [$region_box xMax] - 2 * [$box getDX])}]
      set new_y [expr {min(max([$box yMin], [$region_box yMin] + 2 * [$box getDY]), [$region_box yMax] - 2 * [$box getDY])}]
      $inst setLocation $new_x $new_y
    }
  }
  puts "domains: $joined cells joined PD_LANE, $moved always-on cells moved out of it"
  if {$unclamped > 0} {
    puts "domains: $unclamped new cells carry lane signals into PD_TOP without a clamp"
  }
}

# ports by side: data in and fetch on the west edge below the lane band,
# hits, APB, rail handshake and test on the east edge
proc constrain_pin_sides {} {
  set core [$::block getCoreArea]
  set region_box [lindex [[lane_region] getBoundaries] 0]
  set low [expr {[$core yMin] / double($::dbu) + 2}]
  set high [expr {[$region_box yMin] / double($::dbu) - 2}]
  set_io_pin_constraint -pin_names [get_ports {din_* fetch_*}] -region "left:$low-$high"
  set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region "left:*"
  set_io_pin_constraint -pin_names [get_ports {hit_* pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr rail_* scan_* test_mode}] -region "right:*"
}

# A port whose net still meets logic directly gets a buffer of its own: the
# placer's port buffering leaves out inputs under case analysis and nets that
# the scan stitcher rewired. Clock ports get the tree's root buffer instead.
proc buffer_unbuffered_ports {cell} {
  set added 0
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[lsearch -exact {clk pclk} [$bterm getName]] >= 0} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $cell \
      -buffer_name port_buffer_$name -net_name port_net_$name
    incr added
  }
  puts "port buffers added: $added"
}
