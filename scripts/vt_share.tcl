# Share of SLVT among the logic cells of the final layout. Fill, decap and
# well taps carry no logic and are left out of the count, and so are macros.
set limit 35.0

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  puts "vt share: FAIL: no layout to read (CHECK_DEF)"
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

# count by threshold flavour, from the cell name's suffix
set count [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr count $flavour
  } else {
    lappend unknown [$master getName]
  }
}
if {[llength $unknown] > 0} {
  puts "vt share: FAIL: no threshold flavour in [lsort -unique $unknown]"
  exit 1
}
set total [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
if {$total == 0} {
  puts "vt share: FAIL: no logic cells in [file tail $::env(CHECK_DEF)]"
  exit 1
}

set share [expr {100.0 * [dict get $count SL] / $total}]
puts [format "vt share: %d cells, LVT %d, RVT %d, SLVT %d" $total [dict get $count L] [dict get $count R] [dict get $count SL]]
puts [format "vt share: SLVT %.2f%% of cells, at most %.0f%% allowed" $share $limit]
if {$share > $limit} {
  puts [format "vt share: FAIL, SLVT %.2f%% of the cells of %s, more than %.0f%%" $share [file tail $::env(CHECK_DEF)] $limit]
  exit 1
}
puts "vt share: PASS"
exit 0
