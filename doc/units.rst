Units
=====

This document fixes the signals between the units of each level, so that each unit can be built and tested on its own.
Every unit has ``clk`` and a synchronous, active-low ``rst_n`` from a ``cap_reset_sync`` of its domain, unless stated.
Per-lane buses are packed with lane i in the slice [W*i+W-1:W*i].
A pulse is high for one cycle.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - ``cap_ring_bank``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[255:0]``, ``rdata[255:0]``
     - fakeram7_256x256; ``rdata`` is valid only in the cycle after an edge with ``ce`` high and ``we`` low, and unknown after any other edge
   * - ``cap_flow_bank``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[31:0]``, ``rdata[31:0]``
     - fakeram7_256x32, alike
   * - ``cap_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - ICGx1 cell; ``test_enable`` takes ``scan_en``
   * - ``cap_clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk``
     - ``clk1`` when ``select`` is high; a kit mux cell, static select
   * - ``cap_sync``
     - ``clk``, ``d``, ``q``; parameter ``WIDTH``
     - two flops per bit, no reset
   * - ``cap_reset_sync``
     - ``clk``, ``rst_n_in``, ``rst_n``
     - two flops without reset on ``rst_n_in``; the output asserts and releases two edges after the input and serves as a synchronous reset

Lane partition
--------------

``cap_lane_front`` holds the DDR capture, the gearbox, the crossing FIFO, the lane clock's reset and the handshake that resets the FIFO as one unit.
Its core-side port is the FIFO's read side.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - function
   * - ``fifo_valid``
     - out
     - an entry is at the head
   * - ``fifo_pop``
     - in
     - take the head entry; the core side pops every entry in the cycle after it appears, so it never holds the FIFO
   * - ``fifo_data[255:0]``
     - out
     - lane bytes, byte k at [8k+7:8k]
   * - ``fifo_bytes[5:0]``
     - out
     - valid bytes in the word, 0 to 32 (0 for an entry that carries only a mark)
   * - ``fifo_sop``
     - out
     - first word of a packet
   * - ``fifo_eop``
     - out
     - last word of a packet (also set on a mark-only entry that ends a packet cut short by the lane side)
   * - ``fifo_cut``
     - out
     - with ``fifo_eop``: the lane side cut the packet (oversize beyond 9,224 bytes)
   * - ``fifo_req``
     - out
     - the request point (24 lane cycles after the packet's first half-word) lies at the end of this entry
   * - ``core_run``
     - out
     - the FIFO read side is out of reset; low during core reset, lane reset and the handshake
   * - ``lane_up``
     - out
     - the lane clock side is out of reset, synchronized to ``core_clk``
   * - ``discard_count[15:0]``
     - out
     - packets discarded whole by the lane side, Gray-coded in the lane domain and synchronized, given in binary; it restarts at zero at every lane reset, so the registers add its increments
   * - ``flow_ready``
     - in
     - the partition's registered ``flow_ready``; crosses into the lane domain through a ``cap_sync``

A long packet gives one data entry every eight lane cycles. The end of a short packet, its mark-only entry and the next packet's start can come closer, and a burst of two-byte runts gives one entry per lane cycle, which the core side still takes in the cycle after each appears.
A packet that starts while the lane side is in reset, the FIFO read side is not running, or ``flow_ready`` is low is discarded whole and counted.
The request mark of a packet shorter than 96 lane bytes leaves in a mark-only entry at lane cycle 24.

The core side holds the parser (``cap_lane_parser``), the flow hash (``cap_lane_hash``), the ring writer (``cap_lane_writer``), the configuration decoder (``cap_lane_config``) and the registers (``cap_lane_regs``).
Their signals are internal to the partition and are described in the specification.

Top
---

The top's units and their owners of each signal:

``cap_trigger_port`` (east edge)

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - function
   * - ``trig_valid``, ``trig_ready``, ``trig_hash``, ``trig_tuple``
     - ports
     - as at the top
   * - ``ready_in``
     - in
     - the sweep has ended
   * - ``tq_valid``, ``tq_hash[31:0]``, ``tq_tuple[295:0]``
     - out
     - oldest trigger held
   * - ``tq_take``
     - in
     - pulse: the walker has taken it
   * - ``trig_accepted``
     - out
     - pulse per accepted trigger, for ``TRIG_COUNT``

``cap_flow_table`` (north band centre): eight banks, the lanes' request registers, one arbiter per bank, the read-modify-write pipeline, the clear sweep and the scrubber.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - function
   * - ``lane_req_valid[7:0]``, ``lane_req_hash[255:0]``, ``lane_req_addr[71:0]``, ``lane_req_lap[383:0]``
     - in
     - the partitions' ``flow_req_`` pins, registered here
   * - ``lane_rsp_valid[7:0]``, ``lane_rsp_bp_valid[7:0]``, ``lane_rsp_bp_lane[23:0]``, ``lane_rsp_bp_addr[71:0]``, ``lane_rsp_bp_lap[383:0]``
     - out
     - response registers, wired to the partitions' ``flow_rsp_`` pins
   * - ``lane_rsp_hash[255:0]``, ``lane_rsp_addr[71:0]``, ``lane_rsp_lap[383:0]``
     - out
     - the request's own hash and link, beside each response; the open packets take its address and hash bits [31:27]
   * - ``look_valid``, ``look_hash[31:0]``
     - in
     - walker lookup, held until ``look_done``
   * - ``look_done``, ``look_hit``, ``look_lane[2:0]``, ``look_addr[8:0]``, ``look_lap[47:0]``
     - out
     - lookup result, lap expanded
   * - ``wptr[455:0]``
     - in
     - each lane's registered write pointer
   * - ``wptr_below[359:0]``
     - in
     - each lane's write-pointer lap bits [47:3] less one, registered with ``wptr``
   * - ``sweep_done``
     - out
     - level; drives ``flow_ready`` and the trigger port's ``ready_in``

Cycles of a lane request: edge 0 the request register loads; cycle 0 arbiter grant and bank address; edge 1 the bank reads; cycle 1 tag compare; edge 2 the bucket fields are registered and the new head is presented for writing; edge 3 the bank writes it, and the response register loads with the lap expanded against the lane's write pointer of that cycle.
The write pointer only grows and a linked position is less than eight laps behind it, so the later pointer expands the lap exactly.
The top registers each lane's lap less one (``wptr_below[359:0]``) beside its copy of the lane's pointer, so the expansion is a select by the link's lane and the three-bit compare.
A lane request holds its bank for three cycles, and a lookup, a scrubber scan and a scrubber clear for one.
After a lane's grant the bank takes no grant in the next cycle, and none while its write is at the pins, so the next read of the bank is at edge 4 or later and sees the new head.
Each bank grants the oldest waiting lane request, by an 8 x 8 age matrix shared by the banks and set when a request register loads, lower lane first for requests that load in one cycle.
The walker and the bank's scrubber take only cycles in which no lane request waits for the bank, and take turns when both ask.
The walker is masked for the three cycles after its grant, while its ``look_valid`` is still high, and its lookup result loads at edge 3 alike.
A scan read that finds a link more than 512 positions behind its lane's pointer sets the scrubber's pending clear, which writes zero to that bucket in a later free cycle; a lane's head write to the same bucket address in between cancels it, and the bucket is scanned again.
A lookup that reads the bucket at edge 4 or later sees the new head.
The short lap in a bucket is expanded to the largest lap not above the named lane's write pointer lap with the same three low bits.

``cap_ring_column`` (one per lane, in the channel between its two banks): the two ``cap_ring_bank`` instances, the write and read muxes by phase, the column register, and the lane's ``ring_phase`` output.

``cap_open_packets``: two entries per lane, each loaded at the edge after ``lane_rsp_valid`` into the lane's first free entry with the request's word address, hash bits [31:27] and the response's back-pointer, and cleared at the edge at which that lane's write to the entry's address is sampled by the bank.

``cap_read_tree``: registered AND-OR tree from the eight column registers to the centre register.

``cap_walker``: trigger lookup, hop loop, lap and identity checks, open-packet pass, data word reads and the records of a walk.
Its words go to the export unit with credits.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - function
   * - ``wk_valid``, ``wk_data[255:0]``, ``wk_keep[31:0]``, ``wk_last``
     - out
     - one record word
   * - ``wk_credit``
     - in
     - pulse: one entry of the export's walker queue has been freed; the walker starts with 16 credits after reset
   * - ``walk_limit[15:0]``
     - in
     - from ``WALK_LIMIT``
   * - ``walk_exported``
     - out
     - pulse per packet record, for ``EXPORT_PACKETS``

``cap_export`` (north edge, under the export pins): the walker queue (16 words), the read response path, record-boundary arbitration, and the output and skid registers.

``cap_config``: the lanes' ``cfg_`` requests, one pending register per lane, round-robin service of one access per cycle, the ``reg_`` master of each lane, the top's registers and the read response queue (eight places, held from a read's service until the export port takes its response).
