Oamaru-TDI integration
======================

Oamaru-TDI comes to the chip as one flat hard block, ``oamaru_tdi``, on IHP
SG13G2. It takes beamformed IQ on its west edge, sends velocity and power
estimates out of its east edge, and is configured over APB from the north
edge. The block has two revisions with the same layout. The 120 MHz revision
is the base database (core clock 8.333 ns). The 125 MHz revision (core clock
8.0 ns) is made from it by timing ECO rounds on the routed database, which
only resize cells and add or remove data-path buffers. The rounds keep the
ports, the pins and their order, the outline, the clock tree and the logic as
they are in the base (``[frozen]`` in ``signoff/oamaru_tdi_eco125.toml``), and
``make check-eco125-frozen`` compares the macro places and the Metal1, Metal5
and TopMetal1 grid shapes with the base. So the top level can plan both
revisions from one abstract.

The behaviour at the ports, the register map and the stream rules are defined
in the Oamaru-TDI interface specification. This page covers what the top
level needs to place, power, clock, time and test the block. Each figure
names its source, which is a repository file, a run record in ``runs/`` or
the flow report it was read from.

Outline and pins
----------------

The outline is fixed in ``flow/config.mk`` and was derived from the frozen
netlist at 53% utilization with a 1.5:1 core (Oamaru-TDI design plan,
section Floorplan). Coordinates on this page are die coordinates in um, with
the origin at the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 2,369.76 x 1,580.04 um (3.7443 mm2)
   * - Core
     - 2,324.64 x 1,549.80 um (3.6027 mm2), from (22.56, 15.12) to
       (2,347.20, 1,564.92)
   * - Macros
     - Eight SRAMs in two columns of four, the west column beside a strip
       for the IQ ingest and the east column flush with the east core edge
       (``flow/macros.tcl``)
   * - Keep-out
     - 150 x 150 um in the south-east corner of the die (see below)

Pins follow the data flow. ``flow/pins.tcl`` gives each group of ports a
region of one edge, and the floorplan check (``scripts/check_floorplan.tcl``)
fails any signal pin that is off its edge, any estimate pin below the top of
the macro columns, and ``clk`` more than 5% of the die width from the centre.
No pin is on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Ports
     - Region along the edge
   * - West
     - ``iq_valid``, ``iq_ready``, ``iq_data[63:0]`` (lines 0 and 1)
     - The north pin channel mouth of the west macro column
   * - West
     - ``iq_data[127:64]`` (lines 2 and 3), ``iq_group``, ``iq_tx``,
       ``iq_gate``
     - The south pin channel mouth of the west macro column
   * - East
     - ``est_valid``, ``est_ready``, ``est_data``, ``est_group``,
       ``est_gate``
     - From the top of the macro columns to 10 um below the north edge
       (y 1,570.04)
   * - North
     - ``pclk``, ``presetn`` and all ``apb_*`` ports
     - 5% to 35% of the die width (x 118.49 to 829.42)
   * - North
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - 35% to 48% of the die width (x 829.42 to 1,137.48)
   * - North
     - ``clk``, ``rst_n``
     - Within 15 um of the centre of the edge (x 1,169.88 to 1,199.88),
       above the clock root

Along the west edge the handshake and lines 0 and 1 therefore lie north of
lines 2 and 3 and the tags. Along the north edge the order from west to east
is the APB region, the scan and test region, and ``clk`` with ``rst_n`` at
the centre. Inside each region the pin placer chooses the order of the bits,
and the repository does not fix it. In the base layout that was read for
this page (the DEF of variant ``eco_size``,
``build/flow_backend/results/ihp-sg13g2/oamaru_tdi/eco_size/6_final.def``)
the bits of a bus are not in index order and are mixed with the other ports
of their region. The top level must therefore take each pin's place from the
block's abstract LEF (see Hand-off views), not from a bus order. Since the
125 MHz rounds keep the pins and their order, one LEF holds for both
revisions.

Signal pins are on Metal2 or Metal3, which the floorplan check requires. In
the same DEF the north edge's pins are on Metal2 (the vertical layer) and the
west and east pins on Metal3 (the horizontal layer). The block routes its
signals on Metal1 to Metal5. Its supply pins are on TopMetal1, and it has no
shape on TopMetal2 (``flow/check_layout.py``).

Keep-out
--------

The south-east 150 x 150 um of the die (x 2,219.76 to 2,369.76, y 0 to 150)
is kept free for the chip's process and temperature monitor. The size is
``KEEPOUT_SIZE`` in ``flow/config.mk``, and ``flow/keepout.tcl`` builds the
corner after the floorplan in three steps:

* A placement blockage covers the whole corner, so no cell is placed there.
* Rows are cut back to the corner's west edge, and a row that would be left
  narrower than eight sites is removed.
* Routing obstructions on Metal1, Metal2, Metal3 and Metal4 cover the whole
  corner.

The floorplan check tests the blockage, the rows and the four obstructions.
The layout check (``flow/check_layout.py``, run by ``make
flow-layout-check`` on the final GDS and DEF) fails the layout on any cell in
the corner and on any Metal1 to Metal4 shape there, of any datatype and at
any depth of the hierarchy. It passed in the fourth sign-off run
(runs/signoff_fourth.rst). Metal5 and TopMetal1 are not blocked, and the
block's grid straps on both layers cross the corner, because the TopMetal1
straps run the full height of the die. Cells and Metal1 to Metal4 in the
corner are left to the top level and the monitor.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and
``VDDARRAY!`` pins are joined to ``VDD`` and their ``VSS!`` pins to ``VSS``
inside the block (``flow/pdn.tcl``), so the top level sees no separate array
supply. The grid is built from these layers:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Layer
     - Shapes
     - Purpose
   * - Metal1
     - Followpins, 0.44 um
     - Standard-cell rails
   * - Metal5 (core)
     - Straps 2.2 um wide, pitch 75.6 um
     - Tie the TopMetal1 straps together
   * - Metal5 (over the SRAMs)
     - Straps 2.0 um wide, pitch 30 um
     - Cross the macros' Metal4 supply pins, so every pin segment meets a
       strap of its net, and join TopMetal1 above
   * - TopMetal1
     - Straps 2.2 um wide, pitch 75.6 um, extended to the die boundary
     - The block's supply pins

The TopMetal1 straps run north to south over the whole height of the die,
``VDD`` and ``VSS`` alternating, and they are the block's only supply pins.
TopMetal2 is left to the top level. The top joins the block by running
TopMetal2 straps (the horizontal layer) across the block and dropping TopVia2
onto the TopMetal1 straps where they cross. The abstract LEF gives the
strap positions. Sign-off's static IR check feeds the block through these
TopMetal1 pins, and the specification allows 3% of the supply on each rail
(``signoff/oamaru_tdi.limits.toml``).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 22 22

   * - Clock
     - Port
     - Period
     - Uncertainty, setup / hold
     - Mode
   * - ``core_clk``
     - ``clk``
     - 8.333 ns (120 MHz revision), 8.0 ns (125 MHz revision)
     - 0.25 / 0.05 ns
     - Functional
   * - ``apb_clk``
     - ``pclk``
     - 20 ns
     - 0.6 / 0.05 ns
     - Functional, asynchronous to ``core_clk``
   * - ``shift_clk``, ``shift_pclk``
     - ``clk``, ``pclk``
     - 40 ns
     - 1.2 / 0.05 ns
     - Scan shift

The periods and uncertainties are set in
``constraints/oamaru_tdi_clocks.sdc``, which also applies an on-chip
variation derate of 0.95 early and 1.05 late. The core period is 8.333 ns
unless ``CORE_PERIOD`` is given, either in the environment or as the Tcl
variable ``::CORE_PERIOD``. The environment variable wins when both are set.

Inside the block the core clock drives two trees. The register tree reaches
the 6,268 registers of the clock report below, many of them behind clock
gates. The eight SRAM clock pins hang on a separate branch, a buffered H-tree
whose trunk runs in the centre band and whose arms run in the pin channels
(``flow/cts_sram_branch.tcl``). The branch is tuned to lead the registers'
mean arrival by ``SRAM_CLOCK_LEAD`` = 0.6 ns at the slow corner
(``flow/config_backend.mk``). It gives the SRAM read data, whose
clock-to-output is about 6.8 ns at the slow corner with derate, that much
more time to reach its capture registers (Oamaru-TDI design plan, section
Clocks).

The insertion delays below are the flow's figures, not sign-off's. They come
from the flow's clock report of the signed-off base database, variant
``eco_size2``
(``build/flow_backend/reports/ihp-sg13g2/oamaru_tdi/eco_size2/6_final_clocks.txt``,
written by ``scripts/report_clocks.tcl`` with the routed extraction). Each
figure is the latency from the clock port to a sink, midway between the early
and late arrival. The slow corner is 1.08 V and 125 C at maximum RC, and the
fast corner is 1.32 V and -40 C at minimum RC. The 125 MHz round touches no
clock tree cell or net, and its report was not read for this page.
Sign-off's own mean register arrival of ``core_clk`` on the base is 2.473 ns
(slow), 1.582 ns (typical) and 1.086 ns (fast).

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 10 14 14 14

   * - Clock
     - Corner
     - Sinks
     - Count
     - Min (ns)
     - Mean (ns)
     - Max (ns)
   * - ``core_clk``
     - slow
     - registers
     - 6,268
     - 2.032
     - 2.473
     - 3.226
   * - ``core_clk``
     - slow
     - SRAM ``A_CLK`` (lead 0.698 ns)
     - 8
     - 1.755
     - 1.775
     - 1.799
   * - ``core_clk``
     - fast
     - registers
     - 6,268
     - 0.883
     - 1.086
     - 1.407
   * - ``core_clk``
     - fast
     - SRAM ``A_CLK`` (lead 0.413 ns)
     - 8
     - 0.664
     - 0.673
     - 0.685
   * - ``apb_clk``
     - slow
     - registers
     - 195
     - 0.494
     - 0.500
     - 0.505
   * - ``apb_clk``
     - fast
     - registers
     - 195
     - 0.208
     - 0.213
     - 0.216

The lead is the registers' mean arrival minus the SRAM pins' mean arrival.
The two clocks' register trees differ by about 2 ns of insertion delay at the
slow corner (2.473 against 0.500 ns), which is why shift mode gives each
clock port a separate clock (see Scan and test).

Port timing
-----------

The specification's budgets are fractions of the core period for the two
streams and fixed times for APB. They are set in
``constraints/oamaru_tdi_ports.sdc``, which each mode sources after its
clocks, and are locked in ``signoff/oamaru_tdi.limits.toml``. All minimum
input and output delays are 0.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 18 18 14 14

   * - Ports
     - Constraint
     - Rule
     - 120 MHz (ns)
     - 125 MHz (ns)
   * - ``iq_valid``, ``iq_data``, ``iq_group``, ``iq_tx``, ``iq_gate``
     - Input delay, max
     - 40% of the core period
     - 3.333
     - 3.2
   * - ``iq_ready``
     - Output delay, max
     - 40% of the core period
     - 3.333
     - 3.2
   * - ``est_valid``, ``est_data``, ``est_group``, ``est_gate``
     - Output delay, max
     - 50% of the core period
     - 4.167
     - 4.0
   * - ``est_ready``
     - Input delay, max
     - 50% of the core period
     - 4.167
     - 4.0
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``,
       ``apb_wdata``
     - Input delay, max, on ``apb_clk``
     - Fixed
     - 8.0
     - 8.0
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - Output delay, max, on ``apb_clk``
     - Fixed
     - 9.0
     - 9.0
   * - ``scan_en``, ``test_mode``
     - Input delay, max
     - 25% of the core period
     - 2.083
     - 2.0
   * - ``scan_in``, ``scan_out``
     - Input and output delay, max, on the chain's clock
     - 25% of that clock's period
     - 2.083 (chains 0 to 6), 5.0 (chain 7)
     - 2.0 (chains 0 to 6), 5.0 (chain 7)
   * - ``rst_n``, ``presetn``
     - Input delay 0.0 on the port's clock, max delay 8.0, no hold
     - Asynchronous
     - 8.0
     - 8.0

The top level has 40% of the period for the IQ paths, because the
beamformer abuts the west edge, and 50% for the estimate paths, because the
scan converter is across the die (Oamaru-TDI design plan, section Clocks).
The 125 MHz configuration keeps the same fractions, so the IQ and estimate
budgets shrink with the period, while the APB budgets stay as they are
(``signoff/oamaru_tdi_eco125.toml``).

Note that the budgets count from the mean clock arrival at the block's
registers, not from the edge at the clock port. The ports file takes the
reference from ``at_mean_arrival`` of the sign-off tool's SDC helpers, which
names the register clock pin nearest the mean as ``-reference_pin`` once the
clock tree is built (``::clock_tree_built`` set to 1). As an example, at
8.333 ns and the slow corner the core clock reaches the registers on average
2.473 ns after the edge at ``clk``, so an IQ input must settle 3.333 ns after
that, 5.806 ns after the edge at the port. We time the block at the top
level through its Liberty models, which carry the arcs from the ports as
they are in the layout, and use these budgets to plan the top's paths to and
from the block.

All inputs, the clock ports included, are driven by an ``sg13g2_buf_4`` in
the SDC (``set_driving_cell ... -pin X``). All inputs and outputs carry a
load of 10 fF, and the ``est_*`` ports carry 20 fF. The block's timing holds
for these drivers and loads.

Crossings and resets
--------------------

``core_clk`` and ``apb_clk`` are asynchronous. The stream ports belong to
``core_clk`` and the APB ports to ``apb_clk``, as the budgets above show, so
the top level sees no crossing at the ports. Inside the block two words
cross between the domains in ``tdi_regs`` (instance ``u_regs``), and both
cross as held words behind a toggle handshake that repeats without pause.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Word
     - Direction
     - Contents and handshake
   * - ``config_hold`` (9 bits)
     - ``pclk`` to ``clk``
     - ``NOISE_FLOOR`` and ``CTRL.ENABLE``, loaded when the synchronized
       ``config_request`` toggle steps, acknowledged by ``config_ack``
   * - ``status_hold`` (48 bits)
     - ``clk`` to ``pclk``
     - The three 16-bit counters as one snapshot, loaded when the
       synchronized ``status_request`` toggle steps, acknowledged by
       ``status_ack``

Each toggle passes through a ``tdi_sync`` two-flop synchronizer. The held
words have no reset and change at a handshake step, and once at the start of
their sender's reset; the receiver takes a word over only when two successive
handshakes deliver the same value, which discards a word captured as it
changed (Oamaru-TDI design plan, section Registers and crossings). In the SDC each
path between the two clocks is bounded by ``set_max_delay 8.0
-ignore_clock_latency`` in both directions and has its hold check cut
(``constraints/func.sdc``). Shift mode bounds the paths between
``shift_clk`` and ``shift_pclk`` the same way. The specification's longest
bound on a crossing is 8.0 ns (``max_delay_ns`` in the locked limits).
Sign-off's crossings check reads the intent from the ``[[crossing]]``
entries of ``signoff/oamaru_tdi.toml``:

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Scheme
     - Sources
     - Reason
   * - ``synchroniser``
     - ``u_regs.config_request``, ``config_ack``, ``status_request``,
       ``status_ack``
     - Handshake toggles
   * - ``qualified``
     - ``u_regs.config_hold``, ``u_regs.status_hold``
     - Held words, changed at a handshake step or once at the start of
       their sender's reset, taken over only when two successive handshakes
       deliver the same word
   * - ``reset`` (functional mode)
     - ``rst_n``, ``presetn``
     - Asynchronous resets released through the reset synchronizers
   * - ``other`` (shift mode)
     - ``rst_n``, ``presetn``
     - ``test_mode`` takes both resets past their synchronizers

Both resets are active low. ``rst_n`` passes through ``u_core_reset_sync`` on
``clk`` and ``presetn`` through ``u_apb_reset_sync`` on ``pclk``. Each is a
``tdi_reset_sync``, which asserts asynchronously and releases after two
flip-flops of its clock, and is bypassed while ``test_mode`` is high. The two
resets are independent and may be asserted at any time (Oamaru-TDI interface
specification, section Resets). In the SDC each reset port has an input
delay of 0.0 ns on its clock (``core_clk`` for ``rst_n``, ``apb_clk`` for
``presetn``), a maximum delay of 8.0 ns and no hold or removal check.

Corner-turn SRAMs
-----------------

The block holds eight single-port RM_IHPSG13_1P_512x64_c2_bm_bist macros of
784.48 x 191.34 um, each wrapped in ``tdi_sram``. Bank (slot s, pair p) is the
instance ``u_corner_turn.u_bank_s<s>_p<p>.u_macro``. Pair 0 is the west
column and pair 1 the east column, with slots 0 to 3 from north to south in
orientations R0, MX, R0 and MX (``flow/macros.tcl``). The macros are placed
and fixed by the flow and are not turned by 90 degrees.

The wrapper (``rtl/tdi_sram.v``) ties the pins that the block does not use:

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Macro pin
     - Tied to
     - Note
   * - ``A_DLY``
     - 1
     - Tied high as the datasheet asks
   * - ``A_BM[63:0]``
     - All ones
     - A write always writes the whole word
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``
     - 0
     - BIST port off
   * - ``A_BIST_ADDR[8:0]``, ``A_BIST_DIN[63:0]``, ``A_BIST_BM[63:0]``
     - 0
     - BIST port off

The macro has only its A port, so there is no ``B_DLY`` pin to tie. The
functional pins are driven by the block (``A_CLK`` from the SRAM clock branch,
``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR`` and ``A_DIN``). Since the BIST
port is tied off inside the block and no port reaches it, the top level
cannot run the macros' BIST. How the memories are tested in production is not
fixed yet.

Scan and test
-------------

All flip-flops of the block are scan flip-flops in one of eight chains,
stitched by ``flow/scan_stitch.tcl`` after global placement. The RTL ties
``scan_out`` low, so the chains exist in the layout netlist only, and
simulations of the RTL see ``scan_out`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Function
   * - ``scan_in[7:0]``
     - in
     - Chain inputs, one per chain
   * - ``scan_out[7:0]``
     - out
     - Chain outputs, one per chain
   * - ``scan_en``
     - in
     - Shift enable. It drives the scan enable of all scan flip-flops and
       the test enable of all ``sg13g2_slgcp_1`` clock gates, which holds the
       gates open
   * - ``test_mode``
     - in
     - Static test mode. It bypasses both reset synchronizers, so ``rst_n``
       and ``presetn`` reach the flip-flops directly

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock port
     - Flip-flops
     - Note
   * - 0 to 6
     - ``clk``
     - 894 to 897 each
     - Core flip-flops, in strips from west to east
   * - 7
     - ``pclk``
     - 195
     - APB flip-flops

The chain lengths were read in the first sign-off run
(runs/signoff_first.rst). A chain holds flip-flops of one clock domain only
and does not invert, no chain ends on a synchronizer's first stage, and both
ends of each chain lie toward the north edge. The floorplan check verifies
the domains, the inversion, the ends and the balance of chains 0 to 6, and
``scripts/check_scan.sh`` shifts a pattern through all eight chains of the
layout netlist.

In functional operation both ``scan_en`` and ``test_mode`` must be held at 0.
The functional mode's SDC sets both to 0 by case analysis
(``constraints/func.sdc``), and sign-off times the scan ports under that hold
(``[[inserted]]`` in ``signoff/oamaru_tdi.toml``). The flow's SDC
(``constraints/flow.sdc``) leaves them free, so that place and route repair
the shift paths for hold together with the functional ones.

In shift mode (``constraints/shift.sdc``) both controls are 1, the clock gates
are open and the resets bypass their synchronizers. The tester drives
``clk`` and ``pclk`` with one 40 ns (25 MHz) shift clock, and the SDC gives
each port a separate clock (``shift_clk`` and ``shift_pclk``) because the
two trees differ in insertion delay. Chains 0 to 6 shift on ``clk`` and
chain 7 on ``pclk``. The scan ports then have 10 ns budgets (25% of the
shift period), and the stream and APB ports keep their functional fractions
and times. The resets should be held inactive while shifting, as the shift
bench does (``tb/scan_shift_tb.v``). The repository constrains shift only,
and a capture mode is not defined yet.

Release 1.1
-----------

Release 1.1 adds ``CTRL.KEEP_POWER`` (bit 1, reset 0). While it is 1, a line
whose power code is below ``NOISE_FLOOR`` leaves with velocity 0 and its
power code unchanged, so the scan converter can still draw tissue under the
floor. While it is 0 the block behaves as release 1.0. The bit travels to the
core in the configuration word with ``ENABLE`` and ``NOISE_FLOOR``, under
the same rules as a ``NOISE_FLOOR`` write (interface specification,
Configuration changes). Note that software which writes ``CTRL`` with all
bits set, or with a value read from 1.0, now sets or clears the bit too.

The change was made on the routed databases of both revisions by a
functional ECO (runs/functional_eco.rst). Ports, pins and their order, the
outline, the macros, the power grid and the clock tree's cells are those of
release 1.0, so the top's floorplan and its power and clock plans stay as
they are. What changes for the top:

- six flip-flops are added, each a new sink on a leaf of its own clock's
  tree. Two are in the ``pclk`` domain and join chain 7 (197 flip-flops),
  and four are in the ``clk`` domain and join chains 0 to 6 (894 to 897
  each), as the scan shift check traced them on both 1.1 databases;
- the timing models, netlist, SPEF and GDS of the 1.1 databases replace
  those of 1.0. They are built by the same views rule, in the folders
  ``build/views/keep_power/`` (8.333 ns) and ``build/views/keep_power125/``
  (8.0 ns).

Hand-off views
--------------

``make flow-views`` writes the views of each revision into a separate folder
(``views_revision`` in ``flow/views.mk``, ``flow/views.tcl``,
``flow/views_sdc.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 24 34 12 30

   * - Folder
     - Database
     - Core period
     - Note
   * - ``build/views/120mhz/``
     - The base, variant ``eco_size2``
     - 8.333 ns
     - 120 MHz revision, release 1.0
   * - ``build/views/125mhz/``
     - The last 125 MHz round (``ECO125_LAST``, now ``eco125_1``)
     - 8.0 ns
     - 125 MHz revision, release 1.0
   * - ``build/views/keep_power/``
     - Variant ``keep_power``
     - 8.333 ns
     - 120 MHz revision, release 1.1
   * - ``build/views/keep_power125/``
     - Variant ``keep_power125``
     - 8.0 ns
     - 125 MHz revision, release 1.1

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``oamaru_tdi.gds``
     - The final GDS of the database
   * - ``oamaru_tdi.lef``
     - Abstract LEF (``write_abstract_lef -bloat_occupied_layers``), with
       the signal pins on their edges and the TopMetal1 supply straps
   * - ``oamaru_tdi_slow.lib``, ``oamaru_tdi_typ.lib``,
       ``oamaru_tdi_fast.lib``
     - Liberty timing models (``write_timing_model``), libraries
       ``oamaru_tdi_slow``, ``oamaru_tdi_typ`` and ``oamaru_tdi_fast``
   * - ``oamaru_tdi.v``
     - Verilog netlist of the layout, with the scan chains
   * - ``oamaru_tdi.spef``
     - The flow's nominal extraction of the final database
   * - ``oamaru_tdi_func.sdc``, ``oamaru_tdi_shift.sdc``
     - The block's constraints for each mode, standing alone: clocks,
       uncertainties, case analysis and exceptions as in the project's SDC,
       and the port budgets written out with their numbers and reference
       pins as the project's SDC computes them on this database and period
   * - ``views_*.log``
     - The log of each session

Each Liberty model is written in a separate openroad session, because with
several corners loaded in one session the fast model took the slow delays.
The corners are:

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - Corner
     - Standard cells
     - SRAM
     - Capacitance scale
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 1.00
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88

The capacitance scale is applied to a copy of the nominal SPEF, as sign-off
reads its maximum and minimum RC corners. The models cover functional mode
only. They are built with ``core_clk`` at the folder's period and ``apb_clk``
at 20 ns as asynchronous clock groups, with ``scan_en`` and ``test_mode`` at
0 and the clocks propagated. The ports' driving cells are left out, so that
they are not counted into the arcs. The abstract LEF and the netlist are
written once, in the slow session.

The stand-alone SDC files need no other file and no tool's helpers, so the
top can read them directly. ``make check-views`` checks each folder: the
files are read by a plain Tcl reader that knows only SDC commands, both SDC
files time every port path to within 1 ps of the project's SDC at the three
corners in one session, and each Liberty model is compared with flat timing
of its database at its corner (IQ inputs to registers, registers to the
estimate outputs, APB in both directions, and the insertion delay of
``clk`` and ``pclk``) to within 10 ps. ``make check-views-test`` sees the
comparisons fail on a budget moved by 10 ps and on the fast model checked
against slow timing. On the rebuilt 1.0 databases (``eco_size2`` and
``eco125_1``, 2026-12-21) both comparisons passed for both revisions, and
they passed again on the 1.1 databases (``keep_power`` and
``keep_power125``, same day): port paths within 0.00 ps, models within
0.5 ps.

Note that the models hold no on-chip variation: ``write_timing_model`` sets
the derates aside, so the comparison leaves them out on both sides. Timed
once with the 5% derates kept (``eco_size2``, by hand, outside the check),
flat timing read input setup 287, 179 and 119 ps worse than the models at
the slow, typical and fast corners, input hold up to 151, 97 and 68 ps
worse, and the IQ and estimate outputs about 223, 144 and 100 ps better. On
the base database before its timing rounds the fast corner's IQ input hold
was -0.044 ns flat and +0.020 ns with the model. A top that times the block
from these models must therefore keep that much hold margin at the block's
inputs.

Open items
----------

The sign-off status of each revision, and the figures that are still open,
are given in the README (``README.md``, sections Targets and results and
Status). The open misses of the last sign-off run are listed with their
figures in ``signoff/pending``.
