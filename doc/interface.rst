Oamaru-TDI interface
====================

Oamaru-TDI takes beamformed IQ for four receive lines per transmit, keeps four
transmits of every line group in a corner-turn memory, and returns an 8-bit
velocity and an 8-bit power for every range gate of every line. This page
defines everything that can be seen at the ports and in the registers, to the
bit, so that a testbench can be written from it alone. The internal structure
is described in the Oamaru-TDI design plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 120 MHz (125 MHz after the timing ECO)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion, synchronized release
   * - ``iq_valid``
     - in
     - 1
     - IQ beat valid
   * - ``iq_ready``
     - out
     - 1
     - IQ beat accepted when high in the same cycle as ``iq_valid``
   * - ``iq_data``
     - in
     - 128
     - Line n (0..3) at bits [32n+31:32n], I in the lower and Q in the upper
       16 bits, two's complement
   * - ``iq_group``
     - in
     - 2
     - Line group of the beat (0..3)
   * - ``iq_tx``
     - in
     - 2
     - Transmit within the ensemble (0..3)
   * - ``iq_gate``
     - in
     - 7
     - Range gate (0..127)
   * - ``est_valid``
     - out
     - 1
     - Estimate beat valid
   * - ``est_ready``
     - in
     - 1
     - Estimate beat taken when high in the same cycle as ``est_valid``
   * - ``est_data``
     - out
     - 64
     - Line n (0..3) at bits [16n+15:16n], velocity code in the upper byte and
       power code in the lower byte
   * - ``est_group``
     - out
     - 2
     - Line group of the estimate beat
   * - ``est_gate``
     - out
     - 7
     - Range gate of the estimate beat
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion, synchronized release
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB select, enable and direction
   * - ``apb_addr``
     - in
     - 12
     - APB byte address
   * - ``apb_wdata``
     - in
     - 32
     - APB write data
   * - ``apb_rdata``
     - out
     - 32
     - APB read data, valid in the access phase of a read
   * - ``apb_ready``
     - out
     - 1
     - APB ready, high in every access phase outside reset
   * - ``apb_slverr``
     - out
     - 1
     - APB error, high in the access phase to an unmapped address
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, held low in functional operation
   * - ``test_mode``
     - in
     - 1
     - Test mode, static, held low in functional operation
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, chain 7 holds the ``pclk`` flip-flops
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, low in the RTL and stitched in the layout

Both streams follow the usual valid/ready rules. A source may not withdraw
``iq_valid`` or change the beat while ``iq_ready`` is low, and the block holds
``est_valid`` and the estimate beat stable while ``est_ready`` is low. Both
``iq_ready`` and ``est_valid`` come straight from flip-flops.

The IQ stream
-------------

A beat carries one range gate of four receive lines. Transmits interleave
across the four line groups, and 128 gates of one transmit of one group arrive
in order, so one ensemble of all groups is 2,048 beats:

.. code-block:: text

   group 0 tx 0 gates 0..127, group 1 tx 0, group 2 tx 0, group 3 tx 0,
   group 0 tx 1, ..., group 3 tx 3

The consecutive beats of one group and transmit form a run. Every run must
start at gate 0 and end at gate 127 without a break, and the runs must follow
each other in the order above: the run after (group g, transmit t) is (g + 1,
t) for g < 3, and (0, t + 1) after group 3, with transmit 3 followed by
transmit 0 of the next ensemble. The first beat after a core reset may start
any run.

A beat is in sequence when one of these holds:

* its gate is 0, and either it is the first beat since a core reset or the
  previous accepted beat was gate 127 of the run that comes just before its
  own;
* its gate is not 0, and the previous accepted beat has the same group and
  transmit and the gate before.

Every other beat is a tag error. A tag error increments ``TAG_ERRORS`` and
clears the marks of all four groups (see below), because the block cannot tell
which runs were lost before it. A tag error on a gate other than 0 also
breaks its own run, while a tag error on gate 0 starts its run afresh. The
beat itself is still written to the memory.

For example, with group 2 transmit 1 missing gate 57, the beat of gate 58 is a
tag error, and the ensemble in progress drops for all four groups. With group
0 transmit 3 missing entirely, the first beat of group 1 transmit 3 is a tag
error, with the same result.

Ensembles and groups
--------------------

The block keeps, for every group g and transmit t, a mark that says that
transmit t of group g has arrived as a whole run of the current ensemble. A
core reset clears all marks. The marks change as follows, in the order of the
accepted beats:

#. Gate 0 of transmit 0 clears all four marks of its group, because it starts
   a new ensemble. Gate 0 of any other transmit clears that transmit's mark.
#. A tag error clears all marks of all groups.
#. Gate 127 of an unbroken run sets the mark of its group and transmit.
#. Gate 127 of transmit 3 then decides the ensemble. If all four marks are
   set, the group is complete and joins the read queue. Otherwise the group is
   dropped and ``DROPPED`` increments. Either way all four marks of the group
   are cleared at once, so the next ensemble of the group starts from nothing.

Since the runs of one ensemble come in stream order, a group's marks are
only ever set in the order 0, 1, 2, 3: any other order needs a tag error,
which clears them. The marks belong to the ensemble being written, never to
a complete group: once a group is complete, nothing that happens to later
beats (tag errors, drops, breaks) changes it, and it is read whole.

So a group is only ever read when all 512 of its beats of one ensemble arrived
as four unbroken runs in stream order. A transmit cut by a core reset, a
skipped or repeated gate, or a missing run makes the group drop, and no
estimate of that group and ensemble is produced. Note that a group whose
transmit 3 run is cut before gate 127 is never decided, so it is counted in
``TAG_ERRORS`` only, not in ``DROPPED``. The one loss that cannot be seen is
that of exactly one whole ensemble (16 runs in a row), after which the stream
is again in order.

Complete groups are read in the order in which they completed. For every gate
of a read group, one estimate beat leaves the block, gates 0 to 127 in order,
with ``est_group`` set to the group. Beats of two groups never interleave.

Slot ownership and back-pressure
--------------------------------

A complete group owns its memory words until they have been read. Accepted
beats enter a two-beat input buffer in order. A beat whose word still belongs
to a complete group waits at the buffer's head until that gate has been
read, and the beat behind it waits with it, whatever its own word; a head
beat whose word is free is written within two cycles. ``iq_ready`` is low
while the buffer holds two beats, so up to two beats are accepted before it
falls. The memory
holds one ensemble, 16 runs of 128 words, and the words that a run is
written to alternate between two layouts from one ensemble to the next: the
run of group g and transmit t takes, in one layout, the words that the run of
group t and transmit g took in the other (the layouts are transposed).

So the words of transmit t of the next ensemble, for all four groups, are
those of group t of the previous ensemble, and a beat of transmit t and gate
k waits while group t is complete and its gate k has
not yet been read. Reading group 0 frees the words for transmit 0 of all four
groups, and so on, so the next ensemble's runs follow the reads gate by gate
and no run waits for a group that is read after it.

The layout changes at the first beat of transmit 0 that follows a beat of
another transmit, and that beat is already written in the new layout. A core
reset starts the first layout. When no beat of transmit 0 is accepted between
two ensembles (all four transmit 0 runs lost, for example), the layout does
not change, and a beat of group g, transmit t and gate k then waits while
group g is complete in the same layout and its gate k has not yet been read.
In every case a head beat waits for exactly the complete group whose word it
would overwrite.

When a memory read and a beat's write meet in one cycle, the read goes first
and the write follows one cycle later. This is not visible at the ports except
as a cycle of ``iq_ready`` low now and then.

The reader starts a gate only when the output FIFO (16 beats) has room for
every gate in flight; within a group at most 14 beats wait in it, since a
gate's estimate needs the two gates after it. With ``est_ready`` low the FIFO fills, the reader stops,
writes to a complete group stop at its unread gates, and ``iq_ready`` falls. No
beat or estimate is lost, however long ``est_ready`` stays low.

Throughput and latency
----------------------

The block has ``LANES`` correlator lanes (2, 3 or 4, set at synthesis; the ID
register shows it). While a group is being read, one estimate beat leaves
every 12 / ``LANES`` cycles, given an always-ready sink. After the last gate
of a group the reader spends two more slots of 12 / ``LANES`` cycles, which
read nothing, before it starts the next group. Because the next ensemble's
transmit t follows the read of group t (see above), the reader works without
a pause from one ensemble to the next. With an always-valid source and an
always-ready sink an ensemble of 2,048 beats takes about 4 x 130 x 12 /
``LANES`` cycles, 6.1 cycles a gate at two lanes. At three and four lanes the
memory itself is the limit instead: every gate read takes the memory for one
cycle, so an ensemble needs at least 2,048 + 512 = 2,560 cycles, 5.0 cycles a
gate.
A source that offers a beat at most every 6 / ``LANES`` cycles (every third
cycle at two lanes, which is what a beamformer can deliver when a gate spans
one sample of the 40 MS/s ADC; at four lanes, at most two beats in any three
cycles) is never held back: with an always-ready sink
and the configuration in place, ``iq_ready`` stays high throughout.

The testbench measures three figures in its sustained workload (source always
valid, sink always ready, at least three full ensembles).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Definition
     - Bound
   * - ``group_cycles_per_gate``
     - Mean interval in core cycles between consecutive estimate beats of one
       group
     - at most 6.0
   * - ``sustained_cycles_per_gate``
     - Core cycles per estimate beat over the ensembles after the first
     - recorded
   * - ``first_estimate_latency``
     - Core cycles from the handshake of a group's transmit 3, gate 127 beat to
       the handshake of its gate 0 estimate, for a group that meets no other
       group in the reader or the FIFO
     - at most 40

Estimate arithmetic
-------------------

Every estimate is defined by the integer steps below, which the RTL and the
reference model both perform. All shifts of signed values are arithmetic (they
round toward minus infinity).

Rounding. Each 16-bit I or Q sample s is rounded to 12 bits, half away from
zero, and saturated: r = (s + 8) >> 4 for s >= 0 and r = (s + 7) >> 4 for
s < 0, then r = 2047 where r = 2048. For example s = -24 gives -2 and s = 32767
gives 2047.

Correlation. For line l and gate k, with x[n] = I[n] + jQ[n] the rounded
sample of transmit n:

.. code-block:: text

   R1 = sum over n = 1..3 of x[n] * conj(x[n-1])
      R1re = sum (I[n] I[n-1] + Q[n] Q[n-1])     26-bit signed
      R1im = sum (Q[n] I[n-1] - I[n] Q[n-1])     26-bit signed
   R0 = sum over n = 0..3 of I[n]^2 + Q[n]^2     26-bit unsigned

The sums are exact.

Averaging. The averaged sums A1re, A1im and A0 of line l and gate k are the
sums of R1re, R1im and R0 over the gates k-2..k+2 and the lines l-1..l+1 that
exist (gates 0..127, lines 0..3). The window is shortened at the edges, and
the count c of terms is the number of gates (3, 4 or 5) times the number of
lines (2 or 3), so it is one of 6, 8, 9, 10, 12 and 15. A1re and A1im fit in 30-bit signed and A0 in 30-bit
unsigned words. Only estimates of one group and one ensemble are combined.

Velocity. The velocity code is the angle of (A1re, A1im), with 256 codes for
one turn, as an 8-bit two's complement value (-128..127 covering -pi..pi):

#. If A1re and A1im are both 0, the velocity code is 0.
#. Normalize: m = max(abs(A1re), abs(A1im)), b = bit length of m (b = 0 for
   m = 0), sh = max(0, b - 13), x = A1re >> sh, y = A1im >> sh.
#. Half plane: if x < 0 then x = -x, y = -y and z = 32768, else z = 0. The
   angle z is a 16-bit word, with 65,536 for one turn, and wraps.
#. Twelve CORDIC steps, i = 0..11: if y >= 0 then (x, y, z) becomes
   (x + (y >> i), y - (x >> i), z + T[i]), else (x - (y >> i), y + (x >> i),
   z - T[i]).
#. The velocity code is bits [15:8] of z + 128 (modulo 65,536).

The table T is round(65,536 atan(2^-i) / 2 pi):

.. code-block:: text

   T = 8192 4836 2555 1297 651 326 163 81 41 20 10 5

Power. The power code is a log2 code of A0 / c, with eight codes per octave:

#. If A0 is 0, the power code is 0.
#. e = position of the leading one of A0 (0..29), f = the five bits just
   below it (zeros shifted in where e < 5), that is f = ((A0 << 5) >> e) & 31.
#. v = 64 e + LOG_FRACTION[f] - LOG_COUNT[c], in 1/64 of an octave.
#. The power code is (v + 4) >> 3, or 0 where that is negative. It never
   exceeds 200, because every R0 term is at most 2^25, so A0 / c is too.

.. code-block:: text

   LOG_FRACTION[f] = round(64 log2(1 + f / 32)), f = 0..31
      0  3  6  8 11 13 16 18 21 23 25 27 29 31 34 35
     37 39 41 43 45 47 48 50 52 53 55 56 58 60 61 63
   LOG_COUNT[c] = round(64 log2(c)), for the counts that occur
     c:  6   8   9  10  12  15
        165 192 203 213 229 250

For example A0 = 8,211,804 and c = 15 give e = 22, f = 30, v = 1408 + 61 - 250
= 1219 and a power code of 152. The code follows 8 log2(A0 / c) to within one
code.

Blanking. Where the power code is below ``NOISE_FLOOR``, the velocity code of
that line is 0. Its power code is 0 as well while ``CTRL.KEEP_POWER`` is 0,
and is sent unchanged while ``KEEP_POWER`` is 1, so that the scan converter
can still draw the tissue under the floor (release 1.1; in release 1.0 both
codes are 0). The four lines of one beat are always blanked against the same
``NOISE_FLOOR`` and ``KEEP_POWER`` values.

For example, with ``NOISE_FLOOR`` = 100 a line with a power code of 73 and a
velocity code of 12 leaves as velocity 0 and power 0 while ``KEEP_POWER`` is
0, and as velocity 0 and power 73 while it is 1. A line with a power code of
100 or more leaves unchanged in both cases.

Registers
---------

The APB bank is in the ``pclk`` domain. Accesses have no wait state. The
register is selected by ``apb_addr[11:2]``, and ``apb_addr[1:0]`` are ignored.
Reads of unused bits return 0. Writes to read-only registers are ignored
without an error. An unmapped address reads 0, ignores a write and raises
``apb_slverr`` in the access phase. ``apb_slverr`` is low in every other
cycle, and ``apb_rdata`` is only defined in the access phase of a read. A
read returns the register as it stood in the setup phase.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 15 45

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5444491L
     - Block identifier, L = ``LANES`` in bits [3:0]
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - Bit 0 ``ENABLE``: accept IQ beats. Bit 1 ``KEEP_POWER`` (release
       1.1): send the power code of a blanked line unchanged
   * - 0x008
     - ``NOISE_FLOOR``
     - RW
     - 0x00000000
     - Bits [7:0]: lowest power code that is not blanked
   * - 0x00C
     - ``STATUS``
     - RW1C
     - 0x00000000
     - Bit 0 ``TAG_ERROR``, bit 1 ``DROPPED``, both sticky
   * - 0x010
     - ``TAG_ERRORS``
     - RO
     - 0x00000000
     - Bits [15:0]: tag errors since the last core reset, saturating
   * - 0x014
     - ``DROPPED``
     - RO
     - 0x00000000
     - Bits [15:0]: dropped ensembles of a group since the last core reset,
       saturating
   * - 0x018
     - ``GROUPS_READ``
     - RO
     - 0x00000000
     - Bits [15:0]: complete groups whose read has started since the last
       core reset, wrapping

The counters live in the core: ``TAG_ERRORS`` changes within two core
cycles of the handshake of a beat with a tag error, ``DROPPED`` within two
core cycles of the write of the beat that decides a dropped group (which can
wait in the input buffer), and ``GROUPS_READ`` within two core cycles of the
start of a group's read. They reach the APB bank as snapshots of all three words at once. A
snapshot is taken over only when two successive handshakes deliver the same
three counts, so the counts are visible in the registers within 300 ns once
all three have stayed unchanged for 300 ns. While any of them keeps
changing, none of the three registers changes. ``STATUS.TAG_ERROR`` is set
when a snapshot of ``TAG_ERRORS`` differs from the previous one and is not 0,
and ``STATUS.DROPPED`` likewise from ``DROPPED``. The first snapshot after an APB reset only loads the
counters. Writing 1 to a ``STATUS`` bit clears it. When a write clears a bit in
the same cycle as a snapshot sets it, the bit stays set.

Configuration changes
---------------------

``CTRL`` and ``NOISE_FLOOR`` reach the core as one word through a handshake
that repeats without pause. The core takes a word over when two successive
handshakes deliver it, so the last word written takes effect in the core
within 300 ns of the ``pclk`` edge that completes its write. Successive handshakes are at least three ``pclk`` cycles
apart, so a value that the registers hold for fewer than three ``pclk``
cycles never reaches the core.

Writing ``CTRL.ENABLE`` to 0 makes ``iq_ready`` fall within 40 core cycles of
the ``pclk`` edge that completes that write, or the last later write that
changes ``CTRL`` or ``NOISE_FLOOR``, and stay low. Beats accepted before that are written
as usual, and complete groups are read out and leave the block. Writing 1
resumes acceptance, and a run that was paused between two beats continues
without a tag error.

A ``NOISE_FLOOR`` write does not disturb the stream. Beats handed over before
the write's access phase use the old value. Beats handed over more than 1 us
after it, with ``est_ready`` held high since the write, use the new value.
Between the two either value can appear, but once a beat shows the new value
no later beat shows the old one.

A write of ``CTRL.KEEP_POWER`` (release 1.1) follows the same rules as a
``NOISE_FLOOR`` write. The bit travels in the same word, so a write that
changes ``NOISE_FLOOR`` and a later write of ``KEEP_POWER`` never reach the
core in the opposite order, and all four lines of a beat use one value of
the bit.

Resets
------

The two resets are independent, and each may be asserted at any time.

A core reset (``rst_n`` low) alone clears the marks, the read queue, the
reader, the datapath, the output FIFO and the counters, and leaves the APB
registers as they are. While it is asserted ``iq_ready`` and ``est_valid`` are
low. After its release ``iq_ready`` stays low until the first copy of the
configuration has arrived from the APB bank (two handshakes, at most 300 ns
after the later of the two releases),
so a beat offered in the first cycle after the release waits and is then
accepted. Estimates in flight at the reset are lost. A group whose
runs were cut by the reset drops when its transmit 3 ends.

An APB reset (``presetn`` low) alone returns every register to its reset
value, clears ``STATUS`` and holds ``apb_ready`` low. ``apb_ready`` rises at the
third ``pclk`` rising edge after the release (the first in test mode), so an access started in the first cycle
after the release completes when ``apb_ready`` rises. An access whose access
phase is pending when ``presetn`` falls completes, with its effect, when
``apb_ready`` rises after the release. The core keeps running
and takes the reset values of ``CTRL`` and ``NOISE_FLOOR`` through the
handshake within 300 ns of the release. A copy of the configuration is never torn by either reset: the core
sees either the old or the new word, never a mix.

Test mode
---------

With ``test_mode`` high the two resets bypass their synchronizers, so the
tester controls them directly and they act with no synchronizer delay. With ``scan_en`` high the clock gates are open
and the eight chains shift on ``clk`` (chains 0 to 6) and ``pclk`` (chain 7),
which the tester drives with one 25 MHz shift clock. Both inputs must be low in
functional operation.
