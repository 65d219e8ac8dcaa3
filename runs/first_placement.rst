First placement of the top
==========================

Run 2 took both levels through detailed placement on the first complete RTL.
The partition met timing, and the top missed ``core_clk`` by 565 ps with 19,366 endpoints timed:

.. code-block:: text

   clock              wns_ps       tns_ps  endpoints
   core_clk          -564.86    -352556.7      19366
   lane_fclk_0        245.14          0.0         18

All ten worst paths started at the walker's descriptor lap register (``u_walker.desc_lap``) and ended at its read select and issue registers.
The flow ran no timing repair at placement, so long wires across the 778 um die were judged unbuffered.
Run 3 added setup repair after global placement and brought the miss to 367 ps.
Grouped by start and end unit, the remaining misses were:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst slack (ps)
   * - walker, walker
     - 74
     - -366.7
   * - read tree, walker
     - 152
     - -267.8
   * - flow table, flow table
     - 404
     - -172.9
   * - write pointer copies, flow table
     - 33
     - -139.3
   * - trigger inputs, trigger port
     - 285
     - -126.9

These are logic depth in the walker's descriptor check and in the flow table's lap expansion and scrubber compare, and the fan-out of ``trig_valid`` into the skid buffer's load enables.
They are fixed in the RTL.

Synthesis also gave the top 51,438 logic cells, against the size bar of 48,000 (1.5 times the 32,000 of the limits) and the estimate of 16,000.
Inverters on the QN outputs of the 13,619 flops account for 11,148 of them, and the 16-word export queue for about 7,000.
