# Corners of the hand-off views, sourced by flow/views.tcl, flow/views_sdc.tcl and their checks

# Liberty of the cells and of the SRAM, and the scale on the capacitance of
# the flow's nominal extraction (maximum RC at slow, minimum at fast, as
# sign-off reads them)
set views_corners {
    slow {cells slow_1p08V_125C sram slow_1p08V_125C scale 1.12}
    typ {cells typ_1p20V_25C sram typ_1p20V_25C scale 1.00}
    fast {cells fast_1p32V_m40C sram fast_1p32V_m55C scale 0.88}
}
set views_sram RM_IHPSG13_1P_512x64_c2_bm_bist

# Library names, as define_scene takes them
proc views_libraries {corner} {
    global views_corners views_sram
    return [list sg13g2_stdcell_[dict get $views_corners $corner cells] \
        ${views_sram}_[dict get $views_corners $corner sram]]
}

proc views_read_liberty {corner} {
    global views_corners views_sram
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $views_corners $corner cells].lib
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${views_sram}_[dict get $views_corners $corner sram].lib
}

# A copy of the nominal SPEF with its *C_UNIT scaled to the corner. The caller
# reads it and deletes it.
proc views_scaled_spef {spef corner folder} {
    global views_corners
    set scale [dict get $views_corners $corner scale]
    set copy [file join $folder [file rootname [file tail $spef]]_$corner.spef]
    set spef_in [open $spef]
    set spef_out [open $copy w]
    set unit_lines 0
    for {set n 0} {$n < 40 && [gets $spef_in line] >= 0} {incr n} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
            incr unit_lines
        }
        puts $spef_out $line
    }
    fcopy $spef_in $spef_out
    close $spef_in
    close $spef_out
    if {$unit_lines != 1} {
        file delete $copy
        error "$spef: $unit_lines *C_UNIT lines in its header, expected one"
    }
    return $copy
}

# Every corner as a scene of each mode (MODE_CORNER), with the extraction
# scaled once a corner. read_spef -name keeps one copy for all the modes.
proc views_scenes {modes corners odb spef folder} {
    foreach corner $corners {
        views_read_liberty $corner
    }
    read_db $odb
    foreach mode $modes {
        set_mode $mode
    }
    foreach corner $corners {
        set copy [views_scaled_spef $spef $corner $folder]
        read_spef -name $corner $copy
        file delete $copy
    }
    foreach mode $modes {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [views_libraries $corner] -spef $corner
        }
    }
}
