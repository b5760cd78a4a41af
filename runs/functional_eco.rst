Functional ECO of release 1.1 (CTRL.KEEP_POWER)
===============================================

Release 1.1 adds ``CTRL.KEEP_POWER`` to both revisions by a functional ECO on
their routed 1.0 databases: ``keep_power`` starts from the base (variant
``eco_size2``) and ``keep_power125`` from the 125 MHz round (``eco125_1``).
The RTL change is ``eco/keep_power/rtl.patch``. The change in the database
is ``eco/keep_power/patch.tcl``, which ``flow/eco_function.tcl`` sources on
each database, and sign-off's ``equiv`` check proves it against the
synthesized 1.1 netlist (``make keep-power-synth``).

The patch
---------

No tool computes the patch. The 1.1 RTL was synthesized whole with the
frozen flow's settings. That netlist came out with 41,755 cells against
41,592 and not one gate name in common with 1.0, so copying its cones would
have brought in hundreds of cells. The patch was therefore read off the two
netlists by hand. Each changed register's cone is cut at a net of the frozen
netlist that keeps its function, and the gates are found by their 1.0
names, each checked for its cell type so that a database with another
netlist stops the script.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Unit
     - Added
     - Removed or reconnected
     - Flip-flops
   * - Register bank
     - 5 flip-flops, 5 hold multiplexers, 3 tie cells, the read term
       (a21o), the bit 9 comparison (xor2) and its OR into the agreement
       (or2): 16
     - ``_64969_/Y`` (agreement of bits 0 to 8) onto a new net, so the OR
       drives the old net and its 19 loads; ``_69252_/A0`` (bit 1 of the
       read word) onto the read term
     - ``u_regs.keep_power``, ``config_hold[9]`` (``pclk``);
       ``config_latest[9]``, ``config_previous[9]``, ``core_keep_power``
       (``clk``)
   * - Estimator
     - 1 flip-flop, its hold multiplexer and tie cell, the blanking NOR of
       bits 0 to 6 and the NOR of bit 7: 5
     - ``_67431_`` (inverter of the blank term) removed, the NOR drives its
       net; ``_69374_/A`` (bit 7) onto the new NOR
     - ``u_estimator.beat_keep_power`` (``clk``)
   * - Scan
     - none
     - the scan input of one flip-flop of the same clock next to each new
       one: 6 pins
     - none

So the patch is 21 cells with 6 flip-flops, one cell removed and 3 pins
reconnected before placement, and 6 scan pins when the flops are stitched.

Trial on the base's first routed database
-----------------------------------------

The script was first run on a scratch copy of the base's filled database
before its timing ECO rounds (``base/6_final.odb``, 48,478 instances),
with the flow's thread count at 4. That database has the same netlist
names as the signed-off one, so the trial shows the script working, but its
timing (setup -2.42 ns before and after the change) is not the release's.

.. code-block:: text

   [INFO FLW-0883] ECO: 21 cells added, 1 removed (0 swept), 3 pins reconnected.
   ECO: 48 nets to route again, 28 of them had wires
   [INFO DRT-0199]   Number of violations = 464.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 3)
   [INFO FLW-0889] ECO: 0 antenna repair rounds, 0 nets still over.
   ECO: 21 cells added, 1 removed, 0 resized, 0 moved, 9 pins reconnected, 48 nets routed again

The router's first three iterations show 275 Metal1 spacing errors, as the
base's own ECO round does on the same database, and the fourth clears them.
On the result the sign-off command passed ``equiv`` and ``rtl`` against the
1.1 netlist and RTL, ``structure`` and ``crossings`` (``--only
equiv,rtl,structure,crossings``), the scan shift passed through all eight
chains (chain 7 now 197 flops long), and the frozen comparison with the
start found the macros, the grid's Metal1, Metal5 and TopMetal1 shapes and
all 2,321 clock tree cells as they were.

Clock leaves
~~~~~~~~~~~~

Each new flop joined the leaf of its own clock, with fewer than eight sinks,
whose driver lay nearest to the middle of its logic. Two flops landed
farther from their leaf than the 40 um aimed at, because the leaf with room
was far from their logic (``core_keep_power``, 99 um to the nearest free
leaf) or the legalizer moved them. Figures from ``flow/eco_clock_report.tcl``
on the trial, with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Leaf (sinks after)
     - To driver (um)
     - Clock-pin slew, slow / fast (ns)
     - Latency, slow / fast (ns)
     - Other sinks' latency, slow
   * - ``u_regs.keep_power``
     - ``clknet_5_8_0_pclk`` (8)
     - 29.9
     - 0.038 / 0.017
     - 0.507 / 0.216
     - 0.506 to 0.507
   * - ``u_regs.config_hold[9]``
     - ``clknet_5_24_0_pclk`` (7)
     - 17.5
     - 0.036 / 0.016
     - 0.500 / 0.213
     - 0.500
   * - ``u_regs.config_latest[9]``
     - ``clknet_leaf_18_clk_regs`` (6)
     - 40.1
     - 0.037 / 0.016
     - 2.642 / 1.160
     - 2.639 to 2.642
   * - ``u_regs.config_previous[9]``
     - ``clknet_leaf_18_clk_regs`` (6)
     - 42.8
     - 0.037 / 0.016
     - 2.642 / 1.160
     - 2.639 to 2.642
   * - ``u_regs.core_keep_power``
     - ``clknet_leaf_18_clk_regs`` (6)
     - 48.8
     - 0.037 / 0.016
     - 2.642 / 1.160
     - 2.639 to 2.642
   * - ``u_estimator.beat_keep_power``
     - ``clknet_leaf_34_clk_regs`` (7)
     - 67.1
     - 0.037 / 0.016
     - 2.645 / 1.162
     - 2.644 to 2.645

The new sinks' latencies lie within 3 ps of their leaves' other sinks, and
no clock-pin slew is near the limit of 150 ps.

The 120 MHz database (``keep_power``)
-------------------------------------

First build, and why it was built again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage first ran on the rebuilt base database (``eco_size2``, byte for
byte the signed-off one, runs/eco_size.rst) with the scripts of commit
52318f7: 21 cells, 0 moved, 48 nets routed again, flow setup +0.240 ns and
hold +0.032 ns at 8.333 ns. A sign-off run with ``--only
equiv,rtl,frozen,slack,goals`` passed those checks. The first whole
sign-off run of it (scripts of commit deb8e21, 2026-12-21) then failed
``electrical``, 12 of 19 items:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst _64399_/Y 9 (at most 8), place17067/X 9 (at most 8)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_wdata[1]

The patch had tied the hold multiplexers of ``config_latest[9]`` and
``config_previous[9]`` to ``_64399_/Y``, which drove 7 loads, the reset of
``core_keep_power`` to a reset buffer that drove 8, and the hold
multiplexer of ``keep_power`` straight to the port ``apb_wdata[1]`` rather
than to its input buffer. The flow's stage report counts slew and
capacitance misses but not fanout, so the round had not seen it. That run
was stopped in its ``drc`` check, since the database it judged was to be
replaced; every other check it had finished passed.

``flow/eco_function.tcl`` now ties every input of the patch to a net of the
frozen netlist through ``eco_load_net``: the net itself where it drives
fewer than 8 loads, or else the nearest net that carries the same signal
through non-inverting buffers of the frozen netlist, up or down its buffer
tree, and an input port's net always through its buffer. Before routing,
the round stops with FLW-0891 if a changed net drives more than 8 loads or
a port meets logic unbuffered; ``make check-eco-fanout-test`` sees that
happen on a patch with one load too many (``eco/keep_power/fanout_over.tcl``,
run on 2026-12-21). Sign-off's equivalence check proves the substitutions
with the rest of the patch.

The round
~~~~~~~~~

``make flow-keep-power`` at 8 flow threads, scripts of commit ae68a16
(2026-12-21, 31 minutes to the final database and reports). Seven inputs
took a buffered copy (``eco_load_copies.txt``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Net asked for (loads)
     - Net taken (loads before)
   * - ``eco_keep_power_hold/A1``
     - ``apb_wdata[1]`` (the port)
     - ``net6539``, the output of its input buffer (2)
   * - ``eco_config_previous_9_hold/S``
     - ``_27616_`` (8, after ``eco_config_latest_9_hold``)
     - ``net15804`` (6)
   * - ``u_regs.core_keep_power/RESET_B``
     - ``net17055`` (8)
     - ``net17056``, one buffer up the reset tree (7)
   * - ``SCE`` of ``u_regs.keep_power``
     - ``net17811`` (8)
     - ``net17814`` (6)
   * - ``SCE`` of ``u_regs.config_hold[9]``
     - ``net17789`` (8)
     - ``net17790`` (5)
   * - ``SCE`` of ``u_regs.config_latest[9]``
     - ``net17748`` (8)
     - ``net17751`` (7)
   * - ``SCE`` of ``u_regs.config_previous[9]``
     - ``net17748`` (8)
     - ``net17753`` (5)

The new reset net drew ``core_keep_power`` towards the estimator, so it
now joins ``clknet_leaf_34_clk_regs``, the leaf of ``core_noise_floor`` and
``beat_noise_floor``, beside ``beat_keep_power``:

.. code-block:: text

   ECO: 21 cells added, 1 removed, 0 resized, 0 moved, 9 pins reconnected, 49 nets routed again
   [INFO DRT-0199]   Number of violations = 316.  (iterations 0 to 2: 316, 238, 239)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0889] ECO: 0 antenna repair rounds, 0 nets still over.
   6_final func 8.333 ns: slack slow setup   0.240 ns (tns    0.000,     0 endpoints) hold   0.074 ns
   6_final func 8.333 ns: slack fast setup   2.631 ns (tns    0.000,     0 endpoints) hold   0.031 ns
   6_final func 8.333 ns: electrical slew 0 capacitance 0

The change needed no timing repair, so no sizing round follows it.

The 125 MHz database (``keep_power125``)
----------------------------------------

``make flow-keep-power125`` at 8 flow threads on ``eco125_1``, with the
core clock at 8.0 ns, scripts of commit ae68a16 (2026-12-21, beside the
120 MHz round). The netlist names of ``eco125_1`` are those of the base, so
the same patch found the same gates; the round took the same seven
buffered copies, placed the 21 cells at the same sites and routed the same
49 nets:

.. code-block:: text

   ECO: 21 cells added, 1 removed, 0 resized, 0 moved, 9 pins reconnected, 49 nets routed again
   [INFO DRT-0199]   Number of violations = 293.  (iterations 0 to 2: 293, 211, 220)
   [INFO DRT-0199]   Number of violations = 0.
   6_final func 8.0 ns: slack slow setup   0.033 ns (tns    0.000,     0 endpoints) hold   0.073 ns
   6_final func 8.0 ns: slack fast setup   2.465 ns (tns    0.000,     0 endpoints) hold   0.031 ns
   6_final func 8.0 ns: electrical slew 0 capacitance 0

Setup at 8.0 ns stayed at the start's +0.033 ns, so this round needs no
sizing round either.

Clock leaves of both databases
------------------------------

``flow/eco_clock_report.tcl`` on each final database, with the flow's
extraction. Both databases gave the same leaves and, to 1 ps, the same
figures; those of ``keep_power`` are shown. "To driver" is the flop's
distance from its leaf's driver.

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Leaf (sinks after)
     - To driver (um)
     - Clock-pin slew, slow / fast (ns)
     - Latency, slow / fast (ns)
     - Other sinks' latency, slow
   * - ``u_regs.keep_power``
     - ``clknet_5_8_0_pclk`` (8)
     - 29.9
     - 0.038 / 0.017
     - 0.507 / 0.216
     - 0.506 to 0.507
   * - ``u_regs.config_hold[9]``
     - ``clknet_5_24_0_pclk`` (7)
     - 17.5
     - 0.036 / 0.016
     - 0.499 / 0.213
     - 0.499
   * - ``u_regs.config_latest[9]``
     - ``clknet_leaf_18_clk_regs`` (5)
     - 24.8
     - 0.033 / 0.015
     - 2.635 / 1.155
     - 2.634 to 2.635
   * - ``u_regs.config_previous[9]``
     - ``clknet_leaf_18_clk_regs`` (5)
     - 28.2
     - 0.033 / 0.015
     - 2.635 / 1.156
     - 2.634 to 2.635
   * - ``u_regs.core_keep_power``
     - ``clknet_leaf_34_clk_regs`` (8)
     - 55.0
     - 0.040 / 0.017
     - 2.646 / 1.162
     - 2.645 to 2.647
   * - ``u_estimator.beat_keep_power``
     - ``clknet_leaf_34_clk_regs`` (8)
     - 67.1
     - 0.040 / 0.017
     - 2.647 / 1.162
     - 2.645 to 2.647

Every leaf stays within the fanout limit of 8, the new sinks' latencies lie
within 2 ps of their leaves' other sinks, and no clock-pin slew is near the
limit of 150 ps. Two flops lie more than 40 um from their leaf's driver,
because the leaf with room lies away from their logic
(``core_keep_power``, 55 um) or the legalizer moved them
(``beat_keep_power``, 67 um); the other sinks of their leaf lie 4 to 32 um
from it, and the latency figures show no cost.

Scan chains after the change (``scripts/check_scan.sh`` on both databases):
chains 0 to 6 of ``clk`` are 896, 897, 897, 896, 895, 897 and 894 flops
long, chain 7 of ``pclk`` is 197, and the shift passed through all eight on
both.

Sign-off
--------

Whole ``signoff run ... --record`` runs of both 1.1 configurations
(``signoff/oamaru_tdi_keep_power.toml`` and
``signoff/oamaru_tdi_keep_power125.toml``) on the databases above, from
commit ae68a16, side by side at 7 cores each (2026-12-21, 74 minutes
each), both SIGNOFF PASS with 30 checks passed. "Before" is ``signoff run
... --only slack`` on the 1.0 databases (``signoff/oamaru_tdi.toml`` on
``eco_size2``, ``signoff/oamaru_tdi_eco125.toml`` on ``eco125_1``), the same
day. Functional mode; ``runs/functional_eco.csv`` holds the same figures,
written by ``scripts/functional_eco_record.py`` (``make record-keep-power``)
from these reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz before (``eco_size2``)
     - 120 MHz after (``keep_power``)
     - 125 MHz before (``eco125_1``)
     - 125 MHz after (``keep_power125``)
   * - Core period
     - 8.333 ns
     - 8.333 ns
     - 8.0 ns
     - 8.0 ns
   * - Setup WNS / TNS, slow corner
     - +0.242 / 0 ns
     - +0.240 / 0 ns
     - +0.033 / 0 ns
     - +0.033 / 0 ns
   * - Hold WNS, slow corner
     - +0.074 ns
     - +0.074 ns
     - +0.073 ns
     - +0.073 ns
   * - Hold WNS, fast corner
     - +0.031 ns
     - +0.031 ns
     - +0.031 ns
     - +0.031 ns
   * - ``[frozen]`` (ports, pins, pin order, outline, clock tree)
     - n/a
     - 0 changes
     - n/a
     - 0 changes
   * - Added, removed, resized, moved
     - n/a
     - 21, 1, 0, 0
     - n/a
     - 21, 1, 0, 0
   * - Added and moved, share of 48,763 (goal at most 0.5%)
     - n/a
     - 0.043%
     - n/a
     - 0.043%
   * - Nets routed again (sign-off's count)
     - n/a
     - 132
     - n/a
     - 125
   * - Equivalence with the 1.1 netlist; RTL against it
     - n/a
     - ``equiv`` 6 of 6, ``rtl`` 6 of 6
     - n/a
     - ``equiv`` 6 of 6, ``rtl`` 6 of 6
   * - Power, typical corner, workload run
     - 65.09 mW
     - 65.12 mW
     - 67.67 mW
     - 67.70 mW
   * - Verdict
     - (release 1.0: SIGNOFF PASS)
     - SIGNOFF PASS
     - (release 1.0: SIGNOFF PASS)
     - SIGNOFF PASS

Sign-off counts more nets routed again than the round's 49, since it
compares every net's wires with the start and the router also reshapes
wires of some neighbours; ``[frozen]`` does not hold wires.

The project's own checks on both 1.1 databases (``make keep-power-checks``,
2026-12-21) passed: the four-state reset simulation on the patched RTL, the
layout check, the scan shift through all eight chains, and the frozen
comparison with each start (8 macros, 9,147 grid shapes and 2,321 clock
tree cells as they were). Its planted faults were found: a cut chain, and
a moved macro, a cut strap and a resized clock buffer on ``keep_power``.
The last of these first failed to plant, since the timing rounds leave the
tree's cells dont_touch; ``scripts/frozen_dump.tcl`` now clears that in its
own session before it resizes the buffer.

The reset simulation is a check of the RTL; no netlist of either database
was simulated. Its stricter bench of commit a0d6585 (the control outputs
judged low in their own reset and known from the first cycle after each
of two releases of each reset) passed on the patched RTL on 2026-12-21
(``make check-xprop-keep-power``): 51 core cycles judged in reset and
7,988 after release, 15 and 3,334 pclk cycles, 6,298 IQ beats, 711
estimates and 498 reads.

Release runs
~~~~~~~~~~~~

``make release`` from commit 12da67f (2026-12-21) ran ``signoff run
signoff/oamaru_tdi_keep_power.toml --release`` and ``signoff run
signoff/oamaru_tdi_keep_power125.toml --release`` side by side at 7 cores
each (24 minutes), then the project's checks above, and passed. From the
runs' output:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1425 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS oamaru_tdi_keep_power: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS oamaru_tdi_keep_power125: 31 passed; not applicable: rebuilt, levels, faults
   build/signoff/oamaru_tdi_keep_power_release/report.json: SIGNOFF PASS
   build/signoff/oamaru_tdi_keep_power125_release/report.json: SIGNOFF PASS

Both release runs gave the figures of the recorded runs: setup +0.2397 and
+0.0326 ns, hold +0.0314 and +0.0308 ns, ``eco_changed_pct`` 0.043.
