# SRAM clock branch, clock leaves across the macros, then setup and hold
# repair on the built tree

source $::env(FLOW_SCRIPTS)/cts_sram_branch.tcl
source $::env(FLOW_SCRIPTS)/clock_channels.tcl

# Constraints on the tree
# The port delays count from the registers' mean arrival, which only
# exists now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair at both corners
repair_timing_helper

# Rebuffer chains
source $::env(FLOW_SCRIPTS)/rebuffer_chains.tcl
if {[remove_rebuffer_chains 4]} {
    estimate_parasitics -placement
    repair_timing_helper -setup -skip_buffering
    repair_timing_helper -hold
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
