# Hand-off views of the final database for one corner
#
# Run in openroad with VIEWS_ODB, VIEWS_SPEF, VIEWS_CORNER (slow, typ or fast)
# and VIEWS_DIR. Each corner needs a session of its own, because with several
# corners loaded the timing model of the fast corner took the slow delays.

set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram_master
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
set corner $::env(VIEWS_CORNER)
set suffix [dict get {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty ${cells}_[lindex $suffix 0].lib
read_liberty ${macro_views}_[lindex $suffix 1].lib
read_db $::env(VIEWS_ODB)

# Constraints
# The views take the clocks and the functional case analysis only. The
# ports' driving cells of the flow's SDC would be counted into every arc.
set ::clock_tree_built 1
source constraints/oamaru_tdi_clocks.sdc
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_groups -asynchronous -group core_clk -group apb_clk
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
# The nominal extraction, its capacitance scaled to the corner's RC as
# sign-off reads it (maximum RC at slow, minimum at fast), in a copy
set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
set spef_in [open $::env(VIEWS_SPEF)]
set spef_copy $::env(VIEWS_DIR)/[file rootname [file tail $::env(VIEWS_SPEF)]]_$corner.spef
set spef_out [open $spef_copy w]
set unit_lines 0
for {set n 0} {$n < 40 && [gets $spef_in line] >= 0} {incr n} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        incr unit_lines
    }
    puts $spef_out $line
}
fcopy $spef_in $spef_out
close $spef_in
close $spef_out
if {$unit_lines != 1} { error "$::env(VIEWS_SPEF): $unit_lines *C_UNIT lines in its header, expected one" }
read_spef $spef_copy
file delete $spef_copy

# Timing model
write_timing_model -library_name oamaru_tdi_$corner $::env(VIEWS_DIR)/oamaru_tdi_$corner.lib

# Abstract and netlist, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/oamaru_tdi.lef
    write_verilog $::env(VIEWS_DIR)/oamaru_tdi.v
}
