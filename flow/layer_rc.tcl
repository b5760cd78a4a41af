# Wire parasitics of each timing corner (LAYER_PARASITICS_FILE)
#
# Sign-off extracts the routed database with the kit's rules and times the
# slow corner with maximum RC, capacitance 12% over nominal, and the fast
# corner with minimum RC, 12% under; the SPEF of each corner differs only in
# its capacitance unit. The flow's estimates and its own extraction were
# nominal at both corners, which read setup 0.19 ns better than sign-off on
# the same database (runs/correlation.rst). Here the platform's per-layer
# values are set for each corner with the same scale, and
# read_spef_corners reads one nominal SPEF into each corner scaled alike.

set ::rc_corner_cap_scale [dict create slow 1.12 typ 1.00 fast 0.88]

proc rc_corner_scale {corner} {
    if {[dict exists $::rc_corner_cap_scale $corner]} {
        return [dict get $::rc_corner_cap_scale $corner]
    }
    utl::error FLW 861 "no wire capacitance scale for corner $corner"
}

proc rc_corner_names {} {
    return [get_scenes]
}

# Layer and wire RC: the platform's values, capacitance scaled per corner
proc set_rc_corners {} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $file] \n]
    close $file
    set corners [rc_corner_names]
    set scaled 0
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set command [lindex $line 0]
        if {$command ni {set_layer_rc set_wire_rc}} {
            utl::error FLW 862 "unexpected line in the platform's setRC.tcl: $line"
        }
        set arguments [lrange $line 1 end]
        set cap_at [lsearch -exact $arguments -capacitance]
        foreach corner $corners {
            set these $arguments
            if {$cap_at >= 0} {
                set cap [lindex $these [expr {$cap_at + 1}]]
                lset these [expr {$cap_at + 1}] [expr {$cap * [rc_corner_scale $corner]}]
            }
            $command -corner $corner {*}$these
        }
        incr scaled
    }
    utl::info FLW 863 "Layer and wire RC of $scaled lines set for corners $corners\
        (capacitance scale [lmap c $corners { rc_corner_scale $c }])."
}

# One nominal SPEF into every corner, its capacitance unit scaled per corner
# in a copy beside it
proc read_spef_corners {spef} {
    foreach corner [rc_corner_names] {
        set scale [rc_corner_scale $corner]
        set copy [file rootname $spef]_$corner.spef
        set in [open $spef]
        set out [open $copy w]
        set unit_lines 0
        for {set n 0} {$n < 40 && [gets $in line] >= 0} {incr n} {
            if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                incr unit_lines
            }
            puts $out $line
        }
        fcopy $in $out
        close $in
        close $out
        if {$unit_lines != 1} {
            utl::error FLW 864 "$spef: found $unit_lines *C_UNIT lines in its header, expected one"
        }
        read_spef -corner $corner $copy
        utl::info FLW 865 "Read $copy for corner $corner, capacitance scale $scale."
    }
}

set_rc_corners
