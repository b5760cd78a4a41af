# Slack at both corners, size and clock of one back-end stage
#
# Run in openroad with STAGE_ODB, STAGE_SDC (the flow's SDC), CORE_PERIOD and,
# for a routed database, STAGE_SPEF; placement parasitics otherwise. Global
# route is judged from the flow's own report, because parasitics rebuilt
# from the saved guides were wrong for single nets.

set corners {slow fast}
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram_master
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
define_corners {*}$corners
read_liberty -corner slow ${cells}_slow_1p08V_125C.lib
read_liberty -corner slow ${views}_slow_1p08V_125C.lib
read_liberty -corner fast ${cells}_fast_1p32V_m40C.lib
read_liberty -corner fast ${views}_fast_1p32V_m55C.lib
read_db $::env(STAGE_ODB)

set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) [file dirname $::env(STAGE_SDC)]
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file join [file dirname [info script]] layer_rc.tcl]
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef_corners $::env(STAGE_SPEF)
    set parasitics "extracted, maximum RC at slow and minimum at fast"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# Slack
puts [format "stage %s, core_clk %.3f ns, %s parasitics" [file rootname [file tail $::env(STAGE_ODB)]] \
    [get_property [get_clocks core_clk] period] $parasitics]
foreach corner $corners {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
    set failing [llength [find_timing_paths -scenes $corner -path_delay max -slack_max 0.0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    set hold_failing [llength [find_timing_paths -scenes $corner -path_delay min -slack_max 0.0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "slack %-4s setup %7.3f ns (tns %8.3f, %5d endpoints) hold %7.3f ns (%5d endpoints)" \
        $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] $failing [sta::time_sta_ui $hold] $hold_failing]
}

# Worst setup slack of each path group, since one port path can hide the rest
foreach corner $corners {
    set line "groups $corner"
    foreach group [lsort [sta::path_group_names]] {
        set path [lindex [find_timing_paths -scenes $corner -path_delay max -path_group $group -group_path_count 1] 0]
        if {$path ne ""} { append line [format " %s %.3f" [string map {{ } _} $group] [get_property $path slack]] }
    }
    puts $line
}

# Electrical
# Liberty's slew and load limits, counted over both corners, with the worst
# pins. Sign-off reads these limits too. (The fanout count crashed here.)
puts [format "electrical slew %d capacitance %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
report_check_types -max_slew -max_capacitance -violators

# Size
# Fill, decap and antenna diodes are left out of the cell count and area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
set area 0.0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]
        || [$master getName] eq "sg13g2_antennanp"} continue
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} { incr buffers }
}
puts [format "cells %d (buffers and delay cells %d), cell area %.0f um2" $count $buffers $area]

# Worst paths
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 1 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 1 -format end
}
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -format full_clock_expanded
