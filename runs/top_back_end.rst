Top back end
============

Run 10 took the top from placement through its designed core_clk tree, global route and detailed route.
The tree runs from the north-centre pin through the clock mux and an H-tree of BUFx12f buffers to eight taps above the bank channels; each tap runs down its channel to its partition's ``core_clk`` pin, and the top's flops hang on a leaf per column with delay buffers matched to the partition branch.
After the tree the top's flops arrived at 516 to 534 ps at SS on estimated wires, and the partitions' flops at about 508 to 538 ps, inside the planned 470 to 540 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS
     - SS hold
     - FF hold
   * - clock tree
     - +11.4 ps / 0
     - +26.2 ps
     - +5.8 ps
   * - global route, before repair
     - -409.7 ps / -20.1 ns
     - +17.3 ps
     - -9.2 ps
   * - global route, after sizing repair
     - -65.2 ps / -3.3 ns
     - +28.1 ps
     - +4.3 ps

Global route had no overflow.
Repair with buffering wanted tens of thousands of buffers (33,265 at the tree stage, 89,749 for design repair on global routes), so repair at global route was held to sizing and hold buffers.
Detailed routing was started with the 65 ps miss and stopped after five rounds with 33,009 violations, mostly end-of-line keep-out (15,101), shorts (6,386) and cut spacing (6,349).
Extraction then stopped on the layout faults, so there is no post-route timing and no sign-off of the top.

The next run should find why the router leaves so many markers over the banks and partitions before any timing work, and take setup repair at placement with margin, so that global route needs no buffering.
