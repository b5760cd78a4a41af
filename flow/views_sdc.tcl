# Stand-alone SDC of one mode for the hand-off views
#
# Run in openroad from the repository with VIEWS_ODB, VIEWS_SPEF, VIEWS_DIR,
# VIEWS_MODE (func or shift) and CORE_PERIOD. Writes oamaru_tdi_MODE.sdc.

source [file join [file dirname [info script]] views_corners.tcl]
set mode $::env(VIEWS_MODE)
set corners {slow typ fast}
views_scenes [list $mode] $corners $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_DIR)

# Project constraints
# All three corners are loaded, so at_mean_arrival picks for each clock the
# register nearest the mean at every corner, and one file serves them all.
set ::clock_tree_built 1
source constraints/$mode.sdc

# Reference registers and their clock arrival, midway between early and late
set references {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {![dict exists $words -reference_pin]} {
        error "$name: no reference register, the clock is ideal"
    }
    set reference [dict get $words -reference_pin]
    set vertex [lindex [$reference vertices] 0]
    set arrivals {}
    foreach corner $corners {
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[lindex [$path tag] 1] eq "${mode}_$corner" && [lindex [$path tag] 3] eq $name} {
                    lappend times [$path arrival]
                }
            }
            $paths finish
        }
        if {![llength $times]} {
            error "$name: no arrival at [get_full_name $reference] at $corner"
        }
        set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
        lappend arrivals [format %.3f [sta::time_sta_ui $middle]]
    }
    lappend references [list $name [get_full_name $reference] $arrivals]
}

# Stand-alone copy
set sdc [file join $::env(VIEWS_DIR) oamaru_tdi_$mode.sdc]
write_sdc -no_timestamp -digits 6 $sdc.body
set body_in [open $sdc.body]
set sdc_out [open $sdc w]
set periods [lmap clock [all_clocks] {format "%s %g ns" [get_name $clock] [get_property $clock period]}]
puts $sdc_out "# Oamaru-TDI, $mode mode ([join $periods {, }]), for this layout only"
puts $sdc_out "#"
puts $sdc_out "# Port budgets count from the clock arrival at one register of each clock,"
puts $sdc_out "# the one nearest the mean of all its registers at every corner, which is"
puts $sdc_out "# reached at the times below (slow, typ, fast, in ns)."
if {$mode eq "func"} {
    puts $sdc_out "# With the Liberty model in place of the netlist, add the arrival to each"
    puts $sdc_out "# input delay and subtract it from each output delay."
}
foreach reference $references {
    lassign $reference name pin arrivals
    puts $sdc_out "#   $name: $pin at [join $arrivals {, }]"
}
puts $sdc_out "set_units -time ns -capacitance pF"
fcopy $body_in $sdc_out
close $body_in
close $sdc_out
file delete $sdc.body
puts "wrote $sdc"
