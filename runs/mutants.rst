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
