Back end closure
================

Runs 11 to 13 took both levels from placement to GDS again, after the partition's pins and the flow's wire estimates were changed, and closed the top's detailed routing.
Slack is at SS with 5% derates unless a corner is named; hold is at FF.

Partition, run 11
-----------------

The partition's edge pins were on M5 and were placed before the grid, so routing moved 286 of them off the straps.
They now sit on M3 at the north and south edges and on M4 at the west and east edges, which carry no straps.
The first route with M3 pins still left 52 shorts, all at the north edge, where each M5 strap pair lands on the edge rail through a via stack whose M3 pad touched the pins:

.. code-block:: text

   Violations left: 39 Short on M3, 13 Lef58EolKeepOut on M3.
     4 at ( 16.99 59.92 ) - ( 17.16 59.96 ): pins or wires hemmed in by obstructions or supply wires

The floorplan now closes the north edge to pins over every strap pair, with 0.25 um either side, and the core clock takes the gap east of the centre.
The ring, flow and register pin groups were widened to fit, and the partition routes with no violation.

The wire estimates of both levels now use the kit's extraction rules, which the flow had left out.
The partition met timing either way.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup
     - lane_fclk setup
     - hold (FF)
   * - placement
     - +52.8 ps
     - +237.3 ps
     -
   * - routed, flow's extraction
     - +34.6 ps
     - +254.5 ps
     - +10.9 ps core, +9.7 ps lane
   * - whole sign-off
     - +39.6 ps
     -
     - +8.6 ps

The whole sign-off run passed its 26 checks and wrote runs/signoff.csv.

Top, runs 12 and 13
-------------------

Run 10 had read +11 ps after the clock tree and -410 ps on global routes, so the repair before routing worked on the wrong paths.
Two causes were found by timing the same paths on both databases.
The estimates lacked the extraction rules, and the tree stage kept pricing clock wires as M5 after the tree was built.
The partition branches then read 80 ps slower than on global routes, the top's columns were matched to that, and paths between the top's flops and the partitions lost up to 190 ps of skew.
With the rules loaded and the platform's values restored after the tree, the tree stage read -155.7 ps and global route -146.2 ps before repair, and the sizing repair on global routes reached +16.0 ps.

Detailed routing then stopped on 5,072 M3 shorts, one at every north pin of every partition.
The partition's abstract blocked each layer over the whole block, pins included, so every wire that reached a pin shorted the blockage.
The abstract now keeps its shapes in detail within 1 um of the edge, and the top routes with no violation in 2.3 minutes on eight threads.

The first sign-off timing of the routed top (run 12) read +26.3 ps of setup and failed on four counts, each fixed in run 13:

.. list-table::
   :header-rows: 1

   * - finding
     - cause
     - fix
   * - slew up to 2.8 ns on the scan enable tree
     - scan_en and scan_mode are held by case analysis, and constant nets get neither wire estimates nor repair
     - the case analysis is lifted, and the wires estimated again, for the design repair after the tree
   * - 343 ports with no buffer, then 85
     - the top's lane, trigger and reset ports ran straight into partitions and registers; setup repair later took out input buffers in front of late logic
     - port buffers at placement, kept through repair; a buffer at each partition scan port
   * - shift-mode hold, -104 ps at SS and 172 ends at FF
     - in shift mode the top's flops take scan_clk through the core mux, about 100 ps after the mean arrival that the ports are timed against
     - a shift-mode hold stage after the tree, as the partition has, and a shift round in the ECO
   * - functional hold, -1.3 ps at FF on one scan input
     - extraction took a few ps off the repair's margin
     - an ECO stage on the routed database, functional and shift rounds

The port buffers of the lane group first landed in the channels beside the partitions, 40 um from the lane pins, and the lane-window script read a clock-to-data spread of +16 to +96 ps at SS against a window of 60 ps.
The partitions now stand 2.16 um higher, so four rows under them, clear of the taps' halo, hold those buffers straight below the pins; the spread became -35.1 to +30.8 ps at SS.
The die outline did not change, because utilization sets its height.

.. list-table::
   :header-rows: 1

   * - run
     - setup after global route
     - DRC
     - setup, routed
     - hold (FF), routed
     - slew or load over a limit
   * - 10
     - -65.2 ps
     - 33,009
     - not extracted
     - not extracted
     - not extracted
   * - 12
     - +5.5 ps
     - 0
     - +26.3 ps
     - -1.5 ps
     - 294 pins (scan enable tree)
   * - 13
     - -44.6 ps, +5.9 ps after the ECO
     - 0
     - +5.9 ps
     - +5.2 ps
     - none

Routed figures are the flow's extraction.
Run 13's setup margin is smaller than run 12's, because the kept port buffers add a stage to every trigger input and the lifted floorplan moved the placement.

Run 13 then had its port buffers kept as placed, since setup repair had rebuilt 83 trigger inputs' buffers into logic, and the two reset crossings were listed for sign-off.
On the flow's extraction it meets setup by 60.9 ps and hold by 9.9 ps; sign-off's timing, electrical and crossing checks read setup +50.8 ps and hold +8.6 ps and pass.

The own scripts on run 13:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing, functional, SS and FF
     - setup +15.1 ps (SS), hold +5.2 ps and neighbours +3.3 ps (FF)
   * - flat timing, shift, SS and FF
     - hold +27.9 ps (SS) and +1.7 ps (FF); before the cut was found from the scan_clk pins, -100.4 ps between lane and core registers, and before the lane inputs' hold was cut, -3.8 ps into the capture flops
   * - core_clk insertion, SS
     - 488.2 to 547.2 ps over 30,439 flops, skew 58.9 ps
   * - lane windows
     - -35.1 to +30.8 ps at SS; the run-12 layout failed with +16 to +96 ps
   * - SLVT share
     - 0% at both levels
   * - scan shift
     - 4 partition chains and 36 top chains pass on the routed netlists

A clean clone at the commit that adds the mutant-killing bench checks rebuilt both levels to the same bytes: the partition's and the top's routed DEF, netlist, SPEF, abstract and Liberty views have the same SHA-256 as run 13's.
The GDS files differ only by the time stamps that the stream writer puts in.
