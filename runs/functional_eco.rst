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

The stage ran on the rebuilt base database (``eco_size2``, byte for byte the
signed-off one, runs/eco_size.rst) with ``make flow-keep-power`` at 8 flow
threads, with the scripts of commit 52318f7. It placed the same 21 cells at the same
sites as the trial, found the same leaves and routed 48 nets again, with 275
router violations in the first iterations and none after the fourth. Its
clock figures equal the trial's to 1 ps (new sinks 0.499 to 2.644 ns of
slow latency, their leaves' other sinks within 3 ps, slew at most 0.038 ns).
The change needed no timing repair, so no sizing round follows it.

.. code-block:: text

   ECO: 21 cells added, 1 removed, 0 resized, 0 moved, 9 pins reconnected, 48 nets routed again
   6_final func 8.333 ns: slack slow setup   0.240 ns (tns    0.000,     0 endpoints) hold   0.074 ns
   6_final func 8.333 ns: slack fast setup   2.631 ns (tns    0.000,     0 endpoints) hold   0.032 ns
   6_final func 8.333 ns: electrical slew 0 capacitance 0

A sign-off run with ``--only equiv,rtl,frozen,slack,goals`` on it gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``eco_size2``, release run)
     - 1.1 (``keep_power``)
   * - Setup WNS, slow corner, functional mode
     - +0.242 ns
     - +0.240 ns (0 endpoints under 0)
   * - Hold WNS, slow / fast corner
     - +0.074 / +0.031 ns
     - +0.074 / +0.032 ns
   * - Equivalence, with the 1.1 netlist and RTL
     - (with the 1.0 netlist)
     - ``equiv`` and ``rtl`` passed
   * - ``[frozen]``
     - n/a
     - passed 6 of 6 (the six flops under ``except``)
   * - Added and moved
     - n/a
     - 21 added, 0 moved, 1 removed, 125 nets rerouted: 0.043% of 48,763

The run's verdict is FAIL because its goals check found no bench or area
figure, which only a whole run measures. ``eco_changed_pct`` itself was
0.043 against a bar of 0.5. The project's own checks on the database also
passed: the frozen comparison with ``eco_size2`` (macros, grid shapes and
all 2,321 clock tree cells), the scan shift through all eight chains and
the layout check.

Not run yet
-----------

A whole sign-off run of ``keep_power``, the stage ``keep_power125`` (its
start, ``eco125_1``, was still being rebuilt), the sign-off of it, and
``runs/functional_eco.csv`` (``scripts/functional_eco_record.py``), which
is written from the whole runs of both.
