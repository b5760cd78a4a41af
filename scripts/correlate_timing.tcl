# Setup of one routed database under one SPEF and one SDC (a correlation probe)
#
# Run in openroad with ODB, SPEF, SDC and CASE: "two" loads the slow and the
# fast corner and reads the SPEF into both, as the flow's reports did before
# layer_rc.tcl; "one" loads the slow corner alone and reads the SPEF once, as
# sign-off's timing sessions do. Prints the worst path of each group, the
# worst slack and the total negative slack. runs/correlation.rst gives the
# cases that were run.
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
if {$::env(CASE) eq "two"} {
    define_corners slow fast
    read_liberty -corner slow ${cells}_slow_1p08V_125C.lib
    read_liberty -corner slow ${views}_slow_1p08V_125C.lib
    read_liberty -corner fast ${cells}_fast_1p32V_m40C.lib
    read_liberty -corner fast ${views}_fast_1p32V_m55C.lib
} else {
    read_liberty ${cells}_slow_1p08V_125C.lib
    read_liberty ${views}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(CASE) eq "two"} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
} else {
    read_spef $::env(SPEF)
}
report_checks -path_delay max -fields {slew cap input_pins} -digits 3 -format full_clock_expanded
report_wns
report_tns
