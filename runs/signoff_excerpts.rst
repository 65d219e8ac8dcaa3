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

dojran_cap, run 13
------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 29 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 47 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  grid         7 of 7 items passed, 228 s
   PASS  rtl          6 of 6 items passed, 333 s
   PASS  crossings    4 of 4 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 845 s
   PASS  electrical   13 of 13 items passed, 845 s
   PASS  slack        36 of 36 items passed, 847 s
   PASS  corners      11 of 11 items passed, 847 s
   PASS  coverage     3 of 3 items passed, 861 s
   PASS  lvs          7 of 7 items passed, 900 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  power        11 of 11 items passed, 1297 s
   PASS  macros       15 of 15 items passed, 1412 s
   PASS  bench        24 of 24 items passed, 1413 s
   PASS  constrained  19 of 19 items passed, 1648 s
   PASS  ir           2 of 2 items passed, 1649 s
           note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 24 pin shapes on M9
   PASS  clocks       10 of 10 items passed, 1649 s
   PASS  exceptions   3 of 3 items passed, 1649 s
   PASS  sdc          29 of 29 items passed, 1649 s
   PASS  gatesim      24 of 24 items passed, 2022 s
   PASS  routing      6 of 6 items passed, 2163 s
   PASS  mutants      2 of 2 items passed, 3939 s
           note: survivor 0 (all): rtl/lane/cap_lane_writer.v:101: bit 1 of a constant inverted in 'item_bytes > INDEX', in the logic of u_lane0.u_writer.header (Yosys's $gt, pin B, bit 1 of 3)
           note: survivor 19 (all): rtl/common/cap_clock_gate.v:8: u_lane5.u_front.u_fifo.entry[0].u_gate.clk inverted at pin CLK of u_lane5.u_front.u_fifo.entry[2].u_gate.u_cell
           note: survivor 21 (all): rtl/top/cap_flow_arbiter.v:28: u_flow_table.g_bank[7].u_arbiter.grant[2] inverted in 'grant[8:0] | (grant[8:0] - 9'd1)', in the logic of u_flow_table.g_bank[7].u_arbiter.priority_mask (Yosys's $or, pin A, bit 2 of 9)
           note: survivor 107 (control): rtl/lane/cap_lane_gearbox.v:64: bit 0 of a constant inverted in 'storing <= 1'b0;', in the logic of u_lane3.u_front.u_gearbox.storing
           note: survivor 109 (control): rtl/lane/cap_lane_gearbox.v:63: '!rst_n || flush' stuck at 0, in the logic of u_lane6.u_front.u_gearbox.storing
   PASS  drc          3 of 3 items passed, 4791 s
           note: the deck ran on 406 of the die's 2028 windows; --seed draws others
           note: 274901 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_export_rate_pct=97 synth_cells=44481 die_area_um2=1.9494e+05 core_area_um2=1.9052e+05 cell_area_um2=9697.7 wire_length_um=2.2942e+06 power_mw=222.48 period_ns=0.941 setup_slack_ns=0.050793 hold_slack_ns=0.008642 timed_endpoints=57938 exceptions=12 excepted_endpoints=52 max_delays_ns=2.941
   SIGNOFF PASS dojran_cap: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

