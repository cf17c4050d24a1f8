# Timing model of wou at one corner
set platform_dir $::env(PLATFORM_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
puts "handoff_liberty: corner $corner ($::env(SIGNOFF_ROLE))"

# Read the corner's libraries, one corner a session
# With several corners loaded, a model took the slow clock-to-output at the fast corner.
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                        SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$pattern
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21} {
  read_liberty $lib_dir/$macro.lib
}

# Read the layout and its parasitics
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# Copy the functional constraints without the input drivers
# The driving cell would be counted into every arc of the model, and the top
# level sets its own drivers.
set source [open constraints/wou_func.sdc]
set copy_file $handoff_dir/sdc/wou_func_model.sdc
set copy [open $copy_file w]
puts $copy "# Functional constraints for the timing model, written by scripts/handoff_liberty.tcl without set_driving_cell"
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell*" [string trim $line]]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
  puts "handoff_liberty: FAIL, no set_driving_cell line found to drop"
  exit 1
}
set ::clock_tree_built 1
read_sdc $copy_file

# Write the model
file mkdir $handoff_dir/lib
write_timing_model -library_name wou_$corner -cell_name wou $handoff_dir/lib/wou_$corner.lib
puts "handoff_liberty: wrote $handoff_dir/lib/wou_$corner.lib"
