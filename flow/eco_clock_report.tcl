# Clock pins of the flip-flops that a functional ECO added, beside the other
# sinks of their leaf nets
#
# Run in openroad with CLOCKS_ODB, CLOCKS_SPEF and CLOCKS_LEAVES (the
# round's eco_clock_leaves.txt). Latency is midway between the early and
# the late arrival of the rising edge, as the port budgets count it.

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

set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) [file normalize constraints]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file join [file dirname [info script]] layer_rc.tcl]
read_spef_corners $::env(CLOCKS_SPEF)
sta::worst_slack_cmd max

set block [ord::get_db_block]
set leaves [open $::env(CLOCKS_LEAVES)]
set flops 0
puts [format "%-5s %-48s %-30s %6s %9s %9s %9s %9s" kind sink leaf um slew_slow slew_fast lat_slow lat_fast]
while {[gets $leaves line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    # names hold backslashes, so the line is split, not read as a list
    lassign [regexp -all -inline {\S+} $line] flop_name leaf_name driver_name
    set flop [$block findInst $flop_name]
    if {$flop eq "NULL"} { error "$flop_name is not in the database" }
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getName] ne $leaf_name} { error "$flop_name is not on leaf $leaf_name" }
    set driver [$block findInst $driver_name]
    lassign [$driver getLocation] dx dy
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks > 8} { error "leaf $leaf_name has $sinks sinks" }
    puts [format "leaf  %-48s %-30s %6d sinks, driver %s" $flop_name $leaf_name $sinks $driver_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [sta::find_pin "[$inst getName]/CLK"]
        if {$pin eq "" || $pin eq "NULL"} { error "no timing pin for [$inst getName]/CLK" }
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set clock [lindex [dict keys $times] 0]
        if {$clock eq ""} { error "no clock reaches [$inst getName]/CLK" }
        lassign [$inst getLocation] x y
        set kind [expr {$inst eq $flop ? "new" : "sink"}]
        puts [format "%-5s %-48s %-30s %6.1f %9.3f %9.3f %9.3f %9.3f" $kind [$inst getName] $leaf_name \
                  [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] \
                  [expr {[get_property $pin slew_max] * 1.0}] [expr {[get_property $pin slew_min] * 1.0}] \
                  [expr {[dict get $times $clock slow] * 1e9}] [expr {[dict get $times $clock fast] * 1e9}]]
    }
    incr flops
}
close $leaves
if {$flops == 0} { error "$::env(CLOCKS_LEAVES) lists no flip-flop" }
puts "flops $flops"
