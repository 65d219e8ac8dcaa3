Sign-off excerpts
=================

Excerpts of the sign-off command's output in run 18, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 7ddb966, as the command printed them: the line of each check, the open items of ``dojran_cap_eco1`` and the verdicts. Notes and passed items are left out.

cap_lane, run 18
----------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 16 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  lvs          7 of 7 items passed, 45 s
   PASS  equiv        5 of 5 items passed, 54 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  routing      6 of 6 items passed, 130 s
   PASS  crossings    5 of 5 items passed, 338 s
   PASS  parasitics   3 of 3 items passed, 363 s
   PASS  electrical   13 of 13 items passed, 363 s
   PASS  slack        30 of 30 items passed, 364 s
   PASS  corners      11 of 11 items passed, 364 s
   PASS  rtl          6 of 6 items passed, 428 s
   PASS  coverage     3 of 3 items passed, 578 s
   PASS  exceptions   3 of 3 items passed, 603 s
   PASS  constrained  19 of 19 items passed, 603 s
   PASS  clocks       13 of 13 items passed, 603 s
   PASS  sdc          22 of 22 items passed, 604 s
   PASS  bench        7 of 7 items passed, 713 s
   PASS  power        4 of 4 items passed, 792 s
   PASS  gatesim      4 of 4 items passed, 795 s
   PASS  ir           2 of 2 items passed, 845 s
   PASS  drc          3 of 3 items passed, 969 s
   PASS  mutants      2 of 2 items passed, 1020 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_export_rate_pct=97 synth_cells=15048 die_area_um2=5191.9 core_area_um2=5191.9 cell_area_um2=3105 wire_length_um=1.046e+05 power_mw=5.4055 period_ns=0.941 setup_slack_ns=0.069724 hold_slack_ns=0.008135 timed_endpoints=19868 exceptions=32 excepted_endpoints=944 max_delays_ns=2.941
   SIGNOFF PASS cap_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

dojran_cap, run 18
------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 25 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 31 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 824 s
   PASS  power        11 of 11 items passed, 852 s
   PASS  crossings    4 of 4 items passed, 902 s
   PASS  electrical   13 of 13 items passed, 934 s
   PASS  parasitics   3 of 3 items passed, 936 s
   PASS  corners      11 of 11 items passed, 936 s
   PASS  slack        36 of 36 items passed, 936 s
   PASS  equiv        6 of 6 items passed, 937 s
   PASS  rtl          6 of 6 items passed, 938 s
   PASS  bench        24 of 24 items passed, 1051 s
   PASS  grid         7 of 7 items passed, 1112 s
   PASS  coverage     3 of 3 items passed, 1143 s
   PASS  ir           2 of 2 items passed, 1520 s
   PASS  macros       15 of 15 items passed, 1664 s
   PASS  clocks       10 of 10 items passed, 1908 s
   PASS  constrained  19 of 19 items passed, 1908 s
   PASS  exceptions   3 of 3 items passed, 1908 s
   PASS  sdc          29 of 29 items passed, 1911 s
   PASS  routing      6 of 6 items passed, 1995 s
   PASS  gatesim      24 of 24 items passed, 2065 s
   PASS  mutants      2 of 2 items passed, 3615 s
   PASS  drc          3 of 3 items passed, 4239 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_export_rate_pct=97 synth_cells=44481 die_area_um2=1.9524e+05 core_area_um2=1.9067e+05 cell_area_um2=10082 wire_length_um=2.3268e+06 power_mw=223.93 period_ns=0.941 setup_slack_ns=0.012302 hold_slack_ns=0.012265 timed_endpoints=57938 exceptions=12 excepted_endpoints=52 max_delays_ns=2.941
   SIGNOFF PASS dojran_cap: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

cap_lane_eco1, run 18
---------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  frozen       7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  lvs          7 of 7 items passed, 52 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  crossings    5 of 5 items passed, 88 s
   PASS  routing      6 of 6 items passed, 105 s
   PASS  equiv        5 of 5 items passed, 116 s
   PASS  rtl          6 of 6 items passed, 197 s
   PASS  bench        8 of 8 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 245 s
   PASS  electrical   13 of 13 items passed, 245 s
   PASS  slack        30 of 30 items passed, 246 s
   PASS  corners      11 of 11 items passed, 246 s
   PASS  power        5 of 5 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  clocks       13 of 13 items passed, 322 s
   PASS  constrained  19 of 19 items passed, 322 s
   PASS  exceptions   3 of 3 items passed, 322 s
   PASS  sdc          22 of 22 items passed, 323 s
   PASS  gatesim      6 of 6 items passed, 335 s
   PASS  ir           2 of 2 items passed, 357 s
   PASS  drc          3 of 3 items passed, 541 s
   PASS  mutants      2 of 2 items passed, 618 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 37 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=15654 die_area_um2=5191.9 core_area_um2=5191.9 cell_area_um2=3107.2 wire_length_um=1.0483e+05 power_mw=5.1602 period_ns=0.941 setup_slack_ns=0.068364 hold_slack_ns=0.008135 timed_endpoints=19880 exceptions=32 excepted_endpoints=944 max_delays_ns=2.941
   SIGNOFF PASS cap_lane_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

dojran_cap_eco1, run 18
-----------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  frozen       0 of 1 items passed, 15 s
           error run: frozen.start is the final layout itself
   PASS  size         2 of 2 items passed, 23 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 41 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  grid         7 of 7 items passed, 217 s
   PASS  crossings    4 of 4 items passed, 304 s
   PASS  lvs          7 of 7 items passed, 827 s
   PASS  coverage     3 of 3 items passed, 907 s
   PASS  macros       15 of 15 items passed, 1015 s
   PASS  rtl          6 of 6 items passed, 1058 s
   PASS  bench        24 of 24 items passed, 1058 s
   PASS  power        11 of 11 items passed, 1204 s
   PASS  electrical   13 of 13 items passed, 1293 s
   PASS  parasitics   3 of 3 items passed, 1295 s
   PASS  slack        36 of 36 items passed, 1296 s
   PASS  corners      11 of 11 items passed, 1296 s
   PASS  ir           2 of 2 items passed, 1611 s
   PASS  gatesim      24 of 24 items passed, 2044 s
   PASS  constrained  19 of 19 items passed, 2160 s
   PASS  clocks       10 of 10 items passed, 2161 s
   PASS  exceptions   3 of 3 items passed, 2161 s
   PASS  sdc          29 of 29 items passed, 2161 s
   PASS  routing      6 of 6 items passed, 2210 s
   PASS  mutants      2 of 2 items passed, 3929 s
   PASS  drc          3 of 3 items passed, 4404 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 5 items passed, 0 s
           error cells_added: this run measured no figure cells_added
           error cells_moved: this run measured no figure cells_moved
           error nets_rerouted: this run measured no figure nets_rerouted
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_export_rate_pct=97 synth_cells=44481 die_area_um2=1.9524e+05 core_area_um2=1.9067e+05 cell_area_um2=10082 wire_length_um=2.3268e+06 power_mw=221.96 period_ns=0.941 setup_slack_ns=0.012302 hold_slack_ns=0.012265 timed_endpoints=57938 exceptions=12 excepted_endpoints=52 max_delays_ns=2.941
   SIGNOFF OPEN dojran_cap_eco1 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record
