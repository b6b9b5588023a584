# Utilization of the final routed layout, as the specification defines it:
# the area of every standard cell except fill and decap (well taps count),
# plus the area of every macro, over the core area. The core area is the
# box of the placement rows. 52% is a target value, met within one point
# either way.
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
if {abs($utilization - $target) > $tolerance} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
exit 0
