# Timing ECO round on the routed, filled database
#
# Run through ORFS's 'run' target in the eco variant, whose results folder
# holds eco_input.odb, eco_input.sdc and eco_input.spef from the base
# variant's final stage. Writes 6_1_fill.odb and 6_1_fill.sdc, from which
# do-6_report and do-gds make the final database, parasitics and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc

set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
# The nominal extraction, scaled to each corner's RC as sign-off reads it
read_spef_corners $::env(RESULTS_DIR)/eco_input.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# State before the round
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Capture registers stay where placement left them. Moving the few outside
# their channel back beside their pins, as earlier rounds did, left their
# clock leaves behind: 0.350 ns of clock-pin slew and 104 hold misses at the
# fast corner after this round on the placement of commit f48835b
# (runs/signoff_fourth.rst). The tree now splits such leaves itself
# (clock_channels.tcl).
remove_fillers
global_route -start_incremental

# Repair
# Long nets that cross a macro column come out slower once routed than the
# placer expected, so their drivers are buffered first, 20% inside the slew
# and load limits as in the flow, since sign-off extracts its own
# parasitics. Setup aims 150 ps past zero, toward the 8.0 ns period of the
# late change, and hold 30 ps.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.03
report_worst_slack -max
report_worst_slack -min

# Only new, resized and moved cells move
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are routed again
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![dict exists $cells_before [$inst getName]]} {
                set changed 1
                break
            }
            set before [dict get $cells_before [$inst getName]]
            if {[lindex $before 0] ne [[$inst getMaster] getName] || [lindex $before 1] ne [$inst getLocation]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
set added [llength [lmap inst [$block getInsts] { expr {[dict exists $cells_before [$inst getName]] ? [continue] : $inst} }]]
puts "ECO: $added cells added, $rerouted nets to route again"
global_route -end_incremental

# Detailed route, antenna diodes, fill and supplies
# The new buffers' nets need the same antenna repair as the flow's route.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
# The loop tests the routed nets, not repair_antennas's result, which was
# true with no violation left and cost two more routes a round.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
set antenna_nets [check_antennas]
utl::info FLW 871 "ECO: $round antenna repair rounds, $antenna_nets nets still over."
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
