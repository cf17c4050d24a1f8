# Layout picture of a routed DEF
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21} {
  set copy [file join $::env(LEF_DIR) $lef.lef]
  read_lef [expr {[file exists $copy] ? $copy : "$platform_dir/lef/$lef.lef"}]
}
read_def $::env(DEF)

# Draw the signal wires on M2 to M7 over cells and macros, with the supply mesh and vias hidden
puts "route_image: drawing $::env(DEF)"
set options {}
foreach layer {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {Misc/Instances/Names false}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width {*}$options [file normalize $::env(IMAGE)]
puts "route_image: wrote $::env(IMAGE)"
