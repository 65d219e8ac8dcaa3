Revision 2.0 closure
====================

Run 25 left the top with functional hold misses on 15 trigger inputs, -2.5 ps at FF and -0.8 ps at TT, while the back end's final report read them at +5.2 ps or better.
This record gives the cause, the change to the scripted ECO stage, the clean-checkout run that followed, and the two bench runs that catch the mutants that survived on states no run had reached.

Input hold at the top
---------------------

The inputs' budgets count from the register nearest the mean ``core_clk`` arrival (``at_mean_arrival``).
The back end reads the constraints before extraction, so its reference register is picked on the routed estimates.
A probe on run 25's routed top, at FF alone, read the worst trigger input against the back end's extraction and then against the sign-off command's:

.. list-table::
   :header-rows: 1

   * - ``trig_tuple[250]`` to ``land_tuple[250]``, hold at FF
     - back end's extraction
     - sign-off's extraction
     - sign-off
   * - reference register (early arrival)
     - ``desc_lap[11]``, 283.4 ps
     - ``desc_lap[11]``, 286.8 ps
     - ``request_addr[24]``, 276.1 ps
   * - capture clock at ``land_tuple[250]``
     - 305.6 ps
     - 310.4 ps
     - 310.5 ps
   * - slack
     - +11.5 ps
     - +8.3 ps
     - -2.5 ps

Both causes add up to the 14 ps between the back end and sign-off: the back end's reference register sits later than the mean once the wires are extracted, and the sign-off command's extraction, by another version of the extractor, puts the capture clock 4.8 ps later.
The database's via resistances were checked and equal the kit's (V1 to V8), so they are not the cause.

The functional ECO round now extracts the routed top, finds at each corner the gap between its reference register and the mean arrival, both midway between early and late, and moves the trigger and export inputs' earliest arrival by the largest gap plus 12 ps before its second repair (flow/eco_dojran_cap.tcl, commit 10cf86f).
In run 26 the stage wrote:

.. code-block:: text

   corner    launch_ps      mean_ps       gap_ps
   SS            488.6        488.0          0.6
   FF            297.0        292.4          4.6
   inputs' earliest arrival moved by -16.6 ps

The top's standard-cell area in the sign-off figures grew by 33 um2 (10,399.5 to 10,432.6 um2) and its wire length by 300 um.
On run 25's routed database, ``signoff run --only timing`` then passed every slack item.

Runs 26 and 27
--------------

Run 26 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit ded43ca, four threads for the partition, eight for the top and eight jobs for the sign-off command.
It built both levels to GDS and views in 9 minutes (the partition in 70 s), signed off the partition in 8 minutes and the top in 63, beside the project's checks, and ended 1 hour 20 minutes after its start with make's exit status 0.
Its partition and top DEFs equal those of the working tree byte for byte.
The design files are those of the RTL freeze (279cca1) with the ECO stage of 10cf86f; the top bench has the run ``second_entry``.

Run 27 is the partition's sign-off again in run 26's tree, on commit 1cf24b9, whose partition bench holds four writer contexts (below); the layout is run 26's.

.. list-table:: Figures against run 25
   :header-rows: 1

   * - figure
     - runs 23 and 25
     - runs 26 and 27
   * - verdicts
     - cap_lane SIGNOFF OPEN (die-area goal); dojran_cap SIGNOFF FAIL (hold)
     - cap_lane SIGNOFF OPEN (die-area goal); dojran_cap SIGNOFF OPEN (die-area goal, and its levels check on the partition's open report)
   * - top sign-off setup, functional, SS / TT / FF
     - +3.3 / +145.5 / +192.0 ps
     - +3.3 / +137.2 / +192.0 ps
   * - top sign-off hold, functional, SS / TT / FF
     - +3.2 / -0.8 / -2.5 ps
     - +38.3 / +22.6 / +6.0 ps (FF: export output ``exp_tdata[78]``; registers +12.5 ps)
   * - top sign-off hold, shift, SS / TT / FF
     - +41.9 / +25.3 / +12.2 ps
     - +41.9 / +25.3 / +12.3 ps
   * - partition sign-off setup and hold
     - +52.0 ps SS, +8.8 ps FF
     - unchanged (same layout)
   * - flat timing: setup at SS; hold at FF, functional, neighbours, shift
     - +5.9; +2.8, +5.7, +3.8 ps
     - +5.9; +11.8, +5.7, +3.8 ps
   * - core_clk insertion and skew, SS and FF
     - 501.5 to 574.7 ps, 73.2 ps; 297.7 to 351.3 ps, 53.7 ps
     - unchanged
   * - lane windows, clock-to-data spread
     - -26.7 to +37.1 ps SS, -27.0 to -1.1 ps FF
     - unchanged
   * - IR drop
     - 0.11% partition, 1.41% top
     - unchanged
   * - DRC
     - clean
     - clean, router violations 0
   * - coverage, lines and branches
     - 97.3% and 96.8% partition, 98.9% and 98.5% top
     - 97.3% and 96.8% partition; 98.9% and 98.5% top
   * - mutants, all and control
     - 97% and 90% partition; 90% and 90% top
     - partition 100% and 90% (run 27); top 93% and 90% (90% and 85% by the design's own bench alone)

All ten of the project's checks passed in run 26: floorplan, equivalence of the placed partition, scan shift through the partition's four chains and the top's 36, flat timing in both modes at SS and FF, abstract timing, insertion, lane windows, SLVT (0% at both levels) and the four-state check.
Flat functional hold at FF rose from +2.8 to +11.8 ps with the padded inputs.

The top's last lines in run 26:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1988 s
   PASS  mutants      2 of 2 items passed, 3611 s
   PASS  drc          3 of 3 items passed, 3775 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail cap_lane: /var/cache/dojran/run26_build/signoff/cap_lane/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 2.0883e+05 (at most 1.97e+05) [open: ...]
   SIGNOFF OPEN dojran_cap (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Run 27's partition, on the bench of commit 1cf24b9:

.. code-block:: text

   PASS  bench        9 of 9 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 501 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 6004.6 (at most 5240) [open: ...]
   SIGNOFF OPEN cap_lane (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its coverage reads 97.3% of lines and 96.8% of branches, as in run 26, and its mutant check caught 30 of 30 and 18 of 20, leaving 95 and 100 in the parser (Verification document).

Mutants on unreached states
---------------------------

Run 25's configurations left partition mutant 0 (a timestamp bit of the writer's fourth context) and top mutant 12 (a back-pointer bit of lane 7's second open-packet entry) alive, because no simulation had held four contexts or loaded a second entry.

The partition bench's ``writer_contexts`` now drives the writer model's three-context counterexample at the pins: two 46-byte flow packets back to back answered after 26 and 5 edges, a 40- to 44-byte runt one idle lane cycle later, then a 2-byte and a 4-byte runt, over 64 clock phases and both banks.
The 4-byte runt took the fourth context in 16 of 384 trains, and only it carries timestamp bit 23; a copy of the RTL with that bit of the fourth context held low fails with 16 timestamp errors.
The earlier trains of three 46-byte packets and a runt came within one cycle of a fourth context.

The top bench's ``second_entry`` loads lane 7's second entry in all 96 of its trials: two 46-byte packets of one flow are answered after the seven other lanes, and the words of two runts behind them hold each descriptor write a few cycles, so the second response comes while the first entry is held.
On a copy of the RTL with the entry's back-pointer bit 6 held high, the walks that pass the second packet by that entry end lapped and the run fails with 81 errors.
Both runs reach these states only at clock phases found with the probes of a build with ``INTERNAL_CHECKS``, which the sign-off build leaves out (Verification document).

What failed or went unchecked
-----------------------------

* The die-area goals of both levels, which the lock holds at release 1.3's outlines (signoff/pending); the top's levels check follows the partition's open goal.
* The 12 ps added to the inputs' gap stands for an extraction difference measured on one path of run 25; the margin it leaves in run 26 is +22.6 ps at TT and at least +12.5 ps at FF on the trigger inputs' registers.
* The sign-off command times the top with the partition's Liberty views; the project's flat timing is the check across the boundary.
* The top's IR drop is taken with ideal supplies over its M9 pins, and the banks have typical views only.
