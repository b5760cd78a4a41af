# Oamaru-TDI at 125 MHz: the late change, by timing ECO rounds on the
# routed 120 MHz database
#
# The same locked limits as oamaru_tdi.toml, with the core period at 8.0 ns
# in both modes (CORE_PERIOD, read by constraints/oamaru_tdi_clocks.sdc),
# so the IQ inputs get 3.2 ns and the estimate outputs 4.0 ns of the core
# period, the APB ports 8 and 9 ns of their own. The database is the last
# round's (make flow-eco125); $round names another round's variant.
include = "signoff/oamaru_tdi.limits.toml"
design = "design_eco125.json"
patience = 4

[vars]
round = "eco125_1"
backend = "build/flow_backend/results/ihp-sg13g2/oamaru_tdi"

[files]
synth = "build/flow/results/ihp-sg13g2/oamaru_tdi/base/1_2_yosys.v"
odb = "$backend/$round/6_final.odb"
gds = "$backend/$round/6_final.gds"

# The start of every round: the signed-off 120 MHz database. Its netlist,
# ports, pins, outline and clock tree stay as they are; macro places and
# orientations and the power grid's Metal1, Metal5 and TopMetal1 shapes are
# compared with the start by the project's own check
# (make check-eco125-frozen).
[frozen]
start = "$backend/eco_size2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the late change moves the core clock from 8.333 to 8.0 ns on the routed database, with the RTL and the netlist frozen"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[timing.clock]]
name = "shift_pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched after global placement, and scan_out is tied low in the RTL"

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "iq_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes both resets past their synchronizers, so the tester drives them directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.config_ack", "u_regs.status_request", "u_regs.status_ack"]
reason = "toggles of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_hold", "u_regs.status_hold"]
reason = "held words, changed at a handshake step or once at the start of their sender's reset, loaded when the synchronized toggle steps and taken over only when two successive handshakes deliver the same word"

[[allow]]
what = "constant_output"
names = ["apb_rdata[16]", "apb_rdata[17]", "apb_rdata[19]", "apb_rdata[20]", "apb_rdata[21]", "apb_rdata[23]", "apb_rdata[24]", "apb_rdata[25]", "apb_rdata[27]", "apb_rdata[29]", "apb_rdata[31]"]
reason = "bits of the read word that are 0 in every register of the map, including the ID code 0x5444 in the upper half"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "byte address bits of a word-addressed map, and write data bits above the eight that the widest register (NOISE_FLOOR) stores"

# Instances added plus moved over all rounds, as a share of the start's
# 48,763 placed instances (the base database of variant eco_size2, macros
# and fill left out, as sign-off's placed_cells counts them). The [frozen]
# figures count from the start, so they cover every round so far.
[[goal]]
figure = "eco_changed_pct"
value = "(cells_added + cells_moved) * 100.0 / 48763"
max = 3.0

[power]
workload = "test=workload"
