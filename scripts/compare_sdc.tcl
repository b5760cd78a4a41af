# Port slacks under the project's SDC and under a stand-alone SDC of the views
#
# Run in openroad from the repository with VIEWS_ODB, VIEWS_SPEF, CORE_PERIOD,
# COMPARE_MODE (func or shift), COMPARE_SDC (the stand-alone file) and
# COMPARE_WORK (a scratch folder). Each SDC is read into a mode of its own,
# with a scene for each corner, and every port's worst setup and hold slack
# for each clock and edge must agree within 1 ps. Exits 1 on a miss.
#
# A session takes one of the project's modes only: once the clocks of one
# mode reach the registers, at_mean_arrival fails in the other ("invalid
# command name NULL"), because it looks up every clock it finds there.

source flow/views_corners.tcl
source scripts/port_timing.tcl
set mode $::env(COMPARE_MODE)
set corners {slow typ fast}
set tolerance 0.001

if {![file readable $::env(COMPARE_SDC)]} {
    puts "SDC FAIL $::env(COMPARE_SDC) is missing"
    exit 1
}
views_scenes {project alone} $corners $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(COMPARE_WORK)

# Project constraints
# Scenes of the other mode have no clocks yet, so at_mean_arrival sees the
# same paths as in flow/views_sdc.tcl.
sta::set_cmd_scene [sta::find_scene project_slow]
set ::clock_tree_built 1
source constraints/$mode.sdc

# Stand-alone constraints
# read_sdc -mode leaves the commands in the current mode once scenes exist,
# so the mode is chosen by its scene.
sta::set_cmd_scene [sta::find_scene alone_slow]
read_sdc $::env(COMPARE_SDC)

# Worst slack of each port
set slacks [port_slacks]

# Agreement at each corner
set misses 0
foreach corner $corners {
    foreach side {max min} check {setup hold} {
        set count 0
        set worst ""
        set largest 0.0
        foreach name [dict keys $slacks] {
            set project {}
            set alone {}
            if {[dict exists $slacks $name project_$corner $side]} {
                set project [dict get $slacks $name project_$corner $side]
            }
            if {[dict exists $slacks $name alone_$corner $side]} {
                set alone [dict get $slacks $name alone_$corner $side]
            }
            foreach key [lsort -unique [concat [dict keys $project] [dict keys $alone]]] {
                if {![dict exists $project $key] || ![dict exists $alone $key]} {
                    puts "SDC MISS $mode $corner $check $name ($key): timed by one SDC only"
                    incr misses
                    continue
                }
                set difference [expr {abs([dict get $alone $key] - [dict get $project $key])}]
                if {$difference > $tolerance} {
                    puts [format "SDC MISS %s %s %s %s (%s): %.4f ns project, %.4f ns stand-alone" \
                        $mode $corner $check $name $key [dict get $project $key] [dict get $alone $key]]
                    incr misses
                }
                set largest [expr {max($largest, $difference)}]
                set slack [dict get $project $key]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                incr count
            }
        }
        if {!$count} {
            puts "SDC MISS $mode $corner $check: no port path timed"
            incr misses
            continue
        }
        puts [format "SDC %s %s %s: %d port paths, worst slack %.3f ns, largest difference %.2f ps" \
            $mode $corner $check $count $worst [expr {$largest * 1000}]]
    }
}

if {$misses} {
    puts "SDC FAIL $mode: $misses port paths differ by more than [expr {$tolerance * 1000}] ps or are missing"
    exit 1
}
puts "SDC PASS $mode: every port path within [expr {$tolerance * 1000}] ps at $corners"
