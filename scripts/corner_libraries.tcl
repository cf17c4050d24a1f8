# Cell libraries of one corner

# Read the kit's cell libraries of one corner and the macros' typical views
# The releases are those that the layout flow reads. The kit holds a newer
# SIMPLE release at FF that the flow does not use.
proc read_corner_libraries {platform_dir corner} {
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz
                               SEQ 220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$release
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21} {
    lappend files $lib_dir/$macro.lib
  }
  foreach file $files {
    read_liberty $file
  }
  return [llength $files]
}
