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

.. _FIFO depth: fifo_depth.rst
.. _First placement: first_placement.rst
