# Functional ECO on the routed, filled database
#
# Run through ORFS's 'run' target in a variant of its own, whose results
# folder holds eco_input.odb, eco_input.sdc and eco_input.spef of the
# revision's signed-off database. ECO_PATCH names the change, a Tcl file of
# eco_* calls (eco/keep_power/patch.tcl). Writes 6_1_fill.odb and
# 6_1_fill.sdc, from which do-6_report and do-gds make the final database,
# parasitics and GDS, and eco_changes.txt with what the change did.
#
# New cells are placed at the middle of what they connect to and legalized
# into the sites of the fill, with every other cell locked. A new
# flip-flop joins the nearest leaf net of its own clock that has fewer than
# eight sinks, and is stitched into the scan chain of its clock domain
# ahead of the nearest flip-flop of that domain. No cell or net of the clock
# tree is added, removed, resized or moved.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc

set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
read_spef_corners $::env(RESULTS_DIR)/eco_input.spef
puts "round period [get_property [get_clocks core_clk] period] ns"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set ::eco_block $block
set ::eco_added {}
set ::eco_flops {}
set ::eco_reconnected {}
set ::eco_removed {}
set ::eco_targets [dict create]

# State before the change
# Fill cells are taken out and put back, so they are left out.
proc eco_fill {inst} { string match sg13g2_fill_* [[$inst getMaster] getName] }
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[eco_fill $inst]} continue
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set ::eco_pins_before $pins_before
set ::eco_copies {}

# Source port of a clock pin through buffers and inverters only, as
# scan_stitch.tcl traces it; a clock gate on the way gives ""
proc eco_clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$iterm eq "NULL"} { return "" }
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return "" }
        set iterm [$inst findITerm A]
    }
    return ""
}

# Clock tree cells and nets, to compare after the change
proc eco_clock_tree {block} {
    set tree {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} continue
        lappend tree [list [$driver getName] [[$driver getMaster] getName] [$driver getLocation] [$net getName]]
    }
    return [lsort $tree]
}
set clock_tree_before [eco_clock_tree $block]

# Patch procedures

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 871 "ECO: no master $name" }
    return $master
}

proc eco_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 872 "ECO: no instance $name" }
    return $inst
}

# The net on an existing instance's pin, whose master must match the
# pattern, so that a database whose netlist differs stops the change
proc eco_pin_net {name pin pattern} {
    set inst [eco_inst $name]
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        utl::error FLW 873 "ECO: $name is a $master, expected $pattern"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 874 "ECO: $name/$pin has no net" }
    return [$iterm getNet]
}

proc eco_port_net {name} {
    set bterm [$::eco_block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 875 "ECO: no port $name" }
    return [$bterm getNet]
}

# Fanout as Liberty's limit counts it: the input pins and output ports that
# a net drives, antenna diodes left out. The limit is max_fanout of the
# kit's cells, 8.
set ::eco_max_fanout 8
proc eco_fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} continue
        incr count
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

proc eco_input_port_net {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    return 0
}

# A net of the frozen netlist that carries the same signal as $net and can
# take one more load within the fanout limit: $net itself, or a net joined
# to it through non-inverting buffers (sg13g2_buf_*) up or down its buffer
# tree, the fewest buffers away first and by name among equals. An input
# port's net is never loaded directly: the port's buffer stands between it
# and any logic. Nets that the change creates are taken as they are.
proc eco_load_net {net} {
    if {![dict exists $::eco_pins_before [$net getName]]} { return $net }
    set queue [list $net]
    set seen [list [$net getName]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue candidate]
        if {![eco_input_port_net $candidate] && [$candidate getSigType] ne "CLOCK"
            && [eco_fanout $candidate] < $::eco_max_fanout} {
            return $candidate
        }
        set next {}
        foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
            set other [$inst findITerm [expr {[$iterm isOutputSignal] ? "A" : "X"}]]
            if {$other eq "NULL" || [$other getNet] eq "NULL"} continue
            set other_net [$other getNet]
            if {[$other_net getSigType] eq "CLOCK" || [lsearch -exact $seen [$other_net getName]] >= 0} continue
            lappend next [list [$other_net getName] $other_net]
        }
        foreach entry [lsort -index 0 $next] {
            lappend seen [lindex $entry 0]
            lappend queue [lindex $entry 1]
        }
    }
    utl::error FLW 890 "ECO: no net equal to [$net getName] with room for another load"
}

# Connect an input pin to a net of the frozen netlist through eco_load_net,
# and log where a buffered copy stands in
proc eco_connect_input {iterm net} {
    set load_net [eco_load_net $net]
    if {$load_net ne $net} {
        set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend ::eco_copies [list $where [$net getName] [eco_fanout $net] [$load_net getName] [eco_fanout $load_net]]
        puts "ECO: $where takes [$load_net getName] ([eco_fanout $load_net] loads), a buffered copy of\
            [$net getName] ([eco_fanout $net] loads)"
    }
    $iterm connect $load_net
}

proc eco_net {name} {
    if {[$::eco_block findNet $name] ne "NULL"} { utl::error FLW 876 "ECO: net $name exists" }
    return [odb::dbNet_create $::eco_block $name]
}

# A new cell and its connections, a list of pins and nets
proc eco_gate {name master connections} {
    if {[$::eco_block findInst $name] ne "NULL"} { utl::error FLW 877 "ECO: instance $name exists" }
    set inst [odb::dbInst_create $::eco_block [eco_master $master] $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { utl::error FLW 878 "ECO: $master has no pin $pin" }
        if {[$iterm isInputSignal]} {
            eco_connect_input $iterm $net
        } else {
            $iterm connect $net
        }
    }
    lappend ::eco_added $inst
    return $inst
}

# A new scan flip-flop of a clock domain (clk or pclk): its reset is a net
# or "none", which gets a tie cell of its own as every such flop has. Clock,
# scan input and scan enable are connected once it is placed.
proc eco_flop {name domain d q_name reset} {
    set q [eco_net $q_name]
    if {$reset eq "none"} {
        set tie_net [eco_net ${name}_tie_hi]
        eco_gate ${name}_tie sg13g2_tiehi [list L_HI $tie_net]
        set reset $tie_net
    }
    set inst [eco_gate $name sg13g2_sdfrbpq_1 [list D $d Q $q RESET_B $reset]]
    lappend ::eco_flops [list $inst $domain]
    return $q
}

proc eco_reconnect {name pin net} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 879 "ECO: $name has no pin $pin" }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    $iterm disconnect
    if {[$iterm isInputSignal]} {
        eco_connect_input $iterm $net
    } else {
        $iterm connect $net
    }
    lappend ::eco_reconnected [list $name $pin $old_name [[$iterm getNet] getName]]
}

proc eco_remove {name pattern} {
    set inst [eco_inst $name]
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        utl::error FLW 880 "ECO: $name is a $master, expected $pattern"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { $iterm disconnect }
    }
    lappend ::eco_removed [list $name $master]
    odb::dbInst_destroy $inst
}

# The change itself
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)

# Nets that nothing reads any more, and cells that drive only such nets
set swept 0
set dead 1
while {$dead} {
    set dead 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [eco_fill $inst]} continue
        set outputs 0
        set read 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            incr outputs
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { set read 1 }
        }
        if {$outputs == 0 || $read} continue
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        puts "ECO: swept [$inst getName] [[$inst getMaster] getName]"
        eco_remove [$inst getName] *
        incr swept
        set dead 1
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} continue
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] eq ""} continue
    puts "ECO: swept net [$net getName]"
    odb::dbNet_destroy $net
}
utl::info FLW 883 "ECO: [llength $::eco_added] cells added, [llength $::eco_removed] removed ($swept swept),\
    [llength $::eco_reconnected] pins reconnected."

# Targets: the middle of the placed cells on each new cell's nets, then of
# its new neighbours for cells that touch only new ones. Nets of more than
# 32 pins (scan enable, resets) do not pull.
proc eco_target {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[dict exists $::eco_targets [$neighbour getName]]} {
                lassign [dict get $::eco_targets [$neighbour getName]] x y
            } elseif {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
                lassign [$neighbour getLocation] x y
            } else {
                continue
            }
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} { return "" }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $::eco_added {
        set target [eco_target $inst]
        if {$target ne ""} { dict set ::eco_targets [$inst getName] $target }
    }
}

# Clock leaves
# A leaf net is a clock net whose sinks are all flip-flop clock pins, traced
# through buffers only to the flop's clock port. Each new flop joins the one
# whose driver is nearest to its target among those with fewer than eight
# sinks, and its target moves to within 40 um of that driver.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    set plain 1
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        } elseif {[[$pin getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$pin getInst] getMaster] getName]]} {
            incr sinks
        } else {
            set plain 0
        }
    }
    if {$driver eq "" || !$plain || $sinks == 0} continue
    set port [eco_clock_port [[$driver getInst] findITerm A]]
    if {$port eq ""} continue
    lappend leaves [list $net $driver $port]
}
set leaf_file [open $::env(REPORTS_DIR)/eco_clock_leaves.txt w]
puts $leaf_file "# flop leaf_net leaf_driver sinks_before sinks_after target_to_driver_um"
foreach entry $::eco_flops {
    lassign $entry inst domain
    if {![dict exists $::eco_targets [$inst getName]]} { utl::error FLW 884 "ECO: no target for [$inst getName]" }
    lassign [dict get $::eco_targets [$inst getName]] tx ty
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net driver port
        if {$port ne $domain} continue
        set sinks [expr {[llength [$net getITerms]] - 1}]
        if {$sinks >= 8} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {hypot($dx - $tx, $dy - $ty)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 885 "ECO: no leaf of $domain with room for [$inst getName]" }
    lassign $best net driver
    set sinks [expr {[llength [$net getITerms]] - 1}]
    # The timing rounds left the clock nets dont_touch, which the database
    # holds against any new connection.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm CLK] connect $net
    $net setDoNotTouch $held
    set distance_um [ord::dbu_to_microns [expr {round($best_distance)}]]
    set reach [ord::microns_to_dbu 40]
    if {$best_distance > $reach} {
        lassign [[$driver getInst] getLocation] dx dy
        set share [expr {$reach / $best_distance}]
        dict set ::eco_targets [$inst getName] [list [expr {round($dx + ($tx - $dx) * $share)}] \
                                                   [expr {round($dy + ($ty - $dy) * $share)}]]
    }
    puts $leaf_file [format "%s %s %s %d %d %.1f" [$inst getName] [$net getName] [[$driver getInst] getName] \
                         $sinks [expr {$sinks + 1}] $distance_um]
    puts [format "ECO: %s joins leaf %s (%d sinks before), driver %.1f um from its target" \
              [$inst getName] [$net getName] $sinks $distance_um]
}
close $leaf_file

# Place at the targets and legalize with every other cell locked
set core [$block getCoreArea]
foreach inst $::eco_added {
    if {![dict exists $::eco_targets [$inst getName]]} { utl::error FLW 886 "ECO: no target for [$inst getName]" }
    lassign [dict get $::eco_targets [$inst getName]] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $::eco_added $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $::eco_added {
    lassign [dict get $::eco_targets [$inst getName]] tx ty
    lassign [$inst getLocation] x y
    puts [format "ECO: placed %s %s at (%.2f, %.2f), %.1f um from its target" [$inst getName] \
              [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
              [ord::dbu_to_microns [expr {abs($x - $tx) + abs($y - $ty)}]]]
}

# Scan
# Each new flop goes into its domain's chain ahead of the nearest flop of
# that domain whose scan input is not also its data input (the second
# stage of a synchronizer or register pair, kept behind its first stage).
proc eco_domain_flops {block domain} {
    set found {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[eco_clock_port [$inst findITerm CLK]] ne $domain} continue
        lappend found $inst
    }
    return $found
}
set scan_file [open $::env(REPORTS_DIR)/eco_scan.txt w]
foreach entry $::eco_flops {
    lassign $entry inst domain
    lassign [$inst getLocation] fx fy
    set best ""
    set best_distance 1e18
    foreach other [eco_domain_flops $block $domain] {
        if {$other eq $inst || [lsearch -exact $::eco_added $other] >= 0} continue
        set scan_net [[$other findITerm SCD] getNet]
        if {$scan_net eq "NULL" || $scan_net eq [[$other findITerm D] getNet]} continue
        if {[llength [$scan_net getBTerms]] > 0} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $fx) + abs($oy - $fy)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 887 "ECO: no flop of $domain to stitch [$inst getName] ahead of" }
    set scan_net [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_net
    [$best findITerm SCD] connect [[$inst findITerm Q] getNet]
    eco_connect_input [$inst findITerm SCE] [[$best findITerm SCE] getNet]
    lappend ::eco_reconnected [list [$best getName] SCD [$scan_net getName] [[[$inst findITerm Q] getNet] getName]]
    puts $scan_file [format "%s %s ahead_of %s %.1f" [$inst getName] $domain [$best getName] \
                         [ord::dbu_to_microns [expr {round($best_distance)}]]]
}
close $scan_file
global_connect
check_placement -verbose

# Every net whose pins changed stays within the fanout limit, and no input
# port's net reaches a new load without its buffer
set over {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    if {[eco_fanout $net] > $::eco_max_fanout} { lappend over "$name ([eco_fanout $net] loads)" }
    if {[eco_input_port_net $net]} {
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^sg13g2_(buf_|antennanp)} $master]} {
                lappend over "$name (input port net into [[$iterm getInst] getName], a $master)"
            }
        }
    }
}
if {[llength $over] > 0} {
    utl::error FLW 891 "ECO: [llength $over] changed nets over the fanout limit of $::eco_max_fanout\
        or loaded at a port: [join $over {, }]"
}
set copies_file [open $::env(REPORTS_DIR)/eco_load_copies.txt w]
puts $copies_file "# pin net_asked loads_before net_taken its_loads_before"
foreach entry $::eco_copies { puts $copies_file [join $entry { }] }
close $copies_file

# The clock tree is unchanged, apart from the new sinks
if {[eco_clock_tree $block] ne $clock_tree_before} {
    utl::error FLW 888 "ECO: the clock tree's cells changed"
}

report_worst_slack -max
report_worst_slack -min

# Wires of every net whose pins changed are routed again
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {$changed && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "ECO: $unrouted nets to route again, $rerouted of them had wires"
global_route -end_incremental

# Detailed route, antenna diodes, fill and supplies
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
set antenna_nets [check_antennas]
utl::info FLW 889 "ECO: $round antenna repair rounds, $antenna_nets nets still over."
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# What changed, antenna diodes included
set changes [open $::env(REPORTS_DIR)/eco_changes.txt w]
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    if {[eco_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        set kind [expr {[lsearch -exact -index 0 $::eco_flops $inst] >= 0 ? "flop" : "cell"}]
        puts $changes "added $kind $name [[$inst getMaster] getName] [$inst getLocation]"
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
foreach entry $::eco_reconnected {
    puts $changes "reconnected [join $entry { }]"
}
puts $changes "rerouted $unrouted"
close $changes
puts "ECO: $added cells added, $removed removed, $resized resized, $moved moved,\
    [llength $::eco_reconnected] pins reconnected, $unrouted nets routed again"
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
