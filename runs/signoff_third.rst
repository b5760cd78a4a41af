Third sign-off run: after the second ECO round
==============================================

``make signoff`` on commit 0394f1a, with a clean tree, in the build folder
of the second run (runs/signoff_second.rst): placement, the clock tree,
routing and the first ECO round were those of that run, unchanged, and
``make`` added only the second ECO round (variant ``eco2``, the same script
on the first round's database and the flow's extraction of it) before
``signoff run signoff/oamaru_tdi.toml --record``. The block is one flat
level, so this is its flat timing.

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
     - Slew / load misses
     - Cells (buffers)
   * - After the first ECO round
     - -0.911 (11 endpoints)
     - -1.244
     - +0.016 / +0.028
     - 21 / 22
     - 48,618 (7,850)
   * - After the second ECO round
     - -0.270 (2 endpoints)
     - -0.520 (7 endpoints)
     - +0.035 / +0.030
     - 9 / 13
     - 48,629 (7,861)

The second round found 19 slew, 3 fanout and 130 load misses, resized 10
cells, added 6 buffers and 5 hold buffers, routed 45 nets again, and put 6
antenna diodes on the one net that needed them; detailed routing ended with
no violation and the antenna check found none. Its antenna loop ran two
more detailed routes after a repair that found nothing, because
``repair_antennas`` returned true with no violation; that costs time, not
quality, and is to be fixed in the script. The SRAM branch leads the
registers' mean by 0.612 ns at the slow corner.

Sign-off
--------

Checks that passed in this run: lock, design, size, structure, placement,
antenna, bench (16 items), coverage (100% of lines and branches), equiv,
crossings, grid, macros, parasitics, corners, gatesim, power, constrained,
exceptions, sdc, mutants (28 of 30, 20 of 20), routing, rtl, ir, lvs, drc
and goals. Hold is met in every mode and corner (+0.017 ns at worst). Power
is 64.87 mW at the typical corner on the workload run, and the static drop
is 0.115% on VSS and 0.091% on VDD, fed over the block's 93 TopMetal1 pin
shapes per net. The kit's DRC deck passed in 2,430 s with the SRAM macros as
black boxes and density not checked, and LVS passed with the same black
boxes. The verdict line::

    SIGNOFF FAIL oamaru_tdi (not signed off): 26 passed; failed: slack;
    open: clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

slack failed on the setup miss, which signoff/pending lists, and on the two
hold rows of signoff/pending, which nothing failed under any more; those
rows are now removed, and every remaining miss stands in signoff/pending.
The run wrote its figures to runs/signoff.csv. After it, ``make signoff``
ran the four-state reset simulation of the RTL, which passed, and the
project's own checks on the final database: the layout check passed and failed on its three planted
faults, and the scan shift passed through all eight chains and failed on its
two planted faults.

The checks that failed, in the tool's own words (shortened)::

    FAIL  slack        38 of 41 items passed
        fail pending/hold/func/slow_1p08V_125C: nothing fails under the pending row oamaru_tdi:slack:hold/func/slow_1p08V_125C: remove the row
        fail pending/hold/shift/slow_1p08V_125C: nothing fails under the pending row oamaru_tdi:slack:hold/shift/slow_1p08V_125C: remove the row
        fail setup/func/slow_1p08V_125C: -0.46319 ns (at least 0), u_corner_turn.transfer_data[236]$_DFF_P_/Q to gen_lane[1].u_lane.current_i[4]$_SDFF_PN0_/D; 11 of 13578 endpoints miss, by 1.865 ns in all
    OPEN  electrical   9 of 19 items passed (func and shift alike)
        fail slew/func/slow_1p08V_125C: 9 pins over; worst u_corner_turn.u_bank_s1_p1.u_macro/A_ADDR[0] 0.95 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 66 pins over; worst u_corner_turn.transfer_data[243]$_DFF_P_/Q 349.8 fF (at most 300)
        fail slew/func/typ_1p20V_25C: 9 pins over; worst u_corner_turn.u_bank_s1_p1.u_macro/A_ADDR[0] 0.659 ns (at most 0.476)
        fail capacitance/func/typ_1p20V_25C: 12 pins over; worst u_corner_turn.transfer_data[243]$_DFF_P_/Q 313.3 fF (at most 300)
        fail slew/func/fast_1p32V_m40C: 5 pins over; worst u_corner_turn.u_bank_s3_p1.u_macro/A_ADDR[8] 0.5101 ns (at most 0.38)
    OPEN  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 405.06 ps (at most 150), u_ingest.head[124]$_DFF_P_/CLK; 16 of 6463 pins over

Against the second run: setup -1.680 to -0.463 ns (26 to 11 endpoints,
1.865 ns in all), the 7 ps hold miss gone (both hold rows are removed from
signoff/pending), slow-corner slew misses 25 to 9 (all SRAM address pins
now) and load misses 78 to 66 (worst 557.5 to 349.8 fF). The clock-pin slew
of the ingest head registers is unchanged, since neither round touches the
clock tree. The flow's extraction still reads setup 0.19 ns better than
sign-off's (-0.270 against -0.463 ns).

What comes next
---------------

The misses left are the ones that placement causes (runs/signoff_second.rst,
runs/placement_channels.rst): transfer registers in one channel driving
select logic in the other, and the east address buffers in the wrong
channel. Three placement changes have been tried and each overflowed global
routing; the next has to move logic out of the channels without crowding
the mouths, for example by keeping the transfer registers beside their
capture registers and giving each lane's select logic a fixed share of the
band. The ingest head clock gate needs its tree's leaves looked at.
