Release notes
=============

Revision 2.0 (in development)
-----------------------------

The main branch holds revision 2.0, a new RTL of both levels that is not yet released.
It folds engineering changes 1 to 3 into the units they patched and fixes the two writer faults that releases 1.0 to 1.3 share (Design review): a short packet lost while both descriptor contexts are held, and a flow response after 27 or more edges credited to the lane's next packet.
The writer holds four contexts, the flow table serves lane requests in order of arrival and answers within 26 edges, the top keeps two open-packet entries per lane, and the bucket keeps three lap bits (Specification).
Both levels are synthesized and laid out again from the RTL, with outlines derived again at the first synthesis, and the release 1.x ECO levels, their patches and stage scripts have left the main branch.
The first full pass of both levels and the RTL freeze are in the run record Revision 2.0 first pass.

Release 1.3 stays the signed-off release until revision 2.0 is released.
To rebuild it, check out its commit 6b918f2 and run ``make signoff`` there; that tree holds release 1.0's RTL, the three patches and the ECO stages, and builds and signs off all eight levels of releases 1.0 to 1.3 as in run 22.
The gates that expected a failure on released RTL (``count_reset_1v0``, ``review_eco1`` on release 1.1, ``count_restart_1v1`` and ``stale_type_1v2``) ran only there; they stay those releases' known faults as listed below.

Release 1.3
-----------

Release 1.3 of Dojran-CAP is release 1.2 with engineering change 3, made on the routed databases of release 1.2 as a third chip-level ECO (Specification, section Engineering change 3).
The three engineering changes are patches in eco/ on the RTL of release 1.0, each laid out as an ECO stage on the routed databases of the release before, and the RTL and the first two patches are frozen and locked.
It is commit 6b918f2, which brings these notes and the README to run 22; its design files are those of commit 1160297, on which run 22, ``make signoff`` on a clean checkout, built all four releases and signed them off, at most two tops at once.
The commits after 1160297 add run 22's figures, excerpts, picture and records, the flow latency test, and the partition's ECO 2 constraints in release 1.3's hand-off; none changes the RTL, the patches, the stage scripts or the constraints.
After the release commit the top bench gains the run ``discard_exact``, which catches a surviving top mutant, and ``dojran_cap_eco3``'s sign-off configuration lists it among its extra bench runs (Verification document); the rest of that configuration and the other seven are those of run 22.
The repository holds no release tags.

Fixed
~~~~~

* A packet of 28 lane bytes or fewer, whose first word ends before its EtherType, took the type from bytes that an earlier packet had left in the gearbox's packing register. Where those read 0x88B5 behind zero to two tags it was taken for a configuration packet and was neither stored nor counted, where the Interface requires it stored as aborted.

Each type field now counts only when the first word's byte count reaches its end (22, 26 or 30 lane bytes behind zero, one or two tags), so the configuration, IPv4 and IPv6 flags load as zero for a shorter word.
The whole class is tested: ``stale_type_tb`` sends every even length from 2 to 64 lane bytes behind ten kinds of leftover header, with lane and core resets between the packets and runt trains, 8,850 cases, of which 1,326 fail on release 1.2's RTL and none on release 1.3's.
The traffic bench's ``short_packets`` case, part of the partition's sign-off bench, fails on release 1.2 with 14 packets never stored and passes on release 1.3.
Engineering change 3 adds 11 gates to the partition, adds no flop, moves and removes no cell and reroutes 26 nets; the top's own layout is unchanged and takes the partition's new views.

Signed off
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict in run 22
     - figures
   * - ``cap_lane_eco3``
     - SIGNOFF PASS, 29 checks
     - 11 cells added, none of release 1.2 moved or removed, 26 nets rerouted; setup +65.1 ps at SS (release 1.2: +69.6 ps), hold +8.1 ps at FF, IR drop 0.12%, DRC and LVS clean, equivalent to the three times patched RTL (the sign-off command's checks, and the project's job in two steps); its sign-off bench adds the short-packet case to release 1.2's traffic bench, caught both faults that take a fix out (ECO 2's and ECO 3's), and caught 30 of 30 and 18 of 20 mutants with 97.5% of lines and 97.1% of branches covered
   * - ``dojran_cap_eco3``
     - SIGNOFF OPEN, 29 checks passed; open only the goals on cells moved and nets rerouted, as 'tool:' rows
     - the top's DEF equal to release 1.2's (0 cells added by the frozen check against release 1.2's netlist, 0 moved and 0 rerouted by the DEF comparison); setup +12.3 ps at SS and hold +12.3 ps at FF with the partition's views, the same as release 1.2's, IR drop 1.18%, DRC and LVS clean

The project's checks on the routed top of release 1.3 read the same flat figures as release 1.2: functional setup +4.5 ps at SS, hold +9.7 ps at FF (neighbours +7.8 ps), shift hold +9.2 ps at FF, core_clk insertion 488.9 to 525.7 ps with 36.8 ps of skew at SS, every lane's clock-to-data spread within -33.3 and +24.2 ps at SS, and 0% SLVT.
The partition's own core_clk setup at SS falls from +56.1 to +52.8 ps on the new path from the first word to the IPv4 flag, and no lane-clock path changes.
The scan shift simulations pass through the four chains of the changed partition, whose lengths are release 1.2's, and the 36 chains of the top, and the four-state check, the floorplan check and the comparison of the top's DEF with release 1.2's pass.
All 43 of the project's checks on the four releases' layouts passed in run 22.
In run 22 ``cap_lane``, ``dojran_cap``, ``cap_lane_eco1`` and ``cap_lane_eco2`` printed SIGNOFF PASS (27, 29, 29 and 29 checks); ``dojran_cap_eco2`` printed SIGNOFF OPEN (29 checks passed) on its two 'tool:' goals and ``dojran_cap_eco1`` SIGNOFF OPEN (28 checks passed) on its frozen check and goals, 'tool:' rows, as in run 21.
Run 22 took 3 hours 18 minutes for the eight levels (runs index).

For chip integration, the block's outline, pins and LEF view and the top's cells, wires, netlist and SPEF are those of release 1.2; the partition's GDS, netlist, SPEF, Liberty views and two implant rectangles of its LEF change, and so do the top's merged GDS and Liberty views (see the Integration document).

The routed partition of release 1.3 is drawn in doc/cap_lane.png, with the cells of engineering changes 1, 2 and 3 in cyan, red and yellow-green; the top's picture is unchanged.

Review of the change
~~~~~~~~~~~~~~~~~~~~

The change was reviewed before its layout with a bench of its own, ``tests/review_eco3``, written from the Interface and the change alone: every length at 20/22, 24/26 and 28/30 lane bytes and at each end of the transport ports behind eight leftovers, configuration packets that end inside their command, runts back to back at FIFO depths 4 to 6, and lane resets, core resets and lane clock stops between the packets.
It found no fault in the change, and its 165 cases on the change pass.
It found two older faults of the writer, which releases 1.0 to 1.3 share and which engineering change 3 does not touch; its 11 other cases fail on them (Design review, last two rows).

* Moderate: a short packet that reaches the writer while both descriptor contexts are held, behind two packets that wait for their request point and flow response, is neither stored nor counted.
* Serious: a flow response that loads 27 or more core edges after its request is credited to the lane's next packet when that packet's request leaves 27 or 28 cycles after the first (packets of 46 or 48 lane bytes back to back). The first packet's descriptor is never written and the lane then stores only every other packet until a reset. The top's flow table answers that late, up to 29 edges, when seven other lanes, a walker lookup and a scrubber clear meet in one bank (flow latency test).

Both need a change to the writer with new flops (more descriptor contexts, or a queue of waiting contexts), which is larger than a gate-level change of the type decode, and neither was fixed before the layout of engineering change 3.

Building and hand-off
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds both levels of release 1.0 from a clean checkout to GDS and views, applies the patches of releases 1.1 to 1.3 to copies of the RTL, runs each release's ECO stages on the routed partition and top of the release before, and then runs the sign-off command on the eight levels beside the project's own checks of all four releases.
The tops run in two chains, release 1.0 then 1.2 and release 1.1 then 1.3, each after its own partition, so at most two tops, about 13 GB each, run at once.
``SIGNOFF_FLAGS=--record`` writes the run's figures into runs/signoff.csv.
``make handoff-eco3`` collects release 1.3's routed databases and DEF, GDS, LEF, Liberty and SPEF per corner, netlists and constraints in build/handoff_eco3 with their SHA-256 sums; ``make handoff``, ``make handoff-eco1`` and ``make handoff-eco2`` do the same for the earlier releases.

Open
~~~~

Every item below but the last five has a row in signoff/pending.

* ``review_eco3``: the review bench of engineering change 3 fails 11 of its 176 cases on release 1.3's RTL, on the two writer faults above; they need a further engineering change.
* ``stale_type_1v2``: release 1.2's RTL, which stays as released, fails the short-packet test in 1,326 of its 8,850 cases; release 1.3 passes it (``stale_type``).
* ``dojran_cap_eco3:goals:cells_moved`` and ``dojran_cap_eco3:goals:nets_rerouted``: with release 1.2's top netlist as its start, the frozen check passes on ports, netlist, clock tree and logic, but a netlist gives it no figures for cells moved and nets rerouted, and a DEF start is refused because the top's DEF equals release 1.2's byte for byte. These are 'tool:' rows, and ``frozen-dojran_cap_eco3`` compares the two DEFs in their place and passes. ``dojran_cap_eco2`` and ``dojran_cap_eco1`` keep their 'tool:' rows of the same kind.
* ``review_eco1``, ``count_restart_1v1`` and ``count_reset_1v0``: expected failures on the released RTL of releases 1.1 and 1.0.
* ``front_depth3``: at ``FIFO_DEPTH`` 3, a depth the design does not use, back-to-back 2-byte runts lose 4 entries in the front test.
* Two minor findings of the review of engineering change 2 lie outside the Interface's rules, which now state them (Design review): a lane clock that starts only after ``core_rst_n`` has risen, with ``lane_rst_n`` low, and an access sampled while ``core_rst_n`` is low.
* Mutants that survive at the default seed are listed in the Verification document; release 1.3's partition leaves the same two parser mutants alive as release 1.2's, now numbered 94 and 97, and its top those of release 1.2's but mutant 103, which the bench run ``discard_exact`` now catches.
* The top's IR drop is read with ideal supplies on its M9 pins, as the sign-off command does by default; the chip's bumps are not modelled.
* The SRAM timing and power figures rest on typical-only views and the limits' power estimates, so they are estimates.
* Release 1.1's partition sign-off simulates its netlists with the count bench alone, as released.

Release 1.2
-----------

Release 1.2 of Dojran-CAP is release 1.1 with engineering change 2, made on the routed databases of release 1.1 as a second chip-level ECO (Specification, section Engineering change 2).
Both engineering changes are patches in eco/ on the RTL of release 1.0 (commit cd6722a), each laid out as an ECO stage on the routed databases of the release before.
That RTL and release 1.1's patch are frozen and locked, so release 1.2 changes the design only through its own patch.
It is commit 77e68ca, which brings these notes and the README to run 21, and later commits change documents only; its design files are those of commit 7107f3c, on which run 21, ``make signoff`` on a clean checkout, built all three releases and signed them off, at most two tops at once.
The commits after 7107f3c add a directed test with its unit gate and pending row, the generator of the sign-off excerpts and documents; none changes the RTL, the patches, the stage scripts, the constraints or the sign-off configurations.
The first release commit of 1.2, 7993c9b (run 19 on the design files of 6018ec2), left the project's equivalence job of the changed partition undecided. Since then the job runs in two steps through the netlist of the patched RTL's synthesis, and passes (Tools document); since commit 438032e the GDS streams carry no time stamps; and two pending rows change.
Run 21 built every level's DEF, netlist, SPEF and views to the same bytes as run 20 did on a checkout of d27aa04, whose design files are those of the first release commit, so the layouts are that commit's, and the GDS streams differ from run 20's only in the time stamps they no longer carry.
The repository holds no release tags.

Fixed
~~~~~

* In release 1.1 a lane clock stopped inside a lane reset, with the pin released during the stop, or run again for only two or three edges of a reset, let the lane side restart its counts unheld, so a count at 65,535 discards or 15 drops gained one.
* A lane reset during the core side's request handshake, which follows every reset, lost the discard counted in the lane cycle before it.
* A register access in the first core cycle after ``core_rst_n`` rises got no answer, as in release 1.0.

A lane reset now neither steps nor loses a drop or discard count, whatever the lane clock does around it.
The lane clock side now clears its counts only under a restart flag of its own, which the core side synchronizes and uses for the hold, and the register port's access flag takes the ``core_rst_n`` pin's reset.
Engineering change 2 adds 5 cells to the partition, removes 3 of release 1.1's, renames one register, moves no cell and reroutes 27 nets; the top's own layout is unchanged and takes the partition's new views.
The directed test ``count_restart_tb`` and the traffic bench fail on release 1.1 and pass on release 1.2 (run record Count restarts and first accesses).

Signed off
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict in run 21
     - figures
   * - ``cap_lane_eco2``
     - SIGNOFF PASS, 29 checks
     - 6 cells added (5 new, one renamed), 4 removed, none of release 1.1 moved, 27 nets rerouted; setup +69.6 ps at SS, hold +8.1 ps at FF, IR drop 0.12%, DRC and LVS clean, equivalent to the twice patched RTL (the sign-off command's checks, and the project's job in two steps); its sign-off bench carries full packet traffic with the reset cases, and caught 30 of 30 and 18 of 20 mutants with 97.5% of lines and 97.1% of branches covered
   * - ``dojran_cap_eco2``
     - SIGNOFF OPEN, 29 checks passed; open only the goals on cells moved and nets rerouted, as 'tool:' rows
     - the top's DEF equal to release 1.1's (0 cells added by the frozen check against release 1.1's netlist, 0 moved and 0 rerouted by the DEF comparison); setup +12.3 ps at SS and hold +12.3 ps at FF with the partition's views, the same as release 1.1's, IR drop 1.18%, DRC and LVS clean

The partition's sign-off carries the traffic bench, extended after run 19 with configuration packets, IPv4 fragments, packets inside a runt's request point, ``LANE_SCRATCH`` read-back and capture on ``scan_clk``.
The project's checks on the routed top of release 1.2 read the same flat figures as release 1.1: functional setup +4.5 ps at SS, hold +9.7 ps at FF (neighbours +7.8 ps), shift hold +9.2 ps at FF, core_clk insertion 488.9 to 525.7 ps with 36.8 ps of skew at SS, every lane's clock-to-data spread within -33.3 and +24.2 ps at SS, and 0% SLVT.
The scan shift simulations pass through the four chains of the changed partition (chain 0 now 2,292 flops, chain 3 1,195) and the 36 chains of the top, and the four-state check, the floorplan check and the comparison of the top's DEF with release 1.1's pass; the project's equivalence job of the changed partition passes in two steps, the RTL against the netlist of its synthesis and that netlist against the routed one register by register.
All 32 of the project's checks on the three releases' layouts passed in run 21.
In run 21 ``dojran_cap`` printed SIGNOFF PASS (29 checks) and ``cap_lane`` and ``cap_lane_eco1`` SIGNOFF PASS (27 and 29); ``dojran_cap_eco1`` printed SIGNOFF OPEN (28 checks passed) with its frozen check and goals, 'tool:' rows, alone, as in runs 18 and 19.

For chip integration, the partition's abstract and the top's outline, pins, cells and wires are those of release 1.1; the partition's GDS, netlist, SPEF and Liberty views change, and the Interface's reset rules are stated more fully (see the Integration document).

The README shows the routed top of release 1.2 in run 21 (doc/dojran_cap.png), with its cells by kind, its banks, its partitions and the core_clk path from the pin to each partition's tap.
The routed partition of release 1.2 is drawn in doc/cap_lane.png, where the cells of engineering change 1 are drawn in cyan and those of engineering change 2 in red, each a dozen pixels wide.

Closed at this release
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 closes the specification, interface, units and design review (with the reviews of the 3.5:1 floorplan and of engineering changes 1 and 2); the reference model and both protocol models (``make model``); the RTL of both levels at full size; the self-checking top bench, in two- and four-state simulation, with coverage and mutants, the partition's count, restart and traffic tests and the review benches of both changes; constraints for both modes at both levels; the flow from synthesis to GDS and hand-off views at both levels; engineering changes 1 and 2 as ECO stages on both routed levels; the sign-off of release 1.0 and of the partitions of releases 1.1 and 1.2; the scan shift simulations, the equivalence of each release's partition with its RTL, flat and abstract timing, insertion, lane-window, SLVT, floorplan and four-state checks on all three releases' layouts; GDS streams that a rebuild repeats byte for byte; the integration notes and hand-off views.

Building and hand-off
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds both levels of release 1.0 from a clean checkout to GDS and views, applies the patches of releases 1.1 and 1.2 to copies of the RTL, runs each release's ECO stages on the routed partition and top of the release before, and then runs the sign-off command on the six levels (each top after its own partition, at most two tops at once) beside the project's own checks of all three releases.
``SIGNOFF_FLAGS=--record`` writes the run's figures into runs/signoff.csv.
``make handoff``, ``make handoff-eco1`` and ``make handoff-eco2`` collect, for both levels of releases 1.0, 1.1 and 1.2, the routed database and DEF, GDS, LEF, Liberty and SPEF per corner, netlist and the constraints of both modes in build/handoff, build/handoff_eco1 and build/handoff_eco2, with their SHA-256 sums.
The files come from the one run in build/, and the top reads the views that the partition's run wrote.

Open
~~~~

Every item below but the last five has a row in signoff/pending.

* ``stale_type``: a packet of 28 lane bytes or fewer, whose first word cannot hold its EtherType, takes the EtherType from bytes that an earlier packet left in the gearbox, and where those read 0x88B5 it is taken for a configuration packet and neither stored nor counted, against the Interface. A directed test written after an earlier probe's report, ``tests/lane/run.sh stale``, confirms the fault and fails in 80 of its 126 cases on releases 1.0, 1.1 and 1.2 (Design review, last row). The fix at the cause, the parser's decode qualified by the first word's byte count, passes the test in a trial copy of the RTL and needs an engineering change on the routed databases, which release 1.2 does not make.
* ``dojran_cap_eco2``: with release 1.1's top netlist as its start, the sign-off command's frozen check passes on ports, netlist, clock tree and logic, but a netlist gives it no figures for cells moved and nets rerouted, and a DEF start is refused because the top's DEF equals release 1.1's byte for byte. The two goals are 'tool:' rows, and the project's check ``frozen-dojran_cap_eco2`` compares the two DEFs in their place and passes. A DEF start tried again with the sign-off command's version 1.6d is refused the same way (run record Release runs of 1.2 and the ECO 2 equivalence job).
* ``dojran_cap_eco1``: its frozen check stops with "frozen.start is the final layout itself" for the same reason, with the three goals on its figures. These rows start with 'tool:', and ``frozen-dojran_cap_eco1`` stands in. Version 1.6d stops the same way, and release 1.1's configuration is kept as released.
* ``review_eco1`` and ``count_restart_1v1``: the review bench of engineering change 1 and the restart tests fail on release 1.1's RTL, which stays as released; release 1.2 passes both. ``count_reset_1v0``: the count test fails on release 1.0's RTL, as it should.
* ``front_depth3``: at ``FIFO_DEPTH`` 3, a depth the design does not use, back-to-back 2-byte runts lose 4 entries in the front test. The Specification derives 4 entries as the least depth that holds one entry a lane cycle through two-flop synchronizers both ways, so no FIFO of this structure passes at 3. Dropped entries are counted in ``LANE_STATUS``.
* Two minor findings of the review of engineering change 2 are outside the Interface's rules, which now state them (Design review, last rows): a lane clock that starts only after ``core_rst_n`` has risen, with ``lane_rst_n`` low, can count a discard from the lane side's power-up state, and an access sampled while ``core_rst_n`` is low gets no answer. A ``core_clk`` slower than the lane clock breaks the counts, which the Interface now excludes.
* Mutants that survive at the default seed, and that no port shows in zero-delay simulation, are listed in the Verification document.
* Release 1.1's partition sign-off simulates its netlists with the count bench alone, as released.
* The top's IR drop is read with ideal supplies on its M9 pins, as the sign-off command does by default; the chip's bumps are not modelled.
* The SRAM timing and power figures rest on typical-only views and the limits' power estimates, so they are estimates.

Release 1.1
-----------

Release 1.1 of Dojran-CAP is release 1.0 with engineering change 1, made on the routed databases as a chip-level ECO (Specification, section Engineering change 1).
It is commit 5f225e7, which brings these notes and the README to run 18; its design files are those of commit 7ddb966, on which run 18, ``make signoff`` on a clean checkout, built both releases and signed them off.
The later commits change only documents, run records, runs/signoff.csv (written by run 18), the list of unit tests and one project row of signoff/pending, which the sign-off command does not judge.
The repository holds no release tags.

Fixed
~~~~~

In release 1.0 a lane reset that came while a lane's count stood at 15 drops or 65,535 discards added one count to ``LANE_STATUS`` bits [31:16] or to ``PKT_DISCARDED``, and a core reset alone while a lane count stood at one left the register at one.
The lane clock side now clears its counts only inside the acknowledge of its reset, the core side holds its step counting through that acknowledge, and the core side's copies of the counts take no core reset.
The directed test ``count_reset_tb`` fails on release 1.0 and passes on release 1.1 (run record Lane reset and the drop and discard counts).

Signed off
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict in run 18
     - figures
   * - ``cap_lane_eco1``
     - SIGNOFF PASS, 29 checks
     - 16 cells added, none of release 1.0 moved or removed, 37 nets rerouted; setup +68.4 ps at SS, hold +8.1 ps at FF, IR drop 0.12%, DRC and LVS clean, equivalent to the patched RTL
   * - ``dojran_cap_eco1``
     - SIGNOFF OPEN, 28 checks passed; open only the frozen check and its three goals, as 'tool:' rows
     - the top's DEF equal to release 1.0's (0 cells added or moved, 0 nets rerouted); setup +12.3 ps at SS and hold +12.3 ps at FF with the partition's views, IR drop 1.18%, DRC and LVS clean

The project's checks on the routed top of release 1.1 read flat functional setup +4.5 ps at SS, hold +9.7 ps at FF (neighbours +7.8 ps), shift hold +9.2 ps at FF, core_clk insertion 488.9 to 525.7 ps with 36.8 ps of skew at SS, every lane's clock-to-data spread within -33.3 and +24.2 ps at SS, and 0% SLVT, the same as release 1.0's in the same run.
The scan shift simulations pass through the four chains of the changed partition (chain 3 now 1,194 flops) and the 36 chains of the top, and the four-state check, the floorplan check, the equivalence of the changed partition with the patched RTL and the comparison of the top's DEF with release 1.0's pass.

For chip integration, the partition's abstract and the top's outline, pins, cells and wires are those of release 1.0; the partition's GDS, netlist, SPEF and Liberty views change (see the Integration document).

Open
~~~~

* The top's frozen check cannot run on an unchanged top (a 'tool:' row in signoff/pending, with the DEF comparison standing in).
* Two moderate findings of the review of the change: a lane clock stopped two edges into a lane reset, with the pin released during the stop, still adds one count at a wrap; a lane reset during the core side's request handshake loses the one discard counted just before it. A register read in the first core cycle after ``core_rst_n`` rises gets no answer, as in release 1.0. The Design review gives the proposed fix.
* The items open at release 1.0 below, with mutants 103 replaced by the survivors the Verification document lists for release 1.1.

Release 1.0
-----------

Release 1.0 of Dojran-CAP is the design of commit 6542dfc, declared on commit cd6722a, which brings these notes and the README to it and differs from 6542dfc only in documents, the run records and runs/signoff.csv, which the release run wrote.
Run 17, ``make signoff`` on a clean checkout of 6542dfc, built both levels from the RTL to GDS and views, and the sign-off command printed SIGNOFF PASS for ``cap_lane`` and for ``dojran_cap``.
Every project check that the target runs passed on the routed design.
``make handoff`` collects the hand-off files of that build (see the Integration document).

Signed off
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``cap_lane``
     - SIGNOFF PASS, 27 checks
     - setup +69.7 ps at SS, hold +8.1 ps at FF, IR drop 0.12%, DRC and LVS clean, 15,048 cells at synthesis on 92.45 x 56.16 um
   * - ``dojran_cap``
     - SIGNOFF PASS, 29 checks
     - setup +12.3 ps at SS and hold +12.3 ps at FF with the partition's views, IR drop 1.18%, DRC and LVS clean, 826.4 x 236.25 um (3.50:1)

The project's checks on the routed top read flat functional setup +4.5 ps at SS (trigger inputs against the neighbours' clock), hold +9.7 ps at FF, shift hold +9.2 ps at FF, core_clk insertion 488.9 to 525.7 ps with 36.8 ps of skew at SS, every lane's clock-to-data spread within -33.3 and +24.2 ps at SS, and 0% SLVT.
The scan shift simulations pass through the four chains of every partition and the 36 chains of the top, and the four-state check, the floorplan check and the partition's equivalence pass.

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A packet cut by a lane reset before its first word reached the writer is stored as an aborted descriptor alone and counted, on every lane. ``lane_rst_n`` must be held low for at least four lane cycles.
* Crossing-FIFO entries dropped at a full FIFO are counted in ``LANE_STATUS`` bits 31 to 16.
* The Interface states the outcome of a runt whose headers give a flow, a lane clock stopped just after a packet, the pad byte of an odd aborted packet and unaligned register addresses, and the bench tests each.
* Export and trigger ports are timed in both directions against the neighbours' trees at 595 ps at SS (359.9 ps at FF), besides the 40% and 55% budgets.
* The outline is 3.50:1, with partitions of 92.45 x 56.16 um at a 103.25 um pitch and a die of 826.4 x 236.25 um.
* Timing with the partition's views adds the partition's own register paths, and agrees with flat timing.

Open
~~~~

* ``front_depth3`` (signoff/pending): at ``FIFO_DEPTH`` 3, a depth the design does not use, back-to-back 2-byte runts lose 4 entries in the front test, and the Specification derives 4 as the least depth of this structure that holds them. The design uses depth 6.
* Mutants that survive at the default seed, and that no port shows, are listed in the Verification document.
* The top's IR drop is read with ideal supplies on its M9 pins, so the chip's bumps are not modelled.
* The SRAM timing and power figures rest on typical-only views and the limits' power estimates, so they are estimates.
* The GDS writer stamps the date, so two builds of the same layout differ in their GDS headers alone.
