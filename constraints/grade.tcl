# Long-life grade

# Pick the corner
# Sign-off names the corner's role for each session. A flow names it in
# grade_corner (Tcl or environment), as a role or as the kit's corner name.
# With neither, the slow grade applies, because it is the one that setup
# repair must meet.
proc grade_role {} {
    foreach name {SIGNOFF_ROLE grade_corner GRADE_CORNER SIGNOFF_CORNER} {
        if {[info exists ::$name] && [set ::$name] ne ""} {
            set given [set ::$name]
            break
        }
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            set given $::env($name)
            break
        }
    }
    if {![info exists given]} {
        return slow
    }
    switch -nocase -glob -- $given {
        slow - SS* - WC* - *_ss* { return slow }
        typical - TT* - TC* - *_tt* { return typical }
        fast - FF* - BC* - *_ff* { return fast }
    }
    error "grade: corner '$given' is none of slow, typical, fast, SS, TT, FF, WC, TC, BC"
}

# Macros with a typical view only
set grade_macros {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21}

# Slow-to-typical ratio of the kit's cell delays
# Measured by scripts/macro_derate.py: median 1.51 over the SRAM-flavour
# arcs, 1.44 over RVT. The SRAM flavour is taken because an array is built
# of such devices. It is an estimate, since the macros have no SS view.
set grade_macro_slow_ratio 1.51

# Apply the timing part
# The aging factor (1.04) applies to the slow corner alone, since hold is
# checked unaged at TT and FF. Macro hold checks are not scaled early,
# because a factor under 1 would shrink the 50 ps requirement.
proc grade_timing {} {
    set role [grade_role]
    set ocv 1.05
    set aging [expr {$role eq "slow" ? 1.04 : 1.0}]
    set cell_late [expr {$ocv * $aging}]
    if {$role eq "slow"} {
        set macro_late [expr {$::grade_macro_slow_ratio * $ocv * $aging}]
    } else {
        set macro_late 1.10
    }

    set_timing_derate -late $cell_late -cell_delay
    set_timing_derate -late $ocv -net_delay
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -early 0.95 -net_delay

    set macros [get_lib_cells [lmap name $::grade_macros { string cat */ $name }]]
    set_timing_derate -late $macro_late -cell_delay $macros
    set_timing_derate -late $macro_late -cell_check $macros
    set_timing_derate -early 0.90 -cell_delay $macros

    set_max_transition 80 [current_design]
    set_max_transition 45 -clock_path [all_clocks]
    return $role
}

# Clock trunk layers
# Clock nets from the root down to the last buffer level run on M6 and M7.
# The leaf nets that reach register and macro clock pins are left to the
# signal layers.
set grade_clock_layers {M6 M7}

proc grade_clock_routing {} {
    set_routing_layers -clock [join $::grade_clock_layers -]
}
