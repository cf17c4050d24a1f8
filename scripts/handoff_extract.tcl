# Parasitics of the hand-off database at one corner
source [file join [file dirname [info script]] handoff_views.tcl]
set spef_file $::env(HANDOFF_SPEF)
read_db $::env(HANDOFF_ODB)

# Refuse a database without detailed routes
set nets [[ord::get_db_block] getNets]
set routed [llength [lsearch -all -not -exact [lmap net $nets {$net getWire}] NULL]]
if {$routed == 0} {
  error "handoff_extract: $::env(HANDOFF_ODB) holds no routed wires"
}
puts "handoff_extract: $routed of [llength $nets] nets have routes"

# Choose the corner's model of the kit's rules
# ASAP7 ships a single model, so both corners take model 0, each in a run of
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
