Ensembles without transmit 0
============================

The interface specification lets the stream go from one ensemble's transmit 3
straight into the next ensemble's transmit 1, for example when all four
transmit 0 runs are lost. The layout then does not change, and a beat of
group g, transmit t and gate k waits for group g of the previous ensemble
rather than group t (section Slot ownership and back-pressure). Only the
corner-turn protocol models checked this case so far (messages 15). The bench
had no run for it, and two one-line RTL faults that get it wrong pass every
other run of the bench.

The run
-------

``+test=lost_transmit_0`` sends five dataset ensembles in stream order. Two of
them lose their four transmit 0 runs, once in each layout.

.. list-table::
   :header-rows: 1

   * - Dataset ensemble
     - Runs sent
     - Layout
     - Expected
   * - 0
     - all 16
     - first
     - read whole
   * - 5
     - transmits 1 to 3
     - first, kept
     - tag error at (0, 1, 0), all four groups dropped
   * - 2
     - all 16
     - second
     - read whole
   * - 3
     - transmits 1 to 3
     - second, kept
     - tag error at (0, 1, 0), all four groups dropped
   * - 7
     - all 16
     - first
     - read whole

The sink is held four times for 2,000 cycles, from the completion of group 0
of ensembles 0 and 2, and again after 160 of their estimates have left. The
bench then checks where the source waits. With the sink held from the
completion, group 0 has read at least gates 0 to 15 into the FIFO, so the
source must wait in run (0, 1) at gate 16 or later. After 160 estimates group
0 is read whole and group 1 has read at least up to gate 47, so the source
must wait in run (1, 1) at gate 48 or later. A guard that waits for group t,
or a layout that flips at transmit 1, keeps the source in run (0, 1) until
group 1 is read.

Besides these waits the bench's usual checks apply. Every accepted beat is
held against the unread gates of the group that owns its word, the twelve
groups read are compared bit for bit with the vectors of their dataset
ensembles, no estimate of ensembles 5 and 3 may leave, and at the end
``TAG_ERRORS`` reads 2, ``DROPPED`` 8, ``GROUPS_READ`` 12 and ``STATUS`` 3.

The reference model needed no change. Only whole groups of one dataset
ensemble are read, so the expected estimates are the committed vectors as
they stand. The layout bit, the marks and the owners of every word are kept
by the bench's scoreboard, which already followed the specification's rule for
the kept layout. The vector generator was not run.

``signoff`` allows twelve bench runs, and the bench had twelve. The two cases
of ``reset_in_run`` (a core reset inside a transmit 1 run) now close the
``core_reset`` run unchanged, and ``lost_transmit_0`` takes the free place in
the bench lists of both design descriptions, at 120 MHz and 125 MHz.

Results
-------

We ran ``signoff run signoff/oamaru_tdi.toml --only bench`` on the bench before
the change (commit fb462bb) and after it (commit f82907e). Both pass all 16 items. The new run
prints::

   sink held: source waits at (0, 1, 18) of ensemble 5 with 0 estimates out
   sink held: source waits at (1, 1, 50) of ensemble 5 with 160 estimates out
   sink held: source waits at (0, 1, 18) of ensemble 3 with 512 estimates out
   sink held: source waits at (1, 1, 50) of ensemble 3 with 672 estimates out
   BENCH PASS

The source waits two gates later than the bound, at 18 and 50, because the
ingest's two-entry skid buffer has already taken gates 16 and 17 (or 48 and
49), and the first of them waits there for its word.

.. list-table::
   :header-rows: 1

   * - Bench
     - Before
     - After
   * - Runs
     - 12
     - 12
   * - ``core_reset``
     - 317 us
     - 525 us (with the two reset cases)
   * - ``reset_in_run``
     - 213 us
     - folded into ``core_reset``
   * - ``lost_transmit_0``
     - none
     - 209 us
   * - Simulated time, all runs
     - 4.006 ms
     - 4.210 ms
   * - Processor time, all runs
     - 9.7 s
     - 10.0 s

``--only coverage`` still reaches 525 of 525 lines and 279 of 279 branches.

Faults the run catches
----------------------

We copied the tree outside the repository twice, changed one RTL line in each
copy and ran the same bench command on it. Neither change was committed.

In the first copy the ingest flips the layout at the first beat of any
transmit after transmit 3::

   wire layout_flip = previous_valid & (previous_tx == 2'd3) & (iq_tx != 2'd3);

In the second the reader's guard gives every word to group t::

   wire owns_word = (write_tx == group_id);

Both copies pass the eleven other runs and fail ``lost_transmit_0`` in the
same way (``FAIL bench 15 of 16 items passed``)::

   BENCH FAIL at 30823.299 ns: sink held: source waits at (0, 1, 2) of ensemble 5, expected a wait in run (0, 1) of ensemble 5 at gate 16 or later
   BENCH FAIL at 55075.239 ns: sink held: source waits at (0, 1, 50) of ensemble 5, expected a wait in run (1, 1) of ensemble 5 at gate 48 or later
   BENCH FAIL at 60750.693 ns: beat (2, 1, 43) accepted while gate 43 of complete group 2 (ensemble 0, transmit 1) was 18 estimates from leaving
   BENCH FAIL stopping after 3 errors

The bench stops at its third error. In the second copy the early beats land
on the words of group 2, but its estimates were not reached.

Not checked
-----------

The run was only simulated at two lanes and the 8.333 ns core period, on the
RTL. Gate-level simulation of the new run was not done.
