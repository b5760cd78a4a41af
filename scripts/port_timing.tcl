# Port slacks and clock latency, shared by the checks of the hand-off views (openroad and sta)

# {port {scene {min|max {"clock clock_edge, edge" ns}}}}: the worst slack of
# the paths that start or end at each port other than a clock source
proc port_slacks {} {
    # An input held by case analysis, or one that drives nothing, gets a
    # required time of zero, so its paths are left out.
    set held {}
    set current [sta::cmd_scene]
    foreach scene [get_scenes *] {
        sta::set_cmd_scene [sta::find_scene $scene]
        foreach port [all_inputs] {
            if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X"} {
                dict set held [get_full_name $port] $scene 1
            }
        }
    }
    sta::set_cmd_scene $current

    sta::find_requireds
    set slacks {}
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        if {[sta::is_clock_src $pin]} continue
        set name [get_full_name $port]
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            set dangling [expr {[get_property $port direction] eq "input" && ![$edges has_next]}]
            $edges finish
            if {$dangling} continue
            foreach edge {rise fall} {
                foreach side {min max} {
                    set paths [$vertex path_iterator $edge $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        set slack [$path slack]
                        # Unconstrained paths carry an infinite slack
                        if {abs($slack) > 1.0} continue
                        lassign [$path tag] -> scene -> clock clock_edge
                        if {[dict exists $held $name $scene]} continue
                        set key [list $name $scene $side "$clock $clock_edge, $edge"]
                        set slack [sta::time_sta_ui $slack]
                        if {![dict exists $slacks {*}$key] || $slack < [dict get $slacks {*}$key]} {
                            dict set slacks {*}$key $slack
                        }
                    }
                    $paths finish
                }
            }
        }
    }
    return $slacks
}

# {min max} in ns of the clock's latency for a rise or fall edge at the
# registers, from report_clock_latency
proc clock_latency {clock scene edge} {
    sta::redirect_string_begin
    set failed [catch {
        report_clock_latency -include_internal_latency -clocks [get_clocks $clock] -scenes $scene -digits 4
    } message]
    set report [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    set block [string first "$edge -> $edge" $report]
    if {$block < 0 || ![regexp -start $block {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $report -> early late]} {
        error "no $edge latency of $clock at $scene in:\n$report"
    }
    return [list $early $late]
}

# The figures that the Liberty models are held to at one scene, in ns: the
# worst setup and hold slack between each group of ports and the registers
# of its own clock, and the clock ports' earliest and latest latency. Paths
# into the other clock's domain are left out, because their bound ignores
# the clock latency that a model's arcs contain.
proc port_figures {scene} {
    set inputs [all_inputs]
    set outputs [all_outputs]
    set figures {}
    foreach {group clock} {
        "iq_* inputs" core_clk
        "iq_* outputs" core_clk
        "est_* inputs" core_clk
        "est_* outputs" core_clk
        "apb_* inputs" apb_clk
        "apb_* outputs" apb_clk
    } {
        lassign $group pattern direction
        set ports [lsearch -all -inline -glob [lmap port [set $direction] {get_full_name $port}] $pattern]
        if {$direction eq "inputs"} {
            set ends [list -from [get_ports $ports] -to [get_clocks $clock]]
        } else {
            set ends [list -from [get_clocks $clock] -to [get_ports $ports]]
        }
        foreach side {max min} check {setup hold} {
            set path_ends [find_timing_paths {*}$ends -path_delay $side -scenes $scene \
                -group_path_count 1 -endpoint_path_count 1]
            set worst ""
            foreach path_end $path_ends {
                set slack [sta::time_sta_ui [$path_end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            dict set figures "$check $group" $worst
        }
    }
    foreach {port clock} {clk core_clk pclk apb_clk} {
        foreach edge {rise fall} {
            lassign [clock_latency $clock $scene $edge] early late
            dict set figures "latency $port $edge early" $early
            dict set figures "latency $port $edge late" $late
        }
    }
    return $figures
}
