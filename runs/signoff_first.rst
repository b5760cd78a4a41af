First sign-off run
==================

``make signoff`` on a clean checkout of commit 04d0b73 built the frozen RTL
(df4b544) through synthesis, placement, the clock tree, global and detailed
routing, fill and the GDS (8 threads), then one timing ECO round on the
routed database (``make flow-eco``), and ran ``signoff run
signoff/oamaru_tdi.toml --record`` on the database and GDS after the ECO
round, in both modes and at every corner, with the parasitics that signoff
extracts itself. The block is one flat level, so this is its flat timing.

Flow figures
------------

From ``flow/report_stage.tcl`` on the flow's own extraction, slow corner
unless noted:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at 8.333 ns
     - Setup at 8.0 ns
     - Hold, slow / fast
     - Cells (buffers)
   * - Clock tree
     - +0.329
     - -0.004
     - +0.054 / +0.009
     - 47,789 (7,022)
   * - Routed and filled
     - -1.308 (22 endpoints)
     - -1.641
     - -0.029 / -0.091
     - 48,174 (7,407)
   * - After the ECO round
     - -0.024 (2 endpoints)
     - -0.357
     - +0.035 / +0.029
     - 48,273 (7,506)

Global route had no overflow and detailed routing ended with no violation.
The ECO round upsized 14 drivers, added 13 buffers and 86 hold buffers, and
routed 159 nets again to no violation. After routing the SRAM branch leads
the registers' mean by 0.617 ns at the slow corner and their arrivals spread
0.761 ns.

The routed setup miss came from long nets: the worst path ran from a transfer
register in the north channel of the east column, through a placement buffer
driving 0.36 pF with a 1.86 ns slew, to lane 1's word-select logic, which the
placer had put into the east column's south channel (x 1,700 to 1,890 um,
y 525 to 560 um), about 500 um away from both the transfer registers and the
lane's registers.

Sign-off
--------

Checks that passed in this run: lock, design, bench (12 runs), coverage
(100% of lines and branches), mutants (28 of 30, 20 of 20), gatesim, size,
equiv, rtl, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, sdc, constrained, exceptions and goals. Power is 64.8 mW at the
typical corner on the workload run, and the static drop is 0.09% on VDD and
0.21% on VSS, with both nets fed over their 93 TopMetal1 pin shapes (the
block's pins, not the chip's bumps).

The checks that failed, in the tool's own words (shortened)::

    FAIL  structure    4 of 6 items passed
        fail constant_output: 11 constant outputs not listed under [[allow]]
        fail unread_input: 26 unread inputs not listed under [[allow]]
    FAIL  antenna      0 of 1 items passed
        fail nets: 5 nets break an antenna rule: iq_data[124] on Metal3 at hold19611/A (ratio 625.58, at most 200.00), ...
    FAIL  electrical   7 of 19 items passed
        fail slew/func/slow_1p08V_125C: 144 pins over; worst u_corner_turn.u_bank_s0_p1.u_macro/A_ADDR[1] 2.861 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 131 pins over; worst u_corner_turn.transfer_data[88]$_DFF_P_/Q 443.6 fF (at most 300)
    FAIL  slack        32 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.68929 ns, u_corner_turn.u_reader.issue_read$_DFF_PN0_/Q to u_corner_turn.u_bank_s0_p1.u_macro/A_ADDR[1]; 31 of 13578 endpoints miss
        fail hold/shift/slow_1p08V_125C: -1.6839 ns, u_regs.config_request$_DFFE_PN0P_/Q to u_regs.u_config_request_sync.meta$_DFF_PN0_/D
        fail output_hold/shift/slow_1p08V_125C: -1.382 ns, u_regs.apb_rdata[6]$_SDFFCE_PN0P_/Q to apb_rdata[6]
    FAIL  clocks       9 of 13 items passed
        fail slew/func/typ_1p20V_25C: 790 ps (at most 150), u_corner_turn.gen_capture[1].word[23]$_DFF_P_/CLK; 21 of 6463 pins over
        fail port_skew/shift/slow_1p08V_125C/shift_clk: 1.917 ns (at most 1.2), u_regs.apb_rdata[15]$_SDFFCE_PN0P_/CLK at 0.4947, mean 2.412

The kit's DRC deck passed after 73 minutes (``PASS  drc  3 of 3 items
passed, 4356 s``, with the SRAM macros as black boxes and density not
checked), and LVS passed with the same black boxes. The verdict line::

    SIGNOFF FAIL oamaru_tdi (not signed off): 24 passed; failed: structure,
    antenna, slack, clocks, electrical; not applicable: frozen, rebuilt,
    levels, faults, record

The run wrote its 17 figures to runs/signoff.csv. After it, ``make signoff``
ran the project's own checks on the final database: the layout check passed
(no cell and no Metal1 to Metal4 shape in the keep-out, nothing on TopMetal2,
signals on Metal1 to Metal5) and failed on its three planted faults, and the
scan shift passed through all eight chains (894 to 897 flip-flops on the core
clock, 195 on pclk) and failed on its two planted faults.

Diagnosis and what was done after the run
-----------------------------------------

* Shift mode had one clock on both clock ports, so the configuration toggle
  and the APB outputs were timed against the core tree, 1.9 ns later than the
  APB tree. ``constraints/shift.sdc`` now gives pclk a clock of its own at
  the same period, with the same bounded crossing as functional mode, and the
  sign-off configuration lists it. ``signoff run --only slack,clocks`` on the
  same database then passed shift hold, output hold and port skew, and
  reported the remaining rows of signoff/pending unchanged. The slack,
  exception and constraint figures of runs/signoff.csv were renewed from
  that database with ``--only slack,exceptions,constrained --record``.
* The constant outputs and unread inputs are those of the register map (the
  ID code in the upper half of the read word, a word-addressed map, and
  registers of at most eight bits). They are listed under ``[[allow]]``, and
  ``--only structure`` then passed.
* The ECO round routed its new buffers without antenna repair. The round now
  repairs antennas and routes again, as the flow's own routing step does. In
  a trial on a copy of the same database, ``repair_antennas`` found the five
  violations and inserted 13 diodes, detailed routing ended with no
  violation, and the next antenna check found none. Sign-off's antenna check
  has not been run on that trial, so the row stays in signoff/pending.
* Setup, slew, load and the capture clock's slew all come from long nets.
  The placer spread lane logic into the east channels, the per-slot SRAM
  address nets run to both macro columns, and one capture clock gate drives
  registers along a 784 um channel. A second ECO trial with ``repair_design
  -max_wire_length 500`` added 920 buffers, moved cells by up to 221 um and
  stalled in incremental global routing; it was stopped. The next step is in
  placement: regions that hold the transfer and lane registers in the centre
  band, so that the logic between them follows, and a buffer per column on
  each slot address.
