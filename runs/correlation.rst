Flow and sign-off timing on one database
========================================

The third sign-off run (commit 0394f1a, runs/signoff_third.rst) read setup
-0.463 ns on the database of the second ECO round, where the flow's final
report had read -0.270 ns. The probe scripts/correlate_timing.tcl timed that
one database (build/flow_backend/.../eco2/6_final.odb of 0394f1a) in seven
ways, in openroad, slow corner, core clock 8.333 ns:

.. list-table::
   :header-rows: 1

   * - Case
     - Corners loaded
     - SPEF
     - SDC
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - A (the flow's report)
     - slow and fast
     - flow's 6_final.spef
     - constraints/flow.sdc
     - -0.270
     - -0.54
     - gen_capture[1] clock gate, from scan_en
   * - B
     - slow
     - flow's 6_final.spef
     - constraints/flow.sdc
     - -0.270
     - -0.54
     - as A
   * - C
     - slow
     - sign-off's slow_1p08V_125C.spef
     - constraints/flow.sdc
     - -0.557
     - -2.98
     - as A
   * - D
     - slow
     - flow's 6_final.spef
     - constraints/func.sdc
     - +0.132
     - 0.00
     - transfer_data[236] to gen_lane[1] current_i[4]
   * - E
     - slow and fast
     - sign-off's slow_1p08V_125C.spef
     - constraints/flow.sdc
     - -0.557
     - -2.98
     - as A
   * - F
     - slow
     - sign-off's slow_1p08V_125C.spef
     - constraints/func.sdc
     - -0.463
     - -1.86
     - as D, equal to sign-off's report
   * - G
     - slow
     - flow's 6_final.spef, capacitance unit 1.12 pF
     - constraints/func.sdc
     - -0.463
     - -1.86
     - as D

Two causes, neither of them the extraction itself:

- The body of the flow's SPEF is byte for byte the body of sign-off's (the
  same kit rules, IHP_rcx_patterns.rules, and the same via resistances).
  Sign-off times the slow corner with maximum RC and the fast corner with
  minimum RC, and writes them as the nominal SPEF with ``*C_UNIT 1.12 PF``
  and ``*C_UNIT 0.88 PF``. The flow read the nominal SPEF at both corners,
  and estimated wires at placement and global route with nominal layer
  capacitance too. Case G, the flow's own SPEF with the slow corner's unit,
  equals sign-off to the picosecond (F).
- The flow's SDC leaves scan_en and test_mode free, so its worst path (A) is
  scan_en into a capture clock gate, which the functional mode holds at 0.
  The flow's figure was not sign-off's path at all: on the functional SDC
  with nominal RC the transfer path read +0.132 ns (D), 0.595 ns kinder
  than sign-off.

Fixes, in the commit that follows this record:

- flow/layer_rc.tcl (LAYER_PARASITICS_FILE): every stage sets the
  platform's layer and wire RC per corner, capacitance x 1.12 at slow and
  x 0.88 at fast; read_spef_corners reads a nominal SPEF into each corner
  through a copy with the corner's capacitance unit. The final report, the
  clock report, the placement report and the ECO rounds use it.
- flow/backend.mk reports every stage twice, with the flow's SDC (what
  repair sees) and with constraints/func.sdc (sign-off's functional mode),
  at 8.333 and 8.0 ns.
