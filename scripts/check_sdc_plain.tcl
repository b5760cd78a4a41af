# Reads SDC files in a bare Tcl interpreter that knows only the SDC 2.1
# commands and options below, so that a file that needs a tool's procs,
# variables, environment or other files fails here.
#
# Run with tclsh, one or more files as arguments. Exits 1 on the first fault.

set options {
    current_design {}
    set_units {-time -capacitance -resistance -voltage -current -power}
    create_clock {-name -period -waveform -add -comment}
    create_generated_clock {-name -source -edges -divide_by -multiply_by -duty_cycle -invert
        -edge_shift -add -master_clock -combinational -comment}
    set_clock_groups {-name -logically_exclusive -physically_exclusive -asynchronous -allow_paths
        -group -comment}
    set_clock_latency {-rise -fall -min -max -source -late -early -clock}
    set_clock_transition {-rise -fall -min -max}
    set_clock_uncertainty {-from -to -rise_from -rise_to -fall_from -fall_to -setup -hold -rise -fall}
    set_propagated_clock {}
    set_input_delay {-clock -reference_pin -clock_fall -level_sensitive -rise -fall -max -min
        -add_delay -network_latency_included -source_latency_included}
    set_output_delay {-clock -reference_pin -clock_fall -level_sensitive -rise -fall -max -min
        -add_delay -network_latency_included -source_latency_included}
    set_max_delay {-rise -fall -from -to -through -rise_from -rise_to -fall_from -fall_to
        -rise_through -fall_through -ignore_clock_latency -comment}
    set_min_delay {-rise -fall -from -to -through -rise_from -rise_to -fall_from -fall_to
        -rise_through -fall_through -ignore_clock_latency -comment}
    set_false_path {-setup -hold -rise -fall -from -to -through -rise_from -rise_to -fall_from
        -fall_to -rise_through -fall_through -comment}
    set_multicycle_path {-setup -hold -rise -fall -start -end -from -to -through -rise_from
        -rise_to -fall_from -fall_to -rise_through -fall_through -comment}
    set_case_analysis {}
    set_disable_timing {-from -to}
    set_timing_derate {-cell_delay -cell_check -net_delay -data -clock -early -late -rise -fall
        -static -dynamic -increment}
    set_load {-min -max -subtract_pin_load -pin_load -wire_load}
    set_driving_cell {-lib_cell -rise -fall -library -pin -from_pin -divide_by -multiply_by
        -dont_scale -no_design_rule -input_transition_rise -input_transition_fall -min -max
        -clock -clock_fall}
    set_input_transition {-rise -fall -min -max -clock -clock_fall}
    set_max_transition {-clock_path -data_path -rise -fall}
    set_max_capacitance {}
    set_max_fanout {}
    get_ports {-quiet -regexp -nocase -hierarchical -hsc -of_objects}
    get_pins {-quiet -regexp -nocase -hierarchical -hsc -of_objects}
    get_cells {-quiet -regexp -nocase -hierarchical -hsc -of_objects}
    get_nets {-quiet -regexp -nocase -hierarchical -hsc -of_objects}
    get_clocks {-quiet -regexp -nocase}
    get_lib_cells {-quiet -regexp -nocase -hsc}
    get_lib_pins {-quiet -regexp -nocase -hsc}
    all_inputs {-level_sensitive -edge_triggered -clock}
    all_outputs {-level_sensitive -edge_triggered -clock}
    all_clocks {}
}

proc sdc_command {name args} {
    global options counts
    foreach word $args {
        if {[regexp {^-[A-Za-z_]} $word] && $word ni [dict get $options $name]} {
            error "$name has no option $word in SDC 2.1"
        }
    }
    dict incr counts $name
    if {[string match get_* $name] || [string match all_* $name]} {
        return "$name\([join $args]\)"
    }
    return ""
}

foreach file $argv {
    if {[catch {open $file} channel]} {
        puts "SDC FAIL $channel"
        exit 1
    }
    set text [read $channel]
    close $channel

    # Every command of the interpreter is hidden, then the SDC ones are added
    set reader [interp create -safe]
    foreach command [$reader eval {info commands}] {
        $reader hide $command
    }
    foreach name [dict keys $options] {
        $reader alias $name sdc_command $name
    }
    $reader alias list list

    set counts {}
    if {[catch {$reader eval $text} message]} {
        puts "SDC FAIL $file: $message"
        exit 1
    }
    interp delete $reader
    if {![dict exists $counts create_clock]} {
        puts "SDC FAIL $file: no clock"
        exit 1
    }
    set summary [lmap {name count} [lsort -stride 2 $counts] {format "%s %d" $name $count}]
    puts "SDC plain $file: [join $summary {, }]"
}
