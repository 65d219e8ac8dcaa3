Release runs of 1.2 and the ECO 2 equivalence job
==================================================

Run 19 left one check of engineering change 2 open: the project's equivalence job of the changed partition against the twice patched RTL gave no answer within its budget.
This record gives the job in two steps that closes it, run 20 (``make signoff`` on a clean checkout of d27aa04, the release commit's design files, with sign-off command 1.6d) and run 21 (``make signoff`` on a clean checkout of 7107f3c, the commit with the two-step job).

The equivalence job in two steps
--------------------------------

On the netlists of run 20's build, the job of run 19 (the RTL against the routed netlist, hints of the RTL's synthesis) again found no register relation: exit 2 after 468 s of a 600 s budget, with "647 registers of the golden stayed unknown".
The same RTL against the netlist of its own synthesis (``build/cap_lane_eco2/synth.v``), with the same hints, ended with exit 0 in 5 s, and that netlist against the routed one, register by register from the first frame (``mode: strict``, ``registers: paired``), with exit 0 in 2 s.
So the routed netlist has the synthesized netlist's registers one to one and the same logic between them, and the search that failed was the direct one; the hints name the synthesized netlist's registers, and the routed netlist's logic between them is release 1.1's, changed by hand.

``make equiv-cap_lane_eco2`` now runs the two jobs (Tools document): only exit 0 of both passes.
Both claims together say that every power-up of the routed netlist after the reset acts as one of the RTL, with ``scan_en`` and ``scan_mode`` low.
Seen to fail on bad inputs, on run 20's build:

.. list-table::
   :header-rows: 1

   * - input
     - RTL against the synthesized netlist
     - synthesized against routed netlist
     - job
   * - as built
     - exit 0, 5 s
     - exit 0, 2 s
     - exit 0
   * - the ECO's inverter ``eco2_restart_sync_mid`` made a buffer in the routed netlist
     - exit 0, 4 s
     - exit 1, 2 s
     - exit 1
   * - one inverter of the synthesized netlist (``_15737_``) made a buffer
     - exit 1, 145 s
     - exit 1, 6 s
     - exit 1

The direct jobs of ``equiv-cap_lane`` (placed partition of release 1.0) and ``equiv-cap_lane_eco1`` (release 1.1) run as before and ended with exit 0 in 4 s each with the changed script on run 20's build.

Frozen checks of the tops with sign-off command 1.6d
----------------------------------------------------

Each 'tool:' row was tried again with the command's version 1.6d on run 20's layouts, in a clone of its own with a separate output folder:

* ``dojran_cap_eco1``, ``--only frozen``: "frozen.start is the final layout itself" (OPEN on its 'tool:' row), since the top's DEF equals release 1.0's byte for byte.
* ``dojran_cap_eco2`` with release 1.1's top DEF as ``frozen.start`` in place of its netlist (a probe configuration, not committed), ``--only frozen,goals``: the same message, and no figure for cells added, moved or rerouted.
* ``dojran_cap_eco2`` as committed, with release 1.1's top netlist as start, in run 20: the frozen check passes (4 of 4) and the goals cells_moved and nets_rerouted have no figure.

The rows stay in signoff/pending; ``frozen-dojran_cap_eco1`` and ``frozen-dojran_cap_eco2`` compare the DEFs in their place and passed in run 20.

Run 20
------

``make signoff SIGNOFF_FLAGS=--record FLAT_RUN="run 20"`` on a clean clone of d27aa04, on a new machine with an empty build folder, started at 00:55.
All six levels were built by 01:05.
The sign-offs then ran two lines, at most two tops at once, beside the project's checks:

.. list-table::
   :header-rows: 1

   * - level
     - sign-off ran
     - verdict
   * - cap_lane
     - 01:05 to 01:25
     - SIGNOFF PASS, 27 checks
   * - cap_lane_eco1
     - 01:07 to 01:19
     - SIGNOFF PASS, 29 checks
   * - cap_lane_eco2
     - 01:19 to 01:31
     - SIGNOFF PASS, 29 checks
   * - dojran_cap
     - 01:25 to 02:45
     - SIGNOFF PASS, 29 checks
   * - dojran_cap_eco2
     - 01:31 to 02:51
     - SIGNOFF OPEN, 29 passed; open only the goals cells_moved and nets_rerouted ('tool:' rows)
   * - dojran_cap_eco1
     - 02:48, stopped at 02:52
     - none: stopped by hand so that run 21 could start without a third top at once; its frozen check alone was run as above

The project's checks ran from 01:05 to 02:20: 31 of 32 passed, and ``equiv-cap_lane_eco2``, still the direct job in that checkout, ended undecided (listed as pending there).
Every sign-off figure that run 20 wrote equals run 19's but power, which the command reads on the bench's workload: the extended traffic bench raised ``cap_lane_eco2`` from 5.206 to 5.227 mW and ``dojran_cap_eco2``, which reads the partition's figure, from 222.33 to 222.50 mW.
The insertion and lane-window tables and both pictures are the same bytes as those committed from run 19, but for the run's name in the tables.
In run 20 the extended traffic bench of the partition ran through the full sign-off of ``cap_lane_eco2`` for the first time: 30 of 30 and 18 of 20 mutants caught, 97.5% of lines and 97.1% of branches, fault ``eco2_fix_out`` caught by ``traffic_resets`` ("PKT_DISCARDED: got 3a, want 3b"), gate simulation of the synthesized and routed netlists passing from four start states.

Run 21
------

``make signoff SIGNOFF_FLAGS=--record FLAT_RUN="run 21"`` on a clean clone of 7107f3c started at 02:52 and built all six levels by 03:03.
Every DEF, netlist, SPEF and Liberty view compared equal, by SHA-256, with run 20's; the GDS files differ, since they no longer carry time stamps.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off ran
     - verdict
   * - cap_lane
     - 03:03 to 03:27
     - SIGNOFF PASS, 27 checks
   * - cap_lane_eco1
     - 03:05 to 03:19
     - SIGNOFF PASS, 29 checks
   * - cap_lane_eco2
     - 03:19 to 03:33
     - SIGNOFF PASS, 29 checks
   * - dojran_cap
     - 03:27 to 05:00
     - SIGNOFF PASS, 29 checks
   * - dojran_cap_eco2
     - 03:33 to 05:06
     - SIGNOFF OPEN, 29 passed; open only the goals cells_moved and nets_rerouted ('tool:' rows)
   * - dojran_cap_eco1
     - 05:00 to 06:34
     - SIGNOFF OPEN, 28 passed; open only its frozen check and goals ('tool:' rows, as in runs 18 and 19)

All 32 of the project's checks passed between 03:03 and 04:22, ``equiv-cap_lane_eco2`` among them in its two steps (Tools document).
The sign-off figures equal run 20's, power included, and run 19's but for power (the extended bench's workload).
The insertion and lane-window tables in doc/ are run 21's, and both pictures are the same bytes as run 19's.
The record Sign-off excerpts is generated by scripts/signoff_excerpts.py from the run's logs, for all six levels.

What failed or went unchecked
-----------------------------

Neither top's frozen check can judge a top whose DEF equals its start, so ``dojran_cap_eco1`` keeps its frozen and goal rows and ``dojran_cap_eco2`` its goals on cells moved and nets rerouted, as 'tool:' rows, with the DEF comparisons standing in.
The direct equivalence job of release 1.2's partition still gives no answer, and why its register search fails on the changed netlist was not found.
Run 20's ``dojran_cap_eco1`` sign-off was stopped by hand, so run 20 alone does not show the six levels.
