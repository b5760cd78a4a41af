125 MHz timing ECO rounds
=========================

The late change takes the core clock from 8.333 to 8.0 ns by rounds on the
routed base database (``make flow-eco125``). A round is the sizing round of
the base (``flow/eco_size.tcl``, runs/eco_size.rst) run with CORE_PERIOD at
8.0 and the settings ECO_SETUP_MARGIN 0.08, ECO_RELAX_TARGET 0.25,
ECO_HOLD_MARGIN 0.05, ECO_LOAD_FRACTION 0.9 and ECO_MAX_MOVE 100. It holds
every clock tree cell and net. The start is the signed-off base database
(variant ``eco_size2``), with 48,763 placed instances.

Round 1 (``eco125_1``)
----------------------

Run as ``make flow-eco125`` at 8 threads on commit 8ec10e7. The round read
the start at -0.09 ns at 8.0 ns on the flow SDC, with the failing endpoints
in these classes (start unit to end unit)::

    before class u_corner_turn -> gen_lane[0]        1 endpoints
    before class gen_lane[1] -> gen_lane[1]          3 endpoints
    before class scan_en -> u_corner_turn            1 endpoints
    before class u_corner_turn -> u_corner_turn      1 endpoints
    before class u_corner_turn -> gen_lane[1]        1 endpoints
    before class u_estimator -> u_estimator          1 endpoints

It made 25 hold delay cells faster, resized one driver for load, and
resized 6 cells and swapped pins on 6 for setup, which ended at +0.07 ns on
its estimates (sizes and pin swaps could not take every path to its 80 ps
margin). No hold path was under 20 ps and no resized cell was put back. 84
nets were routed again and detailed routing ended with no violation. Against
the start: 3 cells added (antenna diodes), 32 resized, 2 moved.

The flow's report of the round's database, functional mode, at 8.0 ns:
setup +0.033 ns, hold +0.073 ns (slow) and +0.031 ns (fast), no slew or
load over. Since the round met the period with every check, no second round
was run. A second round (``eco125_2``) had been started from it for more
margin and was stopped before its routing, unused.

Sign-off of round 1
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oamaru_tdi_eco125.toml -D round=eco125_1 --record -j
7`` on commit 8ec10e7 (signoff/pending empty)::

    SIGNOFF PASS oamaru_tdi_eco125: 30 passed; not applicable: rebuilt, levels, faults, record

``scripts/eco125_record.py`` wrote runs/eco125_rounds.csv from its report.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Start (base, ``eco_size2``)
     - Round 1 (``eco125_1``)
   * - Setup at 8.0 ns, functional mode, slow corner
     - -0.091 ns, 7 endpoints, 0.272 ns in all (``make signoff-margin8``)
     - +0.033 ns (a CORDIC stage of the estimator, y_out[7] to x_out[12])
   * - Hold, slow / fast
     - +0.074 / +0.031 ns at 8.333 ns
     - +0.073 / +0.031 ns
   * - ``[frozen]``: ports, pins, pin order, outline, clock tree, logic
     - none
     - 6 of 6 passed
   * - Instances added / removed / resized / moved against the start
     - none
     - 0 / 0 / 32 / 2, 0.0041% of 48,763 added or moved (goal at most
       3%); 170 nets routed again. The three antenna diodes that the round
       added are placed cells (48,766) but not counted as added.
   * - Equivalence with the frozen RTL
     - passed
     - passed
   * - Loads, slew, fanout, clock-pin slew
     - met
     - met
   * - DRC, LVS, antennas
     - clean
     - clean (862 KLayout rules, 2,716 s)
   * - Static IR drop, VSS / VDD
     - 0.113% / 0.105%
     - 0.117% / 0.109%
   * - Power at the typical corner, workload run
     - 65.09 mW at 8.333 ns
     - 67.67 mW at 8.0 ns

``make check-eco125-frozen`` passed on the round (8 macros and 9,147 grid
shapes on Metal1, Metal5 and TopMetal1 as at the start), and
``make check-eco125-frozen-test`` failed as it must on a macro moved 4.8 um
and on a Metal5 strap cut in two. The layout check and the scan shift
through all eight chains passed on the round's database.

Release run
~~~~~~~~~~~

After the round's figures were recorded, ``signoff run
signoff/oamaru_tdi_eco125.toml --release -j 12`` on the same database gave::

    SIGNOFF PASS oamaru_tdi_eco125: 31 passed; not applicable: rebuilt, levels, faults

with the same figures (setup +0.033 ns, hold +0.031 ns, 0.0041% added or
moved) and the record check passed on all 20 figures.

Round 1 of the first round script (dropped)
-------------------------------------------

The first round script (``flow/eco125.tcl`` at commit 02560f5, since
replaced) repaired slew and load 20% inside the limits, setup 50 ps past
zero and hold 30 ps with ``repair_design`` and ``repair_timing``, on the
base of the fourth sign-off run. It kept the clock tree, logic, pins, macros
and grid (3 cells added, 32 resized, 20 moved), but took sign-off's setup at
8.0 ns from -0.466 to -0.732 ns. Its worst path, transfer_data[118] to lane
1's previous_q[4], had a buffer of the smallest size driving 0.27 pF, which
repair had judged without wires, behind five hold delay cells that had
+0.5 to +0.8 ns of hold slack at the fast corner. That reading led to the
sizing rounds (runs/eco_size.rst).
