# Oamaru-TDI at 120 MHz, one flat level
include = "signoff/oamaru_tdi.limits.toml"
design = "design.json"
patience = 4

[vars]
backend = "build/flow_backend/results/ihp-sg13g2/oamaru_tdi/eco"

[files]
synth = "build/flow/results/ihp-sg13g2/oamaru_tdi/base/1_2_yosys.v"
odb = "$backend/6_final.odb"
gds = "$backend/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched after global placement, and scan_out is tied low in the RTL"

# Budgets for the ports that the specification leaves open: the scan ports in
# every mode, and the functional ports in shift mode, at the same fractions.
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
reason = "held words, stable from one handshake step to the next and loaded when the synchronized toggle steps"

[power]
workload = "test=workload"
