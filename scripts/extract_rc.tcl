# Parasitics of the routed layout
set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)

# Read the views and the layout
puts "extract_rc: reading $def_file"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# Refuse a layout without detailed routes
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "extract_rc: FAIL, $def_file holds no routed wires"
  exit 1
}
puts "extract_rc: $routed nets with routes"

# Give the vias the kit's resistance, as the sign-off's extraction does
source [file join [file dirname [info script]] via_resistance.tcl]
set_via_resistance $platform_dir extract_rc

# Extract with the kit's one set of rules
# ASAP7 ships a single rule set, so the same parasitics serve every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "extract_rc: wrote $spef_file"
