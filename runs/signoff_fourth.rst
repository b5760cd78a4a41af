Fourth sign-off run: sign-off's RC corners in the flow, one ECO round
====================================================================

``make signoff`` on commit 6d6f20a. The build folder held the database that
``make flow-eco`` had built from the floorplan on, with the flow of commits
8069921 to 2b861cd (no flow input changed after that): the RC corners of
sign-off in every stage, channel buffers also on single-channel SRAM nets
driven from outside and fixed in place, clock leaves split after the tree,
and one ECO round that no longer moves capture registers. The block is one
flat level, so this is its flat timing.

What changed and why
--------------------

The third run's database read -0.463 ns in sign-off and -0.270 ns in the
flow. The two extractions are the same file; sign-off scales its
capacitance to 1.12 at the slow corner and 0.88 at the fast one, and the
flow's worst path was a scan_en path that the functional mode does not time
(runs/correlation.rst). With the flow at the same corners, each stage's
functional figure is now sign-off's. The SRAM address buffers and the clock
leaves were fixed at their cause (doc/design_review.rst, layout review).

Placement with the transfer registers seeded in the band between the mouths
was tried on a scratch copy and overflowed global routing
(runs/placement_channels.rst), so the main build kept the free placement.

Flow figures
------------

From ``flow/report_stage.tcl``, functional SDC, slow corner unless noted;
global route from the flow's own report with the flow SDC:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 8.333 ns
     - Setup at 8.0 ns
     - Hold, slow / fast
     - Slew / load misses
     - Cells (buffers)
   * - Clock tree, repaired
     - +0.180
     - -0.153 (5 endpoints)
     - +0.051 / -0.011
     - 0 / 1
     - 48,165 (7,396)
   * - Global route, repaired
     - -1.26 (flow SDC, global-route parasitics)
     - not read
     - +0.05 (flow SDC)
     - not read
     - not read
   * - Routed and filled
     - -2.419 (40 endpoints)
     - -2.752 (58 endpoints)
     - +0.026 / -0.063 (28 endpoints)
     - 26 / 73
     - 48,478 (7,709)
   * - ECO round with capture register moves (dropped)
     - -0.348 (7 endpoints)
     - not read
     - -0.080 / -0.135 (104 endpoints)
     - 4 / 21
     - not read
   * - ECO round, final (variant ``eco``)
     - -0.133 (1 endpoint)
     - -0.466 (17 endpoints)
     - +0.048 / -0.017 (1 endpoint, flow SDC)
     - 0 / 19
     - 48,536 (7,767)
   * - Second ECO round on the first one (dropped)
     - -0.394 (4 endpoints)
     - -0.727 (20 endpoints)
     - +0.076 / +0.032
     - 0 / 17
     - 48,539 (7,770)

Global routing had no overflow (18.1% of the resources used, 3,587 mm). The
global routes read 1.26 ns short where the tree had read +0.180: lane 1's
previous_q[0] stood in the east column's south channel with its load in the
band, and its net of 0.34 pF reached the load with 2.14 ns of slew. The
routed database was worse still, -2.419 ns, with 26 slew and 73 load misses.

The ECO round first still moved the 22 capture registers that placement had
left outside their channels back beside their pins. Their clock leaves
stayed where the tree had put them, so the round left 0.350 ns of clock-pin
slew at the slow corner and 104 hold misses at the fast corner. Without
those moves (commit 2b861cd) the round found 60 slew, 2 fanout and 128 load
misses, resized 52 cells and added 3 buffers for them, upsized 23 cells for
setup, added 55 hold buffers, routed 278 nets again and needed two antenna
repair rounds (15 diodes), after which none was left. Detailed routing ended
with no violation.

A second round on the first one's extraction changed little (3 cells added,
21 nets routed again) and made setup worse, -0.394 ns on 4 endpoints. Its
worst path, transfer_data[118] to lane 1's previous_q[4], carries five hold
delay cells (3.4 ns) that the lane's late gated clock needs at the fast
corner, and a buffer of the smallest size on a 0.27 pF net. That round was
dropped; one round stands (commit 6d6f20a).

Sign-off
--------

Checks that passed: lock, design, size, structure, antenna, placement, grid,
coverage (100% of lines and branches), bench (16 items, the new
``lost_transmit_0`` run among them), macros, crossings, equiv, parasitics,
corners, power, gatesim, clocks, constrained, exceptions, sdc, mutants (28
of 30, 20 of 20), routing, rtl, ir, lvs, drc and goals (the outline's
``die_area_um2`` among them). Hold is met in every mode and corner, +0.032
ns at worst (fast corner). No register clock pin is over 150 ps at the
typical corner, and no pin breaks a slew limit. Power is 65.10 mW at the
typical corner on the workload run, and the static drop is 0.113% on VSS
and 0.105% on VDD. The kit's DRC deck passed in 2,461 s with the SRAM macros
as black boxes and density not checked, and LVS passed with the same black
boxes. The verdict line::

    SIGNOFF OPEN oamaru_tdi (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

Both open checks failed only under rows of signoff/pending. The run wrote
its figures to runs/signoff.csv. ``make signoff`` then ran the project's own
checks: the four-state reset simulation of the RTL passed, and on the
final database the layout check passed and failed on its three planted faults, and the scan
shift passed through all eight chains and failed on its two planted faults.
``make signoff-margin8`` timed the same database at 8.0 ns with sign-off's
own setup check: -0.466 ns on 17 endpoints, 1.936 ns in all, the same worst
path. The flow's report of the same database read -0.133 ns at 8.333 ns and
-0.466 ns at 8.0 ns, as sign-off did.

The checks that did not pass, in the tool's own words (shortened)::

    OPEN  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 19 pins over; worst _68099_/Y 323.2 fF (at most 300), _68247_/Y 321.9 fF (at most 300)
    OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.13255 ns (at least 0), gen_lane[1].u_lane.previous_select[4]$_DFFE_PN0P_/Q to gen_lane[1].u_lane.previous_q[4]$_SDFF_PN0_/D; 2 of 13578 endpoints miss, by 0.1458 ns in all

Against the third run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (0394f1a)
     - Fourth run (6d6f20a)
   * - Setup at 8.333 ns
     - -0.463 ns, 11 endpoints, 1.865 ns in all
     - -0.133 ns, 2 endpoints, 0.146 ns in all
   * - Flow's figure on the same database
     - -0.270 ns (flow SDC, nominal RC)
     - -0.133 ns (functional SDC, sign-off's RC)
   * - Hold
     - +0.017 ns
     - +0.032 ns
   * - Slew misses, slow corner
     - 9 (SRAM address pins)
     - 0
   * - Load misses, slow corner
     - 66, worst 349.8 fF
     - 19, worst 323.2 fF
   * - Clock-pin slew misses, typical corner
     - 16, worst 405 ps
     - 0
   * - Setup at 8.0 ns (``signoff-margin8``)
     - -0.796 ns, 39 endpoints, 9.8 ns in all
     - -0.466 ns, 17 endpoints, 1.936 ns in all
   * - Power, typical corner
     - 64.87 mW
     - 65.10 mW

The 8.0 ns figure of the third run's database was measured in this session
with signoff/oamaru_tdi_margin8.toml on that database before it was
replaced.

What comes next
---------------

The two setup endpoints and the 19 loads are on nets between the east
column's channels and the band. The worst paths carry hold delay cells, and
lane 1's round clock gate drives its tree's first buffer over a long wire
(0.57 ns of slew at its output at the slow corner). We expect that a lane
clock gate placed at its tree's root would need fewer of those cells; that
has not been tried. A fifth placement change of the transfer path is not
planned.
