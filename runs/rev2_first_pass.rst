Revision 2.0 first pass
=======================

Revision 2.0 replaces the RTL of releases 1.0 to 1.3 (Specification, section Revision 2.0).
This record gives the failing runs of its new tests on release 1.3's RTL, the first synthesis and outlines, and the first full passes of both levels through layout and sign-off, against release 1.3's run 22.

Tests on release 1.3
--------------------

The tests were written from the revised Specification and Interface and run on release 1.3's RTL (release 1.0's rtl/ with the three patches applied, as ``make eco3-rtl`` made it on commit 6b918f2) before revision 2.0's RTL existed.
Each fails there and passes on revision 2.0's RTL.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.3
     - revision 2.0
   * - top bench ``flow_contention`` (tests/top_rev2), seven and eight lanes of 46- to 67-byte flow packets back to back into one flow bank, walker and scrubber busy
     - fails: one response 27 edges after its request, one edge before the lane's next request; lanes answered after 17 edges or more store two packets in three (the two-context fault), ``ERROR lane 0 write pointer 1082, expected 1265``
     - passes, worst response 25 edges
   * - top bench ``cross_lane_order``
     - fails: 13 of 128 same-flow pairs 6.6 to 9.9 ns apart exported later packet first, ``ERROR packet 684 (lane 5) exported before packet 685 (lane 3), which started 8.12 ns after it at the pins``
     - 128 of 128 in pin order
   * - top bench ``open_two``
     - fails: ``ERROR lane 2 flow request leaves at the edge that loads the response to its previous request`` (27-edge response, requests 27 cycles apart), then ``ERROR writer context 0 of lane 2 held for more than 5200 core cycles``, and lane 2 loses a packet in every later trial
     - passes
   * - top bench ``runt_laps``
     - fails: idle flows' links alias about four laps into a runt train, ``ERROR walk 849 (hash 43995a7a) exported 0, open 0, aborted 0, reason 2``
     - passes, ten laps without a mismatch
   * - top bench ``order_boundary``
     - fails: 38 of 96 pairs 2.0 to 2.5 ns apart in pin order
     - 96 of 96
   * - top bench ``lap_boundary``
     - fails: 6 of 6 heads exactly 512 positions behind their lane's pointer cleared by the scrubber
     - passes
   * - lane spacing test, worst response 29 edges
     - fails 1,534 of 4,349 cases: runts lost behind two held contexts at every latency, from 27 edges also responses credited to the next packet with the first descriptor never written
     - passes at 26 edges (3,884 cases); at 29 edges every packet is stored with its own back-pointer and only the test's rule of one request outstanding fails
   * - lane spacing test, worst response 26 edges
     - fails 1,328 of 3,884 cases, all lost runts
     - passes
   * - writer model (``model/murphi/run.sh release13``)
     - counterexamples: a runt behind two 46-byte packets finds no context; a 27-edge response is credited to the next packet
     - passes; with three contexts it fails
   * - flow-table pipeline model
     - counterexample: a later same-flow request of a lower lane served first after a scrubber clear
     - passes
   * - ``review_eco3``
     - 11 of 176 cases fail
     - 173 of 176 pass; the three at 29 edges fail on the bench's rule of one request outstanding (signoff/pending)

The logs of these runs were kept outside the repository; the commands are in tests/top_rev2/README.rst, the Verification document and the Models document.

First synthesis and outlines
----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - release 1.3
     - revision 2.0
     - size check
   * - partition cells
     - 15,048 (release 1.0's synthesis; release 1.3's RTL gives 15,550)
     - 17,929 at ``FIFO_DEPTH`` 6
     - 66,000
   * - top cells
     - 44,513
     - 45,521 with full-width decrements, 47,456 with the registered lap less one (run 25)
     - 48,000
   * - partition outline
     - 92.448 x 56.16 um, 5,192 um2
     - 95.04 x 63.18 um, 6,005 um2, 56.5% at detailed placement
     - locked goal 5,240 um2, pending
   * - top outline
     - 826.4 x 236.25 um, 195,241 um2, 3.50:1
     - 847.152 x 246.51 um, 208,831 um2, 3.44:1
     - locked goal 197,000 um2, pending

The partition keeps ``FIFO_DEPTH`` 6, the depth nearest its planned 22,000 cells.
Its outline follows from the same rules as release 1.3's: 58% of placed cells, scan flops and taps, and a width on the lane-pin grid at which the top comes out nearest 3.5:1.
A width of 94.18 um gives 3.42:1 and 95.04 um 3.44:1, since the north band grows with the top's logic.

Passes
------

Run 23 laid out both levels from the RTL of commit 2de6efa in the working tree, four threads for the partition and eight for the top, and signed them off.
The partition printed SIGNOFF OPEN, its only open item the locked die-area goal.
The top's placed slack at SS was -36.7 ps on the flow table's lap expansion, from a lane's pointer copy through the 45-bit decrement to the response register, within 5% of the period; routed and repaired, flat timing read -19.5 ps at SS:

.. code-block:: text

   u_flow_table.g_bank[2].scrub_address[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1362.1 1381.6  -19.5 (VIOLATED)

   u_flow_table.g_bank[2].u_bank.u_macro/rd_out[13] (fakeram7_256x32)   791.5
   ...
   u_flow_table.g_bank[2].scrub_address[0]$_DFFE_PP_/D                 1381.6

The path runs from a flow bank's read data through the scrubber's stale test to its scan address.
The stale test had just been made the walker's own (over 512 positions behind) with a plain compare after the subtraction.
Written as the pointer plus the link's complement, the over-512 test is again a carry into bit 9, as the one-lap test was (commit 279cca1).
Run 24 took that change alone through the top's layout: routed SS setup +9.4 ps, but placed slack -110.2 ps on the lap expansion, from ``wptr[244]`` to ``lane_rsp_bp_lap[135]``.
So each lane's lap less one is now registered beside the top's copy of its pointer, and the expansion only selects.
Run 25, from commit 279cca1, placed the top at +7.5 ps and routed it at +5.9 ps of SS setup and +8.3 ps of hold in the flow's own reports.

.. list-table:: Figures against release 1.3 (run 22)
   :header-rows: 1

   * - figure
     - release 1.3, run 22
     - revision 2.0, runs 23 and 25
   * - partition sign-off setup and hold
     - +65.1 ps SS, +8.1 ps FF (cap_lane_eco3)
     - +52.0 ps SS, +8.8 ps FF (shift), +10.0 ps FF (functional)
   * - top sign-off setup and hold, functional
     - +12.3 ps and +12.3 ps
     - +3.3 ps at SS; hold +3.2 ps at SS, -0.8 ps at TT, -2.5 ps at FF
   * - top sign-off hold, shift
     - +9.2 ps flat
     - +41.9, +25.3 and +12.2 ps at SS, TT and FF
   * - flat timing, core_clk setup at SS
     - +4.5 ps
     - +5.9 ps
   * - flat timing, hold at FF (functional, neighbours, shift)
     - +9.7, +7.8 and +9.2 ps
     - +2.8, +5.7 and +3.8 ps
   * - lane_fclk setup at SS, flat
     - +230.5 ps
     - +219.5 ps
   * - core_clk insertion and skew at SS
     - 488.9 to 525.7 ps, 36.8 ps
     - 501.5 to 574.7 ps, 73.2 ps
   * - lane windows, clock-to-data spread
     - -33.3 to +24.2 ps SS, -28.2 to -6.2 ps FF
     - -26.7 to +37.1 ps SS, -27.0 to -1.1 ps FF
   * - IR drop
     - 0.12% partition, 1.18% top
     - 0.11% partition, 1.41% top
   * - DRC
     - clean
     - clean, router violations 0
   * - coverage, lines and branches
     - 97.5% and 97.1% partition, 99.2% and 99.1% top
     - 97.3% and 96.8% partition, 98.9% and 98.5% top
   * - mutants, all and control
     - 100% and 90% partition, 90% and 85% top
     - 97% and 90% partition (after run 23, with the run writer_contexts), 90% and 90% top

Run 25's top printed SIGNOFF FAIL on one item:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1985 s
           fail hold/func/TT: -0.000841 ns (at least 0), trig_tuple[250] to u_trigger_port.land_tuple[250]$_DFFE_PP_/D; 2 of 28949 endpoints miss, by 0.001573 ns in all
           fail hold/func/FF: -0.002471 ns (at least 0), trig_tuple[250] to u_trigger_port.land_tuple[250]$_DFFE_PP_/D; 15 of 28949 endpoints miss, by 0.01139 ns in all
   OPEN  levels       0 of 1 items passed, 0 s
           fail cap_lane: build/signoff/cap_lane/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 2.0883e+05 (at most 1.97e+05) [open: ...]
   SIGNOFF FAIL dojran_cap (not signed off): 26 passed; failed: slack; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The trigger inputs' hold is taken by the sign-off command against the block's own mean arrival at FF, and flat timing against the neighbours' clock holds them at +5.7 ps; run 23 held them at +1.6 ps.
Revision 2.0's tree arrives later than release 1.3's (up to 574.7 ps at SS against 525.7 ps), which may explain the smaller margin; that was not examined. The closure of release 2.0 repairs these 15 endpoints in the scripted ECO stage on the routed top.
All ten of the project's checks passed on run 25's layout: floorplan, equivalence of the placed partition, scan shift through all four partition chains and all 36 top chains, flat timing at SS and FF in both modes, abstract timing, insertion, lane windows, SLVT (0%) and the four-state check.

What failed or went unchecked
-----------------------------

* The top's functional hold at TT and FF (above), and the die-area goals of both levels, which the lock holds at release 1.3's outlines (signoff/pending).
* No simulation held all four writer contexts or loaded a lane's second open-packet entry at the top; the writer model and the walker's unit bench cover them.
* The walker's longest wait behind eight lanes in one bank was derived (about 216 cycles), not simulated.
* Runs 23 and 25 ran in working trees, not ``make signoff`` on a clean checkout; run 25's partition DEF equals run 23's byte for byte, and its sign-off is run 23's.
* The partition's sign-off bench gained ``writer_contexts`` after run 23; its bench, coverage and mutant checks were run again on that configuration (29 of 30, 18 of 20), the layout checks were not.

CI
--

``make test`` on the build machine at commit ba5ab41 took 22 min 17 s (unit gates 848 s, flow through placement and early sign-off 255 s, the sign-off command's quick checks 1,337 s, bounded by the top's mutant check at six threads), over the 20-minute aim; release 1.3's tree took 18 min 23 s with eight configurations.
The retired levels' checks are gone, and the top's quick checks now carry three more extra bench runs (``discard_exact``, ``cross_lane_order``, ``runt_laps``) and the partition's one more (``writer_contexts``).
