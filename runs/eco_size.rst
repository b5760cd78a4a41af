Sizing rounds on the routed base database
=========================================

After the fourth sign-off run (runs/signoff_fourth.rst) the base missed
setup by 0.133 ns on 2 endpoints and 19 loads by up to 23 fF, and a second
round of ``flow/eco.tcl`` had made setup worse (-0.394 ns). This record
covers what was read on that database, the change that followed, and the
two sizing rounds that now end the base flow (variants ``eco_size`` and
``eco_size2``, ``flow/eco_size.tcl`` with the procedures of
``flow/eco_sizing.tcl``, ``make flow-eco`` at 8 threads).

What the database showed
------------------------

Read on the ``eco`` database with its own extraction at each corner's RC
(the same figures as sign-off's, runs/correlation.rst):

- The worst path, lane 1's previous_select[4] to previous_q[4], carried five
  hold delay cells (``sg13g2_dlygate4sd3_1``, about 0.68 ns each at the slow
  corner). Hold slack through each of them at the fast corner was +0.48 to
  +0.79 ns: the hold repair that put them in had judged the clocks and wires
  of an earlier stage.
- The last gate of that path, ``_66088_``, had been upsized by the ECO round
  and moved 19 um by legalization; its routed net then carried 120 fF.
- In the dropped second round, the worst path's transfer register had got
  a buffer of the smallest size driving 0.27 pF. ``repair_design`` and
  ``repair_timing`` judge a new buffer's nets without wires ("no estimated
  parasitics. Using wire load models", EST-0027), and those nets were then
  routed round the macro column.
- The 19 load misses were on drivers whose nets run from one pin channel of
  a macro column to the other, round the column: inverters and buffers of
  the smallest size and transfer registers (``sg13g2_sdfrbpq_1``), each with
  a larger size whose limit is 0.6 pF. Given the routed extraction, the ECO
  round's ``repair_design`` still resized only one and buffered two of 116
  (the second round's log).

The change
----------

A sizing round keeps every connection where it can, so that each change is
timed on the parasitics extracted from the routed wires:

1. hold delay cells on setup paths under a target slack are swapped for the
   fastest cell of the same function (``sg13g2_buf_1``, then the two smaller
   delay cells) that leaves at least 50 ps of hold slack through them at
   both corners of the flow, checked after each swap;
2. every driver whose load is over 90% of its Liberty limit at the slow
   corner gets the next size whose limit carries it; one without a larger
   size gets a ``sg13g2_buf_4`` beside it;
3. ``repair_timing -setup`` with sizes and pin swaps only;
4. ``repair_timing -hold`` with 20 ps of margin;
5. legalization of the changed cells with every other cell locked; a
   resized cell moved more than ``ECO_MAX_MOVE`` is put back with its old
   size, place and orientation (for a load, a buffer goes beside it);
6. incremental global and detailed routing of the nets that changed,
   antenna repair, fill.

No clock tree cell or net is touched. The flow SDC (scan_en and test_mode
free, so both modes' paths are seen) times the round.

Round ``eco_size`` (base, 8.333 ns)
-----------------------------------

Settings: ECO_SETUP_MARGIN 0.10, ECO_RELAX_TARGET 0.20, ECO_HOLD_MARGIN
0.05, ECO_LOAD_FRACTION 0.9, ECO_MAX_MOVE 100. The round made 8 hold delay
cells faster (the five on the worst path among them), resized 65 drivers
for load and buffered one (``_68247_``, a ``sg13g2_nor2_2``, which has no
larger size), found no setup path under its margin after that, and added
one hold buffer. Legalization moved changed cells up to 107 um. 234 nets
were routed again; two antenna repair rounds left none over; detailed
routing ended with no violation. Against its start: 22 cells added (the two
buffers and 20 antenna diodes), 73 resized, 44 moved.

Trials on the way, recorded so that they are not repeated:

- With a guard of 15 um (the same round otherwise), 20 transfer registers
  were put back and buffered instead; the buffers, legalized up to 71 um
  away, took the round's own estimate from +0.18 to +0.02 ns. The guard
  stands at 100 um.
- Put back without its orientation, a register stood flipped in its row and
  lost its supply pins (PSM-0069 in the final report). The orientation is
  now restored too.

The first run of this round was timed by a whole sign-off run (``signoff
run signoff/oamaru_tdi.toml -j 7 --out build/signoff/oamaru_tdi_eco_size``).
Its script differed from the one committed in 8ec10e7 only in the guard, the
restored orientation, the names of new buffers and the count of rerouted
nets in the log. The guard put nothing back at 100 um, and the committed
round gave the same changes and the same flow figures. The sign-off run read:

- setup +0.053 ns at 8.333 ns (iq_tx[0] to u_ingest.error_event), hold
  +0.031 ns (fast corner), both modes, all corners;
- one load over: transfer_data[13] at 303.3 fF, a net that was 243 fF before
  the round and was routed again beside the round's changes;
- DRC, LVS, IR, equivalence, gate-level simulation and every other check
  passed; the slack row of signoff/pending then had nothing under it.

Round ``eco_size2`` (base, 8.333 ns)
------------------------------------

The same settings on the first round's extraction. It made 5 more hold
delay cells faster (paths between +0.17 and +0.20 ns) and resized 6
drivers for load, among them transfer_data[13]. Legalization would have
moved transfer_data[12] 169 um, so it was put back at its size with a
``sg13g2_buf_4`` beside it. No setup or hold path was under its margin. 32
nets were routed again, one antenna repair round left none over, and
detailed routing ended with no violation. Against its start: 5 cells added,
10 resized, 3 moved.

The flow's reports of each database, functional mode, extracted at each
corner's RC:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at 8.333 ns
     - Setup at 8.0 ns
     - Hold, slow / fast
     - Loads over
     - Cells (buffers and delay cells)
   * - ``eco`` (the fourth run's base)
     - -0.133 (1 endpoint)
     - -0.466 (17 endpoints)
     - +0.048 / -0.017 (flow SDC)
     - 19
     - 48,536 (7,767)
   * - ``eco_size``
     - +0.100
     - -0.233 (9 endpoints)
     - +0.074 / +0.031
     - 1
     - 48,538 (7,769)
   * - ``eco_size2``
     - +0.242
     - -0.091 (7 endpoints)
     - +0.074 / +0.031
     - 0
     - 48,539 (7,770)

On ``eco_size`` the flow's report read every path at +0.100 ns or more,
while sign-off's worst path was an input path at +0.053 ns (iq_tx[0] to
u_ingest.error_event). Port budgets count from the registers' mean clock
arrival (constraints/oamaru_tdi_ports.sdc), which the flow works out in a
session with both corners loaded and sign-off one corner at a time. This
was not examined further, and sign-off's own figures below are the ones
that count.

Sign-off of the base
--------------------

The base database of ``eco_size2`` was signed off in two runs on commit
8ec10e7 with signoff/pending empty. ``signoff run signoff/oamaru_tdi.toml
--only slack --record`` renewed the slack figures of runs/signoff.csv
(setup -0.133 to +0.242 ns), and then the whole run with the release bars,
``signoff run signoff/oamaru_tdi.toml --release -j 7``, gave::

    SIGNOFF PASS oamaru_tdi: 30 passed; not applicable: frozen, rebuilt, levels, faults

A whole run started before the pending rows were taken out failed only on
those rows ("nothing fails under the pending row ... remove the row") and
was stopped during DRC.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Fourth run (``eco``)
     - Fifth run (``eco_size2``, release)
   * - Setup, functional mode, slow corner
     - -0.133 ns, 2 endpoints
     - +0.242 ns (transfer_data[19] to lane 0's previous_q[10])
   * - Hold, worst mode and corner
     - +0.032 ns
     - +0.031 ns (fast corner, shift and functional modes)
   * - Loads over the limit
     - 19, worst 323.2 fF
     - 0
   * - Slew, fanout, clock-pin slew
     - met
     - met
   * - DRC, LVS, antennas
     - clean
     - clean (590 KLayout rules, 864 s); LVS compared 172,336 instances
   * - Static IR drop, VSS / VDD
     - 0.113% / 0.105%
     - 0.113% / 0.105%
   * - Power at the typical corner, workload run
     - 65.10 mW
     - 65.09 mW
   * - Placed instances, cell area
     - 48,736, 878,984 um2
     - 48,763, 879,169 um2
   * - Mutants, coverage
     - 28 of 30, 20 of 20; 100% lines and branches
     - 28 of 30, 20 of 20; 100% lines and branches

The SHA-256 of the signed-off database and GDS were written down at the
start of the run (``6_final.odb`` 069757887b16e19a..., ``6_final.gds``
5e14deda4db67bc6...) and read again after the 125 MHz round had run: both
were unchanged, so this run also stands as the base's run after the last
round.

Rebuild from the committed files
--------------------------------

The flow was run again from an empty build folder, with the flow scripts
and settings of 8ec10e7 and the one change to ``flow/backend.mk`` that
commit 2b3b8b1 carries (the GDS of the intermediate rounds ``eco`` and
``eco_size`` is no longer written). Every
stage gave the figures above again (base before the rounds -2.752 ns on 58
endpoints and 48,478 cells, ``eco_size`` +0.100 ns, ``eco_size2`` +0.242 ns,
hold +0.074 and +0.031 ns, 48,539 cells in the flow's count), and the
rebuilt ``eco_size2/6_final.odb`` has the SHA-256 written down above
(069757887b16e19a...), so it is the signed-off database byte for byte. Its
GDS differs in bytes only, because KLayout writes the time into the header
of the library and of every cell. ``make check-rebuild`` compares content
fingerprints that leave out those dates and the checkout's folder (the
database stores the path of each RTL file), and runs/rebuild_fingerprints.txt
holds them for this database. ``make check-rebuild-test`` sees the check
pass on the database written again and on a copy with the RTL paths of
another checkout, and fail on a cell moved by one site, a wire stub and a
shape added to the GDS.
