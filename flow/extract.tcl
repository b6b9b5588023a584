# Parasitics of the final layout, for the hand-off views and timing. The
# extraction reads the final DEF with the kit's LEF, so that every metal layer
# takes its resistance from the kit's extraction rules, and each cut layer the
# via resistance of the platform's RC settings (setRC.tcl).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# via resistance: 'set_layer_rc -via NAME -resistance KOHM' lines of setRC.tcl
set tech [ord::get_db_tech]
set vias 0
set rc [open $platform_dir/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      error "setRC.tcl names $name, which is no cut layer of the technology"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $rc
if {$vias == 0} {
  error "setRC.tcl gives no via resistance"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "cut layer [$layer getName]: [format %.2f [$layer getResistance]] ohm"
  }
}

# The kit has one set of extraction rules, so both corners' files hold the
# same extraction; the corners differ in their libraries.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach spef $::env(EXTRACT_SPEFS) {
  write_spef $spef
}
