Mutant survivors
================

The mutation check of ``signoff`` draws 30 mutants over all modules and 20
more in control logic, and a mutant is caught when a bench run fails or hangs.
We ran it on commit f82907e, which adds the ``lost_transmit_0`` run, with the
RTL of commit df4b544, at two parallel jobs::

   signoff run signoff/oamaru_tdi.toml --only mutants -j 2 --out build/signoff_mutants
   signoff run signoff/oamaru_tdi.toml --only mutants -j 2 --seed 2 --out build/signoff_mutants_seed2

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
     - Time
   * - default
     - 28 of 30 (mutants 1 and 4 set aside by rule and redrawn)
     - 20 of 20 (mutant 93 proved equivalent)
     - 6, 16
     - 319 s
   * - ``--seed 2``
     - 29 of 30 (mutant 5 proved equivalent)
     - 18 of 20 (mutant 108 proved equivalent)
     - 21, 90, 99
     - 347 s

Both draws pass their bars (26 of 30 and 14 of 20) with the same counts and
survivors as in the previous record, and the bench before the change gave the
same result again in one more run of the default draw. The draw follows the
RTL's text, so the frozen RTL gives the same mutants. The catching run that ``mutants.csv`` names changed for seven
mutants of the default draw. Six of them (3, 8, 19, 97, 102 and 103) now
fail first in ``lost_transmit_0``, and 2 fails first in ``registers``, but
every run that caught them before is still in the bench. No survivor is
caught by the new run, and we found no test for any of them that the
specification could fail (see Remaining survivors).

Earlier survivors got better tests where the specification gives an
observable difference: a CORDIC bit (dataset ensemble 6), ``apb_slverr``
outside the access phase (checked in every cycle), one carry of the lane's
power tree (ensemble 7), the configuration load (NOISE_FLOOR values that live
for three ``pclk`` cycles) and the rounds counter of the configuration load.

Configuration rounds counter
----------------------------

Before the config run's change the default draw left mutant 100 alive, which
holds ``config_rounds != 2'd2`` at 1 in ``tdi_regs.v:163``. The counter then wraps
instead of stopping at 2, so the core takes a word over at only every fourth
handshake. A ``CTRL`` write reaches the core up to three handshakes later, and
the config run wrote ``CTRL.ENABLE`` too seldom to land in one of the slow
phases.

The config run now ends with 40 pairs of ``CTRL.ENABLE`` writes (0, then 1)
with nothing unread, each started after a random number of ``pclk`` cycles.
Every clear is held to the 40 core cycles of the specification, and every set
to the bench's usual 300 ns plus 8 core cycles for ``iq_ready`` to rise. We
measured both responses over 400 such pairs in a private build of the bench,
on the RTL and on a copy of it with the one change of mutant 100.

.. list-table::
   :header-rows: 1

   * - Core cycles from the write to ``iq_ready``
     - RTL
     - Mutant 100
   * - Fall after a clear
     - 15 to 23
     - 15 to 49 (82 of 400 above 40)
   * - Rise after a set
     - 15 to 23
     - 15 to 47 (23 of 400 above 44)

The committed bench on the mutant copy, built with the Verilator command of
``signoff``, stops in the config run::

   BENCH FAIL at 186310.737 ns: iq_ready high more than 40 core cycles after CTRL.ENABLE was cleared

The RTL passes all 16 items of ``--only bench``, and the config run prints
``iq_ready fell 15 to 23 and rose 15 to 23 core cycles after CTRL.ENABLE
writes``. It now simulates 235 us in about 1 s, and the twelve runs took
11.0 to 13.0 s of simulation together in our runs, inside the 40 s budget.
In the default draw ``signoff`` catches mutant 100 in ``test=config``.

The ``NOISE_FLOOR`` path cannot show this mutant, because its 1 us bound is
above the worst delay we measured (49 cycles, about 410 ns). The bench runs
only at the 8.333 ns core period, so the 125 MHz case was not run.

Remaining survivors
-------------------

For mutants 16 and 90 we also built a throwaway copy of the bench with one
more run, outside the repository and not committed. It makes 300 core resets
of 1 to 6 cycles at random phases, each with ``TAG_ERRORS`` at 1 before it,
and reads ``TAG_ERRORS`` back to back after each release until it shows 0.
We ran it on the RTL and on ``signoff``'s mutated design with
``+signoff_mutant=16`` (default draw) and ``+signoff_mutant=90`` (second
draw).

.. list-table::
   :header-rows: 1

   * - Design
     - ``iq_ready`` rises after the release
     - ``TAG_ERRORS`` reads 0 after the release
     - Bench checks
   * - RTL
     - 9 to 20 core cycles
     - 51.4 to 240.0 ns
     - pass
   * - Mutant 16
     - 8 to 20 core cycles
     - 51.4 to 240.0 ns
     - pass
   * - Mutant 90
     - 9 to 21 core cycles
     - 51.4 to 239.8 ns
     - pass

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Mutant
     - Tests tried
     - Why they cannot catch it
   * - 6, ``tdi_estimate_line.v:67``, bit 1 of the zero padding of the power
       fraction window inverted
     - 60 estimates of dataset ensembles 0, 3 and 6 have A0 of 1 to 3, 36 of
       them around the spots at gate 127 of ensemble 6, and every run that
       sends these ensembles compares them bit for bit. The previous
       record's exhaustive emulation of the power path covered all counts
       and A0 below 4,096.
     - The bit enters the fraction only where A0 < 4. There v is at most
       64 + 63 - 165, below zero, so the power code is 0 in both designs, and
       the velocity code does not use the fraction.
   * - 16, ``tdi_sync.v:14``, first stage of the configuration request
       synchronizer without reset
     - The nine core resets of ``core_reset``, one of them 40 cycles long
       with a beat offered across the release, and the reset sweep above.
     - The toggle reaches the core one cycle sooner after a release, and
       only when it was high. The word it delivers is the same, so the only
       change is an ``iq_ready`` that may rise one cycle earlier. The
       specification bounds that rise by the first cycle after the release
       and by 300 ns (36 cycles), and both designs stay inside.
   * - 90, ``tdi_sync.v:14``, first stage of the status acknowledge
       synchronizer without reset
     - Every counter and ``STATUS`` read of the bench, the resets of
       ``core_reset``, and the reset sweep above.
     - This synchronizer brings the APB side's acknowledge of the counter
       snapshots into the core. The previous record explained the mutant by
       the rise of ``iq_ready``, which it does not drive. After a core
       release the core sees the acknowledge one cycle sooner, which shifts
       the first snapshot handshakes by a cycle. A snapshot still carries
       only counts that the core held, so the registers show the same values
       at about the same time, inside the 300 ns of the specification.
   * - 21, ``tdi_reader.v:111``, the group term of the ensemble-start clear
       of group 3's transmit 2 mark held at 1, so the mark clears at gate 0
       of transmit 0 of any group
     - ``protocol`` sends gate 0 of group 3's transmit 0 right after that
       group's marks 0 to 2 are set and its transmit 3 is cut, and
       ``tag_errors`` sends stray beats and runs out of order.
       ``lost_transmit_0`` was tried as well.
     - Between the set of the mark at (3, 2, 127) and the decision at
       (3, 3, 127), only the transmit 3 runs of groups 0 to 3 are in
       sequence. Gate 0 of a transmit 0 there is a tag error, which clears
       every mark in both designs, and a core reset clears them too.
   * - 99, ``tdi_average.v:55``, the group tag shifting in every cycle
     - ``est_group`` is checked on every estimate of every run.
       ``workload`` starts each group right after the flush slots of the one
       before, and ``unread_tag_error`` and ``lost_transmit_0`` start groups
       after the reader was idle.
     - The lanes hold the group between slots, and the flush slots carry the
       group of the read in progress. Whenever a window holds a valid gate,
       the newest slot therefore has the same group as the slot two back,
       and the tag shifted in every cycle gives the same ``est_group``.

What was not run
----------------

Both draws ran only at two lanes and the 8.333 ns core period. The reset
sweep for mutants 16 and 90 ran in a private copy of the bench, so ``signoff``
did not see it, and it reads the registers over APB, three ``pclk`` cycles
apart, so the times in its table are good to about 60 ns.

Release 1.1
-----------

We drew the mutants of ``signoff`` on the release 1.1 sources, which is the
1.0 tree with the ``CTRL.KEEP_POWER`` RTL patch and the bench patch applied
(``make keep-power-source``, patches of commit 0ff08bb). Both draws ran at
four parallel jobs, each into an output folder of its own::

   signoff run signoff/oamaru_tdi_keep_power.toml --only bench,coverage,mutants -j 4
   signoff run signoff/oamaru_tdi_keep_power.toml --only mutants --seed 2 -j 4

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
     - Time
   * - default
     - 28 of 30 (mutants 1 and 4 set aside by rule and redrawn)
     - 20 of 20 (mutant 94 proved equivalent)
     - 6, 16
     - 481 s
   * - ``--seed 2``
     - 29 of 30 (mutant 5 proved equivalent)
     - 18 of 20
     - 21, 90, 99
     - 275 s

Both draws pass their bars (26 of 30 and 14 of 20). The bench passed all 16
items, and coverage reached 530 of 530 lines and 279 of 279 branches.

No survivor lies on a line of the change. The five survivors are the
mutants 6, 16, 21, 90 and 99 of the 1.0 record, on lines that the change left
alone, and the reasons given there still hold (mutant 6 now sits at
``tdi_estimate_line.v:68``, one line lower, because the module gained a
port). Three drawn mutants reach the new logic, and the ``config`` run
catches all of them.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Mutant
     - Change
     - Caught by
   * - 93, default
     - ``tdi_estimator.v:38``, the line 0 condition inverted where it loads
       ``beat_keep_power``
     - ``test=config``
   * - 101, ``--seed 2``
     - ``tdi_regs.v:179``, ``config_agrees`` inverted where it loads
       ``core_keep_power``
     - ``test=config``
   * - 109, ``--seed 2``
     - ``tdi_regs.v:123``, ``config_step`` inverted where it loads
       ``config_hold``, which now carries the bit
     - ``test=config``

Changes made by hand
~~~~~~~~~~~~~~~~~~~~

The draws place few mutants on the new lines, so we also built private copies
of the 1.1 RTL with one change each on those lines. We ran every one through
the 12 runs with the Verilator command line of ``signoff``, leaving out its
probes. ``signoff`` did not see these runs.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Change
     - Runs that fail
     - First failure
   * - CTRL read returns 0 in bit 1
     - ``config``, ``registers``
     - ``CTRL reads 00000001, expected 00000003``
   * - ``keep_power`` loads ``apb_wdata[0]``
     - ``config``, ``registers``
     - ``CTRL reads 00000000, expected 00000002``
   * - ``keep_power`` resets to 1
     - ``backpressure`` (seed 2), ``core_reset``, ``apb_reset``, ``config``,
       ``registers``
     - ``CTRL reads 00000003, expected 00000001`` in ``registers``
   * - ``config_hold`` carries 0 in place of the bit
     - ``config``, ``registers``
     - power 0 on a line under the floor with ``KEEP_POWER`` 1
   * - ``core_keep_power`` loads the ``ENABLE`` bit
     - ``backpressure`` (seed 2), ``core_reset``, ``apb_reset``, ``config``,
       ``registers``
     - power kept on a line under the floor with ``KEEP_POWER`` 0
   * - ``core_keep_power`` loads ``config_hold`` at every handshake, one
       handshake ahead of ``NOISE_FLOOR``
     - ``config``
     - a beat with the old floor and the new ``KEEP_POWER``
   * - each line takes the core's bit directly, not the one held from line 0
     - ``config``
     - a beat whose lines mix the two ``KEEP_POWER`` values
   * - ``beat_keep_power`` loaded with line 1 instead of line 0
     - ``config``, ``registers``
     - a beat whose lines mix the two ``KEEP_POWER`` values
   * - ``core_enable`` set by ``ENABLE`` or ``KEEP_POWER``
     - ``config``, ``registers``
     - ``iq_ready high more than 40 core cycles after CTRL.ENABLE was
       cleared``
   * - ``core_enable`` cleared by ``KEEP_POWER``
     - ``config``, ``registers``
     - ``iq_ready low 300 ns after CTRL was written to 3`` and ``paced
       source held back on 14425 cycles while KEEP_POWER was written``
   * - ``core_keep_power`` resets to 1
     - none
     - survives, see below

We could not write a test for the last one, because the reset value of
``core_keep_power`` never reaches an estimate. After a core reset
``iq_ready`` stays low until the first copy of the configuration arrives, and
the same take-over that sets ``core_config_valid`` loads ``core_keep_power``.
A group can only be read once 512 of its beats have been accepted after the
reset, and every estimate in flight at the reset is lost, so each estimate
is blanked with a bit that came through the handshake. The reset value of
``core_noise_floor`` is out of reach in the same way.

What was not run
~~~~~~~~~~~~~~~~

Both draws and the changes made by hand ran only at two lanes and the
8.333 ns core period. The 125 MHz configuration
(``signoff/oamaru_tdi_keep_power125.toml``) was not run, and neither was
gate-level simulation of the 1.1 netlist.
