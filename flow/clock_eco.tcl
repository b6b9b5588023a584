set stage_input 6_eco
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# The tree builder sizes each leaf buffer for its registers, and cts.tcl hangs
# each SRAM's clock pin on the nearest leaf afterwards. A BUFx4 leaf that took
# lane 2's history SRAM beside eight flops gave those flops a clock slew of
# 74 ps at tt, over the limit of 60 ps, so every leaf that drives a macro's
# clock pin gets the tree's strongest buffer, placed again where it stands.
set strong [[$block getDb] findMaster BUFx12f_ASAP7_75t_L]
set resized {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set leaf [driver_inst $net]
  if {$leaf eq "NULL" || ![string match BUFx* [[$leaf getMaster] getName]] || [$leaf getMaster] eq $strong} {
    continue
  }
  lappend resized $leaf
}

# only the resized buffers move, and only their nets are routed again
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach leaf $resized {
  puts "clock eco: [$leaf getName] [[$leaf getMaster] getName] to BUFx12f_ASAP7_75t_L"
  $leaf swapMaster $strong
  $leaf setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach leaf $resized {
  foreach pin [$leaf getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
connect_supplies
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $layout_dir/reports/clock_eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "clock eco: [llength $resized] leaf buffers resized"

write_db $layout_dir/6_1_clock.odb
