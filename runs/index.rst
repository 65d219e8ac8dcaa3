Runs
====

Each row is one run of the flow.
Slack figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the stated uncertainty, with ideal clocks and placement parasitics until the clock tree is built.
Hold at placement is shown for information only, because it is repaired after the tree.
Area is the placed standard-cell area, macros and partitions aside.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - cells
     - core_clk WNS / TNS (ps)
     - lane_fclk WNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - cap_lane
     - synthesis, FIFO_DEPTH 3 to 6
     - 13,339 / 13,851 / 14,298 / 14,322
     -
     -
     -
     -
     -
     -
     - `FIFO depth`_
   * - 2
     - cap_lane
     - detailed placement, 86.4 x 54 um, depth 4
     - 15,351 placed
     - +78.0 / 0
     - +246.4
     - -7.0
     - not routed
     - not routed
     - 2,600
     - `First placement`_
   * - 2
     - dojran_cap
     - detailed placement
     - 51,573 at synthesis
     - -564.9 / -352,557
     - +245.1
     - +49.1
     - not routed
     - not routed
     - 96,020 with macros
     - `First placement`_
   * - 3
     - dojran_cap
     - detailed placement, timing repair at placement
     - 51,573 at synthesis
     - -366.7 / -82,800
     - +245.1
     -
     - not routed
     - not routed
     -
     - `First placement`_
   * - 4
     - cap_lane
     - detailed placement, 86.4 x 56.7 um, depth 6
     - 14,539 at synthesis
     - +85.4 / 0
     - +237.2
     - -7.0
     - not routed
     - not routed
     - 2,835
     - `FIFO depth`_

   * - 5
     - dojran_cap
     - detailed placement, trigger landing register, 8-word export queue
     - 44,200 at synthesis
     - -215.2
     - +245.1
     -
     - not routed
     - not routed
     -
     - `Top timing in the RTL`_
   * - 6
     - dojran_cap
     - detailed placement, one-hot issue lane, lap expanded once per bank
     - 45,155 at synthesis
     - -150.9
     - +245.1
     -
     - not routed
     - not routed
     -
     - `Top timing in the RTL`_
   * - 7
     - dojran_cap
     - detailed placement, registered limit and hash compares
     - 45,802 at synthesis
     - -120.2 / -7,613
     - +245.1
     -
     - not routed
     - not routed
     -
     - `Top timing in the RTL`_
   * - 8
     - dojran_cap
     - detailed placement, outline 778 x 245.2 um for 52%
     - 45,802 at synthesis
     - -93.7 / -12,872
     - +245.1
     -
     - not routed
     - not routed
     -
     - `Top timing in the RTL`_
   * - 9
     - dojran_cap
     - detailed placement, lap expansion in its own stage, registered open back-pointer
     - 44,513 at synthesis
     - +3.3 / 0
     - +245.1
     - +47
     - not routed
     - not routed
     -
     - `Top timing in the RTL`_

   * - 10
     - dojran_cap
     - detailed routing, stopped after 5 rounds
     - 44,513 at synthesis
     - +11.4 after the tree; -65.2 / -3,300 at global route
     - +225.7
     - +4.3 (FF, global route)
     - 0
     - 33,009
     - 99,390 with macros
     - `Top back end`_

   * - 11
     - cap_lane
     - GDS and whole sign-off, pins on M3 and M4, estimates with the extraction rules
     - 15,934 at synthesis
     - +52.8 placed; +39.6 / 0 at sign-off
     - +237.3 placed
     - +8.6 (sign-off)
     - 0
     - 0
     - 3,202
     - `Back end closure`_
   * - 12
     - dojran_cap
     - GDS, first sign-off timing; abstract with edge detail
     - 44,513 at synthesis
     - +5.5 at global route; +26.3 routed
     - +149 flat
     - -1.5 (FF, routed)
     - 0
     - 0
     - 99,649 with macros
     - `Back end closure`_
   * - 13
     - dojran_cap
     - GDS after the ECO rounds, port buffers kept, partitions 2.16 um higher
     - 44,513 at synthesis
     - +1.1 at global route; +60.9 routed; +50.8 at sign-off
     - +225.4 flat
     - +8.6 (sign-off)
     - 0
     - 0
     - 98,680 placed, with macros
     - `Back end closure`_
   * - 14
     - both
     - GDS and views on the 3.5:1 outline, RTL and constraints of run 13
     - 15,934 and 44,513 at synthesis
     - partition +63.8, top +51.6 at sign-off timing
     - +251.3 routed (partition)
     - +7.98 partition, +6.24 top (sign-off timing)
     - 0
     - 0
     - 5,192 and 195,241 outlines
     - `Release closure`_
   * - 15
     - both
     - GDS and views on the final RTL and constraints, working tree; partition sign-off
     - 15,048 and 44,513 at synthesis; 72,685 placed at the top
     - partition +69.7 (sign-off); top +4.5 flat
     - +230.2 flat
     - +9.7 flat (FF), neighbours +7.8, shift +9.2
     - 0
     - 0
     - 99,435 with macros (52%)
     - `Release closure`_
   * - 16
     - both
     - make signoff on a clean checkout; top sign-off failed on levels alone (sign-offs side by side)
     - 15,048 and 44,481 at synthesis; 72,685 placed at the top
     - partition +69.7, top +12.3 at sign-off; +4.5 flat
     - +230.2 flat
     - partition +8.1, top +12.3 (sign-off); +9.7 flat
     - 0
     - 0
     - 99,435 with macros (52%)
     - `Release closure`_
   * - 17
     - both
     - make signoff on a clean checkout, release run: SIGNOFF PASS at both levels, own checks pass
     - 15,048 and 44,481 at synthesis; 72,685 placed at the top
     - partition +69.7, top +12.3 at sign-off; +4.5 flat
     - +230.2 flat
     - partition +8.1, top +12.3 (sign-off); +9.7 flat
     - 0
     - 0
     - 99,435 with macros (52%)
     - `Release closure`_
   * - 18
     - both, both releases
     - make signoff on a clean checkout of 7ddb966 with the ECO stages, release run of 1.1: SIGNOFF PASS for cap_lane, dojran_cap and cap_lane_eco1, SIGNOFF OPEN for dojran_cap_eco1 (frozen check cannot run on an unchanged top, tool rows), own checks of both releases pass
     - 15,048 and 44,481 at synthesis; ECO adds 16 cells to the partition
     - cap_lane_eco1 +68.4, top +12.3 at sign-off; +4.5 flat
     - +230.5 flat
     - cap_lane_eco1 +8.1, top +12.3 (sign-off); +9.7 flat
     - 0
     - 0
     - 99,435 with macros (52%)
     - `ECO 1 on the routed databases`_
   * - 19
     - both, three releases
     - make signoff on a clean checkout of 6018ec2 with both ECO stages, release run of 1.2: SIGNOFF PASS for cap_lane, cap_lane_eco1 and cap_lane_eco2, SIGNOFF OPEN for dojran_cap_eco2 (two goals that the frozen check cannot measure on an unchanged top, tool rows); the sign-offs of dojran_cap and dojran_cap_eco1 were stopped by the memory limit with three tops at once and run again in the same checkout (dojran_cap SIGNOFF PASS, 29 checks, started at 19:38 beside two other tops; dojran_cap_eco1 SIGNOFF OPEN, 28 checks passed, open only its frozen check and goals as in run 18, started at 20:48 once the own checks had ended); 31 of 32 own checks pass, the ECO 2 equivalence job undecided (listed)
     - 15,048 and 44,481 at synthesis; ECO 2 adds 5 cells, removes 3 and renames 1 in the partition
     - cap_lane_eco2 +69.6, top +12.3 at sign-off; +4.5 flat
     - +230.5 flat
     - cap_lane_eco2 +8.1, top +12.3 (sign-off); +9.7 flat
     - 0
     - 0
     - 99,435 with macros (52%)
     - `ECO 2 on the routed databases`_, `Count restarts and first accesses`_
   * - 20
     - both, three releases
     - make signoff on a clean checkout of d27aa04 (design files of release 1.2's first commit) with sign-off command 1.6d, at most two tops at once: SIGNOFF PASS for cap_lane, dojran_cap, cap_lane_eco1 and cap_lane_eco2, SIGNOFF OPEN for dojran_cap_eco2 (its two 'tool:' goals); dojran_cap_eco1 stopped by hand two minutes in to make room for run 21; 31 of 32 own checks pass, the direct ECO 2 equivalence job undecided
     - 15,048 and 44,481 at synthesis
     - cap_lane_eco2 +69.6, top +12.3 at sign-off; +4.5 flat
     - +230.5 flat
     - cap_lane_eco2 +8.1, top +12.3 (sign-off); +9.7 flat
     - 0
     - 0
     - 99,435 with macros (52%)
     - `Release runs of 1.2`_
   * - 21
     - both, three releases
     - make signoff on a clean checkout of 7107f3c (two-step ECO 2 equivalence, GDS without time stamps), at most two tops at once: SIGNOFF PASS for cap_lane, dojran_cap, cap_lane_eco1 and cap_lane_eco2, SIGNOFF OPEN for dojran_cap_eco2 (its two 'tool:' goals) and dojran_cap_eco1 (frozen check and goals, 'tool:' rows); all 32 own checks pass; layouts byte for byte those of run 20
     - 15,048 and 44,481 at synthesis
     - cap_lane_eco2 +69.6, top +12.3 at sign-off; +4.5 flat
     - +230.5 flat
     - cap_lane_eco2 +8.1, top +12.3 (sign-off); +9.7 flat
     - 0
     - 0
     - 99,435 with macros (52%)
     - `Release runs of 1.2`_
   * - 22
     - both, four releases
     - make signoff on a clean checkout of 1160297 with the ECO 3 stages, release run of 1.3, at most two tops at once: SIGNOFF PASS for cap_lane, dojran_cap, cap_lane_eco1, cap_lane_eco2 and cap_lane_eco3, SIGNOFF OPEN for dojran_cap_eco2 and dojran_cap_eco3 (their two 'tool:' goals each) and dojran_cap_eco1 (frozen check and goals, 'tool:' rows); all 43 own checks pass
     - 15,048 and 44,481 at synthesis; ECO 3 adds 11 cells to the partition
     - cap_lane_eco3 +65.1, top +12.3 at sign-off; +4.5 flat
     - +230.5 flat
     - cap_lane_eco3 +8.1, top +12.3 (sign-off); +9.7 flat
     - 0
     - 0
     - 99,435 with macros (52%)
     - `ECO 3 on the routed databases`_
   * - 23
     - both, revision 2.0
     - GDS, views and sign-off of commit 2de6efa's RTL in the working tree: cap_lane SIGNOFF OPEN (die-area goal, pending), dojran_cap SIGNOFF FAIL on setup at SS (-12.7 ps, scrubber stale test) with levels and die-area goal open; own checks: flat timing -19.5 ps at SS
     - 17,929 and 47,243 at synthesis
     - partition +52.0 (sign-off); top -36.7 placed, -19.5 flat
     - +219.5 flat
     - partition +8.8, top +1.6 (sign-off)
     - 0
     - 0
     - 6,005 and 208,600 outlines
     - `Revision 2.0 first pass`_
   * - 24
     - dojran_cap, revision 2.0
     - GDS of the top with the stale test in carry form (worktree, development)
     - 46,546 at synthesis
     - -110.2 placed (lap expansion), +9.4 routed (flow report)
     -
     -
     -
     -
     -
     - `Revision 2.0 first pass`_
   * - 25
     - both, revision 2.0
     - GDS, views and sign-off of commit 279cca1's design files (worktree); partition DEF byte for byte run 23's; dojran_cap SIGNOFF FAIL on functional hold (-2.5 ps at FF, 15 trigger inputs), levels and die-area goal open; all ten own checks pass
     - 17,929 and 47,456 at synthesis
     - +7.5 placed, +5.9 flat
     - +219.5 flat
     - flat +2.8 (FF), neighbours +5.7, shift +3.8; sign-off -2.5 (FF), shift +12.2
     - 0
     - 0
     - 6,005 and 208,831 outlines
     - `Revision 2.0 first pass`_
   * - 26
     - both, revision 2.0
     - make signoff on a clean checkout of ded43ca, the top's ECO stage padding the inputs' hold: cap_lane and dojran_cap SIGNOFF OPEN on their die-area goals alone (the top's levels check follows the partition's); all ten own checks pass
     - 17,929 and 47,424 at synthesis
     - top +3.3 (sign-off), +5.9 flat
     - +219.5 flat
     - top +6.0 (FF, sign-off), flat +11.8, neighbours +5.7, shift +3.8
     - 0
     - 0
     - 6,005 and 208,831 outlines
     - `Revision 2.0 closure`_
   * - 27
     - cap_lane, revision 2.0
     - sign-off again on run 26's layout with the partition bench of 1cf24b9 (four writer contexts held): SIGNOFF OPEN on its die-area goal alone; mutants 30 of 30 and 18 of 20
     - 17,929 at synthesis
     - +52.0 (sign-off)
     -
     - +8.8 (sign-off)
     - 0
     - 0
     - 6,005 outline
     - `Revision 2.0 closure`_
   * - 28
     - both, revision 2.0
     - make signoff on a clean checkout of 534e53d, the mended RTL: cap_lane SIGNOFF FAIL on its goals check alone (both die-area goals met, the pending rows matched nothing); dojran_cap stopped by hand after 28 of its checks with gatesim failing (a writer assertion before the first reset); floorplan check (partition 55.0%) and flat shift hold (-1.7 ps at FF) failed
     - 17,200 and 47,456 at synthesis
     - partition +44.9, top +10.1 (sign-off)
     -
     - partition +7.8, top +7.4 and shift +1.7 (FF, sign-off); flat shift -1.7
     - 0
     - 0
     - 6,005 and 208,831 outlines
     - `Revision 2.0 faults after the freeze`_
   * - 29
     - both, revision 2.0
     - make signoff on a clean checkout of a811c83 (assertions wait for reset, scan inputs padded): cap_lane SIGNOFF PASS; the top's run was stopped on a design-check failure (a SYNTHESIS guard in cap_open_packets) and run again as run 30; own checks pass, the floorplan check open as listed
     - 17,200 and 47,456 at synthesis
     - partition +33.8 (sign-off), top +5.7 flat
     -
     - partition +7.4 (FF, shift), flat shift +8.0
     - 0
     - 0
     - 6,005 and 208,831 outlines
     - `Revision 2.0 faults after the freeze`_
   * - 30
     - dojran_cap, revision 2.0
     - sign-off of the top again on run 29's layouts, at commit 69c9a11: SIGNOFF PASS, its levels check reading the partition's PASS of run 31
     - 47,456 at synthesis
     - top +3.1 (sign-off)
     -
     - top +10.9 functional, +12.4 shift (FF, sign-off)
     - 0
     - 0
     - 208,831 outline
     - `Revision 2.0 faults after the freeze`_
   * - 31
     - cap_lane, revision 2.0
     - sign-off of the partition again at commit a04f470 (shift constraints for a scan port that reaches no register), on a layout byte-equal to run 29's: SIGNOFF PASS
     - 17,200 at synthesis
     - +33.8 (sign-off)
     -
     - +7.4 (FF, shift, sign-off)
     - 0
     - 0
     - 6,005 outline
     - `Revision 2.0 faults after the freeze`_
   * - 32
     - both, revision 2.0
     - make signoff on a clean checkout of cc7eabf (partition outline of 222 rows, bounded scan-enable leaves, ECO repair of late nets and clocks, constraints read again before the inputs' hold pad): cap_lane and dojran_cap SIGNOFF PASS, all ten own checks pass
     - 17,200 and 47,456 at synthesis
     - partition +40.7, top +10.8 (sign-off); +10.0 flat
     - +203.0 flat
     - partition +9.5, top +6.4 (FF, sign-off); flat +10.1, neighbours +6.1, shift +9.9
     - 0
     - 0
     - 5,697 and 204,028 outlines
     - `Revision 2.0 sign-off`_

Release runs
------------

Each release is declared on a commit that brings the documents to the run of its design files.
The repository holds no release tags.

.. list-table::
   :header-rows: 1

   * - release
     - release commit
     - design files
     - run
   * - 1.0
     - cd6722a
     - 6542dfc
     - 17
   * - 1.1
     - 5f225e7
     - 7ddb966
     - 18
   * - 1.2, first release commit
     - 7993c9b
     - 6018ec2
     - 19
   * - 1.2
     - 77e68ca
     - 7107f3c
     - 21
   * - 1.3
     - 6b918f2
     - 1160297
     - 22

Release 1.0 is the design of commit 6542dfc, declared on commit cd6722a.
In run 19 the project's equivalence job of release 1.2's partition, then the RTL against the routed netlist directly, ended undecided, and it did so again in run 20, on a checkout of d27aa04, whose design files are those of release 1.2's first release commit.
Run 21 ran the job in two steps, through the netlist of the patched RTL's synthesis (Tools document), and it passed with the other 31 of the project's checks.
Run 21 built every level's DEF, netlist, SPEF and views to the same bytes as run 20, and its GDS streams differ from run 20's only in the time stamps, which the GDS no longer carries since commit 438032e.

Run 21 built the six levels in 11 minutes and signed off at most two tops at once.
The partitions' sign-offs took 14 to 24 minutes each and the tops of releases 1.0 and 1.2, side by side, 93 minutes each.
Release 1.1's top, signed off third, started 2 hours 8 minutes after the run and took 94 minutes alone, and the run ended 3 hours 42 minutes after its start.

Run 22 built the eight levels in 13 minutes.
The partitions' sign-offs took 13 to 25 minutes each, and the tops ran in two chains, release 1.0 then 1.2 and release 1.1 then 1.3, each top once its own partition had passed.
Releases 1.1 and 1.0 started side by side after 30 and 39 minutes and took 89 and 84 minutes, then releases 1.3 and 1.2 after 1 hour 59 minutes and 2 hours 2 minutes, taking 76 and 75 minutes.
The project's own checks ran beside the first two tops and ended 1 hour 59 minutes after the start, and the run ended 3 hours 18 minutes after its start (3:17:51 wall clock).

After run 22 the top bench gained the run ``discard_exact`` and ``dojran_cap_eco3``'s configuration lists it.
The sign-off command, run on that configuration in the working tree on the layouts that equal run 22's, took 63 minutes at six jobs, passed 29 checks and caught 18 of 20 control mutants, and left open only the two 'tool:' goals.
Its levels check failed at first, because the working tree's partition report came from a development run made before the partition's goals were settled; the partition's sign-off, run again there, printed SIGNOFF PASS with 30 checks (its record check matching run 22's figures), and the top's levels check then passed.

.. _FIFO depth: fifo_depth.rst
.. _First placement: first_placement.rst
.. _Top timing in the RTL: top_timing.rst
.. _Top back end: top_back_end.rst
.. _Back end closure: back_end_closure.rst
.. _Release closure: release_closure.rst
.. _Flat and abstract timing: flat_vs_abstract.rst
.. _ECO 1 on the routed databases: eco1_layout.rst
.. _Lane reset and the drop and discard counts: eco1_count_reset.rst
.. _ECO 2 on the routed databases: eco2_layout.rst
.. _Count restarts and first accesses: eco2_restart.rst
.. _Release runs of 1.2: eco2_release_runs.rst
.. _ECO 3 on the routed databases: eco3_layout.rst
.. _Revision 2.0 first pass: rev2_first_pass.rst
.. _Revision 2.0 closure: rev2_closure.rst
.. _Revision 2.0 faults after the freeze: rev2_faults.rst
.. _Revision 2.0 sign-off: rev2_signoff.rst

Revision 2.0
------------

Revision 2.0's RTL is frozen on commit 279cca1, whose design files run 25 laid out and signed off.
The first full pass (run 23) and the review of the change asked for two RTL changes, both in the flow table's timing (runs 23 and 24), and run 25 asked for none; its open items are layout work for the closure of release 2.0.
Later RTL changes need a reason from a report, a review or a failing test.
Run 26, the first ``make signoff`` of revision 2.0 on a clean checkout, needed no RTL change: the top's hold misses of run 25 were closed in the scripted ECO stage, and both levels are open only on the locked die-area goals, which are release 1.3's outlines.
After run 26, three faults found against the Interface were mended in the RTL (commit f26b773) and both levels were laid out anew in runs 28 and 29, with the locked die-area goals now at the freeze's outlines.
Run 32, ``make signoff`` on a clean checkout of commit cc7eabf, with the partition's outline derived again from the mended cell count, printed SIGNOFF PASS at both levels, and every project check passed.
