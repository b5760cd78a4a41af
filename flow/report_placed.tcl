# Slow-corner timing of the placed design, by clock and by unit
#
# Run in openroad with REPORT_ODB, REPORT_SDC and CORE_PERIOD; writes to stdout.

define_corners slow
read_liberty -corner slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(REPORT_ODB)
set ::env(CONSTRAINTS_DIR) [file dirname $::env(REPORT_SDC)]
read_sdc $::env(REPORT_SDC)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

puts "period [get_property [get_clocks core_clk] period] ns"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Worst slack by unit: the first level of the endpoint's name
set worst {}
set count {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.5] {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $pin ./] 0]
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} { dict set worst $unit $slack }
    if {$slack < 0} { dict incr count $unit }
}
foreach {unit slack} [lsort -stride 2 -index 1 -real $worst] {
    puts [format "unit %-28s worst %7.3f ns, %5d endpoints below zero" $unit $slack [expr {[dict exists $count $unit] ? [dict get $count $unit] : 0}]]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
