Corner-turn protocol models
===========================

The corner-turn memory has four slots, each a pair of SRAMs, and every slot
holds four blocks of 128 words. The run of group g and transmit t always goes
to slot (g + t) mod 4. Its block depends on the layout, which alternates from
one ensemble to the next: block g in layout 0 and block t in layout 1. So the
two layouts are transposed, and the next ensemble's transmit t lands on the
words of the previous ensemble's group t. A writer fills the runs in stream
order, and a reader takes complete groups and reads one gate of all four slots
at a time. Transmit marks decide when a group is complete, a write guard keeps
the writer off words that a complete group still needs, and the arbiter gives
a read all eight banks for one cycle.

We check this protocol with two Murphi models, run by rumur. The message model
checks the rules as messages between the source, the writer, the group state
and the reader, with a source that can lose any beat. The pipeline model
checks the arbiter, the guard and the reader cycle by cycle on a fault-free
stream.

Memory layout
-------------

The table gives the run that each word holds, in layout 0 and in layout 1.
For example, block 1 of slot 3 holds run (1, 2) in layout 0 and run (2, 1) in
layout 1. The runs (g, g) on the diagonal keep their words in both layouts.

.. list-table::
   :header-rows: 1

   * - block
     - slot 0
     - slot 1
     - slot 2
     - slot 3
   * - 0
     - (0, 0) / (0, 0)
     - (0, 1) / (1, 0)
     - (0, 2) / (2, 0)
     - (0, 3) / (3, 0)
   * - 1
     - (1, 3) / (3, 1)
     - (1, 0) / (0, 1)
     - (1, 1) / (1, 1)
     - (1, 2) / (2, 1)
   * - 2
     - (2, 2) / (2, 2)
     - (2, 3) / (3, 2)
     - (2, 0) / (0, 2)
     - (2, 1) / (1, 2)
   * - 3
     - (3, 1) / (1, 3)
     - (3, 2) / (2, 3)
     - (3, 3) / (3, 3)
     - (3, 0) / (0, 3)

The models hold the memory side to these rules:

- The layout changes at the first accepted beat of transmit 0 that follows an
  accepted beat of another transmit, and that beat is already written in the
  new layout. A core reset sets layout 0.
- A group records the layout at the beat that completes it. Its read of gate k
  takes, for every transmit t, gate k of slot (g + t) mod 4 in the block of
  that layout.
- A write to slot s, block b and gate k waits while a complete group h that
  the reader has not yet passed at gate k occupies that word. Group h
  occupies block h of every slot in layout 0, and slot (h + b) mod 4 of every
  block b in layout 1. The reader has passed gate k once it has issued it. A
  write also waits for a read issued in the same cycle.
- The marks follow the interface specification, section Ensembles and groups.
  The reader never touches them. A complete group's unread state is separate
  from its marks and ends when its gate 127 is issued.

Model size
----------

The message model runs at 2 groups, 2 transmits and 3 gates, so the memory has
2 slots of 2 blocks. At that size runs (0, 1) and (1, 0) swap words between
the layouts, and runs (0, 0) and (1, 1) keep theirs, as the diagonal runs do at
full size. Two groups give a completion queue that can hold two entries, and
the stream interleaves them. Transmit 0 clears all marks of its group and the
last transmit decides the group, so two transmits hold every mark rule. Three
gates give a first gate, a middle gate that can be lost without touching the
run's ends, and a last gate, and they let a write wait for a read that has not
yet passed its gate.

The pipeline model runs at 3 groups, 3 transmits and 3 gates (3 slots of 3
blocks). Three groups give runs whose group, transmit and slot all differ,
and a group that is neither the first nor the last one read. The reader
issues a gate slot every 3 cycles. One ensemble then needs 36 cycles of the
memory for its writes (27 beats and 9 gate reads, because a read takes every
bank for a cycle) and 45 cycles of the reader (3 groups of 3 gates and 2
flush slots), so the reader is the slower side, as in the design at two
lanes (see Throughput below).
The output FIFO holds three estimates instead of 16, the fewest with which the
reader can run with a window of two gates.

In both models every stored word carries the age of its ensemble (0 for the
current ensemble, 1 for the previous one, 2 for older or never written) and
the group that wrote it. A stale word or a word of another run is then seen
directly, because slot and writing group together name the run. Idle fields
are undefined, so the state count stays small.

Message model
-------------

``model/corner_turn_messages.m`` has three processes. The source offers beats
in stream order. It can skip any beat (this covers a skipped gate, a run that
stops early and a run that is missing altogether), and it holds a beat that it
has offered until the beat is accepted, as valid/ready requires. A core reset
can come at any point. The group state holds the order check, the layout bit,
the marks, the completion queue and the unread state with its recorded
layout. The reader takes groups from the queue, issues their gates and ends
each read with its flush slots. It may issue at any time, which stands for a
sink that is ready at some point.

Besides the design's own state the model keeps a checker's copy of ownership.
Every word of a group is marked pending when the group completes and released
when the reader issues that gate. A write to a pending word is an error,
whatever the guard decided, so a guard that frees a word too early is caught
at the write.

Pipeline model
--------------

``model/corner_turn_pipeline.m`` fires one rule per cycle, with ``iq_valid``
and ``est_ready`` chosen freely in every cycle. It holds the registered
``iq_ready``, the layout bit, the two-entry skid buffer whose head is the
registered write request, the registered read request and the arbiter. The
arbiter drives each bank (s, p) by the read if a read request is present,
else by the write if the write is not held and s is the write's slot. The
model also holds the completion queue, the reader with one slot every three
cycles, the two flush slots after every group, a two-cycle lane delay, an
averaging window of two gates and the output FIFO with its credits.

The model checks that a write of transmit t only ever waits for group t. A
flag records whether the source has been valid and the sink ready in every
cycle so far, and along that one run the model checks that the reader never
runs out of complete groups once the first group of the second ensemble is
complete.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - model
     - how it is checked
   * - ownership
     - messages
     - no write reaches a word of a complete group before the reader has
       issued that gate
   * - guard
     - pipeline
     - a write to a word of a complete group is granted only for gates whose
       read request has been registered
   * - data
     - both
     - every word a gate read returns has the ensemble age of its group's
       completion and was written by that group
   * - layout
     - messages
     - every run that sets a mark was written in one layout, and a complete
       group's four marks were set in the layout current at its completion
   * - stale transmit
     - both
     - at completion every word of the group has the current ensemble's age
       and was written by the group
   * - no false drop
     - both
     - a group whose beats from transmit 0, gate 0 to its last beat arrived
       with no fault anywhere in the stream is never dropped
   * - order
     - messages
     - groups are read in completion order and gates in order
   * - bank
     - pipeline
     - a read and a write never drive one bank in one cycle
   * - transposed wait
     - pipeline
     - a write of transmit t only ever waits for group t
   * - reader busy
     - pipeline
     - with the source always valid and the sink always ready, the reader has
       a group or a flush slot at every gate slot once the first group of the
       second ensemble is complete
   * - credits
     - pipeline
     - the output FIFO never overflows
   * - deadlock
     - both
     - no stuck state, and from every state the held beat is accepted and
       every complete group drains (rumur liveness)

Core resets are limited to two in one trace of the message model. Without a
limit a reset would always clear a stuck state, and the liveness check could
not see a deadlock.

Running
-------

``make -C model model`` runs both correct models on 4 threads and fails unless
rumur reports no error. ``make -C model broken`` runs every broken variant on
one thread, so each trace is a shortest one, and fails unless every variant
reports the violation it is meant to show. Generated C, binaries and logs go to
``build/model/`` unless ``BUILD`` names another folder.

The figures below come from one run of
``make -C model model broken THREADS=4`` on commit df4b544 (a build folder of
its own).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
   * - messages
     - 54,246,544
     - 162,877,005
     - 445 s
   * - pipeline
     - 11,751
     - 47,004
     - below 1 s

Both correct models pass, and every broken variant fails with the violation
listed for it below. The message model spends 215 s on the search and 230 s
on the liveness proof, which runs on one thread. The broken variants take
about 7 minutes together, most of it in messages 10 (167 s) and messages 2
(117 s), whose violations need a full read overlapped with the next ensemble.
The whole command took 14 min 40 s.

Findings and decisions
----------------------

Layout and ownership
~~~~~~~~~~~~~~~~~~~~

The rule that the reader clears a group's marks when it starts the group had
to go. With the transposed layouts the next ensemble's transmit 0 run of
group g only needs group 0 to be read, so it can be complete before group g
of the previous ensemble is started. Clearing the marks at that start then
drops a good group (messages 10, and pipeline 7 with a fault-free stream and
a stalled sink). The marks now belong to the ensemble being written, and the
unread state of a complete group is kept apart from them. A tag error clears
marks only. If it also cleared the unread state, the next write would
overwrite the group (messages 13).

The guard must compare with the group that occupies the word, in that group's
recorded layout. Two simpler guards fail:

- A guard on the writing group g is safe on a fault-free stream, because every
  transmit 0 run then waits for its own group, and transmit 1 only starts
  once the previous ensemble has been read whole. That costs throughput
  (pipeline 8). With a lost run the same guard lets a write onto the word of
  another complete group (messages 9).
- A guard on group t, which is the occupant whenever the layout changed
  between the two ensembles, overwrites a group when the layout did not
  change (messages 15).

The layout does not change when no beat of transmit 0 is accepted between the
last beats of one ensemble and the beats of the next, for example when the
four transmit 0 runs of an ensemble are lost (512 beats). The beats of the
following transmits are then written in the previous ensemble's layout, and a
beat of group g and transmit t waits for group g. The loss of exactly one
whole ensemble, starting at run (0, 0), does change the layout, because the
next beat is of transmit 0 and follows one of transmit 3, so that case
behaves like the normal one. In every case a beat waits for exactly the
complete group whose word it would overwrite, and that is the rule the models
check.

The beat that changes the layout is written in the new layout, and the guard
must judge it in the new layout too. A guard that still uses the old layout
for that beat lets it onto another group's word (messages 14). This only shows
with lost runs, because in a fault-free stream the layout changes at run
(0, 0), which has the same words in both layouts.

A group's read must use the layout recorded at its completion. Reading with
the current write layout returns a word of the transposed run after the next
ensemble has begun (messages 11), and a word of the next ensemble once that
run is overwritten (messages 12). The first case is a word of the right
ensemble but of another run, so the models carry the writing group in every
word as well as the ensemble age.

Throughput
~~~~~~~~~~

In a fault-free stream a write of transmit t waits only for group t (checked
in the pipeline model), so the next ensemble follows the reads group by group.
Whether the reader then stays busy depends on which side is slower.
Every gate read takes a cycle from the writer, so one ensemble needs at least
2,048 + 512 = 2,560 memory cycles. The reader needs 520 x 12 / ``LANES``
cycles, which is 3,120 at two lanes, 2,080 at three and 1,560 at four. At two
lanes the reader is slower, and the pipeline model, which sits on that side,
shows that it never waits once the first group of the second ensemble is
complete. Pipeline 11 issues a slot every 2 cycles, so the reader needs 30
cycles an ensemble against the writer's 36, and there the reader runs out of
complete groups at every ensemble boundary. At three and four lanes an
ensemble therefore takes at least 2,560 cycles, set by the writer.

Order rules
~~~~~~~~~~~

The order rules as first written let a complete group be read with a stale
transmit. Marks carry no ensemble number. When a group's last transmit stops
before gate 127, the group is never decided, and its marks for transmits 0 to
2 survive. If the next ensemble's transmit 0 run of that group is lost
altogether, nothing clears them, and transmits 1 to 3 of the new ensemble
complete the group with the old transmit 0 (messages 3). We made two changes,
and the message model shows that each alone is not enough:

- A beat with gate 0 is in sequence only if its run is the one after the
  previous beat's run in stream order (after a core reset the first beat is
  exempt). A lost run is then a tag error.
- A tag error clears the marks of every group. Clearing only the beat's own
  transmit, or only its group, still leaves the stale case above. The cost is
  that a tag error drops every group of the ensemble whose last transmit has
  not yet been written.

The tags cannot show the loss of a whole ensemble of runs in a row (2,048
beats starting at a gate 0, or a multiple), because the stream after it looks
exactly like a fault-free one. The message model assumes that the source never
loses that many beats in a row.

Points the rules leave open
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models hold these points as stated here.

- A gate 0 beat that is a tag error (the previous run was cut, or a run is
  missing) counts in ``TAG_ERRORS``, and its own run starts unbroken. If it
  broke the run it belongs to, the next group after every cut run would be
  dropped although all of its beats arrived (messages 4).
- A group whose last transmit is cut before gate 127 is never decided, so it
  counts in ``TAG_ERRORS`` but not in ``DROPPED``.
- The guard compares with the reader's registered gate pointer, which
  advances when the read request is registered. The read itself is in the
  next cycle and has priority, so the first write of that gate lands one cycle
  after the read. Releasing the guard from the issue decision in the same
  cycle lets the write land before the read (pipeline 3).
- A credit is taken when a gate is issued and returned when its estimate
  leaves the FIFO. The two flush slots after every group take no credit,
  because they carry no estimate of their own, and they come ahead of the
  next group's gate 0.
- The window holds two gates, so the FIFO must hold at least three estimates.
  With two the reader stops for good at gate 2 of the first group
  (pipeline 4).
- The reader sees a completion one cycle after the write that completes the
  group.

Broken variants
---------------

Each variant changes one constant (``VARIANT`` at the top of each model). The
traces are at model size, in beats (g, t, k) for the message model and in
cycles for the pipeline model. Ensemble 0 is the first one after the start.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - reported violation
     - shortest trace
   * - messages 1
     - guard lifted
     - write overwrites a word that a complete group has not read
     - ensemble 0 whole, then (0, 0, 0) of ensemble 1 is accepted while
       group 0 is queued
   * - messages 2
     - marks cleared at the end of the read
     - group written without a fault was dropped
     - (1, 1, 2) lost, group 0 is read while ensemble 1 arrives up to
       (0, 1, 1), the flush ends, and group 0 of ensemble 1 is dropped at
       (0, 1, 2)
   * - messages 3
     - order rules as first written
     - complete group holds a word of another ensemble
     - (0, 1, 2) lost, then transmit 0 of ensemble 1 lost, and (0, 1, 0..2)
       complete group 0 with the old transmit 0
   * - messages 4
     - gate 0 tag error breaks its own run
     - group written without a fault was dropped
     - (0, 0, 2) lost, (1, 0, 0) is a tag error, and group 1 is dropped
   * - messages 5
     - reader takes the newest complete group
     - group read out of completion order
     - ensemble 0 with the reader idle, then group 1 is read first
   * - messages 6
     - guard lifted, ownership check off
     - gate read returns a word of another ensemble
     - as messages 1, then gate 0 of group 0 returns the new word
   * - messages 7
     - guard lifted, ownership and data checks off
     - complete message for a group that is still locked
     - group 0 completes a second time before its first read
   * - messages 8
     - reader waits while its own group holds the offered beat
     - deadlock
     - after both core resets, ensemble 0 whole, (0, 0, 0) of ensemble 1 is
       held, and the reader waits for it
   * - messages 9
     - guard on the writing group
     - write overwrites a word that a complete group has not read
     - (1, 1, 2) lost, run (0, 0) of ensemble 1 lost, and (1, 0, 0) goes in
       layout 1 to slot 1, block 0, a word of group 0, while the guard
       looks at group 1
   * - messages 10
     - marks cleared when the reader starts a group
     - group written without a fault was dropped
     - (0, 0, 2) lost, runs (0, 0) and (1, 0) of ensemble 1 written, then
       gate 0 of group 1 clears mark (1, 0), and group 1 of ensemble 1 is
       dropped at (1, 1, 2)
   * - messages 11
     - reader and guard use the current layout
     - gate read returns a word of another run
     - (0, 0, 2) lost, (0, 0, 0) of ensemble 1 changes the layout, and
       gate 0 of group 1 returns the word of run (0, 1)
   * - messages 12
     - as messages 11, writer check off
     - gate read returns a word of another ensemble
     - as messages 11 with run (0, 0) of ensemble 1 lost, so (1, 0, 0) of
       ensemble 1 is what gate 0 of group 1 returns
   * - messages 13
     - tag error clears the unread state
     - write overwrites a word that a complete group has not read
     - (1, 1, 1) lost, (1, 1, 2) is a tag error and frees group 0, and
       (0, 0, 0) of ensemble 1 overwrites it
   * - messages 14
     - guard judges the changing beat in the old layout
     - write overwrites a word that a complete group has not read
     - as messages 9, with the guard looking at slot 1, block 1
   * - messages 15
     - guard on group t
     - write overwrites a word that a complete group has not read
     - (1, 1, 2) lost, both transmit 0 runs of ensemble 1 lost, so the
       layout stays 0, and (0, 1, 0) goes to slot 1, block 0, a word of
       group 0, while the guard looks at group 1
   * - pipeline 1
     - read without priority
     - read and write drive the same bank in one cycle
     - cycle 24, read of gate 0 of group 0 and write of (1, 2, 0)
   * - pipeline 2
     - guard lifted
     - write granted to a gate its locked group has not issued
     - cycle 41, (0, 1, 0) of ensemble 1 written to a word of group 1 while
       group 1 waits in the queue behind a stalled sink
   * - pipeline 3
     - guard released by the issue decision, guard check off
     - gate read returns a word of another ensemble
     - (0, 1, 0) of ensemble 1 written at cycle 41, in the cycle that gate 0
       of group 1 is issued, and read at cycle 42
   * - pipeline 4
     - FIFO of two estimates
     - deadlock
     - gates 0 and 1 of group 0 hold both credits, and gate 2 never issues
   * - pipeline 5
     - credits count only the FIFO
     - output FIFO overflow
     - sink stalled while groups are read, the fourth estimate overflows at
       cycle 50
   * - pipeline 6
     - marks cleared when the last estimate enters the FIFO
     - group written without a fault was dropped
     - mark (0, 0) of ensemble 1 set at cycle 37, group 0's last estimate
       enters the FIFO at cycle 38, and group 0 of ensemble 1 is dropped at
       cycle 61
   * - pipeline 7
     - marks cleared when the reader starts a group
     - group written without a fault was dropped
     - run (1, 0) of ensemble 1 complete at cycle 37, gate 0 of group 1
       issued at cycle 38, and group 1 of ensemble 1 dropped at cycle 64
   * - pipeline 8
     - guard on the writing group
     - reader waits for the writer
     - with source and sink always ready, the runs (g, 0) wait for group g,
       and the reader has no complete group at cycle 119
   * - pipeline 9
     - reader uses the current layout
     - gate read returns a word of another run
     - (0, 0, 0) of ensemble 1 changes the layout at cycle 37, and the read
       of gate 0 of group 1 at cycle 39 returns another run's word
   * - pipeline 10
     - one layout for every ensemble
     - write of transmit t waits for a group other than t
     - cycle 35, (1, 0, 0) of ensemble 1 waits for group 1
   * - pipeline 11
     - a slot every 2 cycles
     - reader waits for the writer
     - with source and sink always ready, the reader has no complete group
       at cycle 89 while the writer is at (2, 1, 0)

Testbench cases
---------------

Each trace above becomes one case at full size (4 groups, 4 transmits,
128 gates, stream order as in the interface specification). Unless stated
otherwise the source is always valid, the sink is always ready, and the
testbench compares every estimate bit for bit with the model.

.. list-table::
   :header-rows: 1

   * - case
     - from
     - stimulus
     - expected
   * - steady-state overlap
     - messages 1, 6, 7, 11, 12, pipeline 2, 9, 10
     - four ensembles back to back
     - ``DROPPED`` 0, every group of every ensemble read once, from its own
       ensemble, in both layouts
   * - stalled sink during overlap
     - messages 1, 2, 8, 10, pipeline 2, 5, 6, 7
     - as above with ``est_ready`` low for 2,000 cycles from the first
       estimate
     - ``iq_ready`` falls in transmit 0 of ensemble 1, ``DROPPED`` 0, no
       estimate lost or repeated, and once ``est_ready`` is high the gates of
       group 0 leave one per 12 / ``LANES`` cycles while ``iq_ready`` is
       still low
   * - cut last transmit, lost transmit 0
     - messages 3
     - ensemble 0 with (0, 3) stopping after gate 99, then ensemble 1
       without the run (0, 0)
     - ``TAG_ERRORS`` 2, ``DROPPED`` 4 (groups 1 to 3 of ensemble 0, group 0
       of ensemble 1), only groups 1 to 3 of ensemble 1 read
   * - cut run before a clean group
     - messages 4
     - (0, 0) stops after gate 126, rest of the ensemble normal
     - ``TAG_ERRORS`` 1, ``DROPPED`` 1 (group 0), groups 1 to 3 read
   * - tag error after a completion
     - messages 13
     - ensemble 0 with gate 50 of (1, 3) missing, then ensemble 1, with
       ``est_ready`` low for 2,000 cycles from the first estimate
     - ``TAG_ERRORS`` 1, ``DROPPED`` 3, group 0 of ensemble 0 read whole from
       its own samples, and (0, 0, k) of ensemble 1 accepted only after
       gate k of group 0 is read
   * - lost run at the layout change
     - messages 9, 14
     - ensemble 0 with (1, 3) stopping after gate 99, then ensemble 1
       without the run (0, 0), with ``est_ready`` low for 2,000 cycles from
       the first estimate
     - ``TAG_ERRORS`` 2, ``DROPPED`` 3, group 0 of ensemble 0 read whole from
       its own samples, and (1, 0, k) of ensemble 1 accepted only after
       gate k of group 0 is read
   * - lost transmit 0
     - messages 15
     - ensemble 0 whole, ensemble 1 without its four transmit 0 runs, then
       ensemble 2 whole, with ``est_ready`` low for 2,000 cycles from the
       first estimate
     - ensemble 0 read whole from its own samples, (g, t, k) of ensemble 1
       accepted only after gate k of group g is read, ``TAG_ERRORS`` 1,
       ``DROPPED`` 4 (ensemble 1), ensemble 2 read whole
   * - completion order
     - messages 5
     - ``est_ready`` low for all of ensemble 0, then high
     - estimates leave as groups 0, 1, 2, 3, gates in order
   * - read and write in one cycle
     - pipeline 1
     - any group read with the source always valid
     - no bank has a read and a write in one cycle, and the write is one
       cycle late
   * - write after read
     - pipeline 3
     - overlap case
     - for a complete group, the write to its word at gate k is in a later
       cycle than the read of its gate k
   * - first group with a full sink
     - pipeline 4
     - one group, sink ready
     - the estimate of gate 0 leaves, which needs at least three FIFO
       entries
   * - sustained rate
     - pipeline 8, 10, 11
     - four ensembles back to back
     - at two lanes no gap between groups beyond the two flush slots after
       the first group of ensemble 1 is complete, and at least 2,560 cycles
       an ensemble at three and four lanes

What the models leave out
-------------------------

The message model has no cycle timing, skid buffer or credits, no counters
(``TAG_ERRORS``, ``DROPPED``, ``GROUPS_READ``) and no ``CTRL.ENABLE``. Its
source sends beats only in stream order, skipping some, and never runs two
ensembles ahead of a complete group that is still unread. It allows at most
two core resets in one trace, and it never loses a whole ensemble of beats in
a row, so the whole-ensemble loss discussed above is argued from the layout
rule and not checked. The pipeline model has a fault-free stream, no core
reset, and the lanes as a fixed two-cycle delay. Its reader-busy check covers
only the one run with the source always valid and the sink always ready, at
the model's ratio of writer to reader cycles. A source that offers a beat
every 6 / ``LANES`` cycles is not modelled. Neither model carries sample
values, only ensemble ages and writing groups.
