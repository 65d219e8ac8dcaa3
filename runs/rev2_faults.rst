Revision 2.0 faults after the freeze
====================================

Three faults of revision 2.0's RTL were found against the Interface after its freeze, and the top's early sign-off in CI ran on the synthesized netlist although CI places the top.
This record gives each fault's test before and after the mend, the CI change, and the new layout of both levels (runs 28 and 29), with what that layout brought up on the way.
The RTL was mended on commit f26b773, so the design was laid out anew rather than changed by an ECO on run 26's databases.

Faults and tests
----------------

A packet whose last word the writer took in one cycle lost its end when a lane reset reached the core side in the next.
``end_take`` was ``ending && run``, and ``abort`` closed the context as aborted with every byte counted and no flow.
The writer now takes a registered end whatever the reset does, and aborts only a packet whose end is not registered; the configuration decoder takes the same end, so a configuration packet whose end was taken is carried out.

A core reset in mid-packet reset the crossing FIFO's read side at once while the lane side went on writing, and writes a depth ahead of the reset read pointer were counted as drops in ``LANE_STATUS[31:16]``.
A lane reset that reaches the core side while the lane clock is stopped gave the same order.
The read side now keeps its pointer and pops every entry while the core side is stopped, and is reset once the acknowledge shows the write side in reset.

The walker's ``limit_ahead`` assertion compared the limit registered a cycle ahead with the limit of the check cycle, and fired on a legal ``WALK_LIMIT`` write in the cycle before a descriptor check.
It now compares with the limit of the cycle before the check.

.. list-table:: Tests, on the RTL of commit 274f251 and on the mended RTL
   :header-rows: 1

   * - test
     - 274f251
     - mended
   * - ``reset_order`` gate, ``end_then_reset`` (FIFO_DEPTH 4, 5, 6; 330 cases each)
     - 43 cases fail at each depth: "flow packet of 68 lane bytes, lane_rst_n 0.3 ns after edge 22: state: got 2, expected 1"
     - pass; the end is taken one cycle before the reset stops the writer in 43 of 330 cases
   * - ``reset_order`` gate, ``core_reset_drop`` (205 core resets each)
     - 24, 23 and 30 cases fail: "LANE_STATUS: got 10003, expected 3"
     - pass, 0 of 205 fail
   * - ``reset_order`` gate, ``stop_reset_drop`` (279 cases each)
     - 15, 13 and 11 cases fail: "lane_rst_n released while stopped ... LANE_STATUS: got 10003, expected 3"
     - pass
   * - top bench ``reset_after_end``
     - 5 of 17 packets that kept every word stored aborted, 15 walk errors
     - pass, all 17 exported by every walk
   * - top bench ``core_reset_status``
     - 8 of 96 ``LANE_STATUS`` reads count a drop
     - pass, 96 of 96 read 0x00000003
   * - top bench ``walk_limit_writes``
     - "cap_walker.v:579: Assertion failed in dojran_cap_tb.dut.u_walker.limit_ahead"
     - pass; 20 of 289 writes land in the cycle before a check, 9 change where the walk ends

``config_end_then_reset`` prints whether a configuration packet's access leaves when the end is taken just ahead of the reset (0 of 22 such cases on 274f251, 22 of 22 after the mend) and checks only what the Interface states.
``make unit`` passed every other gate on the mended RTL as before, with ``front_depth3`` and ``review_eco3`` open as listed.

CI's early sign-off
-------------------

``make early-dojran_cap`` and CI now run the top's early check on its placed DEF, with the placed partition's views named by ``-D partition_views=build/cap_lane``.
On a trial layout it judged the paths into and out of the partitions (34,964 timed endpoints), unconstrained endpoints, every exception (none matches no path) and the taps, which the run on the synthesized netlist had left out; it took 216 s at four jobs against 96 s on the netlist.

Layout
------

Run 28 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 534e53d.
Trial layouts ahead of it, read with ``signoff run --only`` on the timing checks, brought up three problems:

* The partition missed shift hold at TT by 33 ps on ``scan_in[0]``, ``lane_rst_n`` and ``lane_data``. In shift mode its lane-clock registers reach the scan clock about 90 ps after its core-clock registers, and the ports counted from the register nearest the mean of both, which fell in the core-clock group at TT and in the lane-clock group at SS and FF. The shift constraints now time the core-clock registers on a clock of their own (``scan_clk_core``) and count each port from the group it reaches (commit 8d5eb6b); the partition's timing checks then passed with hold +7.8 ps.
* The top's scan enable tree left 28 leaf inputs at up to 431 ps against the 320 ps slew limit at SS: one column buffer drove about a hundred leaves over the die's height. A branch level of BUFx12f with at most 12 leaves within 40 um of height now sits under each column buffer.
* The top missed setup at SS by 1.8 ps and then by 10.3 ps (``wptr[414]`` to ``u_walker.credits[3]``, ``look_bucket_lane[0]`` to ``look_lap[21]``). The ECO stage's setup repair had stopped on the trigger and export inputs, which its session reads up to 90 ps worse than sign-off (``land_valid`` -41.7 ps there, +48.2 ps at sign-off), so their setup is now left to sign-off in that stage; setup repair at global route aims 15 ps past zero. The top's slack and electrical checks then passed.

Run 28 ended with both levels failing, on four counts:

* Both levels' die-area goals were met (6,004.6 and 208,831 um2 against 6,065 and 210,920), so the pending rows for them matched nothing and the goals check failed on them. The rows are removed.
* The floorplan check read the partition's utilization at 55.0% against 58 +- 2. The mend took the partition from 17,929 to 17,200 synthesized cells, and its outline stays the freeze's, which the top's floorplan and the locked goal follow. This is listed in signoff/pending as ``check-floorplan``.
* Flat timing read shift hold at FF at -1.7 ps into ``u_lane7``'s parser, behind the top's ``scan_in[31]``. The partition now keeps 25 ps more hold on its scan inputs, and the top's shift ECO round 20 ps more on its ``scan_in`` pins, which reach only the heads of the chains. Raising that round's whole aim to 35 ps instead padded functional paths in shift mode and cost 17 ps of functional setup at SS in flat timing, so it was not kept.
* Gate-level simulation of the routed top from random states fired the writer's third-request assertion at 2 ns, before any reset, in all 12 final-netlist items. Every module's assertions now wait for the module's first reset in simulation (commit 8c30598); the synthesized netlists are byte-equal to run 28's.

Runs 29 to 31
-------------

Run 29 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit a811c83, four threads for the partition, eight for the top and eight jobs for the sign-off command; its partition and top DEFs and the top's GDS equal those of the working tree byte for byte.
``cap_lane`` printed SIGNOFF PASS.
The top's run failed its design check at once on a SYNTHESIS guard in cap_open_packets around a register rather than an assertion ("1 places where one tool reads other code than another, assertions aside"), and was stopped; commit 69c9a11 keeps that module's flag and assertions in one block, and the synthesized top is byte-equal.
The make target then stopped with the last three project checks still to run; they were run in the same tree (lane windows, SLVT, four-state) and pass.
Run 30 is the top's sign-off again on run 29's layouts at commit 69c9a11, SIGNOFF PASS after 1 hour 43 minutes beside CI's run.
CI's early check of the placed partition then stopped on a scan input that reaches no register before the chains are stitched, which the new shift constraints refused; commit a04f470 times such a port against the core-clock group, the routed partition's DEF stays byte-equal, and run 31 is the partition's sign-off again at that commit, SIGNOFF PASS with the same figures.

.. list-table:: Figures against runs 26 and 27
   :header-rows: 1

   * - figure
     - runs 26 and 27
     - runs 29 to 31
   * - verdicts
     - cap_lane OPEN, dojran_cap OPEN (die-area goals)
     - cap_lane PASS (runs 29 and 31), dojran_cap PASS (run 30)
   * - cells at synthesis
     - 17,929 and 47,424
     - 17,200 and 47,456
   * - setup, SS, sign-off
     - cap_lane +52.0 ps, dojran_cap +3.3 ps
     - cap_lane +33.8 ps, dojran_cap +3.1 ps
   * - hold, FF, sign-off
     - cap_lane +8.8 ps (shift), dojran_cap +6.0 ps functional, +12.3 ps shift
     - cap_lane +7.4 ps (shift), dojran_cap +10.9 ps functional, +12.4 ps shift
   * - flat timing
     - setup +5.9 ps SS, hold +11.8 ps and shift +3.8 ps FF
     - setup +5.7 ps SS, hold +10.3 ps and shift +8.0 ps FF
   * - core_clk insertion and skew, SS
     - 501.5 to 574.7 ps, 73.2 ps
     - 493.6 to 571.8 ps, 78.2 ps
   * - lane windows, SS and FF
     - -26.7 to +37.1 ps, -27.0 to -1.1 ps
     - -51.5 to +18.6 ps, -42.3 to -11.6 ps
   * - IR drop
     - 0.11% and 1.41%
     - 0.13% and 1.27%
   * - coverage, lines and branches
     - 97.3% and 96.8%; 98.9% and 98.5%
     - 97.3% and 96.9%; 98.7% and 98.5%
   * - mutants, all and control
     - 30 of 30 and 18 of 20; 28 of 30 and 18 of 20
     - 30 of 30 and 18 of 20; 28 of 30 and 18 of 20 (survivors 0, 20, 98 and 108, as in run 26)

The lane windows moved about 25 ps earlier at SS, and the spread stays 8.5 ps inside the window at its least. The likely cause is that the partition's shift hold repair no longer pads ``lane_data`` against a core-clock reference once its ports count from their own group; this was not traced bit by bit.
The partition's own project checks (equivalence, scan shift of both levels, flat and abstract timing, insertion, lane windows, SLVT, four-state) all pass; the floorplan check is open as listed.

The clean checkouts hold no lock to compare, so each run prints lock N/A; ``signoff lock`` in the working tree at commit a04f470 printed LOCK PASS.

Not run or not checked: the top's sign-off was not run again after commit a04f470, which changes only the partition's shift constraints and leaves both layouts byte-equal; the whole ``make signoff`` was not repeated on the final commit; ``make test`` was timed only beside a sign-off run (42 min at 69c9a11, failing in the flow part that a04f470 mends, whose flow part then passed alone).
