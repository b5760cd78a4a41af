Back end of the frozen RTL
==========================

The RTL of commit df4b544 on its fixed outline (2,369.76 x 1,580.04 um), run
with ``make flow-place flow-cts`` (8 threads) and global route experiments
(4 threads each) from the same clock tree database. Slacks come from
``flow/report_stage.tcl`` with placement parasitics and the tree built, and
at global route from the flow's own report in its routing session.

Clock tree
----------

::

    4_cts 8.333 ns: slack slow setup   0.329 ns (tns    0.000,     0 endpoints) hold   0.054 ns
    4_cts 8.333 ns: slack fast setup   2.304 ns (tns    0.000,     0 endpoints) hold   0.009 ns
    4_cts 8.0 ns: slack slow setup  -0.004 ns (tns   -0.005,     2 endpoints) hold   0.054 ns
    4_cts 8.333 ns: cells 47789 (buffers and delay cells 7022), cell area 865271 um2

    core_clk  slow   registers    6268    2.362    2.608    2.900    0.538
    core_clk  slow   SRAM_A_CLK      8    1.950    1.954    1.958    0.008  lead 0.655
    apb_clk   slow   registers     195    0.499    0.505    0.514    0.015

Against the placement of 02871ab the setup slack after the tree rose from
+0.131 to +0.329 ns and the register arrivals now spread 0.538 ns instead of
0.754 ns. The SRAM branch leads the registers' mean by 0.655 ns, against the
plan's 0.6 ns.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Layer adjustments (Metal2, Metal3, Metal4, Metal5)
     - Result
   * - 0.65, 0.25, 0.15, 0.1 (the earlier setting)
     - 6 to 9 tiles one track over after each of three rounds of 30
       iterations; stopped by the flow
   * - 0.65, 0.5, 0.15, 0.15 (the placer's)
     - 1,434 to 4,510 tiles over in the first round; stopped by hand
   * - 0.65, 0.25, 0.15, 0.1 with 0.0 on Metal3 and Metal5 in the channels
     - 1,758 to 4,510 tiles over in the first round; stopped by hand
   * - 0.65, 0.15, 0.15, 0.05
     - no overflow after 12 extra iterations

Every tile left over by the earlier setting sat in two columns of tiles (x of
1,584 and 1,620 um) in the west mouth of the east column's south channel,
for example::

    violation type: Horizontal congestion
        comment: capacity:25 usage:26 overflow:1
        bbox = (1584.0000, 511.2000) - (1591.2000, 518.4000) on Layer -

Every signal of that channel's two macros, and of the ingest, lane and
averaging cells that the placer put into its mouth (a cell density of 0.70
there, against 0.54 in the north mouth), crosses those columns. The last
setting was kept (``flow/global_route.tcl``). It leaves the die at 27% of
Metal3 and 8% of Metal5::

    Metal2          220928         80660           36.51%             0 /  0 /  0
    Metal3          671440        181161           26.98%             0 /  0 /  0
    Metal4          547954         70847           12.93%             0 /  0 /  0
    Metal5          712752         56492            7.93%             0 /  0 /  0
    Total          2153074        389160           18.07%             0 /  0 /  0

Setup at global route reads -0.43 ns (TNS -4.52 ns) in the flow's report,
about 0.76 ns below the tree, which is in line with the earlier runs, where
extraction after routing gave back about half of that. The region
adjustment's result was not understood and was not pursued.
