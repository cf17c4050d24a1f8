# Parasitics of the hand-off layout at one corner
source [file join [file dirname [info script]] handoff_views.tcl]
set spef_file $::env(HANDOFF_SPEF)
set def_file $handoff_dir/wou.def

# Read the kit's views, the layout's macro abstracts and the DEF
# The layout's own copy of a macro abstract is taken where it has one, as the
# layout flow and the sign-off read it.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21} {
  set lef $::env(HANDOFF_MACRO_LEF_DIR)/$macro.lef
  if {![file exists $lef]} {
    set lef $platform_dir/lef/$macro.lef
  }
  puts "handoff_extract: $macro from $lef"
  read_lef $lef
}
read_def $def_file

# Refuse a layout without detailed routes
set nets [[ord::get_db_block] getNets]
set routed [llength [lsearch -all -not -exact [lmap net $nets {$net getWire}] NULL]]
if {$routed == 0} {
  error "handoff_extract: $def_file holds no routed wires"
}
puts "handoff_extract: $routed of [llength $nets] nets have routes"

# Give the vias the kit's resistance
source [file join [file dirname [info script]] via_resistance.tcl]
set_via_resistance $platform_dir handoff_extract

# Choose the corner's model of the kit's rules
# ASAP7 ships a single model, so every corner takes model 0, each in a run of
# its own. A kit with more models names one per corner in HANDOFF_RC_MODELS.
set rules $platform_dir/rcx_patterns.rules
set handle [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $handle]]
close $handle
set model_index 0
if {[info exists ::env(HANDOFF_RC_MODELS)] && [dict exists $::env(HANDOFF_RC_MODELS) $corner]} {
  set model_index [dict get $::env(HANDOFF_RC_MODELS) $corner]
}
if {$models == 0 || $model_index >= $models} {
  error "handoff_extract: $rules holds $models models, model $model_index was asked for at $corner"
}
puts "handoff_extract: models in $rules: $models, corner $corner takes model $model_index"

# Extract and write the corner's file
define_process_corner -ext_model_index $model_index $corner
extract_parasitics -ext_model_file $rules
write_spef $spef_file
puts "handoff_extract: wrote $spef_file"
