125 MHz timing ECO rounds
=========================

The late change takes the core clock from 8.333 to 8.0 ns by rounds of
``flow/eco125.tcl`` on the routed base database (``make flow-eco125``). One
round has run so far, on the base of the fourth sign-off run
(runs/signoff_fourth.rst, commit 6d6f20a), as ``make
build/flow_backend/stamps/base/eco125_1.done`` at 7 threads on commit
a64e5b9. It was then checked with ``signoff run
signoff/oamaru_tdi_eco125.toml -D round=eco125_1 --only frozen,slack`` and
with ``make check-eco125-frozen``. No whole sign-off run of a round has been
made, so runs/eco125_rounds.csv, which ``scripts/eco125_record.py`` writes
from whole-run reports (it stops on a report without the equivalence check),
does not exist yet.

Round 1
-------

Sign-off read the start at -0.466 ns at 8.0 ns (``make signoff-margin8``).
The round's own reading of the start on the flow's SDC was -0.47 ns, with
the failing endpoints in these classes (start unit to end unit)::

    before class gen_lane[1] -> gen_lane[1]         10 endpoints
    before class u_corner_turn -> gen_lane[0]        4 endpoints
    before class iq_tx[1] -> u_ingest                1 endpoints
    before class u_corner_turn -> u_corner_turn      1 endpoints
    before class scan_en -> u_corner_turn            1 endpoints
    before class u_corner_turn -> gen_lane[1]        1 endpoints

It held the 2,321 clock tree cells and 2,323 clock nets, repaired slew and
load 20% inside the limits, setup 50 ps past zero and hold 30 ps, and ended
at +0.06 ns on its estimates. It added 3 cells, resized 32 and moved 20
(``eco125_changes.txt``), routed 90 nets again and needed no antenna repair.
Detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (base, eco)
     - Round 1 (eco125_1)
   * - Setup at 8.0 ns, slow corner (signoff)
     - -0.466 ns, 17 endpoints, 1.936 ns in all
     - -0.732 ns, 9 endpoints, 3.116 ns in all
   * - Hold, slow / fast (signoff)
     - +0.078 / +0.032 ns at 8.333 ns
     - +0.077 / +0.025 ns
   * - Cells added / removed / resized / moved against the start (signoff)
     - none
     - 3 / 0 / 32 / 20, 0.047% of 48,736 added or moved
   * - Load misses, slow corner (flow)
     - 19
     - 15
   * - frozen (signoff): ports, pins, pin order, outline, clock tree, logic
     - none
     - 6 of 6 passed
   * - Macro places and grid shapes (``check-eco125-frozen``)
     - none
     - passed, 8 macros and 9,147 shapes as at the start

``make check-eco125-frozen-test`` on the round's database failed as it
must on both planted faults (a macro moved 4.8 um, a Metal5 strap of VDD cut
in two).

The round made setup worse. Its worst path, transfer_data[118] to lane 1's
previous_q[4], is the one that the base's dropped second round made worst
(runs/signoff_fourth.rst): a buffer of the smallest size drives 0.27 pF, and
the last gate before the register drives 0.12 pF with 1.20 ns of slew,
behind five hold delay cells. We read this as the same effect in both
rounds: they resize and legalize cells on these channel-to-band nets, and
detailed routing takes the new wires round the macro column again. That has
not been checked net by net. Before a second round, the round script has to keep a
resized cell where it stood and leave the wires of nets whose pins did not
move; the hold cells on lane 1's paths come from its late gated clock and
need the clock gate fix that runs/signoff_fourth.rst names.
