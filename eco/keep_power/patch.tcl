# CTRL.KEEP_POWER on the routed database of release 1.0
#
# Sourced by flow/eco_function.tcl. Read off the 1.0 and 1.1 netlists: six
# new flip-flops with a hold multiplexer each, and three changed cones,
# each cut at a net of the frozen netlist that keeps its function. Gate
# names are those of the 1.0 netlist. Sign-off's equivalence with the 1.1
# netlist proves the result.

# Register bank
# _31618_ (_69263_/Y) is the CTRL write strobe, as ENABLE's hold logic
# uses it.
set ctrl_write [eco_pin_net _69263_ Y sg13g2_nor2_*]
set apb_reset [eco_pin_net {u_regs.enable$_DFFE_PN1P_} RESET_B sg13g2_sdfrbp*]
set keep_power_d [eco_net eco_keep_power_d]
# eco_gate joins the hold multiplexer to the port's input buffer, not to
# the port, and takes a buffered copy of any net that has no room for a
# load (flow/eco_function.tcl, eco_load_net).
set keep_power [eco_flop {u_regs.keep_power$_DFFE_PN0P_} pclk $keep_power_d u_regs.keep_power $apb_reset]
eco_gate eco_keep_power_hold sg13g2_mux2_1 [list A0 $keep_power A1 [eco_port_net apb_wdata\[1\]] S $ctrl_write X $keep_power_d]

# Read-back: ~_31611_ (_69255_/Y) decodes offset 0x004, and _31609_ is bit 1
# of the read word, 0 at that offset in 1.0.
set ctrl_selected [eco_pin_net _69255_ Y sg13g2_inv_*]
set read_bit [eco_pin_net _69251_ Y sg13g2_nand3_*]
set read_bit_new [eco_net eco_read_bit_1]
eco_gate eco_read_keep_power sg13g2_a21o_1 [list A1 $keep_power A2 $ctrl_selected B1 $read_bit X $read_bit_new]
eco_reconnect _69252_ A0 $read_bit_new

# Configuration word, bit 9
# _28508_ (_65462_/Y) steps the held word, _27616_ (_64399_/Y) is low
# while the core loads it.
set config_step [eco_pin_net _65462_ Y sg13g2_xnor2_*]
set config_keep [eco_pin_net _64399_ Y sg13g2_nand2_*]
set hold_d [eco_net eco_config_hold_9_d]
set hold [eco_flop {u_regs.config_hold\[9\]$_DFFE_PP_} pclk $hold_d {u_regs.config_hold\[9\]} none]
eco_gate eco_config_hold_9_hold sg13g2_mux2_1 [list A0 $hold A1 $keep_power S $config_step X $hold_d]
set latest_d [eco_net eco_config_latest_9_d]
set latest [eco_flop {u_regs.config_latest\[9\]$_DFFE_PP_} clk $latest_d {u_regs.config_latest\[9\]} none]
eco_gate eco_config_latest_9_hold sg13g2_mux2_1 [list A0 $hold A1 $latest S $config_keep X $latest_d]
set previous_d [eco_net eco_config_previous_9_d]
set previous [eco_flop {u_regs.config_previous\[9\]$_DFFE_PP_} clk $previous_d {u_regs.config_previous\[9\]} none]
eco_gate eco_config_previous_9_hold sg13g2_mux2_1 [list A0 $latest A1 $previous S $config_keep X $previous_d]

# Agreement of the two handshakes, now over ten bits
# _28171_ (_64969_/Y) is low when the core takes the word. It keeps its
# loads and gets a new driver: the old term or a difference in bit 9.
set agrees_n [eco_pin_net _64969_ Y sg13g2_nand4_*]
set agrees_old [eco_net eco_config_differs_0_8]
eco_reconnect _64969_ Y $agrees_old
set differs_9 [eco_net eco_config_differs_9]
eco_gate eco_config_compare_9 sg13g2_xor2_1 [list A $latest B $previous X $differs_9]
eco_gate eco_config_differs sg13g2_or2_1 [list A $agrees_old B $differs_9 X $agrees_n]
set core_reset [eco_pin_net {u_regs.core_enable$_DFFE_PN0P_} RESET_B sg13g2_sdfrbp*]
set core_keep_d [eco_net eco_core_keep_power_d]
set core_keep [eco_flop {u_regs.core_keep_power$_DFFE_PN0P_} clk $core_keep_d core_keep_power $core_reset]
eco_gate eco_core_keep_power_hold sg13g2_mux2_1 [list A0 $latest A1 $core_keep S $agrees_n X $core_keep_d]

# Estimator: the beat's value, taken with line 0 like its noise floor
# _30117_ (_67535_/Y) holds beat_noise_floor.
set beat_hold [eco_pin_net _67535_ Y sg13g2_nand2_*]
set beat_d [eco_net eco_beat_keep_power_d]
set beat_keep [eco_flop {u_estimator.beat_keep_power$_DFFE_PP_} clk $beat_d u_estimator.beat_keep_power none]
eco_gate eco_beat_keep_power_hold sg13g2_mux2_1 [list A0 $core_keep A1 $beat_keep S $beat_hold X $beat_d]

# Blanking of the power code
# Bits 0 to 6 clear on _30023_ = ~_27423_ (blank), from the inverter
# _67431_, which a NOR with the beat's bit replaces. Bit 7 is power code
# bit 7 (_27360_) and not _27421_, the lower bits' part of the comparison,
# which is all of blank where bit 7 is set.
# The NOR takes the inverter's drive (size 1 or 2), since the net leads
# to the power code registers at the end of a long path.
set not_blank [eco_pin_net _67431_ A sg13g2_inv_*]
set blank_power [eco_pin_net _67431_ Y sg13g2_inv_*]
set blank_drive [expr {[[[eco_inst _67431_] getMaster] getName] eq "sg13g2_inv_1" ? 1 : 2}]
eco_remove _67431_ sg13g2_inv_*
eco_gate eco_blank_power sg13g2_nor2_$blank_drive [list A $not_blank B $beat_keep Y $blank_power]
set blank_low [eco_pin_net _69374_ A sg13g2_nor2b_*]
set blank_low_power [eco_net eco_blank_7_kept]
eco_gate eco_blank_power_7 sg13g2_nor2b_1 [list A $beat_keep B_N $blank_low Y $blank_low_power]
eco_reconnect _69374_ A $blank_low_power
