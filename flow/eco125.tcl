# One 125 MHz timing ECO round on the routed, filled database
#
# Run through ORFS's 'run' target in the round's own variant (eco125_N),
# whose results folder holds eco_input.odb, eco_input.sdc and
# eco_input.spef: the signed-off 120 MHz database and its extraction for
# the first round, the previous round's final database and extraction for
# the others. CORE_PERIOD is 8.0 in the environment, so the flow's SDC
# times the core clock at 125 MHz. Writes 6_1_fill.odb and 6_1_fill.sdc,
# from which do-6_report and do-gds make the round's final database,
# parasitics and GDS, and eco125_changes.txt with what the round changed.
#
# The netlist is frozen: only sizes, buffers and pin swaps change, and no
# cell of the clock tree is touched (sign-off's [frozen] keeps the clock
# tree and the logic, signoff/oamaru_tdi_eco125.toml). Cells that the
# round does not change stay where they are; new and resized cells are
# legalized around them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc

set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
# The nominal extraction, scaled to each corner's RC as sign-off reads it
read_spef_corners $::env(RESULTS_DIR)/eco_input.spef
puts "round period [get_property [get_clocks core_clk] period] ns"
report_worst_slack -max
report_worst_slack -min
report_tns

# The worst paths before the round, by class
# An endpoint's class is the first level of its register's name; the
# start's too, so that a reader sees which units the round works on.
proc eco_path_classes {label count} {
    set classes [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count $count \
                      -endpoint_path_count 1] {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set key "[lindex [split $from .] 0] -> [lindex [split $to .] 0]"
        dict incr classes $key
    }
    dict for {key n} $classes { puts [format "%s class %-60s %5d endpoints" $label $key $n] }
}
eco_path_classes before 100000
report_checks -path_delay max -group_path_count 5 -format end

# The clock tree is out of reach: every cell that drives a clock net, and
# the clock gates, is dont_touch, and so is every clock net.
# A clock net is one that the tree builder typed CLOCK or whose driver
# STA finds in a clock network.
set block [ord::get_db_block]
set clock_cells 0
set clock_nets 0
foreach net [$block getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set clocked [expr {[$net getSigType] eq "CLOCK"}]
    if {!$clocked && $driver ne ""} {
        set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set clocked [expr {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]}]
    }
    if {!$clocked} continue
    $net setDoNotTouch 1
    incr clock_nets
    if {$driver ne ""} {
        [$driver getInst] setDoNotTouch 1
        incr clock_cells
    }
}
utl::info FLW 881 "ECO round: $clock_cells clock tree cells and $clock_nets clock nets held."

# State before the round
# Fill cells are taken out and put back by the round, so they are left out.
proc eco_fill {inst} { string match sg13g2_fill_* [[$inst getMaster] getName] }
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[eco_fill $inst]} continue
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Repair
# Slew and load first, 20% inside the limits as in the flow, then setup
# with ECO_SETUP_MARGIN to spare and hold 30 ps past zero.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin 0.03
report_worst_slack -max
report_worst_slack -min
report_tns

# Only new and resized cells move
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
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
puts "ECO125: $rerouted nets to route again"
global_route -end_incremental

# Detailed route, antenna diodes, fill and supplies
# The loop tests the routed nets, as in eco.tcl.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
set antenna_nets [check_antennas]
utl::info FLW 882 "ECO round: $round antenna repair rounds, $antenna_nets nets still over."
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# What changed, antenna diodes included
set added 0
set resized 0
set moved 0
set changes [open $::env(REPORTS_DIR)/eco125_changes.txt w]
foreach inst [$block getInsts] {
    if {[eco_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        puts $changes "added $name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        puts $changes "resized $name $master [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation]} {
        incr moved
        puts $changes "moved $name $location [$inst getLocation]"
    }
}
set removed 0
dict for {name before} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        puts $changes "removed $name [lindex $before 0]"
    }
}
close $changes
puts "ECO125: $added cells added, $removed removed, $resized resized, $moved moved"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
