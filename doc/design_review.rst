Design review of the plan
=========================

The plan was reviewed once before any design work, against the requirements
alone, by working concrete cases through it: the sustained rate, the ensemble
rules, the arithmetic, the crossings and resets, the band density and the
timing margin for the 125 MHz rounds. Every finding below was fixed in the
plan or answered, and each has a testbench run or a flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - With an always-valid source and two lanes, nothing is readable while
       transmits 1 and 2 (and group 0's transmit 3) arrive, so an ensemble
       takes 1,152 + 512 x 6 = 4,224 cycles, 8.25 cycles per gate rather than
       6 (6.25 at three lanes, 5.25 at four).
     - high
     - First answered by calling the six cycles of the requirements the
       delivery rate while a group is read. That answer was wrong: the fixed
       addresses cause the loss, not the size of the memory. Fixed by the
       alternating layouts of the second review below (about 6.1 cycles per
       gate). ``LANES`` stays chosen by cell count.
     - Bench run ``test=workload`` prints ``group_cycles_per_gate`` and
       ``sustained_cycles_per_gate``; sign-off goals
   * - Marks cleared at the end of a read lose the next ensemble's transmit 0,
       which is written during the read, so every second ensemble drops. A
       transmit cut by a core reset or a skipped gate still counted as
       written, and a group left with one-ensemble-old samples and no error.
     - medium
     - A transmit counts only when its gates 0 to 127 arrive in order after
       the group's last start. Gate 0 of transmit 0 clears all four marks, and
       the decision at the end of transmit 3 clears them again (at first the
       reader's gate 0 did, which the alternating layouts no longer allow). A
       core reset or a tag error clears the marks, and the group drops and is
       counted.
     - Murphi models; bench runs ``test=core_reset`` (resets at several points
       of transmit 0), ``test=tag_errors`` (skipped gate, missing transmit) and
       ``test=workload`` (steady-state overlap of transmit 0 with a read)
   * - A power code computed as a log difference at 1/256 code gives 153 where
       round(8 log2(R0 / c)) gives 152 (R0 = 8,211,804, c = 15), and the
       velocity scaling had no rounding rule, so a model written from the
       formula disagrees with the RTL on ordinary data.
     - medium
     - Both codes are defined by the integer steps of the RTL (widths, CORDIC
       steps and table, log tables, one final rounding, saturation), and the
       model performs exactly those steps.
     - Every bench run compares every estimate bit for bit with the model;
       model self-test holds the worked example
   * - An APB reset between the toggle flip and the core's load clears the
       held ``NOISE_FLOOR`` word while the core captures it, giving a mixed or
       metastable value. A core reset does the same to the status word.
     - medium
     - Sending hold registers have no reset. A held word changes at a
       handshake step and once at the start of its sender's reset, and the
       receiver takes a word over only when two successive handshakes deliver
       it, which discards a word captured then. Only toggles, their
       synchronizers and receiving copies are reset. Status crosses as level
       snapshots.
     - Bench runs ``test=apb_reset`` and ``test=core_reset`` (each reset alone
       during a configuration change); sign-off crossings check
   * - A centre band of 415 um held the lanes, transfer registers, averaging
       and arbiter at about 91% density (107% after the tree and repairs),
       while 1.5 mm2 elsewhere sat near 10%.
     - high
     - The east column is flush with the east edge, the west strip is 80 um,
       the band is about 577 um, averaging and estimator move to the north
       region, and the band is sized from the netlist for at most about 60%
       after repairs.
     - Placement density and congestion maps in runs/; floorplan check script
   * - Synthesized and repaired at 8.333 ns, about a thousand multiplier and
       CORDIC endpoints sit just above zero and are each 0.33 ns short at
       8.0 ns, against a cap of about a thousand changed instances.
     - medium
     - Synthesis maps for 8.0 ns and the base flow's setup repair keeps
       0.33 ns of margin, while the base is constrained and signed off at
       8.333 ns.
     - Placed and routed slack reported at 8.0 ns as well as 8.333 ns in
       runs/
   * - The 125 MHz period and the 3% cap were not in the locked limits, and
       the locked 8.333 ns entry binds ``core_clk`` in the ECO configuration
       too.
     - medium
     - No change to the locked limits, which hold the base specification. The
       125 MHz targets stand in the ECO configuration (8.0 ns target, its own
       constraints and a goal of at most 3% added plus moved instances).
     - The ECO configuration's own sign-off run
   * - The locked cell count of 62,000 is twice the required 31,000, so the
       size check would pass an inflated netlist, which would also inflate the
       outline.
     - medium
     - No change. The locked count is a ceiling, because synthesis settings
       alone move the count by about half. The planned size is held by the
       project's own count (ABC buffers removed, scan flip-flops in) and by the
       choice of ``LANES``, and the outline is computed from that netlist.
     - Synthesis cell counts for ``LANES`` = 2, 3 and 4 in runs/; layout check
       script compares the count with 31,000

Second review
-------------

The plan and the requirements were read a second time, with nothing run, and
three cases came out of it. Each now has a bench case of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - With fixed addresses (slot t, block g) the next ensemble's transmit 0
       of group g waits for group g's own read, although reading group 0
       already frees a block in every macro. An ensemble takes 8.25 cycles
       per gate at two lanes, and a beamformer at one beat every three cycles
       falls about 381 cycles behind, because gate k of group 3's transmit 0
       is offered at 2,304 + 3k cycles and freed at 2,304 + 6k.
     - high
     - Fixed in the plan and the RTL. Run (g, t) goes to slot (g + t) mod 4,
       at block g and block t in alternate ensembles, so transmit t of the
       next ensemble takes exactly the words that the read of group t frees.
       The read words are turned into transmit order before the lanes, and a
       write waits for whichever locked group owns its word.
     - Bench runs ``test=workload`` (``sustained_cycles_per_gate``) and
       ``test=paced_source`` (no cycle of ``iq_ready`` low at one beat every
       three cycles); Murphi models
   * - Marks that survive a dropped group could complete a later group from
       samples of two ensembles, and a completion tested only at transmit 3
       would take an old transmit 2 in place of a missing one.
     - medium
     - Already handled. A drop clears the group's marks, a lost run is a tag
       error that clears every mark, and gate 0 of transmit 0 starts the
       group afresh, so the marks only count the runs of one ensemble in
       stream order. The decision now clears the marks whichever way it goes.
     - Bench run ``test=core_reset``, its last two cases (reset inside
       transmit 1, and a lost transmit 2 in the next ensemble)
   * - A tag error in the next ensemble clears the marks of a group that is
       complete but unread, which opens its words to the waiting beat, so a
       good ensemble is dropped or read with one new transmit.
     - medium
     - Already handled. A complete group is locked by a flag of its own that
       only the read of its gate 127 clears, and a tag error clears marks
       only. The plan and the specification now say so.
     - Bench run ``test=unread_tag_error`` (sink held off, lost gate in the
       next ensemble, with the group waiting and with it queued)


Layout review
-------------

The first full pass was read back against its three sign-off runs and the
databases behind them, and seven cases came out. Each was settled with a
run, recorded in runs/. The fifth sign-off run, which passed on the base
database after its sizing rounds (runs/eco_size.rst), gives the state after
the fixes.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Read path placed across a macro column: transfer_data[236] to lane 1's
       current_i[4] missed setup by 0.463 ns in the third run, because
       global placement put lane word-select logic in the east column's
       south channel and the transfer registers in its north channel, and the
       routed nets went round the column.
     - high
     - Not fixed in placement. Four changes of the transfer path were tried
       and each overflowed global routing at a channel mouth, the last with
       the transfer registers seeded in the band between the mouths and the
       capture registers held at their pins (overflow 544). The flow now
       repairs at sign-off's RC corners, and the ECO rounds close the rest.
       The worst path carried five hold delay cells with +0.5 to +0.8 ns of
       hold slack through them, which two sizing rounds on the routed
       extraction make faster, together with sizes for setup: +0.242 ns at
       8.333 ns, and +0.033 ns at 8.0 ns after one more round.
     - runs/placement_channels.rst, runs/eco_size.rst,
       runs/eco125_rounds.rst
   * - The flow read -0.270 ns where sign-off read -0.463 ns on the same
       database, so repair and ECO rounds were judged on a kinder figure.
     - high
     - Fixed. Sign-off times the slow corner at maximum RC and the fast
       corner at minimum RC (capacitance x1.12 and x0.88 of the same
       extraction), and the flow's worst path was a scan_en path that the
       functional mode holds at 0. flow/layer_rc.tcl sets both corners'
       RC for every estimate and reads the SPEF scaled per corner, and the
       stage reports give the functional mode's figure.
     - runs/correlation.rst (the flow's SPEF with the slow corner's unit
       equals sign-off to the picosecond); the fourth run, flow and sign-off
       both -0.133 ns after the ECO round
   * - SRAM address slew of 0.950 ns against 0.595 ns behind buffers that
       placement's timing repair put in the other pin channel.
     - medium
     - Fixed. The channel buffers also go on nets into one channel from a
       driver outside it, and are fixed in place after legalization, so
       later repair sizes them where they stand.
     - Sign-off's electrical check, fourth run (no slew miss)
   * - Loads on transfer register outputs up to 349.8 fF against 300 fF.
     - medium
     - Follows the first case. ``repair_design`` found them on the routed
       extraction but did not resize them, and its buffers were judged
       without wires. The sizing rounds give each driver over 90% of its
       limit the next size that carries its load, or a buffer beside it
       where there is no larger size or legalization would move it over
       100 um. No load is over in either revision.
     - Sign-off's electrical check of both revisions (runs/eco_size.rst,
       runs/eco125_rounds.rst)
   * - Clock-pin slew of 405 ps at the typical corner on 16 ingest head
       registers, whose leaf buffer stood in the other channel of the column.
     - medium
     - Fixed. After the tree, flow/clock_channels.tcl gives every group of
       sinks that a leaf reaches only across a macro or over more than 200 um
       a buffer of its own at their middle. The ECO round no longer moves
       capture registers, which left their clock leaves long.
     - Sign-off's clocks check, fourth run (no pin over 150 ps)
   * - The 125 MHz rounds start from the base, so its slack at 8.0 ns bounds
       what they must recover.
     - medium
     - Measured by sign-off itself on each base database
       (signoff/oamaru_tdi_margin8.toml, ``make signoff-margin8``): -0.466
       ns on the fourth run's base, -0.091 ns on the signed-off one, which
       one sizing round took to +0.033 ns.
     - runs/signoff_fourth.rst, runs/eco_size.rst, runs/eco125_rounds.rst
   * - The ECO script's antenna loop ran two more detailed routes after a
       repair that found nothing.
     - low
     - Fixed. The loop tests ``check_antennas`` on the routed nets.
     - The ECO round's log in the fourth run (one or two repair rounds, none
       left over)

Review of release 1.1
---------------------

Release 1.1 adds ``CTRL.KEEP_POWER`` after the netlist was frozen, by a
functional ECO on the routed databases of both revisions. Its plan was
reviewed against the requirements, the sign-off command's notes and the
project, and five faults came out. Each was fixed in the plan before any
work on the change.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The change made in ``rtl/`` changes the netlist that ``make``
       synthesizes, so ``make`` no longer rebuilds the signed-off 1.0
       databases and their sign-off stands for nothing that is built.
     - high
     - The RTL, bench and model change only through patches in
       ``eco/keep_power/``, applied to a copy in ``build/keep_power/src``
       (``make keep-power-source``). rtl/, tb/, model/, tests/ and the 1.0
       configurations stay at release 1.0.
     - ``make check-rebuild`` on the rebuilt 1.0 databases
       (runs/rebuild_fingerprints.txt)
   * - Sign-off allows the bench twelve runs. New runs for the bit would
       make a thirteenth, and the bench check fails.
     - medium
     - The cases are folded into the ``config`` and ``registers`` runs:
       blanking with the bit set under two floors, 115 toggles in
       mid-stream held to the configuration-change rules, read-back and
       reset.
     - CI's ``make function-keep-power`` (twelve runs pass on 1.1) and
       ``make check-keep-power-bench`` (``config`` and ``registers`` fail
       on 1.0's RTL)
   * - Equivalence against the 1.0 netlist fails by design, and copying the
       changed registers' whole cones from a resynthesized netlist brings
       hundreds of cells, since the 1.1 synthesis renamed every gate and
       came out 163 cells larger.
     - high
     - ``files.synth`` of both 1.1 configurations is the synthesized 1.1
       netlist (``make keep-power-synth``). The patch was read off the two
       netlists by hand and cut at nets of the frozen netlist that keep
       their function (``eco/keep_power/patch.tcl``): 6 flip-flops, 15
       other cells, 1 cell removed, 3 pins reconnected.
     - Sign-off's ``equiv`` and ``rtl`` against the 1.1 netlist and RTL,
       first on the patched clock-tree database (both passed), then on
       both 1.1 databases (runs/functional_eco.rst)
   * - A new flip-flop is a new sink of the clock tree, which sign-off's
       ``clock_tree`` key counts as a change, and a leaf that already
       drives eight sinks breaks Liberty's fanout limit of 8 with it.
     - medium
     - The six flops are listed under ``[frozen]`` ``except`` with a
       reason. Each joins the nearest leaf of its own clock with at most
       seven sinks, and the project's frozen comparison holds the tree's
       cells to the start.
     - ``eco_clock_leaves.txt`` and ``eco_clock_report.txt`` of each round
       (runs/functional_eco.rst), ``make check-keep-power-frozen``
   * - A clean ``make signoff`` built the base's final database in 5 h 20
       min, one stage after another, and the 125 MHz round and two
       sign-off runs were still to come, so the release cannot finish in
       one session.
     - medium
     - Every stage is redone only when its inputs' content changes, and the
       release target skips a sign-off run that passed on the same inputs,
       so it resumes from the last finished stage. Only the two 1.1
       sign-off runs, which are independent, run side by side. The GDS of
       intermediate rounds is no longer written.
     - runs/stage_times.csv (the wall time of each stage of a clean run),
       ``make release``

The first whole sign-off run of ``keep_power`` found a sixth fault, which
the review had not named. It failed ``electrical``, and the ECO round was
built again with the fix:

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A new cell's input tied to a net of the frozen netlist can take that
       net's driver past Liberty's fanout limit of 8 (``_64399_/Y`` and the
       reset buffer ``place17067/X`` drove 9), and a new cell tied to an
       input port's net meets the port without its buffer
       (``apb_wdata[1]``, sign-off's ``port_buffers``). The flow's stage
       report counts slew and capacitance, not fanout.
     - high
     - Every input that the patch ties to a net of the frozen netlist goes
       through ``eco_load_net`` in ``flow/eco_function.tcl``: the net
       itself where it has room, or else an equal net up or down its tree
       of non-inverting buffers, and an input port's net always through
       its buffer. Before routing, the round stops with FLW-0891 if any
       changed net drives more than 8 loads or a port meets logic
       unbuffered.
     - ``eco_load_copies.txt`` of each round (three pins take a buffered
       copy), ``make check-eco-fanout-test`` (a patch with one load too
       many stops with FLW-0891), and sign-off's ``electrical`` on both
       1.1 databases (runs/functional_eco.rst)
