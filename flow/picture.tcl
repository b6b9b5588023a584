set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, regions and pins; power mesh, routing and fill left out
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach item {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $item false]
}
# um per pixel, 0.2 unless PICTURE_RESOLUTION says otherwise
set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
