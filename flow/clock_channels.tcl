# Clock leaves that cross a macro column (POST_CTS_TCL, before repair)
#
# The tree builder groups sinks by distance and knows nothing of the
# macros, so one leaf buffer can drive registers in both pin channels of a
# column, and the routed wire then runs round the column. In the third
# sign-off run such a leaf of the ingest head registers' gated clock left
# 16 clock pins at 405 ps of slew at the typical corner against 150 ps
# (runs/signoff_third.rst): the leaf buffer stood in the east south channel
# and four of its registers in the east north one.
#
# The same happens without a macro in the way: the ingest registers stand
# in all four channels, since they feed every bank's write data, and a leaf
# of their gated clock drove five registers in the west north channel from
# a buffer in the band 700 um away (0.292 ns of slew at the slow corner
# after the tree, on the placement of this commit's first run).
#
# Here every clock net whose driver sees a register or clock gate only
# across a macro (the straight line between them runs through a macro's
# outline), or more than 200 um away, gets one
# buffer for each channel or strip that such sinks stand in, at the middle
# of those sinks, which it then drives. Detailed placement legalizes the
# buffers and the tree's timing is read from then on as built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_buffer sg13g2_buf_8
# Longest leaf wire, in Manhattan distance from the driver to a sink
set leaf_reach 200.0
set reasons [dict create far 0 across 0]

# Macro outlines and columns
# The hook is sourced inside a procedure, so what the procedures below read
# is global.
set ::macro_boxes {}
set ::columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend ::columns [$box xMin] [list [$box xMax] [$box yMax]]
}
if {[llength $::macro_boxes] == 0} {
    utl::error FLW 851 "no macro found for the clock channel check"
}

# The strip of a point: outside every column it is the band, inside a column
# the number of that column's macros below it
proc clock_strip {x y} {
    dict for {x_min tops} $::columns {
        set x_max [lindex $tops 0 0]
        if {$x < $x_min || $x > $x_max} continue
        set below 0
        foreach top $tops { if {[lindex $top 1] <= $y} { incr below } }
        return $x_min/$below
    }
    return band
}

# Whether the segment from (x0,y0) to (x1,y1) passes through a box's inside
# (Liang-Barsky clipping)
proc clock_segment_crosses {x0 y0 x1 y1 box} {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {double($x1 - $x0)}]
    set dy [expr {double($y1 - $y0)}]
    set t0 0.0
    set t1 1.0
    foreach {p q} [list [expr {-$dx}] [expr {$x0 - $bx0}] $dx [expr {$bx1 - $x0}] \
                        [expr {-$dy}] [expr {$y0 - $by0}] $dy [expr {$by1 - $y0}]] {
        if {$p == 0} {
            if {$q <= 0} { return 0 }
            continue
        }
        set t [expr {$q / $p}]
        if {$p < 0} {
            if {$t > $t1} { return 0 }
            if {$t > $t0} { set t0 $t }
        } else {
            if {$t < $t0} { return 0 }
            if {$t < $t1} { set t1 $t }
        }
    }
    return [expr {$t1 - $t0 > 1e-9}]
}

# Clock nets: nets that reach a register's or clock gate's CLK pin, driven
# by a cell of the tree
set split_nets 0
set added 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        lappend sinks $iterm
        if {[[$iterm getMTerm] getName] eq "CLK"} { set clocked 1 }
    }
    if {!$clocked || $driver eq "" || [llength $sinks] < 1} continue
    lassign [$driver getAvgXY] ok x0 y0
    if {!$ok} continue
    set far {}
    foreach iterm $sinks {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [$iterm getAvgXY] ok x1 y1
        if {!$ok} continue
        set reason ""
        if {abs($x1 - $x0) + abs($y1 - $y0) > $leaf_reach * $dbu} {
            set reason far
        } else {
            foreach box $::macro_boxes {
                if {[clock_segment_crosses $x0 $y0 $x1 $y1 $box]} {
                    set reason across
                    break
                }
            }
        }
        if {$reason ne ""} {
            dict lappend far [clock_strip $x1 $y1] [list $iterm $x1 $y1]
            dict incr reasons $reason
        }
    }
    if {[dict size $far] == 0} continue
    incr split_nets
    dict for {strip members} $far {
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign $member iterm x y
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $members] / $dbu}]
        set y [expr {$sum_y / [llength $members] / $dbu}]
        set name clock_channel_${added}
        insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        utl::info FLW 852 [format "%s: %d sinks of %s, buffer at (%.1f, %.1f) in strip %s" \
            $name [llength $members] [$net getName] $x $y $strip]
        incr added
    }
}
utl::info FLW 853 "Clock leaves: $added buffers on $split_nets nets, for [dict get $reasons across]\
    sinks behind a macro and [dict get $reasons far] more than $leaf_reach um from their driver."
if {$added > 0} {
    detailed_placement
}
