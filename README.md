# Oamaru-TDI

Oamaru-TDI is the tissue Doppler multiline estimator of a cardiac ultrasound
back end. It takes beamformed IQ for four receive lines per transmit, turns
four transmits of each line group around in eight 512x64 SRAMs, correlates
each gate over the ensemble, averages the sums over five gates and three
lines, and sends an 8-bit velocity and an 8-bit power per line and gate to the
scan converter. It is one flat level, `oamaru_tdi`, on IHP SG13G2, signed
off at 120 MHz and taken to 125 MHz by a timing ECO round on the routed
database. Release 1.1 adds `CTRL.KEEP_POWER`, which sends the power code
of a line under the noise floor unchanged, to both revisions by a functional
ECO on their routed databases. The picture shows the placement that all
revisions share (the ECO rounds only resize and legalize a few cells, and
the functional ECO adds 21).

![Placement of oamaru_tdi](runs/placement.png)

## Targets and results

Figures come from the runs named in the last column (records in runs/), on
the commits given there. The slow corner is 1.08 V and 125 C. The RTL is
frozen at commit df4b544, and the outline is fixed from its netlist.
Both revisions are signed off: the base database passed `signoff run
signoff/oamaru_tdi.toml --release` (SIGNOFF PASS, runs/eco_size.rst), and
the 125 MHz round passed `signoff run signoff/oamaru_tdi_eco125.toml
--release` (SIGNOFF PASS, runs/eco125_rounds.rst), both on databases built
from commit 8ec10e7. Release 1.0 is marked in the Status section. The
table gives release 1.0; the figures of release 1.1 are in its own section
below.

| Target | Specification | 120 MHz base | 125 MHz revision | Run, commit |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 8.333 ns (120 MHz), then 8.0 ns (125 MHz), slack >= 0 | +0.242 ns at 8.333 ns; -0.091 ns at 8.0 ns (7 endpoints, 0.272 ns in all, `make signoff-margin8`) | +0.033 ns at 8.0 ns | base: sign-off of variant `eco_size2`, 8ec10e7; 125 MHz: sign-off of round `eco125_1`, 8ec10e7 |
| Changed instances in the 125 MHz rounds | at most 3% added or moved | n/a | 0 added, 2 moved (0.0041% of 48,763), 32 resized, 170 nets routed again | sign-off `[frozen]` and goal, round `eco125_1` |
| APB clock | 20 ns, asynchronous | met in both modes | met in both modes | sign-off runs above |
| Hold, every mode and corner | slack >= 0, 50 ps uncertainty | +0.031 ns (fast corner) | +0.031 ns (fast corner) | sign-off runs above |
| Estimate delivery while a group is read | at most 6.0 cycles per gate | 6.0 | same RTL | bench `test=workload`, c77c040 |
| Sustained rate | recorded | 6.094 cycles per gate (8.312 with the fixed layout of 64e64d6) | same RTL | bench `test=workload`, c77c040 |
| Source at one beat every three cycles | never held back | 0 stall cycles (2,031 with the fixed layout) | same RTL | bench `test=paced_source`, c77c040 |
| First-estimate latency | at most 40 cycles | 38 | same RTL | bench `test=workload`, c77c040 |
| Size | about 31,000 cells | 33,743 at `LANES` = 2 (+8.8%) | same netlist | floorplan check, 565a51f |
| Outline | 1.5:1 at 53% utilization | die 2,369.76 x 1,580.04 um (3.744 mm2), core 1.49996:1 at 53.1% | same outline | floorplan check, 565a51f; `die_area_um2` goal in the sign-off runs |
| Keep-out | 150 x 150 um south-east, no cells, no Metal1-4 | 0 cells, no Metal1-4 shapes in the GDS | the same | layout check on both databases, 8ec10e7 |
| Pin edges | IQ west, estimates east, APB and scan north | 0 misplaced | pins kept (`[frozen]`) | floorplan check, 565a51f |
| Layers | signals Metal1-5, grid Metal5 and TopMetal1 | held in the GDS and DEF, nothing on TopMetal2 | the same | layout check on both databases, 8ec10e7 |
| Antenna | no violation | none | none | sign-off runs above |
| Slew, load and fanout limits | Liberty's | met | met | sign-off runs above |
| Clock-pin slew | 150 ps at the typical corner | met | met | sign-off runs above |
| Power | recorded | 65.09 mW at the typical corner, workload run | 67.67 mW | sign-off runs above |
| Static IR drop | 3% per rail | 0.105% VDD, 0.113% VSS, fed over the block's TopMetal1 pins | 0.109% VDD, 0.117% VSS | sign-off runs above |
| DRC and LVS | clean | clean (590 KLayout rules in the release run, 862 in the run of `eco_size`) | clean (862 rules, and 590 in the release run) | sign-off runs above |
| Control outputs after reset | none unknown, four-state simulation (Icarus) | none unknown in the RTL, through two resets of each domain; a check of the RTL, no netlist simulated | same RTL | `make check-xprop`, a0d6585 |
| Bench coverage | 90% of lines and branches | 100% and 100% | same RTL | sign-off runs above |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (default draw) | same RTL | sign-off runs above |

The flow's own timing agrees with sign-off's on register paths
(runs/correlation.rst). On port paths it can read up to about 0.05 ns
kinder, because the port budgets count from the registers' mean clock
arrival, which the flow works out with both corners loaded
(runs/eco_size.rst).

## Status

The block is one flat level, so its timing is flat timing. The base flow
ends in three timing ECO rounds on the routed database: `eco`
(`flow/eco.tcl`, repair on the flow's extraction) and two sizing rounds,
`eco_size` and `eco_size2` (`flow/eco_size.tcl`), which make hold delay
cells with hold slack to spare faster and size drivers and setup paths on
the routed extraction (runs/eco_size.rst). The 125 MHz revision is one more
sizing round at 8.0 ns, `eco125_1` (runs/eco125_rounds.rst).

The netlist of the base database (variant `eco_size2`, built from commit
8ec10e7) is frozen: the 125 MHz revision changes only cell sizes, antenna
diodes and places, as sign-off's `[frozen]` table checks against it.

Release 1.0 is the commit tagged `v1.0`, the last one whose message
begins "Release 1.0". The two signed-off databases were built from the flow
of commit 8ec10e7. Up to release 1.0, later commits changed only the list
of 125 MHz rounds (one, `eco125_1`), the 125 MHz configuration's round name
and documents; release 1.1 adds its own files, stages and checks and
leaves the inputs of every 1.0 stage as they were (`make release` at
12da67f found every 1.0 stage up to date by the content of its inputs). So
`make` rebuilds the same databases. The release runs of both
configurations passed on them. A clean rebuild on 2026-12-21 gave the base's signed-off database
byte for byte and the 125 MHz round with the same flow figures, and `make
check-rebuild` holds both final databases to the content fingerprints of
that rebuild in runs/rebuild_fingerprints.txt (runs/eco_size.rst).

`make signoff` was not run as one command for these figures. Its parts were
run one at a time on the same databases: `make flow-eco` and `make
flow-eco125`, the sign-off runs named above, `scripts/eco125_record.py`,
the reset simulation of the RTL, the project's own checks on both
databases, `make check-eco125-frozen` with
its test, `make signoff-margin8` and `make flow-views`.

Closed:
- the interface specification, the design plan, the review tables and the
  corner-turn protocol models (`make model`, 54 million states);
- the reference model, the vectors and the self-checking testbench, which
  passes all twelve runs (among them `lost_transmit_0`, two ensembles
  without a transmit 0 between them), with 100% line and branch coverage;
- the full-size RTL at `LANES` = 2, frozen at commit df4b544, and the
  netlist, frozen with the base database (doc/plan.rst, Late change to
  125 MHz);
- the outline fixed from the frozen netlist, the floorplan, placement, clock
  trees, global routing without overflow, detailed routing, fill and the GDS;
- timing in the flow at sign-off's RC corners (`flow/layer_rc.tcl`), with
  the functional mode's figure beside the flow SDC's in every stage report;
- the 120 MHz base: every sign-off check passes with the release bars, and
  signoff/pending is empty;
- the 125 MHz revision: one round, signed off with the same locked limits,
  `[frozen]` on ports, pins, pin order, outline, clock tree and logic, the
  equivalence with the frozen RTL, and 0.0041% of the instances added or
  moved (runs/eco125_rounds.rst, runs/eco125_rounds.csv);
- the hand-off views of both revisions (`make flow-views`) and the notes
  for the chip's top (doc/integration.rst);
- the four-state reset simulation (`make check-xprop`, passed at a0d6585),
  which is a check of the RTL: no netlist of a database has been simulated
  with it;
- the project's own checks on both final databases: the scan shift through
  all eight chains, the layout check (keep-out, layers, TopMetal2) and the
  macro and grid comparison of the 125 MHz round with its start;
- each of these checks seen to fail on planted faults.

Open, and weaknesses found on the way:
- The layout still puts lane word-select logic and transfer registers in
  the pin channels of the macro columns, so some nets run round a column
  (runs/placement_channels.rst). The ECO rounds close timing and loads
  around this, and the 125 MHz revision has +0.033 ns of setup at the slow
  corner, so a later change to either revision has little room.
- The flow SDC leaves scan_en free, so the flow's repairs also work on scan
  paths that sign-off's functional mode does not time at the core period.
- `constraints/oamaru_tdi_ports.sdc` sources the sign-off command's
  `sdc.tcl` for the registers' mean clock arrival. The views now carry SDC
  files per mode that stand alone, with the budgets written out, and `make
  check-views` holds them and the Liberty models to the database
  (doc/integration.rst, Hand-off views).
- The views' Liberty models hold no on-chip variation, so at the block's
  inputs they read hold up to about 150 ps better than flat timing with
  the 5% derates (doc/integration.rst, Hand-off views).
- The four-state reset simulation runs on the RTL only. No netlist of a
  database has been simulated with it, so a reset lost in synthesis or in
  an ECO round would not show there.
- Mutants 6, 16, 21, 90 and 99 survive, each with the test that was tried
  and why it cannot kill them (runs/mutants.rst).

## Release 1.1

Release 1.1 adds `CTRL.KEEP_POWER` (bit 1, read-write, reset 0). With the
bit at 1, a line whose power code is below `NOISE_FLOOR` leaves with
velocity 0 and its power code unchanged; with the bit at 0 the block is
release 1.0. The bit reaches the core in the configuration word, under the
rules of a `NOISE_FLOOR` write (doc/interface.rst, sections Estimate
arithmetic, Registers and Configuration changes, marked as 1.1's).

The netlist was frozen, so the change is a functional ECO on the routed
databases, and the frozen design's files stay as they are:

- rtl/, tb/, model/, tests/ and the 1.0 configurations are release 1.0.
  The change is `eco/keep_power/rtl.patch` and `bench.patch`, applied to a
  copy in `build/keep_power/src` (`make keep-power-source`), which
  `design_keep_power.json` and `design_keep_power125.json` read.
- The 1.1 netlist is the patched RTL synthesized whole with the frozen
  flow's settings (`make keep-power-synth`), the `files.synth` of both 1.1
  configurations.
- `eco/keep_power/patch.tcl` is the change in the database, read off the
  two netlists by hand: 21 cells with 6 flip-flops, 1 cell removed, 3 pins
  reconnected. `flow/eco_function.tcl` places the new cells in the fill's
  sites with every other cell locked, hangs each new flip-flop on the
  nearest leaf of its clock with fewer than eight sinks, stitches it into
  its domain's chain and routes the changed nets (runs/functional_eco.rst).
- Variants `keep_power` (from `eco_size2`, 8.333 ns) and `keep_power125`
  (from `eco125_1`, 8.0 ns) are signed off by
  `signoff/oamaru_tdi_keep_power.toml` and
  `signoff/oamaru_tdi_keep_power125.toml`: the same locked limits,
  `[frozen]` on ports, pins, pin order, outline and clock tree against the
  1.0 database with the six flops under `except`, equivalence with the 1.1
  netlist, and at most 0.5% of the start's instances added or moved.

| Target | Bar | `keep_power` (120 MHz) | `keep_power125` (125 MHz) | Run, commit |
|---|---|---|---|---|
| Bench on 1.1 | twelve runs pass | 12 of 12 (16 items) | same sources | `make function-keep-power`, 0ff08bb; whole sign-off runs below |
| Extended runs on 1.0's RTL | fail | `config` and `registers` fail, the other ten pass | same bench | `make check-keep-power-bench`, 0ff08bb |
| Coverage on 1.1 | 90% of lines and branches | 100% and 100% | same sources | `make function-keep-power`, 0ff08bb |
| Mutants on 1.1 | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; no survivor on a changed line | same sources | runs/mutants.rst, 0ff08bb |
| Equivalence with the 1.1 netlist, RTL against it | proved | `equiv` 6 of 6, `rtl` 6 of 6 | the same | whole `--record` runs, ae68a16 |
| Setup at the slow corner | slack >= 0 | +0.240 ns at 8.333 ns (1.0: +0.242) | +0.033 ns at 8.0 ns (1.0: +0.033) | the same runs |
| Hold | slack >= 0 | +0.031 ns (fast corner) | +0.031 ns (fast corner) | the same runs |
| Added and moved | at most 0.5% of 48,763 | 21 added, 0 moved, 1 removed: 0.043% | the same: 0.043% | the same runs (`[frozen]` 0 changes, goal `eco_changed_pct`) |
| Power, typical corner | recorded | 65.12 mW | 67.70 mW | the same runs |
| Frozen macros, grid and clock tree cells | as at the start | 8 macros, 9,147 shapes, 2,321 clock cells unchanged | the same | `make keep-power-checks`, 12da67f |
| Scan shift, layout | pass | pass (chains 894 to 897 and 197) | pass | `make keep-power-checks`, 12da67f |
| Reset simulation of the 1.1 RTL (a check of the RTL; no netlist simulated) | no unknown control output | pass | same sources | `make check-xprop-keep-power`, a0d6585 |
| Views: stand-alone SDC, Liberty models | within 1 ps, 10 ps | 0.00 ps, 0.5 ps | 0.00 ps, 0.5 ps | `make flow-views` and `make check-views`, e8d9fb5 |
| Full sign-off | SIGNOFF PASS | PASS (`--record`) | PASS (`--record`) | whole runs, ae68a16 |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS (31 checks) | SIGNOFF PASS (31 checks) | `make release`, 12da67f |

The patch is 21 cells with 6 flip-flops, one cell removed and 3 pins
reconnected; seven of its inputs take a buffered copy of a net that had no
room for another load, and 49 nets are routed again (runs/functional_eco.rst,
runs/functional_eco.csv). Neither round needed a sizing round. The first
build of `keep_power` failed sign-off's `electrical` check, since the patch
had put a ninth load on two nets and tied a port to logic without its
buffer; `flow/eco_function.tcl` now takes buffered copies and stops on any
changed net over fanout 8, which `make check-eco-fanout-test` sees fail on a
bad patch (doc/design_review.rst, Review of release 1.1).

Closed for 1.1: the specification, both patches, the 1.1 netlist, the
bench, coverage and mutants on the patched sources, both 1.1 databases with
whole sign-off runs that passed (`--record`), the record of the change, the
project's checks on both databases, the reset simulation of the 1.1 RTL,
the stand-alone SDC and model check of
the views of all four databases, the rebuild check, and the release target.

Both 1.1 databases are signed off: `make release` ran `signoff run
--release` of both configurations and the project's checks, and passed
(runs/functional_eco.rst, Release runs). Release 1.1 is the commit tagged
`v1.1`, the last one whose message begins "Release 1.1". Its databases
were built by the scripts of commit ae68a16, which later commits leave
unchanged, so `make flow-keep-power flow-keep-power125` on it rebuilds
them. The 1.0 databases still rebuild the same (`make check-rebuild`
passed on 2026-12-21), so 1.0's sign-off stands for them.

Open for 1.1, and weaknesses found on the way:
- The flow's stage reports count slew and capacitance misses but not
  fanout. The functional ECO checks fanout on the nets that it changes
  (FLW-0891), and sign-off's `electrical` check on the whole database is
  what caught the first build's two nets at fanout 9.
- `core_keep_power` and `beat_keep_power` lie 55 and 67 um from their
  leaf's driver, beyond the 40 um aimed at, because the leaf with room
  lies away from their logic; their latency is within 2 ps of the leaf's
  other sinks.
- The open items of 1.0 in the Status section hold for 1.1 too: the pin
  channel logic, the free scan_en in the flow SDC, the views' Liberty
  models without on-chip variation, and the five surviving mutants (runs/
  mutants.rst also lists the 1.1 draw).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model self-test, `signoff run signoff/oamaru_tdi.toml --only
lock,design,bench,mutants,coverage`, the same on release 1.1's patched
sources (`make function-keep-power`), the 1.1 bench on 1.0's RTL, which
must fail in `config` and `registers` (`make check-keep-power-bench`), the
four-state reset simulation of the RTL and of the 1.1 RTL, the flow through
detailed placement with its floorplan check, `signoff run --early` on the
placed database, and the scan shift simulation on that database. Each of the
project's own checks is also run once on a planted fault, which it must find.

Other targets:

| Target | What it does |
|---|---|
| `make` | the flow to the filled GDS (`build/flow/` to placement, `build/flow_backend/` from the clock tree), the base's timing ECO rounds on the routed database (`make flow-eco`: variants `eco`, `eco_size`, `eco_size2`), the 125 MHz round (`make flow-eco125`) and the hand-off views of both revisions in `build/views/120mhz/` and `build/views/125mhz/` (GDS, LEF, Liberty at three corners, each written in a session of its own, netlist, SPEF, SDC) |
| `make signoff` | both revisions, then `signoff run signoff/oamaru_tdi.toml --record`, a whole `signoff run signoff/oamaru_tdi_eco125.toml` of each 125 MHz round with `runs/eco125_rounds.csv` written from their reports (`scripts/eco125_record.py`), the reset simulation of the RTL, the project's checks on both final databases, `make check-eco125-frozen` and `make signoff-margin8` |
| `make signoff-margin8` | `signoff run signoff/oamaru_tdi_margin8.toml --only slack`: sign-off's setup of the base database with the core clock at 8.0 ns |
| `make flow-eco125` | the 125 MHz timing ECO round on the base database (variant `eco125_1`, `flow/eco_size.tcl` at 8.0 ns), signed off by `signoff/oamaru_tdi_eco125.toml` |
| `make check-eco125-frozen` | macro places and the grid's Metal1, Metal5 and TopMetal1 shapes of the last 125 MHz round against the base (`check-eco125-frozen-test` plants a moved macro and a cut strap) |
| `make check-xprop`, `make check-xprop-keep-power` | the four-state reset simulation in Icarus of the RTL and of the 1.1 RTL (`tb/xprop_tb.v`; no netlist): two resets of each domain, `iq_ready`, `est_valid` and `apb_ready` low in their own reset from its first clock edge, and these and `apb_slverr` known in every cycle after each release; `check-xprop-test` plants three registers without reset (`est_valid`, `iq_ready`, `apb_ready`), which it must find |
| `make keep-power-source`, `make keep-power-synth` | release 1.1's patched copy of the sources in `build/keep_power/src`, and its synthesized netlist |
| `make flow-keep-power`, `make flow-keep-power125` | the functional ECO of release 1.1 on the base (`eco_size2`) and on the 125 MHz round (`eco125_1`), variants `keep_power` and `keep_power125` |
| `make signoff-keep-power` | a whole `--record` run of both 1.1 configurations, one after the other, the reset simulation of the 1.1 RTL and the project's checks on both 1.1 databases (an OPEN verdict passes) |
| `make release` | the release: `signoff run --release` of both 1.1 configurations side by side, then the project's checks on the 1.1 sources and databases; it fails unless both give SIGNOFF PASS, and a run that passed on the same inputs is not repeated |
| `make record-keep-power` | runs/functional_eco.csv from sign-off's reports: `--only slack` on both 1.0 databases, the whole 1.1 runs and each round's own reports |
| `make check-eco-fanout-test` | the functional ECO's own fanout and port-buffer check, which must stop a patch with one load too many (FLW-0891); needs the base database |
| `make check-keep-power-frozen` | macro places, grid shapes and clock tree cells of both 1.1 databases against their 1.0 starts |
| `make check-views` | each views folder's stand-alone SDC against the project's SDC (port paths within 1 ps) and its Liberty models against flat timing (within 10 ps); `check-views-test` plants a moved budget and a model of the wrong corner |
| `make check-rebuild` | content fingerprints of the final databases against runs/rebuild_fingerprints.txt (`check-rebuild-test` plants a moved cell, a wire stub and a GDS shape; `record-rebuild` writes the record) |
| `make model` | the Murphi models of the corner-turn protocol (rumur, a few minutes, outside CI) |
| `make cases` | regenerates the testbench vectors in `tests/cases/` from the reference model |

The release runs of 1.0 were `signoff run signoff/oamaru_tdi.toml
--release` and `signoff run signoff/oamaru_tdi_eco125.toml --release`, each
after a `--record` run of its configuration, since a release compares its
figures with runs/signoff.csv. Release 1.1 is `make signoff-keep-power`
(the records), `make record-keep-power`, then `make release`.

A clean build takes longer than one working session, so every stage is
redone only when the content of its inputs changes, and `make` or `make
release` run again in a later session resume from the last finished stage,
as long as `build/` is kept. The clean rebuild on 2026-12-21 took these
times on the 15-core machine at 8 flow threads, with other jobs beside it
(runs/stage_times.csv):

| Part | Minutes |
|---|---|
| Synthesis, floorplan and placement | 12 |
| Clock tree | 12 |
| Global route with its repair | 54 |
| Detailed route, antenna repair and fill | 58 |
| Final database, extraction, GDS and reports | 12 |
| Timing rounds `eco`, `eco_size`, `eco_size2` | 51, 46, 37 |
| 125 MHz round `eco125_1` | 43 (beside `keep_power`) |
| Functional ECO `keep_power` | 38 (the round 26, final report and GDS 4, reports 8); 31 when built again on 2026-12-21 |
| Functional ECO `keep_power125` | 31 (beside `keep_power`) |
| A whole sign-off run | about 50 alone; 74 for each 1.1 run, two side by side at 7 cores (DRC most of it) |
| The two 1.1 release runs (`--release`), side by side at 7 cores | 24 |

So the 1.0 base takes about 4 h 40 min, the 125 MHz round and the 1.1
databases follow it one after another, and only the two 1.1 sign-off runs
are run side by side.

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
| `eco/keep_power/` | release 1.1's change: the RTL and bench patches, the database patch and its bad-input test |
| `signoff/` | the sign-off configurations and the locked limits |
| `doc/` | the plan, the interface specification, the design review and the protocol models |
| `runs/` | the run table, a record of each run that decided something, pictures |
