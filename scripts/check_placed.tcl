namespace eval placed {
  variable problems {}
  variable reading 0
  variable unmatched {}
}

proc placed::fail {text} {
  variable problems
  lappend problems $text
  puts "check_placed: $text"
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every object query made by the constraint files must find something. The
# queries are wrapped while the file is read, so that a misspelt name fails here
# instead of passing with a warning.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::placed::$command
  proc $command {args} [string map [list @ $command] {
    set found [::placed::@ {*}$args]
    if {$::placed::reading && ![llength $found] && "-quiet" ni $args} {
      lappend ::placed::unmatched "@ $args"
    }
    return $found
  }]
}

# constraints
set ::placed::reading 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  placed::fail "$::env(SDC_FILE) stops: $message"
}
set ::placed::reading 0
foreach query $::placed::unmatched {
  placed::fail "$::env(SDC_FILE): '$query' matches nothing"
}

# Endpoints without a constraint, unclocked registers and ports without a
# delay. An asynchronous port or endpoint that a set_max_delay bounds has a
# slack, and passes.
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
}
set kind ""
set bounded 0
foreach line [split $setup_text "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> kind]} continue
  if {[regexp {input ports missing|output ports missing|unconstrained endpoint} $kind]} {
    set object [get_pins -quiet $line]
    if {![llength $object]} {
      set object [get_ports -quiet $line]
    }
    if {[llength $object] && [get_property $object slack_max] ne "INF"} {
      incr bounded
      continue
    }
  }
  placed::fail "timing: $kind: $line"
}
# macros: placed, inside the core, on the grid, upright or mirrored, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    placed::fail "macro $name is not placed ([$inst getPlacementStatus])"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    placed::fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    placed::fail "macro $name is off the manufacturing grid at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    placed::fail "macro $name has the orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      placed::fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies: every supply pin on a supply net, every supply net wired
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}
if {![llength $supplies]} {
  placed::fail "the design has no supply net"
}
foreach net $supplies {
  if {![llength [$net getSWires]]} {
    placed::fail "supply net [$net getName] has no wires"
  }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {$open < 10} {
        placed::fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open
    }
  }
}
if {$open > 10} {
  placed::fail "[expr {$open - 10}] more supply pins are not on a supply net"
}

# verdict
set problems [llength $::placed::problems]
if {$problems} {
  puts "check_placed: FAIL, $problems problems in $::env(PLACED_DB) with $::env(SDC_FILE)"
  exit 1
}
puts "check_placed: PASS, $::env(PLACED_DB) with $::env(SDC_FILE): constraints match, every endpoint is constrained ($bounded by a delay bound alone), [llength $macros] macros are legal, [llength $supplies] supply nets reach every supply pin"
exit 0
