# Transfer register anchors for global placement (PRE_GLOBAL_PLACE_TCL)
#
# The 512 transfer registers hold the words read from the SRAMs for one
# cycle before the lanes select them. Left free, global placement pulled
# them into the pin channels toward the capture registers, and the lanes'
# word-select logic followed them into the east channels, about 500 um from
# the lanes' own registers (runs/signoff_first.rst). Here the 128 registers
# of each channel's two banks stand in a block at the centre band's edge,
# beside the mouth of that channel, and stay FIXED through global placement,
# so that the select logic settles in the band between the four blocks.
# anchors_release.tcl frees them after global placement, and detailed
# placement legalizes them with the rest.
#
# Global placement here ignores placement regions that are not power
# domains (it reports only the top-level region), which is why the
# registers are anchored and not fenced.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Banks by slot and pair, as macros.tcl finds them
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    if {[regexp {s([0-3])_p([01])} [$inst getName] -> slot pair]} {
        dict set banks $slot,$pair [$inst getBBox]
    }
}
if {[dict size $banks] != 8} {
    utl::error FLW 821 "found [dict size $banks] of the 8 banks"
}

# Transfer registers by bank: bits 64b to 64b+63 come from bank b, which is
# slot b/2, pair b%2 (tdi_corner_turn.v, gen_capture)
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_corner_turn\.transfer_data\\\[([0-9]+)\\\]\$_DFF_P_$} [$inst getName] -> bit]} {
        set bank [expr {$bit / 64}]
        set slot [expr {$bank / 2}]
        set pair [expr {$bank % 2}]
        set channel [expr {$slot < 2 ? "north" : "south"}]
        dict lappend registers $channel,$pair [list $bit $inst]
    }
}
set count 0
dict for {key list} $registers { incr count [llength $list] }
if {$count != 512} {
    utl::error FLW 822 "found $count of the 512 transfer registers"
}

# Fixed cells that a block must not overlap
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
        lappend fixed [$inst getBBox]
    }
}
proc anchor_overlaps {fixed x1 y1 x2 y2} {
    foreach box $fixed {
        if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
            return 1
        }
    }
    return 0
}

# Block geometry
# Five registers to a row, each followed by a gap of its own width, on the
# rows nearest the channel's centre line, starting 10 um from the column.
set gap_from_column [expr {round(10.0 * $dbu)}]
set per_row 5
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]

dict for {key list} $registers {
    lassign [split $key ,] channel pair
    # The channel lies between the column's two macros that face it.
    set upper [dict get $banks [expr {$channel eq "north" ? 0 : 2}],$pair]
    set lower [dict get $banks [expr {$channel eq "north" ? 1 : 3}],$pair]
    set centre_y [expr {([$upper yMin] + [$lower yMax]) / 2}]
    set master [[lindex $list 0 1] getMaster]
    set pitch [expr {2 * [$master getWidth]}]
    set width [expr {$per_row * $pitch}]
    if {$pair == 0} {
        set x0 [expr {[$upper xMax] + $gap_from_column}]
    } else {
        set x0 [expr {[$upper xMin] - $gap_from_column - $width}]
    }
    set x0 [expr {($x0 / $site_width) * $site_width}]

    # Rows that hold the block, nearest the centre line first
    set candidates {}
    foreach row $rows {
        set box [$row getBBox]
        if {[$box xMin] > $x0 || [$box xMax] < $x0 + $width} continue
        if {[$box yMin] < [$lower yMax] || [$box yMax] > [$upper yMin]} continue
        lappend candidates [list [expr {abs([$box yMin] + [$box dy] / 2 - $centre_y)}] $row]
    }
    set slots {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        set row [lindex $candidate 1]
        set y [[$row getBBox] yMin]
        for {set i 0} {$i < $per_row} {incr i} {
            set x [expr {$x0 + $i * $pitch}]
            if {![anchor_overlaps $fixed $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]} {
                lappend slots [list $x $y [$row getOrient]]
            }
        }
    }
    if {[llength $slots] < [llength $list]} {
        utl::error FLW 823 "$channel channel, pair $pair: [llength $slots] places for [llength $list] registers"
    }

    # Registers in bit order
    set index 0
    foreach item [lsort -integer -index 0 $list] {
        set inst [lindex $item 1]
        lassign [lindex $slots $index] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
    }
    utl::info FLW 824 [format "%s channel, pair %d: %d transfer registers at x %.1f to %.1f um, around y %.1f um" \
        $channel $pair [llength $list] [expr {double($x0) / $dbu}] [expr {double($x0 + $width) / $dbu}] \
        [expr {double($centre_y) / $dbu}]]
}
