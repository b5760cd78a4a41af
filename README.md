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
is signed off: the third whole `signoff run` (runs/signoff_third.rst, on
commit 0394f1a) failed on the items that signoff/pending lists.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.333 ns (120 MHz), slack >= 0 | -0.463 ns (11 endpoints, transfer registers to lane word select routed round a macro column) | third sign-off run, 0394f1a |
| Core clock after the timing ECO | 8.0 ns (125 MHz) | no 125 MHz round yet; the flow reads -0.520 ns at 8.0 ns after the second 120 MHz ECO round | third sign-off run, 0394f1a |
| APB clock | 20 ns, asynchronous | met in both modes | third sign-off run, 0394f1a |
| Hold, every mode and corner | slack >= 0, 50 ps uncertainty | +0.017 ns | third sign-off run, 0394f1a |
| Estimate delivery while a group is read | at most 6.0 cycles per gate | 6.0 | bench `test=workload`, c77c040 |
| Sustained rate | recorded | 6.094 cycles per gate (8.312 with the fixed layout of 64e64d6) | bench `test=workload`, c77c040 |
| Source at one beat every three cycles | never held back | 0 stall cycles (2,031 with the fixed layout) | bench `test=paced_source`, c77c040 |
| First-estimate latency | at most 40 cycles | 38 | bench `test=workload`, c77c040 |
| Size | about 31,000 cells | 33,743 at `LANES` = 2 (+8.8%) | floorplan check, 565a51f |
| Outline | 1.5:1 at 53% utilization | die 2,369.76 x 1,580.04 um (3.744 mm2), core 1.49996:1 at 53.1% | floorplan check, 565a51f |
| Keep-out | 150 x 150 um south-east, no cells, no Metal1-4 | 0 cells, no Metal1-4 shapes in the GDS | layout check, third sign-off run, 0394f1a |
| Pin edges | IQ west, estimates east, APB and scan north | 0 misplaced | floorplan check, 565a51f |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1 | held in the GDS and DEF, nothing on TopMetal2 | layout check, third sign-off run, 0394f1a |
| Antenna | no violation | none (repaired in the ECO rounds) | third sign-off run, 0394f1a |
| Slew, load and fanout limits | Liberty's | 9 SRAM address pins over in slew (0.950 ns against 0.595 ns), 66 pins over in load (349.8 fF against 300 fF), fanout met | third sign-off run, 0394f1a |
| Clock-pin slew | 150 ps at the typical corner | 405 ps on 16 ingest head registers | third sign-off run, 0394f1a |
| Power | recorded | 64.9 mW at the typical corner, workload run | third sign-off run, 0394f1a |
| Static IR drop | 3% per rail | 0.091% VDD, 0.115% VSS, fed over the block's TopMetal1 pins | third sign-off run, 0394f1a |
| DRC and LVS | clean | clean (the kit's decks, SRAMs as black boxes, density not checked) | third sign-off run, 0394f1a |
| Bench coverage | 90% of lines and branches | 100% and 100% | third sign-off run, 0394f1a |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (default draw) | third sign-off run, 0394f1a |

## Status

The block is one flat level, so its timing is flat timing. The first whole
`signoff run` of the routed design was made by `make signoff` on a clean
checkout of commit 04d0b73 (runs/signoff_first.rst). The second was made by
`make signoff` on commit da1b6ee, after the flow had been run again from
placement with a buffer per pin channel on the SRAM inputs and an ECO round
that returns misplaced capture registers to their channel
(runs/placement_channels.rst, runs/signoff_second.rst). The third was made
by `make signoff` on commit 0394f1a, which adds a second ECO round on the
first one's extraction (runs/signoff_third.rst). Its verdict was SIGNOFF
FAIL, with 26 checks passed, slack failed (the setup miss that
signoff/pending lists, and two hold rows that nothing failed under any
more, now removed), and clocks and electrical open with every miss listed.
Every miss that is still open stands in signoff/pending with its figure,
and runs/signoff.csv holds the run's figures.

Closed:
- the interface specification, the design plan, the two review tables and the
  corner-turn protocol models (`make model`, 54 million states);
- the reference model, the vectors and the self-checking testbench, which
  passes all twelve runs, with 100% line and branch coverage;
- the full-size RTL at `LANES` = 2, frozen at commit df4b544 after the
  corner-turn layouts that sustain 6.1 cycles a gate;
- the outline fixed from the frozen netlist, the floorplan, placement, clock
  trees (the SRAM branch 0.61 ns ahead of the registers after the ECO
  rounds), global
  routing without overflow, detailed routing, fill and the GDS;
- two scripted timing ECO rounds on the routed database (`make flow-eco`),
  the second on the first one's extraction, with antenna repair (no
  violation left in the second and third sign-off runs), and the hand-off views
  (`make flow-views`, built from the second round's database: GDS, LEF,
  Liberty at the slow, typical and fast corners, each written in a session
  of its own, netlist, SPEF and SDC);
- from `signoff`: equivalence, RTL match, gate-level simulation, crossings,
  structure (after the register map's allowances), grid, macros, placement,
  routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, SDC,
  exceptions, constraints, goals, hold in every mode and corner, and
  shift-mode setup;
- the project's own checks: floorplan, size and scan targets, the four-state
  reset simulation, the scan shift through all eight chains and the layout
  check, each seen to fail on a planted fault.

Open (signoff/pending gives each figure):
- setup at 8.333 ns: -0.463 ns on 11 endpoints, from transfer registers in
  the east column's north channel to lane word-select logic that global
  placement put into the same column's south channel, so the routed nets go
  round the column;
- 66 load misses on such nets at the slow corner (worst 349.8 fF against
  300 fF), and slew on 9 SRAM address pins (0.950 ns against 0.595 ns),
  behind buffers that placement's repair put in the other channel;
- clock-pin slew of 16 ingest head registers, 405 ps at the typical corner
  against 150 ps;
- placement that keeps logic out of the pin channels: three ways were
  tried and each overflowed global routing (runs/placement_channels.rst);
- the 125 MHz ECO rounds.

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
| `make` | the flow to the filled GDS (`build/flow/` to placement, `build/flow_backend/` from the clock tree), two timing ECO rounds on the routed database (`make flow-eco`, the `eco` and `eco2` variants, the second on the first one's extraction) and the hand-off views in `build/views/` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) |
| `make signoff` | the flow and the ECO rounds, then `signoff run signoff/oamaru_tdi.toml --record` and the project's checks on the final database |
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
