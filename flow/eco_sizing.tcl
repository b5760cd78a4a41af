# Sizing procedures of the routed-database ECO (flow/eco_size.tcl)
#
# Every change here keeps the netlist's connections: a cell is swapped for
# another of the same function, so each net keeps the parasitics that were
# extracted from its routed wires and the timing of the change is read on
# them. Buffers that repair adds after routing are judged without wires
# (the flow has no extraction of a net that does not exist yet) and came
# out slower once routed round a macro column (runs/signoff_fourth.rst), so
# only a load that no size of its driver can carry gets one, beside the
# driver.

# The database instance of a timing instance name (the database escapes
# brackets in names)
proc eco_db_inst {name} {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} { utl::error FLW 895 "ECO: instance $name not found" }
    return [sta::sta_to_db_inst $cell]
}

# Worst slack of the paths through a pin at one corner
proc eco_slack_through {pin corner min_max} {
    set path [lindex [find_timing_paths -through $pin -scenes $corner -path_delay $min_max] 0]
    if {$path eq ""} { return 1e9 }
    return [get_property $path slack]
}

# Hold slack through a pin over the flow's corners
proc eco_hold_through {pin} {
    set worst 1e9
    foreach corner [rc_corner_names] {
        set worst [expr {min($worst, [eco_slack_through $pin $corner min])}]
    }
    return $worst
}

# Instances on the setup paths that miss the target at the slow corner
proc eco_setup_path_insts {target count} {
    set insts [dict create]
    foreach path [find_timing_paths -scenes slow -path_delay max -slack_max $target \
                      -group_path_count $count -endpoint_path_count 4] {
        set slack [get_property $path slack]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            set name [get_full_name $inst]
            if {$name eq ""} continue
            if {![dict exists $insts $name] || [dict get $insts $name] > $slack} {
                dict set insts $name $slack
            }
        }
    }
    return $insts
}

# Hold delay cells on setup paths that miss the target, swapped for the
# fastest cell of the same function that keeps hold slack through it at
# every corner at or over the hold margin. The repair that put them in
# judged hold on the clock and parasitics of an earlier stage; on the
# routed database some of them have most of a nanosecond of hold slack
# while the setup path through them misses.
proc eco_relax_hold_cells {target hold_margin options} {
    set swapped 0
    set kept 0
    set insts [eco_setup_path_insts $target 2000]
    set order [lsort -stride 2 -index 1 -real $insts]
    foreach {name slack} $order {
        set inst [get_cells -quiet $name]
        if {[llength $inst] != 1} {
            utl::error FLW 894 "ECO: instance $name not found"
        }
        set master [get_property $inst ref_name]
        if {![string match sg13g2_dlygate* $master]} continue
        if {[[eco_db_inst $name] isDoNotTouch]} continue
        set pin [get_pins $name/X]
        set before [eco_hold_through $pin]
        if {$before < $hold_margin} {
            incr kept
            continue
        }
        set chosen ""
        foreach option $options {
            if {$option eq $master} break
            replace_cell $name $option
            set after [eco_hold_through $pin]
            if {$after >= $hold_margin} {
                set chosen $option
                break
            }
            replace_cell $name $master
        }
        if {$chosen eq ""} {
            incr kept
            continue
        }
        incr swapped
        puts [format "ECO: hold cell %s %s -> %s (setup path slack %.3f, hold through it %.3f -> %.3f ns)" \
            $name $master $chosen $slack $before [eco_hold_through $pin]]
    }
    utl::info FLW 891 "ECO: $swapped hold delay cells made faster, $kept kept."
    return $swapped
}

set ::eco_load_buffers 0

# Load limits of the slow Liberty (max_capacitance of each output pin, or
# the library's default), in pF
proc eco_load_limits {liberty} {
    set limits [dict create]
    set file [open $liberty]
    set default 0.0
    set cell ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            set default $value
        } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set limits $cell/$pin $value
        }
    }
    close $file
    if {$default <= 0.0} { utl::error FLW 892 "$liberty: no default_max_capacitance" }
    dict set limits "" $default
    return $limits
}

# Driver pins whose load at the slow corner is over the fraction of their
# limit: a list of {instance master pin load limit}
proc eco_load_violators {limits fraction} {
    set scene [sta::find_scene slow]
    set found {}
    foreach net [get_nets -hierarchical *] {
        set driver ""
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set driver $pin
        }
        if {$driver eq ""} continue
        set inst [$driver instance]
        set master [get_property $inst ref_name]
        set port [get_property $driver lib_pin_name]
        set key $master/$port
        set limit [expr {[dict exists $limits $key] ? [dict get $limits $key] : [dict get $limits ""]}]
        set load [sta::capacitance_sta_ui [$net capacitance $scene max]]
        if {$load > $fraction * $limit} {
            lappend found [list [get_full_name $inst] $master $port $load $limit]
        }
    }
    return $found
}

# The next drive of a cell (sg13g2_inv_1 -> sg13g2_inv_2) whose limit is at
# least the wanted load, or ""
proc eco_larger_size {limits master port wanted} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} { return "" }
    foreach larger {2 4 8 16} {
        if {$larger <= $drive} continue
        set key $stem$larger/$port
        if {![dict exists $limits $key] && [llength [get_lib_cells -quiet */$stem$larger]] == 0} continue
        set limit [expr {[dict exists $limits $key] ? [dict get $limits $key] : [dict get $limits ""]}]
        if {$limit >= $wanted} { return $stem$larger }
    }
    return ""
}

# Each driver over the fraction of its limit gets the next size that
# carries its load inside that fraction; a driver without one, or one named
# in no_resize, gets the buffer cell beside it, driving all its loads. New
# buffers are named <prefix>_load_<n>. Returns the names of the instances
# that were changed.
proc eco_repair_loads {limits fraction buffer prefix {no_resize {}}} {
    set changed {}
    set resized 0
    set buffered 0
    foreach item [eco_load_violators $limits $fraction] {
        lassign $item name master port load limit
        if {[[eco_db_inst $name] isDoNotTouch]} continue
        set larger ""
        if {$name ni $no_resize} {
            set larger [eco_larger_size $limits $master $port [expr {$load / $fraction}]]
        }
        if {$larger ne ""} {
            replace_cell $name $larger
            incr resized
            lappend changed $name
            puts [format "ECO: load %s/%s %.1f fF of %.0f: %s -> %s" $name $port [expr {$load * 1e3}] \
                [expr {$limit * 1e3}] $master $larger]
            continue
        }
        set net [get_nets -of_objects [get_pins $name/$port]]
        set box [[eco_db_inst $name] getBBox]
        set x [expr {[ord::dbu_to_microns [$box xMax]]}]
        set y [expr {[ord::dbu_to_microns [$box yMin]]}]
        incr buffered
        incr ::eco_load_buffers
        insert_buffer -buffer_cell $buffer -net [get_full_name $net] -location [list $x $y] \
            -buffer_name ${prefix}_load_$::eco_load_buffers -net_name ${prefix}_load_net_$::eco_load_buffers
        puts [format "ECO: load %s/%s %.1f fF of %.0f: %s %s, %s beside it" $name $port \
            [expr {$load * 1e3}] [expr {$limit * 1e3}] $master \
            [expr {$name in $no_resize ? "kept at its size" : "has no larger size"}] $buffer]
        lappend changed $name
    }
    utl::info FLW 893 "ECO: $resized drivers resized and $buffered buffered for load."
    return $changed
}
