Mutant survivors
================

The mutation check of ``signoff`` (``--only mutants -j 4``) draws 30 mutants
over all modules and 20 more in control logic. We ran it with the RTL of commit
df4b544 and the bench and vectors committed with this record, once with the
default draw and once with ``--seed 2``.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - default
     - 28 of 30 (2 set aside by rule and redrawn)
     - 20 of 20 (1 proved equivalent)
     - 6, 16
   * - ``--seed 2``
     - 29 of 30 (1 proved equivalent)
     - 18 of 20 (1 proved equivalent)
     - 21, 90, 99

Both draws pass their bars (26 of 30 and 14 of 20). Earlier survivors got
better tests where the specification gives an observable difference: a CORDIC
bit (dataset ensemble 6), ``apb_slverr`` outside the access phase (checked in
every cycle), one carry of the lane's power tree (ensemble 7), the
configuration load (NOISE_FLOOR values that live for three ``pclk`` cycles)
and, new with this record, the rounds counter of the configuration load.

Configuration rounds counter
----------------------------

Before this change the default draw left mutant 100 alive, which holds
``config_rounds != 2'd2`` at 1 in ``tdi_regs.v:163``. The counter then wraps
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

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - 6, ``tdi_estimate_line.v:67``, a bit of the zero padding of the power
       fraction window inverted
     - It changes the fraction only where A0 < 4. There v is at most
       64 + 63 - 165, below zero, so the power code is 0 either way. An
       exhaustive emulation of the power path over all counts and A0 < 4,096
       found no difference.
   * - 16 and 90, ``tdi_sync.v:14``, first stage of the configuration request
       synchronizer (default draw) or of the status acknowledge synchronizer
       (second draw) without reset
     - The second stage is still reset, so both designs behave alike during
       the reset. After the release the toggle is seen one cycle earlier,
       which moves the first rise of ``iq_ready`` (9 to 21 cycles in a sweep
       of 400 resets, 8 to 21 with the mutant) inside the 300 ns that the
       specification allows.
   * - 21, ``tdi_reader.v:111``, the group term of the ensemble-start clear
       of group 3's transmit 2 mark held at 1, so the mark clears at gate 0 of
       transmit 0 of any group
     - Between the set of group 3's transmit 2 mark and the decision at the
       end of its transmit 3, only the transmit 3 runs of groups 0 to 2 can
       arrive in order. Any other beat is a tag error, which clears every mark
       in both designs.
   * - 99, ``tdi_average.v:55``, the group tag shifting in every cycle
     - Flush slots carry the group of the read in progress, so every slot in
       a valid window has the same group, and the shifted tag gives the same
       ``est_group``.
