# Clock insertion delay and skew of each clock, registers and SRAM clock pins apart
#
# Run in openroad with CLOCKS_ODB and CLOCKS_SDC, and CLOCKS_SPEF for a routed
# database; placement parasitics otherwise.

set corners {slow fast}
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram_master
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
define_corners {*}$corners
read_liberty -corner slow ${cells}_slow_1p08V_125C.lib
read_liberty -corner slow ${views}_slow_1p08V_125C.lib
read_liberty -corner fast ${cells}_fast_1p32V_m40C.lib
read_liberty -corner fast ${views}_fast_1p32V_m55C.lib
read_db $::env(CLOCKS_ODB)

# Constraints with the tree built
set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) [file dirname $::env(CLOCKS_SDC)]
read_sdc $::env(CLOCKS_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
if {[info exists ::env(CLOCKS_SPEF)]} {
    read_spef_corners $::env(CLOCKS_SPEF)
} else {
    estimate_parasitics -placement
}

# Latencies
# A latency is midway between the early and the late arrival of the active
# edge, as the port budgets count it. Clock gates are no sinks.
set registers [::clock_arrival::latencies [list $sram_master]]
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [sta::find_pin "[$inst getName]/A_CLK"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock times} $found { dict set srams $clock [get_full_name $pin] $times }
}

proc summary {pins corner} {
    set values {}
    dict for {pin times} $pins { lappend values [expr {[dict get $times $corner] * 1e9}] }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

puts [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
foreach clock [lsort [dict keys $registers]] {
    foreach corner $corners {
        lassign [summary [dict get $registers $clock] $corner] count low mean high
        set register_mean($clock,$corner) $mean
        puts [format "%-9s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner registers $count $low $mean $high [expr {$high - $low}]]
        if {![dict exists $srams $clock]} continue
        lassign [summary [dict get $srams $clock] $corner] count low mean high
        puts [format "%-9s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f  lead %.3f" $clock $corner SRAM_A_CLK $count $low $mean $high \
            [expr {$high - $low}] [expr {$register_mean($clock,$corner) - $mean}]]
    }
}

# SRAM clock pins one by one
foreach clock [lsort [dict keys $srams]] {
    dict for {pin times} [dict get $srams $clock] {
        puts [format "%-9s %-46s slow %.3f fast %.3f slew %.3f" $clock $pin \
            [expr {[dict get $times slow] * 1e9}] [expr {[dict get $times fast] * 1e9}] \
            [get_property [get_pins $pin] slew_max]]
    }
}

# Worst clock-pin slew of the registers, over both corners
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "worst register clock-pin slew %.3f ns at %s" $worst_slew $worst_pin]
