Placement after the first sign-off run: channel buffers and anchors
=====================================================================

The first sign-off run (runs/signoff_first.rst) failed setup at the SRAM
address pins, with up to 2.861 ns of slew there, and loads up to 444 fF on
transfer register outputs. These runs looked for the cause in placement and
tried two changes. Placement figures below are from the flow's placed
database read with ideal clocks and placement parasitics; clock-tree
figures from ``flow/report_stage.tcl`` at the slow corner. All runs used the
frozen RTL (df4b544) and the fixed outline.

What placement showed
---------------------

On the placed database of the first run's flow (placed again here at 8
threads; its clock tree, built again at 6, gave the first run's figures), every SRAM address path met with 5 ns to spare and no
slew or load limit was broken. The estimate is what went wrong: the low
address bits, the enables and the write data each run to macros that face
different pin channels (the gate address goes to all eight), and placement
drew these nets straight across the macro columns, which block Metal1 to
Metal4. One buffer in the east column's south channel drove the address
pins of three macros, one of them in the north channel; routed, that wire
went round through the band.

Channel buffers (kept)
----------------------

``flow/sram_fanout.tcl`` (``PRE_RESIZE_TCL``) splits the SRAM input pins of
each net that reaches more than one pin channel, so that the two macros
facing one channel get a buffer of their own at the middle of their pins.
On the flow's netlist that is 131 nets and 262 buffers. Resizing also keeps
20% from the slew and load limits now (``SLEW_MARGIN``, ``CAP_MARGIN``).

Transfer register anchors (tried, dropped)
-------------------------------------------

The 512 transfer registers were held ``FIRM`` through global placement in
four blocks at the band's edge beside the channel mouths, and released
before resizing (placement regions were tried first, but global placement
here reports only its top-level region and ignores groups that are not
power domains).

.. list-table::
   :header-rows: 1

   * - Placement
     - Placed nets over 500 um
     - Setup after the tree, 8.333 / 8.0 ns
     - Global route
   * - Free (first run's flow)
     - 758
     - +0.329 / -0.004
     - no overflow after 12 extra iterations (first run)
   * - Anchors, five to a row, 10 um from the column
     - 622
     - +0.335 / +0.002
     - overflow at the east mouths after 30 and 17 more extra iterations; stopped
   * - Anchors, four to a row, 40 um from the column
     - not measured
     - -0.017 / -0.183
     - overflow at the east south mouth after 16 extra iterations; stopped
   * - Free, with channel buffers and margins (6 threads, trial)
     - not measured
     - not measured
     - no overflow after 12 extra iterations; -0.32 ns at 8.333 ns on the
       global routes, worst path inside the averaging adders

The anchors shortened the longest nets but lengthened the total (placed
wire 1,917 to 2,163 mm) and crowded the mouths that every capture word has
to pass: cell density at the east column's north mouth rose from 0.60 to
0.75 and at the west column's south mouth from 0.56 to 0.69, and global
routing kept its overflow there. The anchors were removed; the channel
buffers and margins stay, and the flow was run again from placement at 8
threads (runs/signoff_second.rst).

Channels blocked during global placement (tried after the second sign-off run, dropped)
---------------------------------------------------------------------------------------

The second sign-off run (runs/signoff_second.rst) still failed on nets from
the east north channel to lane logic in the east south channel. In a
scratch build from the same floorplan (6 threads), each capture
register was held ``FIRM`` beside its A_DOUT pin in the two rows along its
macro's pin edge, and the rest of each channel was a placement blockage
during global placement, removed afterwards.

Placement did what was asked: no capture register outside its channel and
the channels empty of other logic (cell density 0.13 in the east column's
south channel, against 0.54), with the transfer registers and the lanes in
the band. Placed wire rose from 1,926 to 2,754 mm and nets over 500 um from
704 to 1,248. Global routing then overflowed along the band's east edge and
over the east column (9,464 congestion entries in the report of extra
iteration 25, three quarters of them vertical, most at x 1,600 to 1,800 um
over the whole column height): with everything but the capture registers in the band, the band's
vertical tracks (Metal2 and Metal4 only) ran out. The run was stopped there;
its clock-tree figures were not read.

Capture registers at their pins, transfer registers inside their channel (tried, dropped)
-----------------------------------------------------------------------------------------

In a further scratch build (7 threads), the capture registers were held
beside their pins as above, without the channel blockages, and each
channel's 128 transfer registers were held in a block inside the channel,
40 um from its mouth, six to a row on the rows between the capture
registers; the channel buffer was also put on SRAM input nets that reach one
channel from a driver outside it (150 nets, 283 buffers). Placement kept
every capture register in its channel, with placed wire at 2,168 mm, but
the select logic followed the transfer registers into the channels (cell
density 0.72 in the east column's south channel), and global routing still
overflowed there after 30 extra iterations (2,304 congestion entries, most
at x 1,800 to 2,300 um, y 300 to 700 um). The run was stopped.

Transfer registers in the band between the mouths (tried after the third sign-off run, dropped)
-----------------------------------------------------------------------------------------------

The fourth try followed the data flow: each column's 256 transfer registers
were held ``FIRM`` through global placement on a sparse grid in the band
beside the column, six to a row on every other row, 10 um from the column,
between its two channel mouths and 30 um clear of both (the north
channel's banks above the middle, the south channel's below), and released
after it. The build was a scratch copy of commit fb462bb, with the flow's
new RC corners, at 6 threads. The two hook scripts of this try
(``PRE_GLOBAL_PLACE_TCL`` and ``POST_GLOBAL_PLACE_TCL``) are kept in the
history at commit 2b861cd as flow/transfer_seed.tcl and
flow/transfer_release.tcl; they are not part of the flow.

With the transfer registers alone held, global placement pulled the capture
registers after them: 850 of the 1,024 capture cells ended outside the
channels, away from the A_DOUT pins. In a second pass the capture registers
were also held beside their pins, one row inside the channel. Placement then
kept all of them in place, and timing after the tree was a little better
than the free placement of the same commit:

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup after the tree, 8.333 / 8.0 ns (functional SDC)
     - Global route
   * - Free (fb462bb, the main build)
     - +0.180 / -0.153
     - no overflow, 3,587 mm; -1.26 ns at 8.333 ns on the global routes
   * - Transfer and capture registers held, fourth try
     - +0.246 / -0.087
     - overflow 544 (Metal3 295, Metal2 138), 4,372 mm; stopped

The overflow sat at the east column's south channel mouth and around it (x
1,550 to 1,700 um, y 350 to 700 um, 483 congestion entries), made of the
lanes' ``slot_data`` nets (426 entries) and ``capture_data`` nets (280): the
capture words now leave the channel to reach the band, while select logic
that still sat in the east south channel (441 cells, down from 1,198) takes
words back in through the same mouth. Global routing gave up with GRT-0116.
This is the fourth placement change of the transfer path that ends in
overflow at a channel mouth. The main build keeps the free placement, and
the remaining setup misses go to the ECO rounds.
