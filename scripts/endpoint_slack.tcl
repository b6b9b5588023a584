# Worst setup slack at the slow corner of the lane's command-advance
# endpoints on a placed or final database, with the layout's own parasitic
# estimate. Every group must match registers, or the check stops.
if {![info exists ::env(SLACK_STAGE)] || ![file readable $::env(LAYOUT_DIR)/$::env(SLACK_STAGE).odb]} {
  puts "endpoint_slack: FAIL: no database to read (LAYOUT_DIR, SLACK_STAGE)"
  exit 1
}
set stage_input $::env(SLACK_STAGE)
source [file dirname [file normalize [info script]]]/../flow/setup.tcl

if {[string match 3_* $stage_input]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

set groups {
  parser_position {*u_parser.position*/D}
  parser_room {*u_parser.room*/D}
  parser {*u_parser.*/D}
  queue_count {*u_copy_engine.queue_count*/D}
  current_source {*u_copy_engine.current_source*/D}
  copy_engine {*u_copy_engine.*/D}
}
if {[info exists ::env(SLACK_EXTRA)]} {
  lappend groups {*}$::env(SLACK_EXTRA)
}

set failed 0
foreach {name pattern} $groups {
  set pins [get_pins -quiet -hierarchical $pattern]
  if {![llength $pins]} {
    puts "endpoint_slack: FAIL: $name ($pattern) matches no register"
    set failed 1
    continue
  }
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    puts "endpoint_slack: FAIL: $name has no timed endpoint"
    set failed 1
    continue
  }
  puts [format "endpoint_slack: %-16s %4d endpoints, worst %7.1f ps at %s" $name [llength $pins] $worst $worst_pin]
}
report_worst_slack -max -digits 1
exit $failed
