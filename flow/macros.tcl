# Corner-turn SRAMs: two columns of four, pins facing shared channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site_width 0.48

# Banks by master and name
# Bank (slot s, pair p) is the instance whose path holds s<s>_p<p>.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    if {![regexp {s([0-3])_p([01])} [$inst getName] -> slot pair]} {
        utl::error FLW 801 "[$inst getName] names no slot and pair"
    }
    if {[dict exists $banks $slot,$pair]} {
        utl::error FLW 802 "two banks for slot $slot pair $pair"
    }
    dict set banks $slot,$pair $inst
}
if {[dict size $banks] != 8} {
    utl::error FLW 803 "found [dict size $banks] of the 8 banks"
}
set sram_master [[dict get $banks 0,0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Column stack, from south to north
# Slots 3 and 2 face the south channel, slots 1 and 0 the north one, and
# slots 2 and 1 sit back to back. Every pin edge lies 1 um inside a global
# routing tile (7.2 um, 15 Metal2 pitches, counted from the die's origin), so
# the tile that holds the pins is mostly channel. With a pin edge on a tile
# boundary the pins fell into a tile of zero capacity, and global routing kept
# overflow there however long it ran.
set tile 7.2
set pin_inset 1.0
set channel [expr {16 * $tile - 2 * $pin_inset}]
set back_gap 10.0
set column_span [expr {4 * $sram_height + 2 * $channel + $back_gap}]

# The plan's 2,225 x 1,480 um core puts the column 240 um above the core's
# south edge, and the west column 80 um in. Both scale with the real core,
# and the east column keeps 100 um clear above the keep-out.
set core_y [expr {double([$core yMin]) / $dbu}]
set scale_y [expr {240.0 / (1480.0 - 995.0)}]
set column_bottom [expr {($core_height - $column_span) * $scale_y}]
set keepout_clear [expr {$::env(KEEPOUT_SIZE) + 100.0 - $core_y}]
set column_bottom [expr {max($column_bottom, $keepout_clear)}]

# Positions in die coordinates, pin edges first
set south_pins [expr {ceil(($core_y + $column_bottom + $sram_height - $pin_inset) / $tile) * $tile + $pin_inset}]
set north_pins [expr {ceil(($south_pins + $channel + 2 * $sram_height + $back_gap - $pin_inset) / $tile) * $tile + $pin_inset}]
set slot_bottom(3) [expr {$south_pins - $sram_height - $core_y}]
set slot_bottom(2) [expr {$south_pins + $channel - $core_y}]
set slot_bottom(1) [expr {$north_pins - $sram_height - $core_y}]
set slot_bottom(0) [expr {$north_pins + $channel - $core_y}]
set slot_orient(0) R0
set slot_orient(1) MX
set slot_orient(2) R0
set slot_orient(3) MX
if {$slot_bottom(0) + $sram_height > $core_height} {
    utl::error FLW 804 "the macro columns do not fit in a core $core_height um tall"
}

# Column positions
# Pair 0 goes west with a strip for the IQ ingest beside it. Pair 1 sits
# flush with the east core edge, one site short where the grid demands it.
set column_left(0) [expr {round(80.0 * $core_width / 2225.0 / $site_width) * $site_width}]
set column_left(1) [expr {floor(($core_width - $sram_width) / $site_width) * $site_width}]

# Placement
set core_x [expr {double([$core xMin]) / $dbu}]
dict for {key inst} $banks {
    lassign [split $key ,] slot pair
    set x [expr {$core_x + $column_left($pair)}]
    set y [expr {$core_y + $slot_bottom($slot)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $slot_orient($slot) -exact
    $inst setPlacementStatus FIRM
    puts [format "bank s%d_p%d %-3s at (%.2f, %.2f)" $slot $pair $slot_orient($slot) $x $y]
}

# Halos
# No cells touch a macro except on its pin edge, where the capture registers
# sit in the channel. Blockages 10 um wide cover the other three sides and
# fill the gap between the back-to-back slots.
set halo [expr {round(10.0 * $dbu)}]
dict for {key inst} $banks {
    lassign [split $key ,] slot pair
    set box [$inst getBBox]
    if {$slot_orient($slot) eq "R0"} {
        set y1 [$box yMin]
        set y2 [expr {[$box yMax] + $halo}]
        odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $y2
    } else {
        set y1 [expr {[$box yMin] - $halo}]
        set y2 [$box yMax]
        odb::dbBlockage_create $block [$box xMin] $y1 [$box xMax] [$box yMin]
    }
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] $y1 [$box xMin] $y2
    odb::dbBlockage_create $block [$box xMax] $y1 [expr {[$box xMax] + $halo}] $y2
}
