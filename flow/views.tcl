# Hand-off views of the final database for one corner
#
# Run in openroad with VIEWS_ODB, VIEWS_SPEF, VIEWS_CORNER (slow, typ or fast)
# and VIEWS_DIR. Each corner needs a session of its own, because with several
# corners loaded the timing model of the fast corner took the slow delays.

source [file join [file dirname [info script]] views_corners.tcl]
set corner $::env(VIEWS_CORNER)
views_read_liberty $corner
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

# The nominal extraction, scaled to the corner's RC
set spef_copy [views_scaled_spef $::env(VIEWS_SPEF) $corner $::env(VIEWS_DIR)]
read_spef $spef_copy
file delete $spef_copy

# Timing model
write_timing_model -library_name oamaru_tdi_$corner $::env(VIEWS_DIR)/oamaru_tdi_$corner.lib

# Abstract and netlist, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/oamaru_tdi.lef
    write_verilog $::env(VIEWS_DIR)/oamaru_tdi.v
}
