# Abstract LEF of wou
set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)

# Read the views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

# Write the abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/wou.lef
puts "handoff_lef: wrote $handoff_dir/wou.lef"
