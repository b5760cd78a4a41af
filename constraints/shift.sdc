# Scan shift mode
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir oamaru_tdi_clocks.sdc]

# Shift clocks
# The tester shifts both clock ports at the same period. The chains never
# mix the two domains, and the core and APB trees differ by about 1.9 ns of
# insertion delay, so each port has a clock of its own.
create_clock -name shift_clk -period $shift_period [get_ports clk]
create_clock -name shift_pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup $shift_setup_uncertainty [get_clocks {shift_clk shift_pclk}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {shift_clk shift_pclk}]

# Test controls
# Chains shift, clock gates are open and both resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Ports
set core_clock shift_clk
set apb_clock shift_pclk
set core_clock_period $shift_period
set scan_clocks [concat [lrepeat 7 shift_clk] shift_pclk]
source [file join $constraints_dir oamaru_tdi_ports.sdc]

# Crossings between shift_clk and shift_pclk
# As in functional mode, configuration and status cross as held words behind
# synchronized toggles, so each path is bounded and needs no hold check.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks shift_clk] -to [get_clocks shift_pclk]
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks shift_pclk] -to [get_clocks shift_clk]
set_false_path -hold -from [get_clocks shift_clk] -to [get_clocks shift_pclk]
set_false_path -hold -from [get_clocks shift_pclk] -to [get_clocks shift_clk]
