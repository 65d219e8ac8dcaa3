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
Revision 2.0 changes the architecture, so it was reviewed as the plan was, in its own section below.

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
     - Fixed in release 1.2 by the restart flag. The Interface states the least reset as four rising edges of ``lane_fclk``, which stops of the clock may separate, and gives no rule for a shorter one.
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
     - Open in releases 1.0 to 1.3. Fixed in revision 2.0 by four writer contexts, derived in the Specification (Writer contexts and open packets).
     - review bench of ECO 3 (``tests/review_eco3/run.sh``, gate ``review_eco3``, listed in signoff/pending): "runt of 2 lane bytes after IPv4 packets of 46 and 46 lane bytes that wait for their request point, flow response after 5 edges", ``PKT_STORED`` stepped by 3 where 4 are due; 10 such cases fail on releases 1.2 and 1.3 alike.
   * - A flow response that reaches the lane one core cycle or less before the lane's next request is credited to the later packet. The writer keeps the context that waits for a response in one register, which each request overwrites; packets of 46 or 48 lane bytes start 13 lane cycles apart, so their requests leave 27 or 28 core cycles apart, and a response after 27 to 29 edges meets the next request. The first packet's descriptor is never written and its context stays busy until a reset, so the lane stores only every other packet after it.
     - serious
     - Open in releases 1.0 to 1.3. Fixed in revision 2.0: the flow table answers within 26 edges, before the lane's next request, and the writer keeps its waiting contexts in request order, two deep (Specification, Writer contexts and open packets). The Interface's earlier bounds of 30 and then 27 core cycles between two requests of one lane are replaced.
     - review bench of ECO 3: "packets of 46 lane bytes back to back with flow responses after 29 edges, then spaced well-formed packets", 291 mismatches on releases 1.2 and 1.3 alike. Flow latency test (``tests/flow_latency/run.sh``, gate ``flow_latency``): worst response 29 edges, and with requests every 27 cycles and a walker and scrubber busier than the real ones, 450 of 15,705 responses come 27 edges or more after their request.

Revision 2.0
------------

The plan of revision 2.0 was first reviewed by reading, against the requirements and the Specification and Interface of release 1.3, and its five rows (V1 to V5) come first.
The changed Specification and Interface were then reviewed by three reviewers who had no part in the change, given only the requirements and the two releases' Specification and Interface side by side, each hunting one kind of failure: ordinary operation, limits, errors, resets and clock stops, and budgets of cycles, state, area and timing.
They worked concrete cases and reported only faults they could show; where two found the same fault it has one row.
Their rows follow V5.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix or reason
     - test or run
   * - V1. Bank 3's round-robin pointer is at lane 0 with lanes 0 to 2 waiting. P1 of flow F arrives from lane 5 at cycle 0 and P2 of F, which started 7.5 ns later at lane 3's pins, at cycle 8. Lanes 0 to 2 are served, then lane 3 before lane 5, so the walker exports P1, P2, P0.
     - moderate
     - Each bank serves lane requests in order of arrival, lower lane first within one cycle (age matrix).
     - ``cross_lane_order`` (tests/top_rev2): 13 of 128 same-flow pairs 6.6 to 9.9 ns apart exported later packet first on release 1.3, 128 of 128 in pin order on revision 2.0; the flow-table unit bench checks arrival order; the flow-table pipeline model checks cross-lane order.
   * - V2. Open-packet entries live from the flow response to the descriptor write. Two responses of one lane can come 6 cycles apart and an entry is held up to 8 edges, so one entry per lane is not enough; four per lane would exceed the top's size check.
     - moderate
     - Two entries per lane, each with the address, hash bits [31:27] and back-pointer; the walker matches a link to either entry by address inside the lane's last 512 positions.
     - The walker unit bench's cases for both entries, a reused entry and stale links at an open packet's address; the top's synthesis, 47,456 cells (Size). ``open_two`` and ``open_second`` (tests/top_rev2) drive the top's own traffic toward the overlap without loading a second entry; ``second_entry`` loads lane 7's second entry in all 96 trials and passes the walker by it.
   * - V3. A fallback for a packet that finds no context is either unreachable or, for a flow packet, leaves its request in the parser, whose response then pops another packet's context.
     - minor
     - No fallback: four contexts, derived so that no pin sequence finds none, and a simulation assertion in the writer.
     - Lane spacing test (``tests/lane/run.sh spacing``), every length from 1 to 96 lane bytes at the shortest spacing with responses after 5 to 26 edges: at most 3 of the 4 contexts were held; the writer model; ``writer_contexts`` holds all four with the model's three-context counterexample at the pins.
   * - V4. Stale figures: spacings under 30 cycles come from 46- to 52-byte packets, flow packets can request every 27.6 cycles, not 38, the scrubber's load is 24 busy cycles in 27.6, and a lane can have two requests outstanding and two open packets.
     - minor
     - The Specification and Interface restate them; the response bound of 26 edges leaves one request outstanding.
     - Lane spacing test; ``flow_latency`` (worst 26 edges with lanes, walker and scrubber clears, none of about 15,700 responses at or after the lane's next request).
   * - V5. Back-to-back 2-byte runts lap a sub-ring in about 1 us, and a scrub pass under contention takes longer than the two laps between a link becoming stale and aliasing with two lap bits.
     - minor
     - Three lap bits in the bucket (tag hash[26:11]); six laps between stale and alias against a worst pass of 4.3 us.
     - ``runt_laps`` (tests/top_rev2): idle flows' links alias about four laps into the runts on release 1.3 (walks end as a descriptor mismatch), none in ten laps on revision 2.0.
   * - The cross-lane order was promised for packets 1 ns apart, but two lanes' synchronizers may sample up to 70 ps apart within the core clock's skew, so two requests that start 1 ns apart can reach the flow table in one cycle and be served in lane order, later packet first.
     - serious
     - The Interface promises pin order for packets at least 2 ns (one lane cycle) apart, and for a lane whose clock runs until the packet's request point.
     - ``order_boundary`` (tests/top_rev2): pairs 2.0 to 2.5 ns apart with the later packet on the lower lane.
   * - A lane clock that stops between a packet's start and its request point delays its request, so a packet of another lane that started later is chained ahead of it.
     - moderate
     - The Interface states the order for lanes whose clock runs until the request point, and otherwise by the request.
     - Interface text; not simulated.
   * - The scrubber cleared a link one lap or more behind (W - P of 512 or more), but the walker drops a link only when W - P is over 512. A lane that stops at exactly W = P + 512 lost its flow's head while its packets were intact.
     - moderate
     - The scrubber's stale test is the walker's lapped test, W - P over 512.
     - ``lap_boundary`` (tests/top_rev2).
   * - The lap-alias budget counted a scrub pass of one bank, but the Specification did not say that each bank has its own scrubber; one scrubber over 2,048 buckets would take 7.7 us.
     - moderate
     - The Specification states one scrubber per bank, as the RTL has.
     - ``runt_laps``; flow-table unit bench.
   * - The 27-cycle request spacing is 26 ns counted in core cycles less one, so it holds only for a core period of at most 962 ps; a 1 ns test clock would let a second request leave before the first response.
     - moderate
     - The Interface states the 962 ps condition, and the writer keeps its waiting contexts in request order, two deep, so a second request in flight is still credited right.
     - Lane spacing test at 29 edges on revision 2.0; ``review_eco3`` cases at 27 to 29 edges (the bench's own check of one request outstanding still fails them, listed in signoff/pending).
   * - The partition's outline (5,192 um2 at 58% for release 1.3's 15,048 cells) cannot hold the two new contexts, and the top's size headroom of 3,487 cells was computed on release 1.3's count.
     - serious
     - Outlines derived again at the first synthesis: 17,929 partition cells on 95.04 x 63.18 um and 47,456 top cells under the 48,000 size check, the top at about 3.5:1 (Size, Floorplan); the locked die-area goals are listed as pending until the RTL freeze.
     - First full pass (runs/rev2_first_pass.rst).
   * - Configuration packets count as lane starts, so a lane reset would store phantom descriptors if the core side counted only stored starts.
     - not a fault
     - The writer counts every start it takes, configuration packets included; the Specification says so.
     - Lane spacing test, case of configuration packets before a lane reset.
   * - A frame low for only one half-word between packets would let 46-byte packets start every 12 lane cycles, under the spacings that the derivation rests on.
     - not a fault
     - The gearbox takes no start in the lane cycle after a packet that ends on a rising-edge half-word, and a packet ending on a falling-edge half-word ends only at a low rising-edge half-word, so starts stay 13 lane cycles apart; the Specification says so.
     - Lane spacing test, frame glitch cases.
   * - ``FIFO_DEPTH`` 3 drops entries on back-to-back runts, and a dropped mark entry shifts every later flow request to the next packet until a reset.
     - moderate
     - The Interface allows ``FIFO_DEPTH`` 4 to 6 only; the partition is built at 6.
     - ``front_depth3`` (listed in signoff/pending).
   * - The Specification's new sentence on packets without a flow contradicted the Interface's rule that a 46- to 95-byte packet waits for its request point.
     - minor
     - Corrected: such a packet is settled at its request point.
     - Text.
   * - The four-context count rests on a request latency of 65 to 66 cycles measured on release 1.3, and the scrub pass on a clear two cycles after its scan.
     - minor
     - The lane spacing test asserts the request latency; the flow-table unit bench runs scan and clear in the leftover cycles.
     - Lane spacing test; flow-table unit bench.
   * - A walker lookup now waits behind every lane request of its bank. The writer model's analysis puts the longest wait at about 216 cycles with eight lanes sending 46-byte flow packets into one bank, where release 1.3's round robin served it after at most eight lane requests and a clear.
     - minor
     - Kept: the requirements bound no trigger latency, and the lanes' load leaves the bank free for 3 of every 27 cycles on average. The wait delays one walk, not a packet.
     - The flow-table unit bench checks that a waiting lookup takes the first cycle that the lanes leave. The top bench's ``walker_wait`` measured 24 cycles at worst with eight lanes in one bank, and the 27-cycle spacing bounds it at 24 cycles behind the lanes and one of the scrubber (Models document); the 216 cycles counted more lane work than the spacing allows.
   * - The walker sends a trigger's start record and raises its lookup in the same cycle, and the lookup can then wait up to 24 cycles behind lane requests. A lane's head write in that wait is seen by the walk, and the packet's descriptor can be written before the walker reaches it, so the walk would export a closed packet stored after its start record. The Interface says that a head written before the lookup is an open packet, and the top bench accepts heads only until the start record left. Found from the walker's RTL while measuring the wait; not simulated.
     - minor
     - No design change. The Interface states the window as ending at the lookup's read, at most 25 core cycles after the start record leaves the export port, and a head written before that read is walked, open or closed.
     - ``walker_wait`` (31 walks of loaded flows under load, none failed); ``late_head`` (32 heads written between the start record and the lookup read, each taken by its walk).
   * - Stale text: a 46-bit decrement (now 45), a lap wrap of 73 years (nine at the fastest lap), no row for a scrubber clear against a trigger lookup, floorplan figures rounded off the 0.432 um grid.
     - minor
     - Corrected; the outline figures are those of the floorplan script.
     - Text.
   * - A lane reset whose core-side copy stops the writer in the cycle after it took a packet's last word drops the registered end, and the context closes as aborted with every byte counted and no flow, although the Interface (Resets) stores a packet whose end was taken as its length decides. At the top every later walk of the flow passes such a packet as aborted. The configuration decoder takes the same end.
     - serious
     - The writer takes a registered end whatever the lane reset does, and aborts only a packet whose end is not registered; a configuration packet whose end was taken is carried out.
     - ``reset_order`` gate, ``end_then_reset`` (43 of 330 cases per depth failed before the fix); top bench ``reset_after_end`` (5 of 17 whole packets stored aborted before).
   * - A core reset in mid-packet resets the crossing FIFO's read side at once, while the lane side goes on writing until the request raised after the release has crossed. Writes whose index is a depth ahead of the reset read pointer are judged full and counted in ``LANE_STATUS[31:16]``, which the Interface keeps at zero for depths 4 to 6. A lane reset that reaches the core side while the lane clock is stopped gives the same order.
     - moderate
     - The read side keeps its pointer and drops every entry while the core side is stopped, and is reset only once the acknowledge shows the write side in reset (Specification, Resets).
     - ``reset_order`` gate, ``core_reset_drop`` and ``stop_reset_drop`` (11 to 30 cases per depth failed before the fix); top bench ``core_reset_status`` (8 of 96 reads before).
   * - The walker's assertion ``limit_ahead`` compared the limit registered a cycle ahead with the limit of the check cycle, so it fired on a ``WALK_LIMIT`` write in the cycle before a descriptor check, which is legal. The walks were right.
     - minor
     - The assertion compares with the limit of the cycle before the check; the Interface states when a write during a walk applies.
     - Top bench ``walk_limit_writes`` (the assertion fired before the fix; 20 of 289 writes land in the cycle before a check).
   * - The Interface said that a lane reset of fewer than four edges neither steps nor loses a count. With one or two edges the lane side leaves reset before the core side's run flag has crossed back, and a 2-byte runt sampled at R+1 is neither stored nor counted.
     - minor
     - The clause is deleted: such a reset is below the Interface's least reset of four edges, and the Specification (Resets) says why four are needed.
     - Text.
   * - In shift mode a partition's lane-clock registers reach the scan clock about 90 ps after its core-clock registers (typical corner, run 28's trial), and the ports counted from the register nearest the mean of both groups, which fell in either group by corner. A new layout missed shift hold at TT by 33 ps on ``scan_in``, ``lane_rst_n`` and ``lane_data`` against a core-clock reference.
     - moderate
     - The partition's shift constraints time the core-clock registers on a clock of their own on the ``core_clk`` pin, and each port counts from the mean of the group it reaches (Specification, Modes).
     - Sign-off of the partition, run 28.

.. _Back end closure: ../runs/back_end_closure.rst
