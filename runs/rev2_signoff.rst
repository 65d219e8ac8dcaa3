Revision 2.0 sign-off
=====================

This record gives the partition's outline derived again from the mended partition's cell count, the three problems that the new layout brought up in trial layouts in the working tree, and run 32, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit cc7eabf, with the figures before and after.
No RTL changed: the synthesized netlists of both levels are those of runs 29 to 31 (17,200 and 47,456 cells).

Outline
-------

The floorplan check reads utilization as the area of every placed instance but fill over the outline, at detailed placement, against 58 +- 2 for the partition.
Run 28 placed the mended partition in the RTL freeze's outline of 95.04 x 63.18 um (234 rows) at 55.0%, 3,303 um2 of cells, scan flops, taps and repair buffers.
The width stays 95.04 um (110 lane-pin pitches, which set the partition pitch and the top's 3.5:1), and 222 rows of 0.27 um give 58.0% for that cell area; the count is even, so the top's rows above the partitions keep their order.
The partition is now 95.04 x 59.94 um (5,697 um2) and places at 57.8%.
The top's floorplan script derives its height from the partition and its 52% target, and gives 847.152 x 240.84 um (204,028 um2, 3.52:1) at 51.8%; both outlines lie under the die-area goals (6,065 and 210,920 um2), which were left as they are.

Trial layouts
-------------

* The partition's router left four end-of-line faults on M4 at ``scan_out[0]``, which the pin placer had put on the track of a rail, beside the via stack of the strap pair that reaches over the east edge. The scan outputs now stand on M4 tracks at least 0.1 um clear of every rail, at the lane-pin pitch about the middle of the east edge (commit af8b221), and the partition routed clean. Its sign-off in the working tree failed only its record check, on the recorded outline area of 6,004.6 um2, which run 32 writes again.
* The top's ECO stage stopped at -23.3 ps at SS (``wptr[423]`` to ``u_walker.credits[3]``, bank reads to ``scrub_address``, ``lane_rsp_bp_lap``): the walker's and flow table's capture registers were clocked 15 to 25 ps earlier than in run 29, and the rounds undid every later change for its cost. The functional round's repair now also reroutes late nets that went round and moves the clocks of late registers once a narrow miss is left (commit 7f7d3ad); new ways for 83 late nets took the miss to -14.0 ps, and the next round closed it.
* That layout failed sign-off's electrical check on 33 scan-enable pins at SS (433 ps against 320) and its slack check at -1.9 ps (``u_lane7/ring_wr_addr[3]`` to ``u_open_packets.open_valid[14]``). The failing leaf of the scan enable tree drove 32 loads over 100 um of the cell band above the partitions, since leaves took their loads by height alone; its nets are constant in the timing modes, so no later repair sees them. A leaf now ends at 32 loads or where its loads would span more than 40 um either way (commit 0f992f5): 398 leaves, the widest 36 x 38 um, against 90 x 95 um before.
* The next layout passed sign-off's slack (+0.5 ps) and electrical checks, but flat timing missed setup by 1.0 ps at SS on ``exp_tready`` to ``u_export.skid_valid``, behind four hold buffers. The ECO stage pads the inputs' hold by its session's gap between the reference register and the mean arrival, plus 12 ps; the reference had been picked on the routed estimates and stood 33.9 ps after the mean once the repair had moved clocks, so the pad was 45.9 ps. The constraints are now read again on the extracted wires before the gap is measured (commit 6a11b05): the gap is 0.2 ps, the pad 12.3 ps, and flat setup +10.0 ps.

Run 32
------

Run 32 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit cc7eabf, with four threads for the partition's layout, eight for the top's and eight jobs for the sign-off command.
It built both levels in 12 minutes; the partition's sign-off took 10 minutes and the top's 69, with the project's checks beside them, and the run ended after 1 hour 31 minutes with exit status 0.
Both levels' DEFs and GDS streams equal those of the working tree's last trial byte for byte.

``cap_lane`` printed SIGNOFF PASS (26 passed) and ``dojran_cap`` printed SIGNOFF PASS (28 passed).
All ten project checks passed: the floorplan check of both levels, the partition's equivalence, scan shift of both levels, flat timing at SS and FF in both modes, the top with the partition's views, ``core_clk`` insertion and skew, the lane windows, the SLVT share and the four-state check.
The clean checkout holds no lock to compare, so each level prints lock N/A; ``signoff lock`` in the working tree at commit cc7eabf printed LOCK PASS.

.. list-table:: Figures against runs 29 to 31
   :header-rows: 1

   * - figure
     - runs 29 to 31
     - run 32
   * - verdicts
     - cap_lane PASS (runs 29 and 31), dojran_cap PASS (run 30, on run 29's layouts at another commit); floorplan check failed
     - cap_lane PASS, dojran_cap PASS, every project check passed, in one run
   * - outlines
     - 95.04 x 63.18 um (6,004.6 um2); 847.152 x 246.51 um (208,831 um2)
     - 95.04 x 59.94 um (5,696.7 um2); 847.152 x 240.84 um (204,028 um2)
   * - utilization at detailed placement
     - partition 55.0%, top 51.8%
     - partition 57.8%, top 51.8%
   * - setup, SS, sign-off
     - cap_lane +33.8 ps, dojran_cap +3.1 ps
     - cap_lane +40.7 ps, dojran_cap +10.8 ps
   * - hold, FF, sign-off
     - cap_lane +7.4 ps (shift), dojran_cap +10.9 ps functional, +12.4 ps shift
     - cap_lane +9.5 ps (both modes), dojran_cap +6.4 ps (``exp_tdata[34]`` output), +11.5 ps functional into registers, +11.5 ps shift
   * - flat timing
     - setup +5.7 ps SS, hold +10.3 ps and shift +8.0 ps FF
     - setup +10.0 ps SS, hold +10.1 ps (neighbours +6.1 ps) and shift +9.9 ps FF
   * - core_clk insertion and skew
     - 493.6 to 571.8 ps, 78.2 ps (SS)
     - 496.7 to 572.2 ps, 75.5 ps (SS); 294.7 to 338.4 ps, 43.7 ps (FF)
   * - lane windows, SS and FF
     - -51.5 to +18.6 ps, -42.3 to -11.6 ps
     - +11.8 to +44.7 ps, -3.0 to +6.4 ps
   * - IR drop
     - 0.13% and 1.27%
     - 0.12% and 1.34%
   * - coverage, lines and branches
     - 97.3% and 96.9%; 98.7% and 98.5%
     - 97.3% and 96.9%; 98.7% and 98.5%
   * - mutants, all and control
     - 30 of 30 and 18 of 20; 28 of 30 and 18 of 20
     - 30 of 30 and 18 of 20 (survivors 95, 100); 28 of 30 and 18 of 20 (survivors 0, 20, 98, 108)
   * - export rate
     - 97
     - 97

The lane windows moved about 40 ps later at SS with the new partition layout and stay 15.3 ps inside the window at their nearest; the cause was not traced bit by bit.
The top's least hold at sign-off is now the ``exp_tdata`` output's at FF (+6.4 ps), which flat timing reads as +6.1 ps against the neighbours.

Not run or not checked: the test command ``make test`` and CI were not run on commit cc7eabf before this record; the lane windows' move was not traced; both levels' IR drop is static, on ideal supplies at their pins, as before.
