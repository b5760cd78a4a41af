# Macro places, power grid shapes and clock tree cells of one database, for
# check_frozen.py
#
# Run in openroad with FROZEN_ODB and FROZEN_OUT. Writes one line per macro
# (name, master, origin, orientation, status), one per special wire shape
# on Metal1, Metal5 and TopMetal1 (net, layer, box, shape type) and one per
# clock tree cell (the driver of a net typed CLOCK: name, master, origin,
# orientation, input and output nets), sorted. FROZEN_BREAK plants a fault
# in the database as read, for the check's own test: "macro" moves the
# first macro 4.8 um east, "strap" cuts the first Metal5 strap of VDD in
# two, "clock" gives the first clock buffer the next size.

read_db $::env(FROZEN_ODB)
set block [ord::get_db_block]
set layers {Metal1 Metal5 TopMetal1}
set break [expr {[info exists ::env(FROZEN_BREAK)] ? $::env(FROZEN_BREAK) : ""}]
set dbu [$block getDbUnitsPerMicron]

if {$break eq "macro"} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + round(4.8 * $dbu)}] $y
        puts stderr "planted: [$inst getName] moved 4.8 um east"
        break
    }
} elseif {$break eq "strap"} {
    set done 0
    foreach net [$block getNets] {
        if {[$net getName] ne "VDD" || $done} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
                set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
                set layer [$box getTechLayer]
                set type [$box getWireShapeType]
                set cut [expr {round(10 * $dbu)}]
                odb::dbSBox_destroy $box
                if {$x1 - $x0 > $y1 - $y0} {
                    set mid [expr {($x0 + $x1) / 2}]
                    odb::dbSBox_create $swire $layer $x0 $y0 [expr {$mid - $cut}] $y1 $type
                    odb::dbSBox_create $swire $layer [expr {$mid + $cut}] $y0 $x1 $y1 $type
                } else {
                    set mid [expr {($y0 + $y1) / 2}]
                    odb::dbSBox_create $swire $layer $x0 $y0 $x1 [expr {$mid - $cut}] $type
                    odb::dbSBox_create $swire $layer $x0 [expr {$mid + $cut}] $x1 $y1 $type
                }
                puts stderr "planted: a Metal5 strap of VDD cut at its middle"
                set done 1
                break
            }
            if {$done} break
        }
    }
    if {!$done} { error "no Metal5 strap of VDD to cut" }
} elseif {$break eq "clock"} {
    set done 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $done} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_buf_(\d+)$} $master -> size]} continue
            set bigger [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
            if {$bigger eq "NULL"} continue
            # The timing rounds leave the tree's cells dont_touch, which
            # the database holds against a new master. This session only
            # dumps, so the planted fault is never written back.
            $inst setDoNotTouch 0
            $inst swapMaster $bigger
            puts stderr "planted: clock buffer [$inst getName] $master -> [$bigger getName]"
            set done 1
            break
        }
    }
    if {!$done} { error "no clock buffer to resize" }
} elseif {$break ne ""} {
    error "unknown FROZEN_BREAK $break"
}

set lines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    lappend lines [list macro [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
set shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} continue
            lappend lines [list shape [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
            incr shapes
        }
    }
}
set clock_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [[$pin getNet] getName] }
        }
        lappend lines [list clock [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
                           [join [lsort $inputs] ,] [$net getName]]
        incr clock_cells
    }
}
set out [open $::env(FROZEN_OUT) w]
foreach line [lsort $lines] { puts $out [join $line " "] }
close $out
puts "frozen_dump: [llength $lines] lines, $shapes grid shapes on $layers, $clock_cells clock tree cells"
