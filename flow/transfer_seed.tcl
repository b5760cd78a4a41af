# Transfer registers seeded in the band beside their column (PRE_GLOBAL_PLACE_TCL)
#
# Left free, global placement pulls the transfer registers into the pin
# channels after the capture registers, and the lanes' word-select logic
# follows them. A select gate in one channel of a column then reads a
# register in the column's other channel, and the routed net goes round the
# column: the worst path of the third sign-off run (transfer_data[236] to
# gen_lane[1] current_i[4], runs/signoff_third.rst). By the data flow each
# register belongs in the band, next to the column that feeds it, and the
# select logic between the columns.
#
# Here the 256 registers of each column stand on a sparse grid in the band
# beside the column, between its two channel mouths and clear of both, the
# north channel's banks in the upper half and the south channel's in the
# lower one. They stay FIRM through global placement, which then puts the
# select logic between the two grids, and transfer_release.tcl frees them
# after it. Packed at the mouths instead (two geometries) they left the
# mouths at up to 0.75 density and global routing overflowed
# (runs/placement_channels.rst).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core [$block getCoreArea]
set core_y [$core yMin]

# Grid: 6 registers to a row, every other row, 10 um off the column and
# 30 um clear of each channel's mouth
set per_row 6
set grid_width [expr {round(170.0 * $dbu)}]
set column_gap [expr {round(10.0 * $dbu)}]
set mouth_clear [expr {round(30.0 * $dbu)}]

# Banks and columns
set banks {}
set bank_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    if {[regexp {s([0-3])_p([01])} [$inst getName] -> slot pair]} {
        dict set banks $slot,$pair [$inst getBBox]
        dict set bank_names $slot,$pair [$inst getName]
    }
}
if {[dict size $banks] != 8} {
    utl::error FLW 891 "found [dict size $banks] of the 8 banks"
}

# Registers by column and channel: bits 64b to 64b+63 come from bank b,
# slot b/2 and pair b%2, and pair 0 is the west column
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_corner_turn\.transfer_data\\\[([0-9]+)\\\]\$_DFF_P_$} [$inst getName] -> bit]} {
        set bank [expr {$bit / 64}]
        set channel [expr {$bank / 2 < 2 ? "north" : "south"}]
        dict lappend registers [expr {$bank % 2}],$channel [list $bit $inst]
    }
}
set count 0
dict for {key list} $registers { incr count [llength $list] }
if {$count != 512} {
    utl::error FLW 892 "found $count of the 512 transfer registers"
}

set seeded 0
dict for {key list} $registers {
    lassign [split $key ,] pair channel

    # Band side of the column, beside its two back-to-back macros (slots 2
    # and 1), which lie between the south and the north channel
    if {$pair == 0} {
        set x_start [expr {[[dict get $banks 0,0] xMax] + $column_gap}]
    } else {
        set x_start [expr {[[dict get $banks 0,1] xMin] - $column_gap - $grid_width}]
    }
    set span_low [expr {[[dict get $banks 2,$pair] yMin] + $mouth_clear}]
    set span_high [expr {[[dict get $banks 1,$pair] yMax] - $mouth_clear}]
    set centre [expr {($span_low + $span_high) / 2}]

    # The north banks take the upper half, the south banks the lower
    if {$channel eq "north"} {
        set y_first [expr {$centre + $row_height}]
        set direction 1
    } else {
        set y_first [expr {$centre - 2 * $row_height}]
        set direction -1
    }

    set pitch [expr {($grid_width / $per_row / $site_width) * $site_width}]
    set index 0
    foreach entry [lsort -integer -index 0 $list] {
        set inst [lindex $entry 1]
        set row [expr {$index / $per_row}]
        set x [expr {$x_start + ($index % $per_row) * $pitch}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set y [expr {$y_first + $direction * 2 * $row * $row_height}]
        set y [expr {$core_y + (($y - $core_y) / $row_height) * $row_height}]
        if {($direction > 0 && $y + $row_height > $span_high) || ($direction < 0 && $y < $span_low)} {
            utl::error FLW 893 "the transfer register grid of pair $pair, $channel, runs out of room"
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
        incr seeded
    }
}
utl::info FLW 894 "Seeded $seeded transfer registers in the band beside their columns."

# Capture registers beside their pins
# With the transfer registers out in the band, global placement pulled most
# capture registers after them, out of the channels and away from the
# A_DOUT pins that they sample (850 of 1,024 capture cells outside the
# channels in the first try). Each register now stands one row inside the
# channel at its pin's x, FIRM through global placement like the transfer
# registers; detailed placement spreads those that overlap.
set captured 0
foreach inst [$block getInsts] {
    if {![regexp {^u_corner_turn\.gen_capture\\\[([0-7])\\\]\.word\\\[([0-9]+)\\\]\$_DFF_P_$} [$inst getName] -> bank bit]} continue
    set macro_box [dict get $banks [expr {$bank / 2}],[expr {$bank % 2}]]
    set macro [$block findInst [lindex [dict get $bank_names [expr {$bank / 2}],[expr {$bank % 2}]] 0]]
    set pin [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    if {[$pin yMin] <= [$macro_box yMin]} {
        set y [expr {[$macro_box yMin] - 2 * $row_height}]
    } else {
        set y [expr {[$macro_box yMax] + $row_height}]
    }
    set y [expr {$core_y + (($y - $core_y) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr captured
}
if {$captured != 512} {
    utl::error FLW 897 "seeded $captured of the 512 capture registers"
}
utl::info FLW 898 "Seeded $captured capture registers beside their A_DOUT pins."
