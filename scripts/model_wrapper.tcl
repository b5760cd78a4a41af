# One Liberty model of the views in a wrapper, timed in sta for scripts/compare_models.tcl
#
# Run from the repository with WRAPPER_LIB, WRAPPER_NETLIST, WRAPPER_SDC and
# WRAPPER_FIGURES, the file that gets the figures as a Tcl dict.

source scripts/port_timing.tcl
read_liberty $::env(WRAPPER_LIB)
read_verilog $::env(WRAPPER_NETLIST)
link_design oamaru_tdi_wrapper
read_sdc $::env(WRAPPER_SDC)

set figures [port_figures [lindex [get_scenes *] 0]]
set channel [open $::env(WRAPPER_FIGURES) w]
puts $channel $figures
close $channel
