Sign-off excerpts
=================

Excerpts of the sign-off command's output in run 19, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 6018ec2, as the command printed them: the line of each check, the open items and the verdicts. Notes and passed items are left out, and the list of measured figures in an open item is shortened to "...".
The sign-offs of ``dojran_cap`` and ``dojran_cap_eco1`` in that run were stopped by the machine's memory limit, and their excerpts are those of their runs again in the same checkout.

cap_lane, run 19
----------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    6 of 6 items passed, 21 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  lvs          7 of 7 items passed, 75 s
   PASS  equiv        5 of 5 items passed, 102 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  crossings    5 of 5 items passed, 122 s
   PASS  routing      6 of 6 items passed, 146 s
   PASS  electrical   13 of 13 items passed, 287 s
   PASS  parasitics   3 of 3 items passed, 287 s
   PASS  corners      11 of 11 items passed, 288 s
   PASS  slack        30 of 30 items passed, 288 s
   PASS  bench        7 of 7 items passed, 599 s
   PASS  coverage     3 of 3 items passed, 612 s
   PASS  exceptions   3 of 3 items passed, 731 s
   PASS  constrained  19 of 19 items passed, 731 s
   PASS  clocks       13 of 13 items passed, 731 s
   PASS  sdc          22 of 22 items passed, 732 s
   PASS  rtl          6 of 6 items passed, 742 s
   PASS  gatesim      4 of 4 items passed, 1169 s
   PASS  power        4 of 4 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 1293 s
   PASS  drc          3 of 3 items passed, 1305 s
   PASS  mutants      2 of 2 items passed, 1380 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_export_rate_pct=97 synth_cells=15048 die_area_um2=5191.9 core_area_um2=5191.9 cell_area_um2=3105 wire_length_um=1.046e+05 power_mw=5.4055 period_ns=0.941 setup_slack_ns=0.069724 hold_slack_ns=0.008135 timed_endpoints=19868 exceptions=32 excepted_endpoints=944 max_delays_ns=2.941
   SIGNOFF PASS cap_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

cap_lane_eco1, run 19
---------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 11 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  frozen       7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  lvs          7 of 7 items passed, 90 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  equiv        5 of 5 items passed, 127 s
   PASS  crossings    5 of 5 items passed, 137 s
   PASS  electrical   13 of 13 items passed, 208 s
   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  corners      11 of 11 items passed, 209 s
   PASS  slack        30 of 30 items passed, 210 s
   PASS  bench        8 of 8 items passed, 231 s
   PASS  routing      6 of 6 items passed, 292 s
   PASS  rtl          6 of 6 items passed, 325 s
   PASS  constrained  19 of 19 items passed, 437 s
   PASS  clocks       13 of 13 items passed, 437 s
   PASS  exceptions   3 of 3 items passed, 437 s
   PASS  sdc          22 of 22 items passed, 438 s
   PASS  coverage     3 of 3 items passed, 463 s
   PASS  gatesim      6 of 6 items passed, 515 s
   PASS  power        5 of 5 items passed, 538 s
   PASS  ir           2 of 2 items passed, 617 s
   PASS  drc          3 of 3 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 830 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 55 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=15654 die_area_um2=5191.9 core_area_um2=5191.9 cell_area_um2=3107.2 wire_length_um=1.0483e+05 power_mw=5.1602 period_ns=0.941 setup_slack_ns=0.068364 hold_slack_ns=0.008135 timed_endpoints=19880 exceptions=32 excepted_endpoints=944 max_delays_ns=2.941
   SIGNOFF PASS cap_lane_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

cap_lane_eco2, run 19
---------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  frozen       7 of 7 items passed, 53 s
   PASS  equiv        5 of 5 items passed, 82 s
   PASS  lvs          7 of 7 items passed, 88 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  bench        7 of 7 items passed, 171 s
   PASS  crossings    5 of 5 items passed, 172 s
   PASS  rtl          6 of 6 items passed, 288 s
   PASS  routing      6 of 6 items passed, 312 s
   PASS  gatesim      4 of 4 items passed, 363 s
   PASS  electrical   13 of 13 items passed, 383 s
   PASS  parasitics   3 of 3 items passed, 384 s
   PASS  corners      11 of 11 items passed, 384 s
   PASS  slack        30 of 30 items passed, 386 s
   PASS  power        5 of 5 items passed, 427 s
   PASS  coverage     3 of 3 items passed, 519 s
   PASS  constrained  19 of 19 items passed, 525 s
   PASS  clocks       13 of 13 items passed, 525 s
   PASS  sdc          22 of 22 items passed, 526 s
   PASS  exceptions   3 of 3 items passed, 526 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  drc          3 of 3 items passed, 739 s
   PASS  mutants      2 of 2 items passed, 834 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 48 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=15571 die_area_um2=5191.9 core_area_um2=5191.9 cell_area_um2=3107.9 wire_length_um=1.0481e+05 power_mw=5.2057 period_ns=0.941 setup_slack_ns=0.069566 hold_slack_ns=0.008135 timed_endpoints=19887 exceptions=34 excepted_endpoints=947 max_delays_ns=2.941
   SIGNOFF PASS cap_lane_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

dojran_cap_eco2, run 19
-----------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  placement    4 of 4 items passed, 98 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  frozen       4 of 4 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 664 s
   PASS  crossings    4 of 4 items passed, 711 s
   PASS  lvs          7 of 7 items passed, 824 s
   PASS  grid         7 of 7 items passed, 901 s
   PASS  electrical   13 of 13 items passed, 1116 s
   PASS  parasitics   3 of 3 items passed, 1119 s
   PASS  slack        36 of 36 items passed, 1120 s
   PASS  corners      11 of 11 items passed, 1120 s
   PASS  rtl          6 of 6 items passed, 1743 s
   PASS  power        11 of 11 items passed, 1883 s
   PASS  bench        24 of 24 items passed, 1918 s
   PASS  coverage     3 of 3 items passed, 1975 s
   PASS  macros       15 of 15 items passed, 2243 s
   PASS  exceptions   3 of 3 items passed, 2284 s
   PASS  constrained  19 of 19 items passed, 2285 s
   PASS  clocks       10 of 10 items passed, 2285 s
   PASS  sdc          29 of 29 items passed, 2286 s
   PASS  ir           2 of 2 items passed, 2460 s
   PASS  routing      6 of 6 items passed, 2904 s
   PASS  gatesim      24 of 24 items passed, 3005 s
   PASS  mutants      2 of 2 items passed, 4861 s
   PASS  drc          3 of 3 items passed, 5840 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 5 items passed, 0 s
           error cells_moved: this run measured no figure cells_moved; it has ... [open: tool: with release 1.1's top netlist as frozen.start the command judges ports, netlist, clock tree and logic (all unchanged, 0 cells added), but measures no cells_moved from a netlist; with the DEF as start it stops on "frozen.start is the final layout itself", since the top's DEF equals release 1.1's byte for byte; the project's check frozen-dojran_cap_eco2 compares the two DEFs in its place]
           error nets_rerouted: this run measured no figure nets_rerouted; it has ... [open: tool: the figure needs a layout as frozen.start, which the command refuses for an unchanged top (see dojran_cap_eco2:goals:cells_moved); frozen-dojran_cap_eco2 stands in]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_export_rate_pct=97 synth_cells=44481 die_area_um2=1.9524e+05 core_area_um2=1.9067e+05 cell_area_um2=10082 wire_length_um=2.3268e+06 power_mw=222.33 period_ns=0.941 setup_slack_ns=0.012302 hold_slack_ns=0.012265 timed_endpoints=57938 exceptions=12 excepted_endpoints=52 max_delays_ns=2.941
   SIGNOFF OPEN dojran_cap_eco2 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

dojran_cap, run 19, signed off again
------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 49 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  grid         7 of 7 items passed, 276 s
   PASS  rtl          6 of 6 items passed, 726 s
   PASS  placement    4 of 4 items passed, 739 s
   PASS  crossings    4 of 4 items passed, 741 s
   PASS  lvs          7 of 7 items passed, 853 s
   PASS  electrical   13 of 13 items passed, 1141 s
   PASS  parasitics   3 of 3 items passed, 1145 s
   PASS  slack        36 of 36 items passed, 1147 s
   PASS  corners      11 of 11 items passed, 1147 s
   PASS  equiv        6 of 6 items passed, 1424 s
   PASS  power        11 of 11 items passed, 1595 s
   PASS  coverage     3 of 3 items passed, 1672 s
   PASS  macros       15 of 15 items passed, 1763 s
   PASS  bench        24 of 24 items passed, 1948 s
   PASS  ir           2 of 2 items passed, 2114 s
   PASS  exceptions   3 of 3 items passed, 2547 s
   PASS  clocks       10 of 10 items passed, 2548 s
   PASS  constrained  19 of 19 items passed, 2548 s
   PASS  sdc          29 of 29 items passed, 2549 s
   PASS  routing      6 of 6 items passed, 2918 s
   PASS  gatesim      24 of 24 items passed, 2959 s
   PASS  mutants      2 of 2 items passed, 4759 s
   PASS  drc          3 of 3 items passed, 5724 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_export_rate_pct=97 synth_cells=44481 die_area_um2=1.9524e+05 core_area_um2=1.9067e+05 cell_area_um2=10082 wire_length_um=2.3268e+06 power_mw=223.93 period_ns=0.941 setup_slack_ns=0.012302 hold_slack_ns=0.012265 timed_endpoints=57938 exceptions=12 excepted_endpoints=52 max_delays_ns=2.941
   SIGNOFF PASS dojran_cap: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

dojran_cap_eco1, run 19, signed off again
-----------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  frozen       0 of 1 items passed, 34 s
           error run: frozen.start is the final layout itself [open: tool: the frozen check stops with "frozen.start is the final layout itself", because the ECO leaves the top's own layout as released and its DEF equals the start byte for byte; the project's check frozen-dojran_cap_eco1 compares the two DEFs in its place]
   PASS  size         2 of 2 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 77 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  grid         7 of 7 items passed, 409 s
   PASS  placement    4 of 4 items passed, 690 s
   PASS  crossings    4 of 4 items passed, 821 s
   PASS  lvs          7 of 7 items passed, 1167 s
   PASS  electrical   13 of 13 items passed, 1553 s
   PASS  parasitics   3 of 3 items passed, 1555 s
   PASS  slack        36 of 36 items passed, 1556 s
   PASS  corners      11 of 11 items passed, 1556 s
   PASS  bench        24 of 24 items passed, 1617 s
   PASS  coverage     3 of 3 items passed, 1621 s
   PASS  power        11 of 11 items passed, 1949 s
   PASS  rtl          6 of 6 items passed, 2050 s
   PASS  ir           2 of 2 items passed, 2613 s
   PASS  macros       15 of 15 items passed, 2717 s
   PASS  exceptions   3 of 3 items passed, 2972 s
   PASS  clocks       10 of 10 items passed, 2972 s
   PASS  constrained  19 of 19 items passed, 2972 s
   PASS  sdc          29 of 29 items passed, 2974 s
   PASS  routing      6 of 6 items passed, 3195 s
   PASS  gatesim      24 of 24 items passed, 3296 s
   PASS  mutants      2 of 2 items passed, 5274 s
   PASS  drc          3 of 3 items passed, 6227 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 5 items passed, 0 s
           error cells_added: this run measured no figure cells_added; it has ... [open: tool: the figure comes from the frozen check, which cannot run on an unchanged top (see dojran_cap_eco1:frozen); frozen-dojran_cap_eco1 stands in]
           error cells_moved: this run measured no figure cells_moved; it has ... [open: tool: the figure comes from the frozen check, which cannot run on an unchanged top (see dojran_cap_eco1:frozen); frozen-dojran_cap_eco1 stands in]
           error nets_rerouted: this run measured no figure nets_rerouted; it has ... [open: tool: the figure comes from the frozen check, which cannot run on an unchanged top (see dojran_cap_eco1:frozen); frozen-dojran_cap_eco1 stands in]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_export_rate_pct=97 synth_cells=44481 die_area_um2=1.9524e+05 core_area_um2=1.9067e+05 cell_area_um2=10082 wire_length_um=2.3268e+06 power_mw=221.96 period_ns=0.941 setup_slack_ns=0.012302 hold_slack_ns=0.012265 timed_endpoints=57938 exceptions=12 excepted_endpoints=52 max_delays_ns=2.941
   SIGNOFF OPEN dojran_cap_eco1 (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

