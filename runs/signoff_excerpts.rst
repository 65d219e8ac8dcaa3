Sign-off excerpts
=================

Short excerpts of the last whole sign-off run of each level, as the command printed them.
Notes that only name report folders are left out.

cap_lane, run 11
----------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 7 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  lvs          7 of 7 items passed, 60 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        5 of 5 items passed, 102 s
   PASS  crossings    5 of 5 items passed, 129 s
   PASS  parasitics   3 of 3 items passed, 137 s
   PASS  electrical   13 of 13 items passed, 137 s
   PASS  slack        30 of 30 items passed, 137 s
   PASS  corners      11 of 11 items passed, 137 s
   PASS  routing      6 of 6 items passed, 138 s
   PASS  clocks       13 of 13 items passed, 267 s
   PASS  constrained  19 of 19 items passed, 267 s
   PASS  exceptions   3 of 3 items passed, 267 s
   PASS  sdc          22 of 22 items passed, 268 s
   PASS  grid         7 of 7 items passed, 340 s
   PASS  bench        7 of 7 items passed, 369 s
   PASS  power        4 of 4 items passed, 402 s
   PASS  rtl          6 of 6 items passed, 530 s
   PASS  gatesim      4 of 4 items passed, 590 s
   PASS  coverage     3 of 3 items passed, 590 s
   PASS  ir           2 of 2 items passed, 675 s
           note: static, with ideal supplies: VDD over its 81 pin shapes on M5; VSS over its 81 pin shapes on M5
   PASS  drc          3 of 3 items passed, 813 s
           note: the deck ran on 36 of the die's 54 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 865 s
           note: survivor 25 (all): rtl/lane/cap_lane_parser.v:282: 'ahead == 4'd0' stuck at 1 in 'item_mark && held && ahead == 4'd0', in the logic of u_parser.held_mark
           note: survivor 94 (control): rtl/lane/cap_lane_parser.v:136: u_parser.item_sop stuck at 0 in 'if (word_valid) begin', in the logic of u_parser.item_sop
           note: survivor 95 (control): rtl/lane/cap_lane_parser.v:135: u_parser.item_word stuck at 1
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_export_rate_pct=97 synth_cells=15934 die_area_um2=5178.8 core_area_um2=5178.8 cell_area_um2=3202.3 wire_length_um=1.14e+05 power_mw=5.3016 period_ns=0.941 setup_slack_ns=0.039583 hold_slack_ns=0.008555 timed_endpoints=19608 exceptions=28 excepted_endpoints=920 max_delays_ns=2.941
   SIGNOFF PASS cap_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

