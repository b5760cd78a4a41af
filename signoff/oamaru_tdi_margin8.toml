# Oamaru-TDI base database timed at the 8.0 ns core period of the late change
#
# A measurement, not a sign-off: run with --only slack and an output folder
# of its own (make signoff-margin8). It reads the same database and the same
# functional-mode SDC as oamaru_tdi.toml, with CORE_PERIOD = 8.0, and gives
# the setup that the 125 MHz rounds start from.
include = "signoff/oamaru_tdi.limits.toml"
design = "design.json"
patience = 4

[vars]
backend = "build/flow_backend/results/ihp-sg13g2/oamaru_tdi/eco_size2"

[files]
synth = "build/flow/results/ihp-sg13g2/oamaru_tdi/base/1_2_yosys.v"
odb = "$backend/6_final.odb"
gds = "$backend/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.0" }
