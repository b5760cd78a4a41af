Oamaru-TDI design plan
======================

Oamaru-TDI sits between the receive beamformer and the scan converter of the
cardiac back-end. It writes four receive lines per transmit into a corner-turn
memory in range order, reads each gate back in slow-time order as a whole
ensemble, correlates the four transmits of every line, averages the
correlation sums over five gates and three lines, and turns the averaged sums
into an 8-bit velocity and an 8-bit power per line and gate. The block is one
flat level ``oamaru_tdi`` on IHP SG13G2 with eight single-port 512x64 SRAMs. It
closes at 120 MHz and is then taken to 125 MHz by timing ECO rounds on the
routed database.

What is visible at the ports, including every rule that decides the output and
the exact arithmetic of the codes, is in the Oamaru-TDI interface
specification. This page covers how the block is built, its clocks and its
floorplan, and derives the main sizes and margins.

Data flow
---------

.. code-block:: text

   iq_* --> ingest --> corner turn (8 x 512x64) --> lanes x LANES --> averaging
                         ^  reader, credits                                |
                         |                                                 v
   est_* <-- egress FIFO <------------------------------------------- estimator
   apb_* <-> register bank <-> crossings <-> core configuration and counters

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``tdi_ingest``
     - Registered ``iq_ready``, two-entry skid buffer, tag-order check, write
       request
   * - Corner turn
     - ``tdi_corner_turn``, 8 x ``tdi_sram``
     - Transmit marks, read queue, reader, slot ownership, bank arbiter, read
       capture and transfer registers
   * - Correlator lanes
     - ``tdi_lane`` x ``LANES``
     - Rounding to 12 bits, lag-one products and power terms, accumulation by
       line
   * - Averaging
     - ``tdi_average``
     - Lateral (three-line) and range (five-gate) windows on the sums
   * - Estimator
     - ``tdi_estimator``
     - Normalization, CORDIC angle, log2 power, noise-floor blanking, packing
   * - Egress
     - ``tdi_egress``
     - 16-beat estimate FIFO, credits to the reader, registered ``est_valid``
   * - Register bank
     - ``tdi_regs``
     - APB registers, configuration and status crossings
   * - Wrappers
     - ``tdi_sram``, ``tdi_clock_gate``, ``tdi_sync``, ``tdi_reset_sync``
     - The SRAM macro, the ``sg13g2_slgcp_1`` clock gate, the two-flop
       synchronizer and the reset synchronizer

Corner-turn memory
------------------

Each macro is an RM_IHPSG13_1P_512x64_c2_bm_bist. Macro (s, p) holds slot s
for line pair p (lines 2p and 2p+1), and a 64-bit word is the IQ of two
lines. A slot has four blocks of 128 words, at address ``block * 128 +
gate``. The run of group g and transmit t goes to slot (g + t) mod 4, at
block g in the first layout and block t in the second, and the layout flips
with every ensemble. A beat therefore writes the two macros of one slot, and
reading one gate of one group reads all eight macros, each slot at its own
block, 512 bits in all, which is the whole ensemble of that gate for four
lines. The words stay in slot order up to the lanes, and each lane picks the
words of an item by slot, (g + n) mod 4 for transmit n. Its one-hot word
selects are registers loaded one item ahead, from the group that the corner
turn is about to present, so the selection costs the lanes two more inputs
in their word multiplexers. A 512-bit rotation into transmit order in the
corner turn, tried first, added about 2,450 cells (the corner-turn layout run
record). The bit mask is tied high, ``A_DLY`` is tied high as the datasheet asks, and the
BIST port is tied off.

The two layouts are transposes of each other: the run (g, t) of one ensemble
takes the words of the run (t, g) of the one before. So reading group 0 of
ensemble N frees the words of transmit 0 of all four groups of ensemble N+1,
reading group 1 frees transmit 1, and so on, which is exactly the order in
which they arrive. With one fixed layout (``group * 128 + gate`` in slot t)
group g's words would only be free between its transmit 3 and the next
ensemble's transmit 0, nothing would be readable while the 1,152 beats from
transmit 1 of group 0 to transmit 3 of group 0 arrive, and an ensemble would
take 8.3 cycles a gate at two lanes. A beamformer at one beat every three
cycles would also be held back, since transmit 0 of group 3 would offer gate k
at about 2,304 + 3k cycles after group 0 completes while the fixed layout
frees it only at 2,304 + 6k.

For example, in the first layout group 1 holds slot 1 block 1 (transmit 0),
slot 2 block 1 (transmit 1), slot 3 block 1 and slot 0 block 1. In the second
layout transmit 1 of groups 0 to 3 goes to slots 1, 2, 3 and 0 at block 1,
which are the words that the read of group 1 has just freed.

The transmit marks, the drop rule and the read order are those of the
interface specification. The decision at gate 127 of transmit 3 clears the
group's marks, and a complete group's lock and layout are kept apart from the
marks, so that nothing the next ensemble does (tag errors, drops) reaches a
group that waits to be read. The memory side adds three rules of its own.

Arbitration. The arbiter is combinational from the registered read and write
requests to the enables, write enables and address multiplexers of all eight
macros, in the same cycle. A read takes all eight banks for one cycle and has
priority, because one transmit writes the same two banks for 128 beats in a
row and would otherwise starve the reader. The losing write stays at the head
of the skid buffer for one more cycle.

Slot ownership. A write waits while its word belongs to a locked group
(complete, queued or being read) whose gate k the reader has not yet issued.
A group locked in the first layout owns block h of every slot, and one locked
in the second layout owns slot h + b of every block b, so the check compares
the write's slot and block with the four locks and their layouts. With the
stream in order this is group t for a beat of transmit t, and group g only
when no transmit 0 beat arrived between two ensembles, so that the layout did
not flip. The
lock ends when the reader issues gate 127. The reader never waits for the
writer, so the two cannot deadlock, and ``est_ready`` reaches only the egress
FIFO.

Layout. The layout bit flips at the first accepted beat of transmit 0 that
follows a beat of another transmit, and that beat is written in the new
layout. A core reset clears the bit. The ingest
stage computes each beat's slot and block when it accepts the beat, so the
address multiplexers see registers only. With the runs in order every run of
one ensemble is in the same layout, because the bit can only flip between
transmit 3 and transmit 0. Without a tag error the marks of a group are only
set within one ensemble, so a group can only complete with its four runs in
one layout, and the reader takes the layout that the group completed with.

Reader cadence. The reader issues one gate slot every 12 / ``LANES`` core
cycles while it has a group and a credit. After gate 127 of every group it
issues exactly two flush slots, which read nothing and take no credit, so
that the range window of gates 126 and 127 is complete and never mixes two
groups. The credit counter starts at the FIFO depth of 16, an issued gate
takes one credit, and every estimate beat that leaves the FIFO returns one. A
gate is only issued when the FIFO has room for every gate in flight, so
nothing inside the datapath ever stalls.

The protocol of marks, queue, ownership and arbitration was model-checked in
Murphi before the RTL was written. The models, their sizes and what they found
are described in the corner-turn protocol models document.

Read timing. The macro clock-to-output is about 6.45 ns at the slow corner
(6.8 ns with the 5% derate), so the read data goes straight into capture
registers in the pin channel with no logic in between. In the next cycle the
captured words cross to the transfer registers in the band, which hold the
gate for the whole slot. Both register sets are clock-gated and load once per
gate slot.

Correlator lanes
----------------

A gate has twelve items, one for each line l and lag n = 1..3 (item
``i = 3 l + n - 1``). An item rounds x[n] and x[n-1] of its line (and x[0]
where n = 1), forms x[n] conj(x[n-1]) with four 12 x 12 products and the power
terms with two more (four where n = 1), and adds them to the line's partial
sums. Lane j takes items ``j * P`` to ``j * P + P - 1`` with P = 12 / ``LANES``,
one item per cycle, so a gate takes P cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - ``LANES``
     - Gate interval
     - Items of each lane
   * - 2
     - 6 cycles
     - Lane 0 lines 0 and 1, lane 1 lines 2 and 3
   * - 3
     - 4 cycles
     - Lane 0 line 0 and line 1 lag 1, lane 1 line 1 lags 2 and 3 and line 2
       lags 1 and 2, lane 2 line 2 lag 3 and line 3
   * - 4
     - 3 cycles
     - Lane j line j

Each lane puts out partial sums for all four lines, and the lines that it does
not serve are constant zero, so synthesis removes them. The averaging unit
adds the lanes' partials of each line. The multiplies are split into two
pipeline stages in the RTL, because at 8.0 ns a 12 x 12 product with the
following add does not fit one cycle on the single-Vt library.

Averaging and estimator
-----------------------

The averaging unit first forms the three-line lateral sum of each gate, then
slides a five-gate window over those sums. An entry of the window counts only
if it holds a gate of the current group, and the two flush slots between
groups make sure that the window never reaches into another group. The
averaged sums keep full precision (30 bits) with the term count of the
shortened window (6 to 15).

The estimator handles the four lines of a gate in turn, one per cycle, in one
pipeline: normalization to 13 bits, three CORDIC stages of four steps each,
and a final stage that rounds the angle, looks up the two log tables, blanks
against ``NOISE_FLOOR`` and packs the beat. At ``LANES`` = 4 the gate interval
of three cycles is shorter than four lines, so a second pipeline takes two of
the lines.

Throughput, latency and size
----------------------------

While a group is read, one estimate beat leaves every 12 / ``LANES`` cycles,
six at two lanes. Because the writes of the next ensemble follow the reads
group by group, the reader never waits once the first group of the next
ensemble is complete, and with an always-valid source an ensemble takes
4 x (128 + 2) x 6 = 3,120 cycles at two lanes (the two flush slots of each
group included), 6.09 cycles per gate. At three and four lanes the memory
port sets the pace instead, since 2,048 writes and 512 reads need 2,560
cycles an ensemble, 5.0 cycles per gate. A gate covers at least one sample of
the 40 MS/s ADC, so in the system the beamformer delivers at most one beat
every three cycles. At that rate gate k of transmit t of the next ensemble
arrives at least 770 cycles after group t's gate k has been read, even with
all four groups waiting in the reader, so the source is never held back.

The first estimate of a group must leave within 40 cycles of the group's last
beat. Gate 0 needs the sums of gates 1 and 2, so the lanes alone take three
gate times. At two lanes the RTL's stages give:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Done at
   * - Skid buffer and SRAM write, group complete, read request
     - 2
     - 2
   * - SRAM read, capture in the channel, transfer to the band
     - 3
     - 5
   * - Gate 0 in the lanes (select and round, two-stage multiply, accumulate)
     - 9
     - 14
   * - Gates 1 and 2 at six cycles each
     - 12
     - 26
   * - Lateral and range sums, four lines in turn
     - 3
     - 29
   * - Estimator (normalize, shift, four CORDIC stages, pack), four lines
     - 8
     - 37
   * - Egress register and handshake
     - 1
     - 38

The testbench measures the whole path as 38 cycles in its sustained
workload run, which leaves two. The lane count was chosen
from the flow's own synthesis (see the lane sizing record in runs/): 33,353
cells at two lanes, 41,286 at three and 55,147 at four, against the planned
31,000, so ``LANES`` is 2.

Registers and crossings
-----------------------

The APB bank lives in the ``pclk`` domain. ``CTRL`` and ``NOISE_FLOOR`` cross
to the core as one held word with a toggle handshake that repeats
continuously, and the three core counters cross back the same way as whole
snapshots, never as event pulses. On each side the sending hold registers have
no reset, and only the toggles, their synchronizers and the receiving copies
are reset. A held word changes at a handshake step, and once more at the
start of its sender's reset, which clears the request toggle and the
acknowledge synchronizer, so the sender steps at its first clock edge in
reset while the receiver may be loading the word. A reset of the receiver can
do the same: when both toggles were equal, the sender can still see the old
acknowledge for two cycles and step, changing the held word while the freshly
reset receiver loads it. The receiver therefore takes a word over only when
two successive handshakes deliver the same value, which costs one round trip
(about 90 ns) of latency and discards a word captured as it changed; a
metastable capture has a whole cycle of the receiver's clock to settle before
it is compared or used. Every toggle crosses through a ``tdi_sync`` two-flop
synchronizer, and each crossing is bounded in the constraints by a maximum
delay of one core period rather than cut.

Resets and test
---------------

``rst_n`` and ``presetn`` each pass through a ``tdi_reset_sync``, which asserts
asynchronously and releases after two flip-flops. With ``test_mode`` high the
synchronizers are bypassed. The clock gates' test enables are tied to
``scan_en``. Every flip-flop is scanned in eight chains, stitched by placement
after synthesis. Chains 0 to 6 hold the core flip-flops and chain 7 the
``pclk`` flip-flops, and no chain ends on a synchronizer's first stage.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 12 18 18 37

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
     - Mode
   * - ``core_clk``
     - ``clk``
     - 8.333 ns (8.0 ns after ECO)
     - 0.25 / 0.05 ns
     - ``func``
   * - ``apb_clk``
     - ``pclk``
     - 20 ns
     - 0.6 / 0.05 ns
     - ``func``, asynchronous to ``core_clk``
   * - ``shift_clk``
     - ``clk`` and ``pclk``
     - 40 ns
     - 1.2 / 0.05 ns
     - ``shift``

The 0.25 ns setup uncertainty is 3% of 8.333 ns and 3.1% of 8.0 ns, and it is
kept for the 125 MHz rounds. Port budgets are fractions of the period: IQ
inputs arrive 40% into the cycle (3.33 ns, then 3.2 ns) because the
beamformer abuts the west edge, estimate outputs must be valid 50% before the
edge (4.17 ns, then 4.0 ns) because the scan converter is across the die, and
APB inputs and outputs have 8 ns and 9 ns of the 20 ns period.

The SRAMs set the clock plan. At the slow corner the macro's clock-to-output
of 6.8 ns (with derate), the capture flip-flop's setup of about 0.2 ns and the
0.25 ns uncertainty leave 0.75 ns at 8.0 ns for wire and skew. The eight macro
clock pins therefore hang on their own branch, balanced among themselves and
about 0.6 ns ahead of the register leaves at the slow corner, which raises that
margin to about 1.35 ns. The same shift takes 0.6 ns from the paths into the
macros (chip enable, address, write data), leaving about 5.8 ns at 8.0 ns for
the arbiter and the wire, and it removes most hold buffering at the macro
inputs, whose data and address hold times are up to 1.05 ns and 0.85 ns.

Floorplan
---------

The outline is a 1.5:1 rectangle, wider than tall, at 53% utilization, where
utilization is the cell area of the scan-inserted synthesized netlist plus the
macro area, over the core area. The eight macros take 8 x 784.48 x 191.34 =
1.2008 mm2. With the cell area A of the netlist, the core area is
(A + 1.2008 mm2) / 0.53 and the core width is the square root of 1.5 times
that. For A = 0.55 mm2 this gives a core of 3.30 mm2, 2,225 by 1,484 um.

The RTL is frozen at commit df4b544. Its netlist has 0.7123 mm2 of cells,
tie cells included, which gives a core of 2,324.64 by 1,549.80 um (3.6027 mm2)
inside a die of 2,369.76 by 1,580.04 um (3.7443 mm2). The outline is fixed at
these figures in the flow settings. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Region
     - x (um, core)
     - y (um, core)
     - Contents
   * - West strip
     - 0 to 80
     - all
     - IQ pin buffers, ingest, pair 0 write data into the west channel mouths
   * - West column
     - 80 to 864
     - 240 to 1,226
     - Pair 0 macros, slots 0 to 3 from north to south
   * - Centre band
     - 864 to 1,441
     - all
     - Lanes beside the channel mouths, transfer registers, arbiter, reader,
       clock root, pair 1 write relay
   * - East column
     - 1,441 to 2,225
     - 240 to 1,226
     - Pair 1 macros, flush with the east edge
   * - North region
     - all
     - 1,226 to 1,484
     - Register bank toward the west, averaging and estimator above the band,
       egress FIFO toward the east
   * - South region
     - all
     - 0 to 240
     - Overflow of the band, and the monitor keep-out in the south-east

The macros are never turned by 90 degrees. Each column is R0, MX, R0, MX from
north to south. The macro's pins run along one long edge, so slots 0 and 1
face one shared pin channel and slots 2 and 3 another, and slots 1 and 2 sit
back to back. A column is 4 x 191.34 + 2 x 110 = 985 um tall. The 110 um
channel carries the pins of two macros (128 read data, 128 write data, 9
address and 3 control signals each side) and the 128 capture registers of the
pair, which is about 10% of its area, so the channel is sized by the wires to
its mouth rather than by cells. Macros block Metal1 to Metal4, so nothing
crosses a column vertically except in the channel mouths and around the column
ends.

The process and temperature monitor owns the south-east 150 x 150 um of the
die, which has no rows and placement and Metal1 to Metal4 routing blockages.
The east column starts 90 um above it. The centre band of about 577 um holds
the lanes, the transfer registers and the control, and it is sized from the
netlist for at most about 60% cell density after the tree and repairs, since
the 125 MHz rounds need room to upsize in place. If the netlist needs more,
the band is widened before anything else is tried.

Pins follow the data flow. The IQ inputs are on the west edge, spread along
the west column's channel mouths. The estimate outputs, ``est_valid`` and
``est_ready`` are on the north part of the east edge, above the east column
and next to the egress FIFO. ``clk``, ``rst_n``, ``pclk``, ``presetn``, the APB
and the scan pins are on the north edge, with ``clk`` near the centre.

Power grid
----------

Signals use Metal1 to Metal5, with Metal2 and Metal4 the vertical signal
layers. The grid is Metal1 followpins, Metal5 straps, which also cross the
macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and TopMetal1
straps, which are the block's supply pins. TopMetal2 belongs to the top level.
The static IR drop is held to 3% of the supply on VDD and on VSS.

Late change to 125 MHz
----------------------

After netlist freeze the routed 120 MHz database starts the 125 MHz rounds.
The RTL's logic depth is planned for 8.0 ns from the first synthesis,
synthesis maps for 8.0 ns, and the base flow's setup repair carries a margin of
0.33 ns, while the base is constrained and signed off at 8.333 ns. Without
this, repair and area recovery would leave about a thousand multiplier and
CORDIC endpoints just above zero at 8.333 ns, each 0.33 ns short at 8.0 ns,
against a cap of about a thousand changed instances. The rounds then resize
cells and add or remove data-path buffers. The RTL, the netlist function, the
outline, the pins, the macros, the grid and the clock tree structure stay
frozen, at most 3% of the instances are added or moved over all rounds, each
round is proved equivalent and signed off, and the I/O budgets stay at 40% and
50% of the period (3.2 ns and 4.0 ns).

The netlist is frozen with the base database of commit 8ec10e7 (variant
``eco_size2``, the last of the base's three ECO rounds), which passed
sign-off at 8.333 ns. The 125 MHz rounds start from that database. They
change cell sizes, antenna diodes and the places of the cells they change,
and sign-off's ``[frozen]`` table holds the ports, pins, pin order, outline,
clock tree and logic to it.

A round sizes cells on the parasitics extracted from the routed wires,
because every repair that added buffers after routing was judged without
wires and came out slower once routed (runs/eco_size.rst). Hold delay cells
that the flow's hold repair put on a path with hold slack to spare are made
faster first, since each takes about 0.68 ns from the setup path at the
slow corner.

Release 1.1: keep-power bit
---------------------------

Release 1.1 adds ``CTRL.KEEP_POWER`` after the netlist freeze. It is
planned as a functional ECO on the routed databases of both revisions,
because rerunning the flow would change far more than the bit needs. The
bit is one more bit of the configuration word, so it crosses with
``ENABLE`` and ``NOISE_FLOOR`` through the same handshake and the same
two-handshake agreement, and the estimator takes it with line 0 of a beat
like its noise floor. This gives it the configuration-change rules of
``NOISE_FLOOR`` without new logic of its own.

In the layout the change costs six flip-flops (the APB register, bit 9 of
the held word, of the latest and previous copies, the core copy and the
beat copy), their hold multiplexers and a few gates. Against the cap of
0.5% of about 48,800 instances, about 240, this leaves room for sizing
rounds after the change. The new flops take free sites near their logic,
hang on leaves of their own clock that have room under the fanout limit of
8, and join the scan chains of their domains, so the tree's cells and the
grid stay as they are and the top's floorplan does not change.
