FIFO depth and partition outline
================================

The crossing FIFO's depth is the partition's sizing parameter, allowed from 3 to 6.
Synthesis of ``cap_lane`` at each depth (run 1, slow-corner libraries, LVT and RVT) gave these cell counts:

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - cells
   * - 3
     - 13,339
   * - 4
     - 13,851
   * - 5
     - 14,298
   * - 6
     - 14,322

No depth comes near the planned 22,000 cells, and depth 6 is the nearest, so ``FIFO_DEPTH`` is 6.
The partition's logic is smaller than planned because the parser, hash and writer each came out at 2,000 to 5,000 cells, and the FIFO's 265-bit entries are flops behind one clock gate each.
Nothing was added to reach the planned count.

At the planned outline of 86.4 x 54 um the placed partition at depth 6, with its scan flops, taps and repair buffers, filled 60.9% of the core, over the 58% target.
The width is held by the lane's bank pair above the partition, so the height was raised to 56.7 um (210 rows), which gave 57.9% in run 4.
The top's outline grows by the same 2.7 um, to 778 x 225.2 um (3.46:1).

In run 4 the partition met timing at placement with 85 ps to spare on ``core_clk`` and 237 ps on ``lane_fclk``.
Hold at placement read -7 ps on the DDR capture paths with ideal clocks; it is judged after the clock tree.

After the fix for a short packet followed by a runt, the partition grew to 15,934 cells and filled 61.4% of the 56.7 um outline, so the outline became 86.4 x 59.94 um (222 rows), which places at 58.1% with core_clk +64.4 ps and lane_fclk +236.1 ps at placement.
