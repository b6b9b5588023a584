set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# abstract of the block
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(VIEW_DB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set pvt [string toupper $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${pvt}_nldm] $group]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty -corner $corner $lib_dir/$macro.lib
}
read_db $::env(VIEW_DB)

# The port drivers stay out, since write_timing_model would count the
# driver's delay into every arc of the view.
set ::views 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef -corner $corner $::env(VIEW_SPEF)

report_worst_slack -max
report_worst_slack -min
write_timing_model -corner $corner -library_name grep_engine_$corner $::env(VIEW_LIB)
