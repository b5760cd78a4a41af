# Oamaru-TDI

Oamaru-TDI is the tissue Doppler multiline estimator of a cardiac ultrasound
back end. It takes beamformed IQ for four receive lines per transmit, turns
four transmits of each line group around in eight 512x64 SRAMs, correlates
each gate over the ensemble, averages the sums over five gates and three
lines, and sends an 8-bit velocity and an 8-bit power per line and gate to the
scan converter. It is one flat level, `oamaru_tdi`, on IHP SG13G2, closed at
120 MHz and to be taken to 125 MHz by timing ECO rounds on the routed
database.

![Placement of oamaru_tdi](runs/placement.png)

## Targets and results

Figures come from the runs named in the last column (records in runs/), on
the commits given there. The slow corner is 1.08 V and 125 C. The RTL is
frozen at commit df4b544, and the outline is fixed from its netlist. Nothing
is signed off yet: the frozen RTL has been through the clock tree, and the
`signoff` command has not been run as a whole.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.333 ns (120 MHz), slack >= 0 | +0.15 ns after placement (ideal clocks); +0.329 ns after the tree and repair (placement parasitics); not routed | clock tree record, 565a51f |
| Core clock after the timing ECO | 8.0 ns (125 MHz) | no ECO yet; the same tree timed at 8.0 ns gives -0.004 ns | clock tree record, 565a51f |
| APB clock | 20 ns, asynchronous | +8.24 ns after the tree | clock tree record, 565a51f |
| Hold, slow and fast corners | slack >= 0, 50 ps uncertainty | +0.054 and +0.009 ns after the tree (placement parasitics) | clock tree record, 565a51f |
| Estimate delivery while a group is read | at most 6.0 cycles per gate | 6.0 | bench `test=workload`, c77c040 |
| Sustained rate | recorded | 6.094 cycles per gate (8.312 with the fixed layout of 64e64d6) | bench `test=workload`, c77c040 |
| Source at one beat every three cycles | never held back | 0 stall cycles (2,031 with the fixed layout) | bench `test=paced_source`, c77c040 |
| First-estimate latency | at most 40 cycles | 38 | bench `test=workload`, c77c040 |
| Size | about 31,000 cells | 33,743 at `LANES` = 2 (+8.8%) | floorplan check, 565a51f |
| Outline | 1.5:1 at 53% utilization | die 2,369.76 x 1,580.04 um (3.744 mm2), core 1.49996:1 at 53.1% | floorplan check, 565a51f |
| Keep-out | 150 x 150 um south-east, no cells, no Metal1-4 | 0 cells, blockages on Metal1-4 | floorplan check, 565a51f |
| Pin edges | IQ west, estimates east, APB and scan north | 0 misplaced | floorplan check, 565a51f |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1 | flow settings held by the check; not routed | floorplan check, 565a51f |
| Static IR drop | 3% per rail | not run | |
| DRC and LVS | clean | not run on the frozen RTL | |
| Bench coverage | 90% of lines and branches | 100% and 100% | signoff coverage, df4b544 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (default draw) | signoff mutants, c77c040 |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model self-test, `signoff run signoff/oamaru_tdi.toml --only
lock,design,bench,mutants`, the four-state reset simulation, the flow through
detailed placement with its floorplan check, `signoff run --early` on the
placed database, and the scan shift simulation on that database. Each of the
project's own checks is also run once on a planted fault, which it must find.

Other targets:

| Target | What it does |
|---|---|
| `make` | the flow to the filled GDS (`build/flow/` to placement, `build/flow_backend/` from the clock tree) |
| `make signoff` | the flow, then `signoff run signoff/oamaru_tdi.toml` and the project's checks on the final database |
| `make model` | the Murphi models of the corner-turn protocol (rumur, a few minutes, outside CI) |
| `make cases` | regenerates the testbench vectors in `tests/cases/` from the reference model |

The project needs the installed tools of the machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog and
Python 3. `make model` also needs Debian's `rumur`. `build/` holds everything
that is built and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking testbench, the reset and scan benches, known misses (`tb/pending`) |
| `model/` | the reference model, the vector generator and the protocol models |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by clock and interface, one file per mode and one for the flow |
| `flow/` | ORFS settings and the project's hook scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the plan, the interface specification, the design review and the protocol models |
| `runs/` | the run table, a record of each run that decided something, pictures |
