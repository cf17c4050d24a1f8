# Synthesis of wou

set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Read the slow libraries
# Synthesis picks among the flavours by timing and leakage, so the SLVT share
# is checked after it. The macros come last, because the first library sets
# the units.
set flavours $::env(SYNTH_VT)
foreach flavour $flavours {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]]
        read_liberty [lindex $found 0]
    }
}
set macros {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    set tag [dict get {RVT R LVT L SLVT SL} $flavour]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Bar cells that the flow can't use
# Weak cells are barred as in the platform. Only flip-flops with a scan twin
# (DFFHQN to SDFH) may be used, since scan replaces every flip-flop after
# the floorplan. Scan flops and latches are added by the flow, and of the
# clock gates only the one named below is inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* ICG*}
set clock_gate ICGx1_ASAP7_75t_R
unset_dont_use $clock_gate

# Read the design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_PARAMETERS) {*}$::env(SYNTH_FILES)

# Keep registers for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate every register with a load enable
set_clock_gating -cells $clock_gate -min_bits $::env(SYNTH_GATE_MIN_BITS)

# Leave room for what placement loses
# A 5% late derate on top of the grade's keeps the estimate short of the
# clock by about what placement and wires have cost on this kit.
set_layout_estimate -figures {derate 0.05}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write the netlist and reports
# The inferred clock gates come with their test enable tied low, which the
# next step of the make rule moves to scan_en.
write_netlist $out/wou_gates.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.rpt
