Runs
====

Slacks are at the slow corner in ns, with the core clock at 8.333 ns unless
the run says otherwise. Area is the placed design's cell and macro area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - First placement, full RTL
     - detailed placement
     - -1.54 (-1.27 on registers)
     - -16.40
     - -0.63 (ideal clocks)
     - not routed (placer congestion 1.12)
     - not run
     - 1.939
     - first_placement.rst
   * - First placement, at 8.0 ns
     - detailed placement
     - -1.61 (on registers)
     - -39.12
     - -0.63 (ideal clocks)
     - not routed
     - not run
     - 1.939
     - first_placement.rst
   * - Flow bring-up
     - detailed placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - flow_bringup.rst
   * - Placement after the carry-save rework, commit 02871ab
     - detailed placement
     - +0.34
     - 0.00
     - -0.57 (ideal clocks)
     - not routed
     - not run
     - 1.905
     - placement_timing.rst
   * - Synthesis and floorplan at LANES = 3 and 4, commit 094f787
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.025 / 2.201
     - lanes_sizing.rst
   * - Clock tree, rebuffer chains rebuilt (placement of 23:57, before 02871ab)
     - tree and repair
     - -1.525 (-0.589 on registers)
     - -6.67
     - +0.047
     - not routed
     - not run
     - 2.055
     - backend_clock_tree.rst
   * - Clock tree, rebuffer chains removed (same placement)
     - tree and repair
     - -1.525 (-0.443 on registers)
     - -4.51
     - +0.047
     - not routed
     - not run
     - 2.054
     - backend_clock_tree.rst
   * - Global route, Metal3 adjustment 0.5
     - stopped
     - n/a
     - n/a
     - n/a
     - 510 gcells at iteration 20
     - not run
     - n/a
     - backend_global_route.rst
   * - Global route, Metal3 adjustment 0.35
     - stopped
     - n/a
     - n/a
     - n/a
     - 198 gcells at iteration 25
     - not run
     - n/a
     - backend_global_route.rst
   * - Global route, chains removed in a hook
     - crashed
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - backend_global_route.rst
   * - Global route, repair without buffering
     - global route
     - -1.56 (-1.37 on registers)
     - -33.79
     - +0.05
     - 0
     - not run
     - 2.062
     - backend_global_route.rst
   * - First routed database (placement of 23:57)
     - GDS
     - -1.509 (-0.852 on registers)
     - -21.92
     - -0.064 (fast -0.068)
     - 0
     - 0 router violations
     - 2.062
     - backend_first_route.rst
   * - Clock tree on the placement of 02871ab
     - tree and repair
     - +0.131 (-0.202 at 8.0 ns)
     - 0.00
     - +0.046 (fast +0.049)
     - not routed
     - not run
     - 2.051
     - clock_tree_current.rst
   * - Global route on the placement of 02871ab
     - stopped
     - n/a
     - n/a
     - n/a
     - not converged after 90 extra iterations
     - not run
     - n/a
     - clock_tree_current.rst
   * - Corner-turn layouts, commit df4b544 (outline derived, 6 threads)
     - detailed placement
     - +0.15
     - 0.00
     - not read
     - not routed
     - not run
     - 1.913
     - corner_turn_layout.rst
   * - Frozen RTL, clock tree and global route (``build/flow_backend_d``)
     - global route
     - +0.329 after the tree; -0.43 at global route
     - -4.52 at global route
     - +0.054 (fast +0.009)
     - 0 with Metal3 0.15 and Metal5 0.05
     - not run
     - 2.066
     - frozen_backend.rst
   * - First sign-off run, ``make signoff`` on a clean checkout of 04d0b73
     - GDS after one ECO round
     - -0.024 (flow); -0.689 (signoff)
     - -0.047 (flow)
     - +0.035 (fast +0.029) (flow); +0.015 (signoff)
     - 0
     - 0 router violations; DRC and LVS clean
     - 2.075
     - signoff_first.rst
   * - Transfer register anchors at the band's edge, 2f19b09 and a second geometry
     - global route (stopped)
     - +0.335 and -0.017 after the tree
     - not read
     - +0.049 after the tree
     - kept at the east mouths after 30 and more extra iterations
     - not run
     - not read
     - placement_channels.rst
   * - Second sign-off run, ``make signoff`` on da1b6ee
     - GDS after one ECO round
     - -0.911 (flow); -1.680 (signoff)
     - -5.081 (flow)
     - +0.016 (fast +0.028) (flow); -0.007 (signoff)
     - 0
     - 0 router violations; DRC and LVS clean
     - 2.079
     - signoff_second.rst
   * - Channels blocked during global placement (scratch build, 6 threads)
     - global route (stopped)
     - not read
     - not read
     - not read
     - 9,464 congestion entries at extra iteration 25
     - not run
     - not read
     - placement_channels.rst
   * - Third sign-off run, ``make signoff`` on 0394f1a (second ECO round)
     - GDS after two ECO rounds
     - -0.270 (flow); -0.463 (signoff)
     - -0.539 (flow)
     - +0.035 (fast +0.030) (flow); +0.017 (signoff)
     - 0
     - 0 router violations; DRC and LVS clean
     - 2.079
     - signoff_third.rst
   * - Capture registers at their pins, transfer registers in their channel (scratch build, 7 threads)
     - global route (stopped)
     - not read
     - not read
     - not read
     - 2,304 congestion entries at extra iteration 30
     - not run
     - not read
     - placement_channels.rst
   * - Transfer and capture registers seeded in the band and at their pins (scratch copy of fb462bb, 6 threads)
     - global route (stopped)
     - +0.246 after the tree (functional SDC)
     - 0.000 after the tree
     - +0.066 (fast +0.009) after the tree
     - 544 (GRT-0116), at the east south channel mouth
     - not run
     - not read
     - placement_channels.rst
   * - Fourth sign-off run, ``make signoff`` on 6d6f20a (sign-off's RC corners in the flow, one ECO round)
     - GDS after one ECO round
     - -0.133 (flow and signoff alike); -0.466 at 8.0 ns (signoff)
     - -0.146 (signoff)
     - +0.032 (signoff)
     - 0
     - 0 router violations; DRC and LVS clean
     - 2.080
     - signoff_fourth.rst
   * - Second ECO round on the fourth run's database (2b861cd, dropped)
     - GDS after two ECO rounds
     - -0.394 (flow)
     - -0.732 (flow)
     - +0.076 (fast +0.032) (flow)
     - 0
     - 0 router violations; DRC not run
     - 2.080
     - signoff_fourth.rst
   * - First sizing round on the fourth run's database (``eco_size``, 8ec10e7)
     - GDS after two ECO rounds
     - +0.100 (flow); +0.053 (signoff, input path); -0.233 at 8.0 ns (flow)
     - 0.000
     - +0.074 (fast +0.031) (flow)
     - 0
     - 0 router violations; DRC and LVS clean (signoff); one load over
     - 2.080
     - eco_size.rst
   * - Second sizing round (``eco_size2``, 8ec10e7), fifth sign-off run with the release bars
     - GDS after three ECO rounds
     - +0.242 (flow and signoff alike); -0.091 at 8.0 ns (flow)
     - 0.000
     - +0.031 (signoff)
     - 0
     - 0 router violations; DRC and LVS clean; SIGNOFF PASS
     - 2.080
     - eco_size.rst
   * - 125 MHz round 1 (``eco125_1``, 8ec10e7), at 8.0 ns
     - GDS after one sizing round on the base
     - +0.033 at 8.0 ns (flow and signoff alike)
     - 0.000
     - +0.031 (signoff)
     - 0
     - 0 router violations; DRC and LVS clean; SIGNOFF PASS
     - 2.080
     - eco125_rounds.rst
   * - Functional ECO trial (``keep_power`` script on the base's first routed database, scratch copy, 4 threads)
     - GDS-ready database after the change (no GDS written)
     - -2.42 before and after (flow; the database before the timing rounds)
     - not read
     - not read
     - 0
     - 0 router violations after 4 iterations; equiv, rtl, structure and crossings passed (signoff --only)
     - 2.080
     - functional_eco.rst
   * - Functional ECO ``keep_power`` on the rebuilt base (52318f7)
     - GDS after the change
     - +0.240 (flow); +0.240 (signoff --only slack)
     - 0.000
     - +0.032 (signoff, fast corner)
     - 0
     - 0 router violations; equiv, rtl, frozen passed (--only); the first whole sign-off run (deb8e21) failed electrical: two nets at fanout 9, a port without its buffer
     - 2.080
     - functional_eco.rst
   * - Functional ECO ``keep_power`` again, with buffered copies for full nets (ae68a16)
     - GDS after the change
     - +0.240 (flow and signoff alike)
     - 0.000
     - +0.031 (signoff, fast corner)
     - 0
     - 0 router violations; whole sign-off run SIGNOFF PASS (--record)
     - 2.080
     - functional_eco.rst
   * - Functional ECO ``keep_power125`` on ``eco125_1`` (ae68a16), at 8.0 ns
     - GDS after the change
     - +0.033 at 8.0 ns (flow and signoff alike)
     - 0.000
     - +0.031 (signoff, fast corner)
     - 0
     - 0 router violations; whole sign-off run SIGNOFF PASS (--record)
     - 2.080
     - functional_eco.rst
