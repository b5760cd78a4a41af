# Canonical text and content fingerprint of one database, for check_rebuild.py

read_db $::env(FINGERPRINT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc env_or {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc layer_name {layer} {
    expr {$layer eq "NULL" ? "-" : [$layer getName]}
}

# Synthesis keeps each RTL file's absolute path (src_file_N on the block),
# and the path changes with the folder of the checkout, so only the file
# name counts.
proc properties_text {object} {
    set items {}
    foreach property [odb::dbProperty_getProperties $object] {
        set name [$property getName]
        switch [$property getType] {
            0 {
                set value [[odb::dbStringProperty_find $object $name] getValue]
                if {[string match /* $value]} { set value [file tail $value] }
            }
            1 { set value [[odb::dbBoolProperty_find $object $name] getValue] }
            2 { set value [[odb::dbIntProperty_find $object $name] getValue] }
            3 { set value [format %.9g [[odb::dbDoubleProperty_find $object $name] getValue]] }
            default { set value "type[$property getType]" }
        }
        lappend items [list $name $value]
    }
    return [lsort $items]
}

# A wire is kept as its set of segments, vias and patches, so the order in
# which its paths and junctions were encoded drops out.
proc wire_text {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    set layer -
    set type -
    set rule -
    set last {}
    while {1} {
        set opcode [$decoder next]
        switch $opcode {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set type [$decoder getWireType]
                set rule -
                set last {}
            }
            4 - 5 {
                if {$opcode == 4} {
                    set point [concat [$decoder getPoint] -]
                } else {
                    set point [$decoder getPoint_ext]
                }
                if {[llength $last]} {
                    set ends [lsort [list $last $point]]
                    lappend items "segment $type $layer $rule [join $ends { }]"
                }
                set last $point
            }
            6 - 7 {
                if {$opcode == 6} {
                    set via [[$decoder getVia] getName]
                } else {
                    set via [[$decoder getTechVia] getName]
                }
                lassign $last x y
                lappend items "via $type $via $x $y"
                set layer [[$decoder getLayer] getName]
                set last [list $x $y -]
            }
            8 {
                # getRect has no Tcl binding, so the four offsets are read
                # from the wire's data at the opcode's index.
                set index [$decoder getJunctionId]
                if {([$wire getOpcode $index] & 31) != 14} {
                    error "[[$wire getNet] getName]: no patch at wire index $index"
                }
                lassign $last x y
                lassign [lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}] x1 y1 x2 y2
                lappend items "rect $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]"
            }
            11 { set rule [[[$decoder getRule] getNonDefaultRule] getName] }
            12 { break }
        }
    }
    $decoder -delete
    return [lsort $items]
}

proc swire_text {net} {
    set items {}
    foreach swire [$net getSWires] {
        set type [$swire getWireType]
        foreach box [$swire getWires] {
            set shape [$box getWireShapeType]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lappend items "via $type $shape [$via getName] [$box getViaXY]"
            } else {
                lappend items "box $type $shape [layer_name [$box getTechLayer]] [box_text $box]"
            }
        }
    }
    return [lsort $items]
}

# Planted changes for the check's own test, and a copy of the result
set break [env_or FINGERPRINT_BREAK ""]
if {$break eq "move-cell"} {
    set moved ""
    foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
        set site [$master getSite]
        if {$site eq "NULL"} continue
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [$site getWidth]}] $y
        set moved [$inst getName]
        puts stderr "planted: $moved moved one site ([$site getWidth] units) east"
        break
    }
    if {$moved eq ""} { error "no placed standard cell to move" }
} elseif {$break eq "wire"} {
    set metal [$tech findLayer Metal2]
    set target ""
    foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
        set net [$block findNet $name]
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set target $net
        break
    }
    if {$target eq ""} { error "no routed net to change" }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$target getWire]
    while {[set opcode [$decoder next]] != 4 && $opcode != 12} {}
    lassign [$decoder getPoint] x0 y0
    set encoder [odb::dbWireEncoder]
    $encoder append [$target getWire]
    $encoder newPath $metal ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint [expr {$x0 + 2000}] $y0
    $encoder end
    puts stderr "planted: a 2 um Metal2 stub on [$target getName] at $x0 $y0"
} elseif {$break eq "clone-path"} {
    set changed 0
    foreach property [odb::dbProperty_getProperties $block] {
        set name [$property getName]
        if {![string match src_file_* $name]} continue
        set value [odb::dbStringProperty_find $block $name]
        $value setValue /home/build/clone/oamaru-tdi/rtl/[file tail [$value getValue]]
        incr changed
    }
    if {!$changed} { error "no src_file property to change" }
    puts stderr "planted: $changed RTL source paths moved to /home/build/clone/oamaru-tdi/rtl"
} elseif {$break ne ""} {
    error "unknown FINGERPRINT_BREAK $break"
}

set copy [env_or FINGERPRINT_COPY ""]
if {$copy ne ""} {
    write_db $copy
}

# Design and outline
set lines {}
lappend lines "design [$block getName] dbu [$block getDbUnitsPerMicron]"
lappend lines "die [box_text [$block getDieArea]]"
lappend lines "core [box_text [$block getCoreArea]]"
lappend lines "block_properties [properties_text $block]"
foreach layer [$tech getLayers] {
    lappend lines "layer [$layer getName] [$layer getType] [$layer getWidth] [$layer getPitch]"
}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set object [[ord::get_db] findMaster $master]
    lappend lines "master $master [$object getWidth] [$object getHeight]"
}

# Rows, tracks and vias
foreach row [$block getRows] {
    lappend lines "row [$row getName] [[$row getSite] getName] [$row getOrigin] [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]"
}
foreach grid [$block getTrackGrids] {
    set patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} { lappend patterns "x [$grid getGridPatternX $i]" }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} { lappend patterns "y [$grid getGridPatternY $i]" }
    lappend lines "tracks [[$grid getTechLayer] getName] [lsort $patterns]"
}
foreach via [$block getVias] {
    set boxes [lsort [lmap box [$via getBoxes] {list [layer_name [$box getTechLayer]] [box_text $box]}]]
    lappend lines "via [$via getName] $boxes"
}

# Blockages, obstructions, regions and fill
foreach blockage [$block getBlockages] {
    set inst [$blockage getInstance]
    lappend lines "blockage [box_text [$blockage getBBox]] soft [$blockage isSoft] density [format %.6g [$blockage getMaxDensity]] [expr {$inst eq "NULL" ? "-" : [$inst getName]}]"
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set inst [$obstruction getInstance]
    lappend lines "obstruction [layer_name [$box getTechLayer]] [box_text $box] [expr {$inst eq "NULL" ? "-" : [$inst getName]}]"
}
foreach region [$block getRegions] {
    lappend lines "region [$region getName] [lsort [lmap box [$region getBoundaries] {box_text $box}]]"
}
foreach fill [$block getFills] {
    lappend lines "fill [layer_name [$fill getTechLayer]] [box_text [$fill getRect]]"
}

# Instances
set instance_count 0
foreach inst [$block getInsts] {
    lappend lines "inst [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch] [properties_text $inst]"
    incr instance_count
}

# Block pins
foreach bterm [$block getBTerms] {
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes [lsort [lmap box [$bpin getBoxes] {list [layer_name [$box getTechLayer]] [box_text $box]}]]
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    set net [$bterm getNet]
    lappend lines "pin [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] [$bterm getIoType] [$bterm getSigType] [lsort $pins]"
}

# Nets, their connections and wires
set net_count 0
set routed_count 0
set shape_count 0
foreach net [$block getNets] {
    set terms [lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]]
    set rule [$net getNonDefaultRule]
    set header "[$net getName] [$net getSigType] [$net getWireType] special [$net isSpecial] [$net isDoNotTouch] [expr {$rule eq "NULL" ? "-" : [$rule getName]}]"
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
        set shapes [wire_text $wire]
        incr routed_count
    }
    if {[$net isSpecial]} {
        set shapes [concat $shapes [swire_text $net]]
    }
    incr shape_count [llength $shapes]
    lappend lines "net $header terms $terms shapes $shapes"
    incr net_count
}

set out [open $::env(FINGERPRINT_TEXT) w]
fconfigure $out -translation lf -encoding utf-8
puts $out [join [lsort $lines] "\n"]
close $out

puts "instances $instance_count"
puts "nets $net_count"
puts "routed_nets $routed_count"
puts "net_shapes $shape_count"
puts "fingerprint [lindex [exec sha256sum $::env(FINGERPRINT_TEXT)] 0]"
