# Sizing ECO round on the routed, filled database
#
# Run through ORFS's 'run' target in a variant of its own, whose results
# folder holds eco_input.odb, eco_input.sdc and eco_input.spef: the final
# database and extraction of the stage before. Used twice:
#   - eco_size, after the base's ECO round (eco.tcl), at the core period of
#     the flow's SDC (8.333 ns);
#   - the 125 MHz rounds (eco125_1, ...), with CORE_PERIOD at 8.0 in the
#     environment, from the signed-off base database.
# Writes 6_1_fill.odb and 6_1_fill.sdc, from which do-6_report and do-gds
# make the final database, parasitics and GDS, and eco_changes.txt with what
# the round changed.
#
# The round keeps the netlist's connections wherever it can, so that every
# change is timed on the parasitics extracted from the routed wires
# (eco_sizing.tcl): hold delay cells with hold slack to spare on setup paths
# that miss are made faster, drivers near their load limit and cells on
# failing setup paths get a larger size. Only a driver that has no larger
# size gets a buffer. No cell or net of the clock tree is touched. Cells that
# the round does not change stay where they are; resized cells are
# legalized around them, and only the nets of changed or moved cells are
# routed again.
#
# Settings (environment):
#   ECO_SETUP_MARGIN  setup slack to reach at the slow corner, ns
#   ECO_RELAX_TARGET  hold delay cells are read on paths under this slack, ns
#   ECO_HOLD_MARGIN   hold slack that must stay through a faster delay cell
#   ECO_LOAD_FRACTION share of a driver's load limit that its load may use
#   ECO_MAX_MOVE      farthest that legalization may move a resized cell, um

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc

set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
# The nominal extraction, scaled to each corner's RC as sign-off reads it
read_spef_corners $::env(RESULTS_DIR)/eco_input.spef
source [file join [file dirname [info script]] eco_sizing.tcl]

foreach setting {ECO_SETUP_MARGIN ECO_RELAX_TARGET ECO_HOLD_MARGIN ECO_LOAD_FRACTION ECO_MAX_MOVE} {
    if {![info exists ::env($setting)]} { utl::error FLW 896 "ECO: $setting is not set" }
}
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
set orient_before [dict create]
foreach inst [$block getInsts] {
    if {[eco_fill $inst]} continue
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    dict set orient_before [$inst getName] [$inst getOrient]
}
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# 1. Hold delay cells on setup paths under the target, where hold allows
eco_relax_hold_cells $::env(ECO_RELAX_TARGET) $::env(ECO_HOLD_MARGIN) \
    {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
report_worst_slack -max
report_worst_slack -min

# 2. Loads inside the fraction of their drivers' limits
set liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set limits [eco_load_limits $liberty]
set prefix [file tail $::env(RESULTS_DIR)]
eco_repair_loads $limits $::env(ECO_LOAD_FRACTION) sg13g2_buf_4 $prefix

# 3. Setup by sizes and pin swaps only
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap" \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
# 4. Hold, should sizing have taken any below 20 ps
repair_timing -hold -hold_margin 0.02
report_worst_slack -max
report_worst_slack -min
report_tns

# Only new and resized cells move
proc eco_legalize {block cells_before} {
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
}
eco_legalize $block $cells_before

# A resized cell that legalization moved farther than ECO_MAX_MOVE, where
# the band is full, would take its wires and clock leaf with it (a transfer
# register went 170 um on trial). It gets its old size, place and
# orientation back; one that was resized for its load gets a buffer beside
# it instead.
set reverted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master location
    if {$master eq [[$inst getMaster] getName]} continue
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set move [ord::dbu_to_microns [expr {max(abs($x1 - $x0), abs($y1 - $y0))}]]
    if {$move <= $::env(ECO_MAX_MOVE)} continue
    set sta_name [get_full_name [get_cells [$inst getName]]]
    puts [format "ECO: %s %s -> %s moved %.1f um, put back" $sta_name $master [[$inst getMaster] getName] $move]
    replace_cell $sta_name $master
    $inst setLocation $x0 $y0
    $inst setOrient [dict get $orient_before $name]
    $inst setPlacementStatus PLACED
    lappend reverted $sta_name
}
if {[llength $reverted] > 0} {
    eco_repair_loads $limits $::env(ECO_LOAD_FRACTION) sg13g2_buf_4 $prefix $reverted
    eco_legalize $block $cells_before
}
utl::info FLW 897 "ECO: [llength $reverted] resized cells put back after legalization."
report_worst_slack -max
report_worst_slack -min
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
# The repair itself takes the wires off the nets that it changes (the
# incremental global route follows them), so those are counted too.
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr unrouted }
}
puts "ECO: $unrouted nets to route again, $rerouted of them because a cell on them moved or changed after the repair"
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
set changes [open $::env(REPORTS_DIR)/eco_changes.txt w]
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
puts "ECO: $added cells added, $removed removed, $resized resized, $moved moved"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
