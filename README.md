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
is signed off: the fourth whole `signoff run` (runs/signoff_fourth.rst,
`make signoff` on commit 6d6f20a) ended SIGNOFF OPEN, with setup and load
misses that signoff/pending lists.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.333 ns (120 MHz), slack >= 0 | -0.133 ns (2 endpoints, 0.146 ns in all, lane 1 word select routed round the east macro column) | fourth sign-off run, 6d6f20a |
| Core clock after the timing ECO | 8.0 ns (125 MHz) | -0.466 ns on the base at 8.0 ns (17 endpoints; -0.796 ns on the third run's base); the first 125 MHz round read -0.732 ns (9 endpoints) and is not signed off | `make signoff-margin8`, 6d6f20a; runs/eco125_rounds.rst, a64e5b9 |
| APB clock | 20 ns, asynchronous | met in both modes | fourth sign-off run, 6d6f20a |
| Hold, every mode and corner | slack >= 0, 50 ps uncertainty | +0.032 ns (fast corner) | fourth sign-off run, 6d6f20a |
| Estimate delivery while a group is read | at most 6.0 cycles per gate | 6.0 | bench `test=workload`, c77c040 |
| Sustained rate | recorded | 6.094 cycles per gate (8.312 with the fixed layout of 64e64d6) | bench `test=workload`, c77c040 |
| Source at one beat every three cycles | never held back | 0 stall cycles (2,031 with the fixed layout) | bench `test=paced_source`, c77c040 |
| First-estimate latency | at most 40 cycles | 38 | bench `test=workload`, c77c040 |
| Size | about 31,000 cells | 33,743 at `LANES` = 2 (+8.8%) | floorplan check, 565a51f |
| Outline | 1.5:1 at 53% utilization | die 2,369.76 x 1,580.04 um (3.744 mm2), core 1.49996:1 at 53.1% | floorplan check, 565a51f; `die_area_um2` goal in the fourth sign-off run |
| Keep-out | 150 x 150 um south-east, no cells, no Metal1-4 | 0 cells, no Metal1-4 shapes in the GDS | layout check, fourth sign-off run, 6d6f20a |
| Pin edges | IQ west, estimates east, APB and scan north | 0 misplaced | floorplan check, 565a51f |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1 | held in the GDS and DEF, nothing on TopMetal2 | layout check, fourth sign-off run, 6d6f20a |
| Antenna | no violation | none | fourth sign-off run, 6d6f20a |
| Slew, load and fanout limits | Liberty's | slew and fanout met; 19 pins over in load at the slow corner (worst 323.2 fF against 300 fF) | fourth sign-off run, 6d6f20a |
| Clock-pin slew | 150 ps at the typical corner | met on all 6,463 register clock pins | fourth sign-off run, 6d6f20a |
| Power | recorded | 65.1 mW at the typical corner, workload run | fourth sign-off run, 6d6f20a |
| Static IR drop | 3% per rail | 0.105% VDD, 0.113% VSS, fed over the block's TopMetal1 pins | fourth sign-off run, 6d6f20a |
| DRC and LVS | clean | clean (the kit's decks, SRAMs as black boxes, density not checked) | fourth sign-off run, 6d6f20a |
| Bench coverage | 90% of lines and branches | 100% and 100% | fourth sign-off run, 6d6f20a |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (default draw) | fourth sign-off run, 6d6f20a |

The flow's own timing now agrees with sign-off's on the same database: both
read -0.133 ns after the ECO round (runs/correlation.rst gives the cause of
the earlier 0.19 ns gap).

## Status

The block is one flat level, so its timing is flat timing. Four whole
`signoff run`s of the routed design are recorded: the first on a clean
checkout of 04d0b73, the second and third on da1b6ee and 0394f1a
(runs/signoff_first.rst to runs/signoff_third.rst), and the fourth on
6d6f20a, after the flow was run again from the floorplan with the RC
corners of sign-off, the new SRAM input buffers and clock leaf split, and
one ECO round (runs/signoff_fourth.rst). Its verdict was SIGNOFF OPEN:
every check passed but electrical and slack, whose misses stand in
signoff/pending with their figures. runs/signoff.csv holds the run's figures.

Closed:
- the interface specification, the design plan, the review tables and the
  corner-turn protocol models (`make model`, 54 million states);
- the reference model, the vectors and the self-checking testbench, which
  passes all twelve runs (among them `lost_transmit_0`, two ensembles
  without a transmit 0 between them), with 100% line and branch coverage;
- the full-size RTL at `LANES` = 2, frozen at commit df4b544;
- the outline fixed from the frozen netlist, the floorplan, placement, clock
  trees, global routing without overflow, detailed routing, fill and the GDS;
- timing in the flow at sign-off's RC corners (`flow/layer_rc.tcl`), with
  the functional mode's figure beside the flow SDC's in every stage report;
- SRAM address slew and clock-pin slew, both met in the fourth run;
- one scripted timing ECO round on the routed database (`make flow-eco`),
  with antenna repair, and the hand-off views (`make flow-views`: GDS, LEF,
  Liberty at the slow, typical and fast corners, each written in a session
  of its own, netlist, SPEF and SDC);
- from `signoff`: every check but slack and electrical, among them
  equivalence, RTL match, gate-level simulation, crossings, clocks, DRC, LVS,
  antennas, IR drop, power and the outline goal;
- the project's own checks: floorplan, size and scan targets, the four-state
  reset simulation, the scan shift through all eight chains and the layout
  check, each seen to fail on a planted fault.

Open (signoff/pending gives each figure):
- setup at 8.333 ns: -0.133 ns on 2 endpoints, lane 1's previous-word
  select to its previous_q registers. Global placement puts word-select logic
  into the east column's pin channels, so its nets go round the column, and
  hold delay cells sit on the same paths. Four placement changes of the
  transfer path each overflowed global routing
  (runs/placement_channels.rst), and a second ECO round made setup worse
  (-0.394 ns), so the class stays open with its best figure;
- 19 load misses at the slow corner on the same nets, worst 323.2 fF
  against 300 fF;
- the netlist is not declared frozen, since the base has not passed;
- the 125 MHz rounds: the round script (`flow/eco125.tcl`, `make
  flow-eco125`), the configuration (`signoff/oamaru_tdi_eco125.toml`), the
  check of macro places and grid shapes (`make check-eco125-frozen`, seen to
  fail on a moved macro and a cut strap) and the round record script
  (`scripts/eco125_record.py`) are written. One round ran on this base
  (runs/eco125_rounds.rst): it kept the clock tree, logic, pins, macros and
  grid as they were (3 cells added, 20 moved, 0.047% of the start) but took
  setup at 8.0 ns from -0.466 to -0.732 ns, and no whole sign-off run of it
  was made.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model self-test, `signoff run signoff/oamaru_tdi.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation, the flow through
detailed placement with its floorplan check, `signoff run --early` on the
placed database, and the scan shift simulation on that database. Each of the
project's own checks is also run once on a planted fault, which it must find.

Other targets:

| Target | What it does |
|---|---|
| `make` | the flow to the filled GDS (`build/flow/` to placement, `build/flow_backend/` from the clock tree), one timing ECO round on the routed database (`make flow-eco`, variant `eco`) and the hand-off views in `build/views/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) |
| `make signoff` | the flow and the ECO round, then `signoff run signoff/oamaru_tdi.toml --record`, the project's checks on the final database and `make signoff-margin8` |
| `make signoff-margin8` | `signoff run signoff/oamaru_tdi_margin8.toml --only slack`: sign-off's setup of the base database with the core clock at 8.0 ns |
| `make flow-eco125` | the 125 MHz timing ECO rounds on the base database (variants `eco125_1` and `eco125_2`, `flow/eco125.tcl`), signed off by `signoff/oamaru_tdi_eco125.toml` |
| `make check-eco125-frozen` | macro places and the grid's Metal1, Metal5 and TopMetal1 shapes of the last 125 MHz round against the base (`check-eco125-frozen-test` plants a moved macro and a cut strap) |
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
| `tb/` | the self-checking testbench, the reset and scan benches |
| `model/` | the reference model, the vector generator and the protocol models |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by clock and interface, one file per mode and one for the flow |
| `flow/` | ORFS settings and the project's hook scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the plan, the interface specification, the design review and the protocol models |
| `runs/` | the run table, a record of each run that decided something, pictures |
