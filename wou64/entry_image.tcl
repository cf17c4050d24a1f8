# Close view of the clock entry at the foot of the middle south channel
# AREA is the window in um; with LEF_DIR and ROUTED set, the clock wires on M2 to M7 are drawn too.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21} {
  set copy [file join [expr {[info exists ::env(LEF_DIR)] ? $::env(LEF_DIR) : ""}] $lef.lef]
  read_lef [expr {[file exists $copy] ? $copy : "$platform_dir/lef/$lef.lef"}]
}
read_def $::env(DEF)

# Cells, macros, pins, blockages and the clock nets' wires
puts "entry_image: drawing $::env(DEF) in $::env(AREA)"
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
set hidden [expr {$routed ? {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} : {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}}]
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {Nets/Signal false}
lappend options -display_option {Misc/Instances/Names true}
lappend options -display_option {Blockages/Placement true}
save_image -area $::env(AREA) -width 1200 {*}$options [file normalize $::env(IMAGE)]
puts "entry_image: wrote $::env(IMAGE)"
