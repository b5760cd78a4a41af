# Floorplan, scan and constraint checks on the placed database
#
# Run in openroad with CHECK_PLACED (placed .odb), CHECK_FLOORPLAN (.odb
# after the floorplan's netlist step), CHECK_CONFIG (flow/config.mk) and
# CHECK_SDC (the flow's SDC). CHECK_BREAK names a fault to plant first, for
# the check's own test.

set failures 0
proc verdict {item ok {detail ""}} {
    global failures
    if {$ok} {
        puts "PASS $item $detail"
    } else {
        puts "FAIL $item $detail"
        incr failures
    }
}

# Flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

# Design and views
define_corners slow
foreach lib [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[dict get $settings SRAM_MASTER]_slow_1p08V_125C.lib] {
    read_liberty -corner slow $lib
}
read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set sram_master [dict get $settings SRAM_MASTER]

proc um {value} { return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]] }
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Planted faults
set banks [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) eq "rotate-macro"} {
    set victim [lindex [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $banks] 0]
    $victim setPlacementStatus PLACED
    $victim setOrient R90
    $victim setPlacementStatus FIRM
    puts "planted: [$victim getName] turned to R90"
}

# Constraints
# Every endpoint and port is constrained, and the SDC names nothing that
# is missing. Unmatched names in the flow's own logs are checked by make.
set ::env(CONSTRAINTS_DIR) [file dirname $::env(CHECK_SDC)]
with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }
set unmatched [regexp -all -line {(not found|no valid objects)} $sdc_messages]
verdict sdc_names [expr {$unmatched == 0}] "($unmatched unmatched names)"
with_output_to_variable setup_report { check_setup -verbose }
verdict constrained [expr {[string trim $setup_report] eq ""}] [lindex [split [string trim $setup_report] "\n"] 0]

# Legal placement
set placement_error [catch { with_output_to_variable placement_report { check_placement -verbose } } message]
verdict placement [expr {!$placement_error}] $message

# Macros: count, inside the core, on the grids, apart
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid [$tech getManufacturingGrid]
verdict macro_count [expr {[llength $banks] == 8}] "([llength $banks] of $sram_master)"
foreach inst $banks {
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    verdict macro_inside:$name $inside
    # The pin edge lies 1 um inside a global-routing tile of 7.2 um.
    set pin_edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    set tile [expr {round(7.2 * $dbu)}]
    set inset [expr {[$inst getOrient] eq "MX" ? $pin_edge % $tile : $tile - $pin_edge % $tile}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 \
        && ([$box xMin] - [$core xMin]) % $site_width == 0 && $inset == round(1.0 * $dbu)}]
    verdict macro_grid:$name $on_grid "([um [$box xMin]], [um [$box yMin]], pin edge [um $inset] um into its tile)"
    verdict macro_fixed:$name [$inst isFixed]
    foreach other $banks {
        if {$other ne $inst && [string compare $name [$other getName]] < 0 && [overlaps $box [$other getBBox]]} {
            verdict macro_overlap:$name 0 "with [$other getName]"
        }
    }
}

# Macros: columns, slots and orientation
# Pair 0 west, pair 1 flush east; slots 0 to 3 from north to south as
# R0, MX, R0, MX; never turned by 90 degrees.
set expected_orient {R0 MX R0 MX}
foreach pair {0 1} {
    set column {}
    foreach inst $banks {
        if {[regexp {s([0-3])_p([01])} [$inst getName] -> slot bank_pair] && $bank_pair == $pair} {
            lappend column [list $slot $inst]
        }
    }
    set column [lsort -integer -index 0 $column]
    set slots [lmap entry $column { lindex $entry 0 }]
    verdict column_slots:p$pair [expr {$slots eq {0 1 2 3}}] "(slots $slots)"
    set previous ""
    foreach entry $column {
        lassign $entry slot inst
        set orient [$inst getOrient]
        verdict orientation:s${slot}_p$pair [expr {$orient eq [lindex $expected_orient $slot]}] "($orient)"
        if {$previous ne ""} {
            verdict north_to_south:s${slot}_p$pair [expr {[[$inst getBBox] yMax] <= [[$previous getBBox] yMin]}]
        }
        set previous $inst
    }
    if {[llength $column] == 4} {
        set north_channel [expr {[[[lindex $column 0 1] getBBox] yMin] - [[[lindex $column 1 1] getBBox] yMax]}]
        set south_channel [expr {[[[lindex $column 2 1] getBBox] yMin] - [[[lindex $column 3 1] getBBox] yMax]}]
        verdict channels:p$pair [expr {abs($north_channel - 110 * $dbu) <= 5 * $dbu && abs($south_channel - 110 * $dbu) <= 5 * $dbu}] \
            "([um $north_channel] and [um $south_channel] um)"
    }
    set column_x($pair) [lsort -unique [lmap entry $column { [[lindex $entry 1] getBBox] xMin }]]
}
if {[llength $column_x(0)] == 1 && [llength $column_x(1)] == 1} {
    verdict columns_aligned 1
    verdict pair0_west [expr {[lindex $column_x(0) 0] < [lindex $column_x(1) 0]}]
    set east_gap [expr {[$core xMax] - [lindex $column_x(1) 0] - [[[lindex $banks 0] getMaster] getWidth]}]
    verdict pair1_flush_east [expr {$east_gap >= 0 && $east_gap < $site_width}] "([um $east_gap] um to the core edge)"
} else {
    verdict columns_aligned 0 "(x $column_x(0) / $column_x(1))"
}

# Outline: core and die 1.5:1
# The side margins are rounded to the site grid, which moves the die's ratio
# by about 2e-4, and the core's width is rounded to a site (3e-4 at most).
set aspect [dict get $settings CORE_ASPECT]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
verdict core_aspect [expr {abs($core_ratio - $aspect) <= 0.001}] [format "(%.4f)" $core_ratio]
verdict die_aspect [expr {abs($die_ratio - $aspect) <= 0.001}] [format "(%.4f)" $die_ratio]

# Keep-out: the die's south-east corner
set keepout_size [expr {round([dict get $settings KEEPOUT_SIZE] * $dbu)}]
set keepout [odb::Rect]
$keepout init [expr {[$die xMax] - $keepout_size}] [$die yMin] [$die xMax] [expr {[$die yMin] + $keepout_size}]
set intruders [lmap inst [$block getInsts] { expr {[overlaps [$inst getBBox] $keepout] ? [$inst getName] : [continue]} }]
verdict keepout_cells [expr {[llength $intruders] == 0}] "([llength $intruders] instances)"
set rows_inside [lmap row [$block getRows] { expr {[overlaps [$row getBBox] $keepout] ? [$row getName] : [continue]} }]
verdict keepout_rows [expr {[llength $rows_inside] == 0}] "([llength $rows_inside] rows)"
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        set covered 1
    }
}
verdict keepout_placement_blockage $covered
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] \
                && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
            set covered 1
        }
    }
    verdict keepout_routing_blockage:$layer $covered
}

# Pins: sides by interface
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
        }
    }
    return [lsort -unique $sides]
}
set column_top [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] yMax }]]
set pin_faults {}
set layer_faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        iq_* { set wanted west }
        est_* { set wanted east }
        default { set wanted north }
    }
    set side [pin_side $bterm]
    if {$side ne $wanted} { lappend pin_faults "$name:$side" }
    if {$wanted eq "east"} {
        foreach bpin [$bterm getBPins] {
            if {[[$bpin getBBox] yMin] < $column_top} { lappend pin_faults "$name:below_column" }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni {Metal2 Metal3}} { lappend layer_faults $name }
        }
    }
}
verdict pin_sides [expr {[llength $pin_faults] == 0}] "([llength $pin_faults] misplaced [lrange $pin_faults 0 4])"
verdict pin_layers [expr {[llength $layer_faults] == 0}] "([llength $layer_faults] off Metal2/Metal3)"
set clk_x [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
verdict clk_centre [expr {abs($clk_x - $centre) <= 0.05 * [$die dx]}] "([um [expr {$clk_x - $centre}]] um from the centre)"

# Supplies
foreach net {VDD VSS} {
    set grid_error [catch { check_power_grid -net $net } message]
    verdict power_grid:$net [expr {!$grid_error}] $message
}
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
verdict supply_pins [expr {[llength $floating] == 0}] "([llength $floating] unconnected [lrange $floating 0 2])"

# Layers: signals up to Metal5, grid on Metal1, Metal5 and TopMetal1, nothing on TopMetal2
verdict max_routing_layer [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] "([dict get $settings MAX_ROUTING_LAYER])"
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set grid_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
foreach layer {Metal1 Metal5 TopMetal1} {
    verdict grid_layer:$layer [dict exists $grid_layers $layer]
}
set top_shapes [dict exists $grid_layers TopMetal2]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { set top_shapes 1 }
        }
    }
}
verdict topmetal2_free [expr {!$top_shapes}]
verdict supply_pin_layer [expr {[llength [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} && [llength [$bterm getBPins]] > 0 ? $bterm : [continue]}
}]] == 2}]

# Scan: every flip-flop scanned, eight chains, chain 7 the pclk domain
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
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
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Loads of a net, through buffers and inverters: {pins ports inversions}
proc fanout {net} {
    set pins {}
    set ports {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [list [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
                lappend queue [list [[[$iterm getInst] findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* [$master getName]]} {
                lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
            } else {
                lappend pins [list $iterm $inverted]
            }
        }
    }
    return [list $pins $ports]
}

set unscanned {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} { lappend unscanned [$inst getName] }
    if {[string match sg13g2_sdf* $master]} {
        switch -- [clock_source [$inst findITerm CLK]] {
            clk { dict set domain $inst core }
            pclk { dict set domain $inst apb }
            default { dict set domain $inst unknown }
        }
        lappend scan_flops $inst
    }
}
verdict all_flops_scanned [expr {[llength $unscanned] == 0}] "([llength $unscanned] plain flip-flops)"

# Synchronizer first stages: D comes straight from the other domain
set first_stages {}
foreach inst $scan_flops {
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} continue
    foreach pin [$d_net getITerms] {
        set source [$pin getInst]
        if {[$pin isOutputSignal] && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
            dict set first_stages $inst 1
        }
    }
}

set in_chain {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set wanted [expr {$chain == 7 ? "apb" : "core"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set ending ""
    set inversions 0
    set fault ""
    while {$net ne "NULL"} {
        lassign [fanout $net] pins ports
        set scan_pins [lmap entry $pins { expr {[[[lindex $entry 0] getMTerm] getName] eq "SCD" ? $entry : [continue]} }]
        if {[llength $scan_pins] > 1} { set fault "fans out to [llength $scan_pins] scan inputs"; break }
        if {[llength $scan_pins] == 1} {
            set inst [[lindex $scan_pins 0 0] getInst]
            incr inversions [lindex $scan_pins 0 1]
            if {[dict exists $in_chain $inst]} { set fault "meets [$inst getName] twice"; break }
            dict set in_chain $inst $chain
            lappend members $inst
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set ending [lsearch -exact -inline -index 0 $ports "scan_out\[$chain\]"]
        if {$ending ne ""} { incr inversions [lindex $ending 1] }
        break
    }
    if {$fault eq "" && $ending eq ""} { set fault "does not reach scan_out\[$chain\]" }
    if {$fault eq "" && $inversions % 2} { set fault "inverts" }
    verdict scan_chain:$chain [expr {$fault eq "" && [llength $members] > 0}] "([llength $members] flip-flops $fault)"
    set foreign [lmap inst $members { expr {[dict get $domain $inst] ne $wanted ? [$inst getName] : [continue]} }]
    verdict scan_domain:$chain [expr {[llength $foreign] == 0}] "($wanted, [llength $foreign] others)"
    if {[llength $members]} {
        verdict scan_end:$chain [expr {![dict exists $first_stages [lindex $members end]]}] "([[lindex $members end] getName])"
    }
    lappend lengths [llength $members]
}
set missing [expr {[llength $scan_flops] - [dict size $in_chain]}]
verdict scan_coverage [expr {$missing == 0}] "([llength $scan_flops] scan flip-flops, $missing outside the chains)"
set core_lengths [lrange $lengths 0 6]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict scan_balance [expr {$spread <= max(4, 0.02 * [tcl::mathfunc::max {*}$core_lengths])}] "(chains 0-6: $core_lengths)"
set enable_faults 0
lassign [fanout [[$block findBTerm scan_en] getNet]] enable_pins
set enabled {}
foreach entry $enable_pins { if {[[[lindex $entry 0] getMTerm] getName] eq "SCE"} { dict set enabled [[lindex $entry 0] getInst] 1 } }
foreach inst $scan_flops { if {![dict exists $enabled $inst]} { incr enable_faults } }
verdict scan_enable [expr {$enable_faults == 0}] "($enable_faults flip-flops not on scan_en)"

# Utilization: the floorplan's netlist and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
set cells 0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock]} { incr cells }
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
# The core's height is a whole number of rows, which moves utilization by at
# most 0.15 points on this core; 0.3 covers the tie cells added later.
set target [dict get $settings CORE_UTIL_PERCENT]
verdict utilization [expr {abs($utilization - $target) <= 0.3}] [format "(%.2f%%, %d cells)" $utilization $cells]

# Size against the planned 31,000 cells, within 10%
# The count is the floorplan's netlist (ABC buffers out, scan flip-flops in)
# without its tie cells.
set planned_cells 31000
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) eq "planned-cells"} {
    set planned_cells 25000
    puts "planted: planned size taken as $planned_cells cells"
}
set logic_cells 0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in {sg13g2_tiehi sg13g2_tielo}} continue
    incr logic_cells
}
verdict cell_count [expr {abs($logic_cells - $planned_cells) <= 0.1 * $planned_cells}] \
    [format "(%d cells, %+.1f%% against %d)" $logic_cells [expr {100.0 * ($logic_cells - $planned_cells) / $planned_cells}] $planned_cells]

puts [expr {$failures ? "CHECK FLOORPLAN FAIL ($failures)" : "CHECK FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
