# Liberty models of the views against flat timing of their database
#
# Run in openroad from the repository with VIEWS_ODB, VIEWS_SPEF, MODEL_SDC
# (the views' stand-alone functional SDC), MODEL_DIR (the views' folder) and
# MODEL_WORK (a scratch folder). MODEL_PAIRS lists CORNER=MODEL pairs, by
# default slow=slow typ=typ fast=fast. The database is timed flat at each
# corner, and a wrapper that holds the model is timed in sta under the same
# constraints. Exits 1 on a miss.

source flow/views_corners.tcl
source scripts/port_timing.tcl
# 10 ps is a fifth of the hold uncertainty, so a model that passes leaves a
# top with most of the margin that the uncertainty was meant to keep.
set tolerance 0.010
set work $::env(MODEL_WORK)
set pairs {slow=slow typ=typ fast=fast}
if {[info exists ::env(MODEL_PAIRS)]} {
    set pairs $::env(MODEL_PAIRS)
}
set corners [lsort -unique [lmap pair $pairs {lindex [split $pair =] 0}]]

# Inputs
set needed [list $::env(MODEL_SDC) $::env(VIEWS_ODB) $::env(VIEWS_SPEF)]
foreach pair $pairs {
    lappend needed [file join $::env(MODEL_DIR) oamaru_tdi_[lindex [split $pair =] 1].lib]
}
foreach file $needed {
    if {![file readable $file]} {
        puts "MODEL FAIL $file is missing"
        exit 1
    }
}

# Constraints for both sides
# set_driving_cell and set_timing_derate are left out. write_timing_model
# would count a driving cell into every arc, and it writes the arcs without
# derates, so the flat side is timed as the models were written. This check
# therefore says nothing about the on-chip variation inside the block, which
# the models lack. current_design goes too, as the wrapper has another name.
set channel [open $::env(MODEL_SDC)]
set text [read $channel]
close $channel
set kept {}
foreach line [split $text \n] {
    if {[regexp {^(set_driving_cell|set_timing_derate|current_design) } $line]} continue
    lappend kept $line
}
set text [join $kept \n]
set flat_sdc [file join $work flat.sdc]
set channel [open $flat_sdc w]
puts $channel $text
close $channel

# Flat timing
views_scenes {flat} $corners $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $work
read_sdc $flat_sdc
foreach corner $corners {
    dict set flat $corner [port_figures flat_$corner]
}

# Clock arrival at each reference register: {pin {corner {min|max ns}}}
set arrivals {}
foreach {-> pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {[dict exists $arrivals $pin]} continue
    set vertex [lindex [[get_pins $pin] vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set scene [lindex [$path tag] 1]
            set time [sta::time_sta_ui [$path arrival]]
            set corner [string range $scene [string length flat_] end]
            if {![dict exists $arrivals $pin $corner $side]
                || ($side eq "min" && $time < [dict get $arrivals $pin $corner $side])
                || ($side eq "max" && $time > [dict get $arrivals $pin $corner $side])} {
                dict set arrivals $pin $corner $side $time
            }
        }
        $paths finish
    }
}

# Wrapper netlist
# The model's ports are the block's, buses whole. The supplies stay open.
set widths {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
        set width [expr {$bit + 1}]
        if {[dict exists $widths $bus] && [lindex [dict get $widths $bus] 1] > $width} {
            set width [lindex [dict get $widths $bus] 1]
        }
        dict set widths $bus [list $direction $width]
    } else {
        dict set widths $name [list $direction 0]
    }
}
set netlist [file join $work wrapper.v]
set channel [open $netlist w]
puts $channel "module oamaru_tdi_wrapper ([join [dict keys $widths] {, }]);"
dict for {name shape} $widths {
    lassign $shape direction width
    puts $channel [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
}
puts $channel "  oamaru_tdi block ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

# Wrapper constraints at each corner
# The reference registers are inside the model, so each budget takes the
# register's clock arrival as a number: late for the launch of an input and
# the hold of an output, early for the setup of an output and the hold of an
# input.
foreach corner $corners {
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^set_(input|output)_delay (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                $line -> direction delay before side after pin rest]} {
            set late [expr {($direction eq "input") == ($side eq "max")}]
            set arrival [dict get $arrivals $pin $corner [expr {$late ? "max" : "min"}]]
            set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
            set line [format "set_%s_delay %.6f %s -%s %s%s" $direction $delay $before $side $after $rest]
        } elseif {[string match "*-reference_pin*" $line]} {
            error "unexpected reference pin in: $line"
        }
        lappend lines $line
    }
    set channel [open [file join $work wrapper_$corner.sdc] w]
    puts $channel [join $lines \n]
    close $channel
}

# Model timing and comparison
set misses 0
foreach pair $pairs {
    lassign [split $pair =] corner model
    set figures_file [file join $work figures_${corner}_$model.tcl]
    file delete $figures_file
    set ::env(WRAPPER_LIB) [file join $::env(MODEL_DIR) oamaru_tdi_$model.lib]
    set ::env(WRAPPER_NETLIST) $netlist
    set ::env(WRAPPER_SDC) [file join $work wrapper_$corner.sdc]
    set ::env(WRAPPER_FIGURES) $figures_file
    set log [file join $work wrapper_${corner}_$model.log]
    if {[catch {exec sta -no_init -no_splash -exit scripts/model_wrapper.tcl > $log 2>@1}]
        || ![file readable $figures_file]} {
        puts "MODEL MISS $corner against the $model model: the wrapper was not timed, see $log"
        incr misses
        continue
    }
    set channel [open $figures_file]
    set model_figures [read $channel]
    close $channel

    dict for {item value} [dict get $flat $corner] {
        set model_value [expr {[dict exists $model_figures $item] ? [dict get $model_figures $item] : ""}]
        if {$value eq "" || $model_value eq ""} {
            puts "MODEL MISS $corner $model $item: not timed ([expr {$value eq "" ? "flat" : "model"}])"
            incr misses
            continue
        }
        set difference [expr {$model_value - $value}]
        set verdict ok
        if {abs($difference) > $tolerance} {
            set verdict MISS
            incr misses
        }
        puts [format "MODEL %s %s %s: flat %.3f ns, model %.3f ns, difference %+.1f ps %s" \
            $corner $model $item $value $model_value [expr {$difference * 1000}] $verdict]
    }
}

if {$misses} {
    puts "MODEL FAIL: $misses items differ by more than [expr {$tolerance * 1000}] ps or were not timed"
    exit 1
}
puts "MODEL PASS: every item within [expr {$tolerance * 1000}] ps at $pairs"
