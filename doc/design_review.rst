Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it.
Each row gives the failing case as found, its severity, the fix that the Specification now carries or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test=`` value in the Verification document.
Layout runs are named by their record in runs/.
The 3.5:1 outline was reviewed the same way when the floorplan changed, and its rows follow the plan's.
The count-restart change of release 1.1 was reviewed before it was laid out, from the Interface and the change alone, with a bench of its own whose synchronizers take two or three cycles per bit (tests/review_eco1), and its rows follow the floorplan's.
The change of release 1.2 was reviewed the same way with a second bench (tests/review_eco2), and its three rows follow; the row after them comes from a probe of the partition's traffic bench and a directed test written for it.
The change of release 1.3 was reviewed the same way with a third bench (tests/review_eco3), which drives three partitions at FIFO depths 6, 5 and 4 with one stimulus; it found no fault in the change, and the last two rows are older faults of the writer that it found on the way.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or reason
     - test or run
   * - The walker's reads had priority over lane writes and the top flagged a busy bank one cycle ahead. With the partition's ports registered on both sides the lane learned of it two edges after presenting its write, so the write was lost and the old word was later exported as valid.
     - serious
     - Bank slots by cycle phase: bank b is read only in phase b and written only in phase 1 - b, with ``ring_phase`` from the top. No arbitration, and no write is refused.
     - ``workload`` (walker streaming a lane under full-rate writes, every exported word checked); the assertion in ``cap_ring_column`` that no bank sees a read and a write at one edge.
   * - A 60-byte frame (68 lane bytes, three words) ended before its back-pointer returned, so the closing descriptor write (the SRAM has no write mask) either carried a null link or was overwritten by a later provisional write. Every frame up to about 100 bytes was affected.
     - serious
     - One descriptor write per packet, once its end and its back-pointer are in, and two descriptor contexts in the writer.
     - ``mixed`` (60-byte and 100-byte frames, a chain of short same-flow packets exported whole).
   * - Requests left "after the third word or at the end". A 100-byte frame on lane 0 and a 60-byte frame of the same flow on lane 1 started 6.7 to 9.9 ns later requested in reverse order, so the chain was read out of order.
     - serious
     - Every request leaves exactly 24 lane cycles (96 lane bytes) after the packet's start, and every parsed header fits in 94 bytes.
     - ``order`` (long then short same-flow packets on neighbouring lanes 6.7 ns apart, chain order checked).
   * - With a FIFO depth of 6 the pointers count 0 to 11, and a plain Gray code changes three bits at the wrap from 11 to 0, so a capture in the skew window decodes to 4 and reads five unwritten entries. Depths 3 and 5 fail alike.
     - serious
     - Cyclic Gray code of length 2 x depth, taken from the middle of the reflected code, with full and empty compared on that code.
     - FIFO unit test at depths 3 to 6 with asynchronous clock ratios, asserting one changed bit per pointer step (``make test``).
   * - The new head reached the flow table two to three cycles before its descriptor could reach the bank. A trigger on an active flow read the previous lap's word, dropped the head and exported nothing, and with one flow over eight lanes about seven open heads each cost a full hop.
     - serious
     - Open-packet entries in the top, from the flow response until the descriptor write reaches the bank; the walker passes an open or aborted packet in one cycle by its back-pointer.
     - ``order`` (triggers in each cycle just after a flow-table update, a trigger on a flow with packets in progress on all lanes); ``workload`` (``FIGURE export_rate_pct`` at least 97); the flow-table pipeline model.
   * - A core reset alone cleared the FIFO read pointer while the lane side kept its pointer, so the read side re-read stale entries and the write side overran. A lane reset with its clock stopped left the lane side unreset, because its flops reset synchronously.
     - serious
     - The FIFO resets as one unit by a four-phase handshake; the read side stays in reset until the lane side has cleared with its clock running; while a lane clock is stopped its core side accepts nothing.
     - ``core_reset``, ``lane_reset`` (each reset alone in mid-traffic, a lane reset with its clock stopped, an access in the first cycle after each reset).
   * - After a core reset the clear sweep held every flow bank for 256 cycles, but the lanes resumed after about 55, so their requests were erased by the sweep or queued past their single request register.
     - serious
     - ``flow_ready`` from the top; lanes discard whole packets until the sweep ends, and ``trig_ready`` waits alike.
     - ``core_reset`` (first stored packet and ``PKT_DISCARDED`` checked after ``flow_ready`` rises).
   * - In shift mode a lane's flops get ``scan_clk`` through the south mux and its core flops through the core tree, 300 to 500 ps apart, and every FIFO read register and synchronizer first stage failed hold (-467 ps on a two-flop check).
     - serious
     - The shift constraints cut the functional paths between a partition's lane-clock and core-clock registers, with the written reason that no flop captures its functional input while ``scan_en`` is high; chains never cross between them.
     - Sign-off slack in shift mode at FF: partition hold +8.6 ps, top hold +8.6 ps on the partition's views. Flat shift timing of the routed top, with the cut found from each partition's ``scan_clk`` pin: hold +1.7 ps at FF. Scan shift simulation through all 4 partition chains and all 36 top chains on the routed netlists (`Back end closure`_).
   * - Top flops hung straight off the column taps arrived at 400 to 450 ps and partition flops at 560 ps, a skew of 110 to 160 ps, and the export registers launched well before the DMA's tree.
     - serious
     - Every ``core_clk`` flop arrives between 470 and 540 ps at the slow corner: the top's flops hang on delay leaves matched to the partition branch, which stays at 530 ps or less.
     - Flat insertion of the routed top at SS: 30,439 flops from 488.2 to 547.2 ps, skew 58.9 ps, against 595 and 100 ps. The partitions' flops stay inside the 470 to 540 ps plan (496.4 to 528.9 ps); 364 of the top's 11,551 flops arrive between 540 and 547.2 ps (`Back end closure`_).
   * - Sign-off adds the limits' macro power to each macro's Liberty power, which is already about 3.0 mW per bank with its clock running, so 8 and 2 mW counted as 11 and 5 mW per bank and could fail a correct grid on IR drop.
     - serious
     - 5.0 mW added for each 256 x 256 bank and nothing for the 256 x 32 bank, whose 3.0 mW exceeds the required 2 mW; SRAM clocks are not gated.
     - The top's sign-off (run 13): the instance report gives each ring bank 3.01 mW and each flow bank 3.11 mW on average from Liberty with its clock running, and ``power`` adds 5.0 mW to each ring bank alone; ``ir`` passes with 0.98% on VDD and 1.31% on VSS against 2.2%, fed over the 24 M9 pin shapes of each net.
   * - Flow-table links were never aged. A bucket idle for as many laps as its lap field counts looked fresh again, and the walker read whatever word sat at the linked address as a descriptor.
     - serious
     - The scrubber clears every bucket one lap or more behind its lane, so every link the walker meets lies within two laps; the walker also checks the descriptor's own address, lap and hash.
     - ``lap`` (a flow idle for many laps, then triggered); the chain model with the lap count wrapping.
   * - The cell ceilings of the limits (44,000 and 32,000) are twice the estimates, so a partition of 66,000 cells would pass the size check while not fitting its outline.
     - moderate
     - No change: synthesis settings alone move the count by half. The planned sizes stay 22,000 and 16,000, and the floorplan and the README's size table hold the design to them.
     - Cell count at every synthesis, in runs/.
   * - Lap counts aliased outside the flow table. With a two-bit lap, export held off for 33 us while a lane wrote four laps brought its pointer back to the same word and lap, so a word behind the walker looked intact and another packet's data left with ``exp_tkeep`` high; back-pointers in descriptors repeated alike.
     - serious
     - A 48-bit lap in write pointers, descriptors, open-packet entries and the walker, which does not wrap in service; the bucket's two bits are expanded on read.
     - ``lap`` (data overwritten before it is read leaves with ``exp_tkeep`` low).
   * - Export registers clocked up to 125 ps before the DMA's, and no hold check covered it: a short register-to-pin path could pass block sign-off and fail hold against the DMA at any frequency, and ``exp_tready`` lost setup alike.
     - serious
     - The export constraints add a hold check against a virtual clock with the DMA tree's 595 ps arrival; the export registers' clock or output path is adjusted to meet it.
     - Planned: sign-off hold at both corners with that constraint, and the flat-timing script's export figures.
   * - Configuration reads had no flow control while their responses waited for export. During a 290-word record eight lanes could deliver about 60 reads, and without limit while ``exp_tready`` was low, so the decoder either stalled the crossing FIFO or lost reads silently.
     - serious
     - A response queue of eight entries, counting reads in progress; a read that finds it full is dropped and counted in ``CFG_READ_DROPS``, which every response carries; the decoder never stalls the FIFO.
     - ``config`` (a burst of reads with ``exp_tready`` held low, then the drop counter read back).
   * - A register access to a lane whose clock was stopped blocked all configuration, because that lane's core side stayed in reset and never answered.
     - serious
     - The lane's registers and its ``reg_`` port are reset by ``core_rst_n`` alone and answer with a fixed latency; only the FIFO read side and parser wait for the lane clock.
     - ``lane_reset`` (a register read of a lane whose clock is stopped).
   * - Later IPv4 fragments had no defined five-tuple, so a parser could take payload bytes as ports and link the fragment to a false flow, while the rule engine computed something else.
     - moderate
     - An IPv4 packet with a non-zero fragment offset has no flow and no link; a first fragment is parsed as usual. The Interface states the rule for both sides.
     - ``mixed`` (first and later fragments); the reference model's fragment cases.
   * - The 3.5:1 outline (partitions 92.45 x 56.16 um at a 103.25 um pitch) was reviewed as a change of the floorplan. The trigger pins were free on the whole east edge, and the pin placer put all 330 of them at y = 78.8 to 169.3 um, beside lane 7's bank column, whose only rows there are a 6.5 um strip, instead of beside the north band where the trigger block sits.
     - moderate
     - The trigger pins are held to the east edge of the north band, from the top of the banks to the core's top edge (74 um for 330 pins on M4 and M6).
     - Floorplan check and flat trigger-port timing of the release run in runs/.
   * - The floorplan grows the north band until the top fills 52%, but nothing stopped it at the outline limit: the die of 195,241 um2 leaves 1,759 um2 under 197,000 um2, room for about 4,000 more top cells.
     - moderate
     - The floorplan script stops when the die passes 197,000 um2 or leaves an aspect of 3.4 to 3.6; the floorplan check holds the placed design to the same limits.
     - Floorplan check in CI and in the release run.
   * - Hold of the 291 output ports against the neighbours at FF: the flow's sessions of two corners took the neighbours' clock at 595 ps at FF too, and the clock tree stage left those port paths out of hold repair, so nothing padded them for the FF arrival of the neighbours.
     - serious
     - The neighbours' clock is taken at 595 ps at SS and scaled by the block's measured insertion ratio at TT and FF (359.9 ps at FF); the functional ECO repairs the outputs' hold in a round of its own at the FF arrival, with the neighbours' inputs and the outputs' setup left out of that round.
     - Sign-off hold at FF and flat timing at FF (core_clk_neighbours group) of the release run.
   * - The Specification gave the limits' cell counts as ceilings and the top's 45,770 cells above the 32,000 of the limits.
     - minor
     - Corrected: the limits plan 44,000 and 32,000 cells, and the size check allows 1.5 times that (66,000 and 48,000); the top synthesizes to 44,513.
     - Sign-off size check of each level.
   * - The export rate claim (2% loss to phase waits) holds only for long records; a 68-byte packet's record of four words waits on the four- or five-cycle hop.
     - minor
     - The Specification states the rate by record length. No change to the design: the requirement's rate is met by the sustained workload of 1,500-byte packets.
     - ``workload`` (``FIGURE export_rate_pct``).
   * - The die-height breakdown added up to 238.46 um instead of 236.25 um, because the 76.7 um north band includes the top margin.
     - minor
     - The floorplan table now says so.
     - None needed.
   * - The flow banks' origin (175.845 um computed) looked off the M4 track grid, and the hop and response cycle counts rest on a typical-only SRAM view.
     - minor
     - No change for the banks: the placed origin is 175.872 um and the pins' centres fall on M4 tracks. The cycle counts are now marked as estimates.
     - Routed top with 0 violations.
   * - The FIFO depth of 6 was chosen as the allowed depth nearest the planned cell count, not for function or timing.
     - minor
     - No change: the plan makes ``FIFO_DEPTH`` the partition's sizing parameter, and depths 4 to 6 hold every input the pins can give (the Specification derives 4 as the least).
     - Front-end bench at depths 3 to 6 (depth 3 listed as pending).
   * - The lane clock stops two rising edges after ``lane_rst_n`` falls, when the lane side's reset has taken effect and its acknowledge has not yet risen, and the pin rises during the stop. The core side sees the pin rise while its copy of the acknowledge is low and stops treating the next acknowledge as a restart, so when the clock runs again the lane side clears its counts unheld, and a count at 65,535 discards or 15 drops gains one. Stops 0, 1, 3, 4 or 5 edges into the reset keep the counts.
     - moderate
     - Open in release 1.1, fixed in release 1.2 (Specification, section Engineering change 2): the hold follows a lane-side restart flag, synchronized like the acknowledge, in place of the core side's copy of the pin, and the lane side clears its counts only once that flag is high.
     - ``tests/review_eco1/run.sh``, group ``clock_stop``, ideal and skewed synchronizers: "later PKT_DISCARDED read 65536, expected 65535" and "later LANE_STATUS[31:16] read 16, expected 15" on release 1.1 (listed as ``review_eco1`` in signoff/pending); ``count_restart_tb`` test ``clock_stop`` and ``tests/review_eco2/run.sh`` group ``stop_edges`` pass on release 1.2.
   * - The lane clock, stopped before a lane reset, runs again while the pin is still low for only two or three rising edges. The restart is not held and one count is added at a wrap. With four or more running edges the counts are kept.
     - minor
     - Fixed in release 1.2 by the restart flag. The Interface states the least reset as four rising edges of ``lane_fclk``, which stops of the clock may separate, and that the counts hold for a reset of fewer edges as well.
     - group ``clock_stop``: "clock_stopped_restarted_during ... running 2: later PKT_DISCARDED read 65536, expected 65535" on release 1.1; ``count_restart_tb`` tests ``stop_before`` and ``least_edges`` and review group ``short_reset`` pass on release 1.2.
   * - A lane reset arrives while the acknowledge is still high from the core side's own request, in the handshake that follows any reset. The core side starts the hold from its copy of the pin, ahead of the lane side's reset, so a packet discarded in the lane cycle before the pin fell is not counted. Release 1.0 counts it.
     - moderate
     - Open in release 1.1, a loss of one count that the change brings, fixed in release 1.2 by the restart flag, which rises only after the lane side has taken its reset. Drops are not affected, since the FIFO's write side is in reset while the acknowledge is high.
     - group ``handshake``: "start 4 phase 100 increase against the trial without the second reset read 0, expected 1" on release 1.1; ``count_restart_tb`` test ``handshake`` and review group ``handshake_phase`` pass on release 1.2.
   * - A register read in the first core cycle after ``core_rst_n`` rises gets no answer, because the partition registers ``core_rst_n`` once more and its access register is still in reset. The Interface promises an answer two cycles after every access.
     - minor
     - Release 1.0 behaves the same. Fixed in release 1.2: the access register takes the ``core_rst_n`` pin's reset, so such an access is answered with the registers' reset values.
     - group ``core_reset``, 24 checks: "first cycle after: no response to the read of 0x08 two cycles after it" on release 1.1; ``count_restart_tb`` test ``first_access`` and review group ``first_access`` pass on release 1.2.
   * - (By reasoning, no run.) The Interface gives no figure for how close to a lane reset a packet's start may come and still be counted, nor how soon after it a packet is seen; the review bench had to choose its own.
     - minor
     - The Interface now gives both in lane cycles at the pins (section Resets: F-2 and R+1), from the directed count test; the review bench predates that text.
     - ``count_reset_tb`` mid-traffic cases, in the run record of the count test.
   * - A lane clock that starts only after ``core_rst_n`` has risen, with ``lane_rst_n`` held low, runs the lane side for two edges before its reset synchronizer passes the reset on. A discard pending in the lane side's power-up state then counts, and ``PKT_DISCARDED`` reads 2 with no packet sent.
     - minor
     - Outside the Interface's rules, which now require the lane reset to have had its four edges before ``core_rst_n`` rises at power-up; releases 1.0 and 1.1 behave alike. No design change.
     - ``tests/review_eco2/run.sh`` with ``POWER_CASES=power_up_chosen``: "while the lane clock starts PKT_DISCARDED read 2, expected 0 to 0"; random power-up states in the regular review runs never met it.
   * - Accesses sampled while ``core_rst_n`` is low get no answer, and the ``reg_`` port table promised an answer to every access.
     - minor
     - A gap in the text: the table now gives the answer for every access sampled while ``core_rst_n`` is high, and Resets says that the port takes none while it is low.
     - review group ``first_access``, 30 of 30 accesses during a core reset unanswered (a logged figure, not a check).
   * - A ``core_clk`` slower than the lane clock breaks the counts: at a 2,500 ps core period a restart is stepped at the wrap, and with skewed synchronizers ordinary steps are lost, in releases 1.1 and 1.2 alike.
     - note
     - Outside the Interface's clocks. The restart hold's margin is one lane cycle, and the registers' step-of-one counting needs a core clock faster than the lane clock; the Interface now states that ratio.
     - review probe ``CASES=core_slow``: "stop_edges reduced ... later PKT_DISCARDED read 65538, expected 65537 to 65537".
   * - A packet of 28 lane bytes or fewer, whose first word cannot hold its EtherType, takes the EtherType from bytes that an earlier packet left in the gearbox's packing register, which a new packet does not clear. The parser decodes the EtherType and both TPIDs at fixed byte positions whatever the word's byte count, so where those bytes read 0x88B5 (after zero to two TPIDs) the packet is taken for a configuration packet and is neither stored nor counted.
     - moderate
     - Fixed in release 1.3 by engineering change 3 (Specification): a type field counts only when the first word's byte count reaches its end (22, 26 or 30 bytes), so the configuration, IPv4 and IPv6 flags load as zero for a shorter word. Releases 1.0 to 1.2 keep the fault.
     - ``tests/lane/run.sh stale`` (``stale_type_tb``, 8,850 cases over every even length from 2 to 64 lane bytes and ten leftovers): 1,326 fail on release 1.2's RTL (gate ``stale_type_1v2``), all pass on release 1.3's (gate ``stale_type``); traffic bench ``short_packets`` in the partition's sign-off bench; the review bench's 165 cases on the change, all passed, every length at 20/22, 24/26 and 28/30 lane bytes and at each end of the transport ports behind eight leftovers, configuration packets ending inside their command, runts back to back at depths 4 to 6, lane and core resets and a lane clock stop between the packets.
   * - A short packet that reaches the writer while both descriptor contexts are held is neither stored nor counted. Two IPv4 packets of 46 lane bytes, one lane cycle apart, each hold a context until their request point and the flow response, so a runt of 2 to 8 lane bytes right behind them finds none, with the flow response after 5 core edges; with responses after 27 to 29 edges runts of 2 to 30 bytes are lost behind packets of 46 to 68 bytes.
     - moderate
     - Open in releases 1.0 to 1.3; engineering change 3 does not touch the writer. The fix needs enough contexts for the packets that can wait for a request point (about four at a 29-edge response), or a packet that finds none stored as a descriptor alone like an early-cut packet. It needs a further engineering change.
     - review bench of ECO 3 (``tests/review_eco3/run.sh``, gate ``review_eco3``, listed in signoff/pending): "runt of 2 lane bytes after IPv4 packets of 46 and 46 lane bytes that wait for their request point, flow response after 5 edges", ``PKT_STORED`` stepped by 3 where 4 are due; 10 such cases fail on releases 1.2 and 1.3 alike.
   * - A flow response that reaches the lane one core cycle or less before the lane's next request is credited to the later packet. The writer keeps the context that waits for a response in one register, which each request overwrites; packets of 46 or 48 lane bytes start 13 lane cycles apart, so their requests leave 27 or 28 core cycles apart, and a response after 27 to 29 edges meets the next request. The first packet's descriptor is never written and its context stays busy until a reset, so the lane stores only every other packet after it.
     - serious
     - Open in releases 1.0 to 1.3. The Interface's earlier bound of 30 core cycles between two requests of one lane did not hold for such packets, and the Interface now gives 27 cycles and the fault. The fix is a two-entry queue of waiting contexts, popped by each response, or a bound on the flow table's response below the request spacing; either needs a further engineering change. The case needs a flow response of 27 or more edges, which the review bench's flow-table model gives at a fixed delay. The top's flow table alone, driven at its ports by eight lanes in one bank, answers after 26 edges at worst, 27 with a walker lookup, 28 with a scrubber clear and 29 with both, so the case is reachable in the top; whether the top's own traffic ever aligns seven other lanes in one bank that way was not simulated.
     - review bench of ECO 3: "packets of 46 lane bytes back to back with flow responses after 29 edges, then spaced well-formed packets", 291 mismatches on releases 1.2 and 1.3 alike. Flow latency test (``tests/flow_latency/run.sh``, gate ``flow_latency``): worst response 29 edges, and with requests every 27 cycles and a walker and scrubber busier than the real ones, 450 of 15,705 responses come 27 edges or more after their request.

.. _Back end closure: ../runs/back_end_closure.rst
