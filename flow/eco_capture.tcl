# Capture registers back to their own pin channel (sourced by eco.tcl)
#
# Each capture register takes one A_DOUT pin of its macro and belongs in the
# channel that the macro's pins face. Global placement draws nets straight
# across the macro columns, so it left some capture registers in the other
# channel of the same column (19 of 512 on the placement of commit dc59112).
# There their data and clock nets go round the column through the band: one
# leaf of a capture clock reached 0.820 ns of slew at the typical corner,
# against 0.150 ns. Here each such register, and the tie cell that holds its
# reset pin, moves beside its A_DOUT pin; the caller legalizes them and
# routes their nets again.
#
# Sets ::capture_moved to the number of registers moved.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Macros by bank: bank b is slot b/2, pair b%2 (tdi_corner_turn.v)
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    if {[regexp {s([0-3])_p([01])} [$inst getName] -> slot pair]} {
        dict set macros [expr {2 * $slot + $pair}] $inst
    }
}
if {[dict size $macros] != 8} {
    utl::error FLW 841 "found [dict size $macros] of the 8 banks"
}

# The channel of a bank: between the two macros of its column that face it
proc capture_channel {macros bank} {
    set slot [expr {$bank / 2}]
    set pair [expr {$bank % 2}]
    set upper [dict get $macros [expr {2 * ($slot < 2 ? 0 : 2) + $pair}]]
    set lower [dict get $macros [expr {2 * ($slot < 2 ? 1 : 3) + $pair}]]
    return [list [[$lower getBBox] yMax] [[$upper getBBox] yMin]]
}

set ::capture_moved 0
set checked 0
foreach inst [$block getInsts] {
    if {![regexp {^u_corner_turn\.gen_capture\\\[([0-7])\\\]\.word\\\[([0-9]+)\\\]\$_DFF_P_$} [$inst getName] -> bank bit]} continue
    incr checked
    lassign [capture_channel $macros $bank] channel_low channel_high
    set box [$inst getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$centre_y > $channel_low && $centre_y < $channel_high} continue

    # Beside the pin, one row inside the channel
    set macro [dict get $macros $bank]
    set pin [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
    set x [expr {(([$pin xMin] + [$pin xMax]) / 2 / $site_width) * $site_width}]
    if {[[$macro getBBox] yMin] >= $channel_high} {
        set y [expr {$channel_high - 2 * $row_height}]
    } else {
        set y [expr {$channel_low + $row_height}]
    }
    set from_x [expr {double([$box xMin]) / $dbu}]
    set from_y [expr {double([$box yMin]) / $dbu}]
    $inst setLocation $x $y
    incr ::capture_moved

    # Its reset tie cell, if it holds nothing else
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
        set net [$reset getNet]
        if {[llength [$net getITerms]] == 2} {
            foreach term [$net getITerms] {
                if {[string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
                    [$term getInst] setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
                }
            }
        }
    }
    utl::info FLW 842 [format "%s from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
        $from_x $from_y [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {$checked != 512} {
    utl::error FLW 843 "found $checked of the 512 capture registers"
}
utl::info FLW 844 "$::capture_moved capture registers moved back to their own channel."
