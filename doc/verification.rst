Verification
============

The top of Dojran-CAP is verified by one self-checking SystemVerilog testbench, ``dojran_cap_tb``, which drives every top port and checks every exported word against a model of its own.
The model follows the Interface document only, and the ports' meaning from the Units document, so the bench sees the design as the MAC, the rule engine and the DMA engine do.
The design stands once in the bench, as ``dut``, with no parameter override and no reference into it, except for probes that only a build with the define ``INTERNAL_CHECKS`` contains (Revision 2.0 tests).

Stimulus
--------

``core_clk`` runs at the period given by ``+period_ns`` (0.941 ns by default).
The eight lane clocks run at 2.000 ns with offsets between -250 and +310 ppm and with different phases, so they are asynchronous to ``core_clk`` and to each other.
Lanes 2 and 3, 4 and 5, and 6 and 7 are set 0.7 ns apart in phase, which the order run uses for packets that start 6.7 ns apart.
``scan_clk`` toggles at 10 ns in every run except the workload, and ``scan_en`` is held low. ``scan_mode`` is low except in one step of the mixed run.

Each lane driver sends the stream of the Interface document, section Lane stream, on both clock edges, and changes data and frame midway between edges.
A packet carries the 8-byte lane header (timestamp and ``wire_len``) and an Ethernet frame built field by field: zero to two VLAN tags (TPID 0x8100 or 0x88A8), IPv4 with options or IPv6, TCP or UDP, with random addresses and ports.
Packets without a flow (later fragments, other IP protocols, other EtherTypes) still carry the addresses and ports of a flow at the usual offsets, so that a parser which links them is caught.
Configuration packets carry EtherType 0x88B5 behind zero to two tags.
Runts are cut to as few as two lane bytes.
A packet has a flow in the model when its headers give one and its lane bytes reach the last port byte, whatever its length, and it is aborted unless its half-words and ``wire_len`` agree as the Interface document requires.
An aborted packet's ``stored_bytes`` counts all its lane bytes, so the random pad byte of an odd frame is counted.
Flows that share a bucket and tag but differ in hash bits [31:28] are built from the linearity of the CRC.

Model
-----

The model keeps, per lane, the next ring position, and gives each stored packet its descriptor position at the packet's start and its data words after it.
Configuration packets and discarded packets reserve nothing.
Each packet's flow request is placed at its 24th lane cycle at the pins.
At that point the model updates its own flow table: the packet becomes the new head of its bucket, and its back-pointer is the old head when the tags agree and null otherwise.
The flow hash is the bench's own CRC-32C, which is checked against 0xE3069283 for ``123456789`` at the start of every run.

The bench never lets two lanes' requests to one bucket fall closer than 6.5 ns, because the Interface document gives no order for them, and it fails a run that would.
Where the outcome depends on timing, the bench accepts exactly the outcomes the Interface document allows, with the bounds below.

.. list-table::
   :header-rows: 1

   * - case
     - accepted
   * - trigger lookup
     - any head that the bucket held from 80 ns before the trigger was taken until 25 core cycles after the start record left; with ``INTERNAL_CHECKS``, exactly the last head written before the walker's lookup read
   * - open packet
     - passed without export if its end or its request was less than 150 ns before the trigger was taken, or it had not ended
   * - aborted packet
     - never exported, counted as aborted or, while it may still be open, as open
   * - lapped link
     - end reason 1 only where the lane had reserved the position 512 words later by the end record
   * - data word
     - exact bytes and ``exp_tkeep``, or ``exp_tkeep`` all low where the lane had reserved the position 512 words later
   * - stale bucket
     - a null back-pointer or the old link, where the old head was one lap behind at the request
   * - counters
     - events that ended 300 ns or more before the reading packet started, up to all events started before the response
   * - scratch registers
     - the last write that certainly came before the read (same lane, or 300 ns apart), or any write that may have overlapped it
   * - packet at a reset
     - stored or discarded, resolved by reading ``WPTR_ADDR`` and ``WPTR_LAP`` back

The chain order is checked strictly: each exported packet must be the next closed packet of the model's chain from the accepted head.
A packet of another hash on the chain, open or closed, must end the walk with reason 2.
Where the bench knows a register exactly (scratch values, and counters read in a quiet moment), it checks the value exactly.
Every read of ``LANE_STATUS`` must show a drop count of zero in bits [31:16], and every run that reads counters ends by reading ``LANE_STATUS`` of all eight lanes.

Checks
------

Every exported word is checked for its record type, length, ``exp_tlast`` and ``exp_tkeep``.
Trigger start and end records are checked field by field, including the trigger number, which counts the accepted triggers from core reset with the first trigger numbered 1.
Packet descriptors are compared with the model in every field; the back-pointer's lane, address and lap are compared only where it is valid.
The end record's counts and reason must match the walk that the model allows.
Read responses are matched by lane and tag, in order per lane, and their data are checked against the register model, with the no-register bit for addresses outside the map.
An export word that changes or is withdrawn while ``exp_tready`` is low fails.
During core reset, after three cycles, ``exp_tvalid`` and ``trig_ready`` must be low, and ``trig_ready`` must stay low for 256 cycles after the release.
After the first reset, ``trig_ready``, ``exp_tvalid``, ``exp_tlast``, ``exp_tkeep`` and every valid byte of ``exp_tdata`` must be known.

Runs
----

A run is chosen by ``+test=NAME`` and ``+seed=N`` (1 by default).
Every run has a watchdog, and ends with ``BENCH PASS``, or with an error and ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks beyond the common ones
   * - ``workload``
     - all eight lanes at full rate with 1,500-byte frames of two flows, staggered by 94.5 ns, ``exp_tready`` high, two triggers while the lanes write; other seeds change the lane order and the trigger time
     - each walk exports at least 16 packets; prints ``FIGURE export_rate_pct N`` over those walks
   * - ``mixed``
     - zero to two tags, IPv4 with and without options, IPv6, TCP, UDP, first and later fragments, other protocols, non-IP, runts, longer and shorter frames than ``wire_len``, one oversize frame, odd lengths, 60 and 100-byte frames, two flows in one bucket, a short packet followed at once by a runt on every lane, with runts that end after and before the packet's request point, three short packets each followed by a 2 to 6-byte runt on a flow of each lane's own, later fragments at offsets that are multiples of 256 bytes, each lane writing its own ``LANE_SCRATCH`` with a value and its complement and sending operation codes 0x00 and 0x03, a lane reset released mid-packet, and configuration reads with every clock stopped low and ``scan_mode`` high, driven on ``scan_clk``
     - a chain of twelve short packets exported whole, every short packet followed by a runt exported, the scratch values and ignored codes exactly, the write pointer after the lane reset and ``PKT_DISCARDED`` of 0 on every lane, every read in capture mode answered, a trigger on an unused flow ends with reason 4, ``WALK_LIMIT`` of 3 ends a walk with reason 3, and 0 removes the limit
   * - ``config``
     - reads of every lane and top register from other lanes, unmapped addresses, writes from any lane, writes to read-only and unmapped registers, ignored operation codes, a burst of 16 reads with ``exp_tready`` held low, all-ones, all-zero, random and complemented data written to every scratch register from every lane with zero, one and two tags and read back
     - response records, scratch values and ``CFG_PACKETS`` of every lane exactly, exactly eight reads answered in the stall, ``CFG_READ_DROPS`` and the responses' drop count equal to the reads dropped
   * - ``backpressure``
     - random traffic of five flows, ten triggers, random ``exp_tready`` and a 300 ns stall
     - export stability and all walks
   * - ``lap``
     - lane 0 only: a flow held by ``exp_tready`` low while lane 0 writes a lap over it, then flows in every bank, with bucket address bit 2 clear and set, left idle for more than four laps
     - data words with ``exp_tkeep`` low, reason 1, and reason 4 for every idle flow
   * - ``core_reset``
     - a core reset alone in mid-traffic and mid-walk, a trigger offered during the reset and packets offered in the first cycle after it, packets during the sweep, then a second reset with five to eight runts on each lane during the sweep
     - ``PKT_DISCARDED`` of every lane exactly after the second reset, ``trig_ready`` timing, the first trigger ends with reason 4 and number 1, the first packet after the sweep at position 0, ``PKT_DISCARDED``, ``PKT_STORED``, ``WPTR_ADDR``, ``STATUS``, ``TRIG_COUNT``
   * - ``lane_reset``
     - each lane's reset alone, 80 cycles into a packet, a packet in the first cycle after each release, then lane 5 reset with its clock stopped and released before the clock returns; on lanes 2, 3, 6 and 7 the release comes while the cut packet is still on the pins, and on odd lanes the first packet after the release comes once the lane is up, and on every lane resets swept from 62 to 69.5 ns after a short packet's start while the next packet is in progress
     - that first packet stored at the exact write pointer, ``PKT_STORED`` and ``PKT_ABORTED`` of every lane exactly, the cut packet passed as aborted, each swept short packet exported with its exact descriptor or left out of its bucket, ``LANE_STATUS`` during and after each reset, every lane 5 register answering while its clock is stopped, ``PKT_ABORTED``
   * - ``order``
     - long then short packets of one flow on lanes 2 and 3, 4 and 5, 6 and 7, started 6.7 ns apart, 48 triggers at each cycle offset from a flow-table update, packets in a trigger's bucket with its tag and another hash, open and closed, one flow in progress on all lanes; other seeds change lengths and lanes
     - chain order, open packets passed, reason 2 with nothing passed at a packet of another hash, eight open and eight exported on the last walk
   * - ``flow_runt``
     - on each lane's own flow, closed packets of 60 to 100 bytes alternating with runts cut at the last port byte, two bytes before and after it and at 92 lane bytes, a frame of 50 bytes, and a 70-byte frame under a ``wire_len`` of 80, with zero to two tags, IPv4 options and IPv6
     - each walk exports the seven closed packets and passes exactly the runts whose lane bytes reach the last port byte, with reason 0; write pointers, ``PKT_STORED`` and ``PKT_ABORTED`` exactly
   * - ``odd_abort``
     - on each lane's own flow, odd frames longer and shorter than an even ``wire_len``, an odd ``wire_len`` under a longer odd frame, a non-IP odd frame, and a frame one byte shorter than an even ``wire_len``, between closed packets
     - the last kind exported as closed with its pad byte as the frame's last byte, the others passed as aborted, with reason 0; write pointers, ``PKT_STORED`` and ``PKT_ABORTED`` exactly
   * - ``unaligned``
     - reads one, two and three bytes off every lane and top register, writes at such addresses to every scratch register and to ``WALK_LIMIT``, then aligned reads
     - every unaligned response zero with the no-register bit and the address as sent, the scratch values and ``WALK_LIMIT`` unchanged, ``CFG_PACKETS`` exactly
   * - ``clock_stop``
     - in two groups of four lanes, each lane's clock stopped a given number of rising edges after a flow packet's last half-word and started again after 300 ns: frames of 200 and 201 bytes after 3 and 4 edges, frames of 60 and 61 bytes one edge before and at the 27th edge after their first half-word, and on each lane one packet cut by a lane reset while its clock is stopped
     - ``PKT_STORED`` and the write pointer while the clock is stopped, read through a running lane, with the packet stored exactly when the Interface document says; after the lane reset, the packet stored at once, as aborted unless all its words had crossed, the write pointer unchanged when the clock runs again; each walk exports the packets left open and passes the aborted ones that have a flow

The runs are listed for the bench check as ``+test=workload``, ``+test=workload +seed=2``, ``+test=mixed``, ``+test=mixed +seed=2``, ``+test=config``, ``+test=backpressure``, ``+test=backpressure +seed=2``, ``+test=lap``, ``+test=core_reset``, ``+test=lane_reset``, ``+test=order`` and ``+test=order +seed=2``.
Together they take about 6 seconds in a Verilator build of the RTL.
The bench check takes twelve runs at most, so ``+test=flow_runt``, ``+test=odd_abort``, ``+test=unaligned`` and ``+test=clock_stop`` are listed as an extra bench, which the coverage and mutant checks run and a release does not.
``tests/bench/run.sh NAME`` runs any one of them, and ``RTL_DIR`` points it at another copy of the RTL.

A further run, ``+test=early_cut``, resets each lane 1 to 20 lane cycles into a 400-byte packet, holding ``lane_rst_n`` low for 4.25 lane cycles at odd cuts and 40 ns at even ones, with a 4-byte runt right ahead of the packet at cuts of 1, 2, 3 and 6 cycles.
It checks that a packet cut in its first 8 lane cycles, before its 33rd byte reaches the pins, advances the write pointer by exactly one word, that a later cut advances it by one word and at most one more than the words that had reached the pins, that a runt right ahead of a cut is stored whole or as a descriptor alone, and ``PKT_STORED`` and ``PKT_ABORTED`` of every lane exactly.
It failed on the RTL of runs 11 to 13, where a packet cut within its first 12 lane cycles, and a runt still in the crossing FIFO, left nothing in the ring and were counted nowhere, on all eight lanes.
It passes on the present RTL, and the ``+test=lane_reset`` run calls it after its own checks, since the bench check takes twelve runs at most.

The descriptor of a packet cut before its first word is never exported, because it is aborted and has no flow, and the bench has no reference into the design.
The lane partition's bench therefore checks it at the partition's ring pins: with ``+early_cut`` it cuts a packet in each of its first 12 lane cycles, holding ``lane_rst_n`` low for four lane cycles, and compares each descriptor field by field with a descriptor alone, and the pointer, ``PKT_STORED`` and ``PKT_ABORTED``.
``make unit`` runs it as ``lane_early_cut``.
The same bench stores odd frames whose ``wire_len`` disagrees and checks that ``stored_bytes`` counts the pad byte and that the data word holds it as driven.

The lane front end's bench runs at ``FIFO_DEPTH`` 3, 4, 5 and 6, and at depth 3 it fails on the back-to-back runts as the Specification derives (``front_depth3``, listed as pending).
Besides its packet checks it counts, at each lane clock edge, the entries that meet a full FIFO, and compares the count since the last lane reset with the front end's drop count, after back-to-back 2-byte runts and after a phase in which the core side takes nothing while runts arrive.

Counts across resets
--------------------

The lane registers' drop and discard counts across resets are checked at the partition's pins by ``count_reset_tb``, which is the bench of the partition's release 1.1 sign-off configuration.
Its ``+test=lane_reset`` run resets the lane with its counts at 0, 1 and 14 drops and at 0, 1, 32,768 and 65,534 discards as controls, at 15 drops and at 65,535 discards, and twice in mid-traffic with runts every two lane cycles, and it reads ``LANE_STATUS`` bits [31:16] and ``PKT_DISCARDED`` exactly after each reset and after the traffic that follows.
Its ``+test=core_reset_alone`` run resets the core alone while the lane side's counts stand at one, and ``+test=scan_clock`` counts discards with the lane clock taken from ``scan_clk``.
Discards are runts sent while ``flow_ready`` is low; drops occur only at ``FIFO_DEPTH`` 3, which ``tests/lane/run.sh count`` sets through a define, so the sign-off form, at the design's depth of 6, sees the drop count at zero alone.
On the release 1.0 RTL both runs fail, with one count too many at each wrap and after the core reset; on release 1.1 they pass (``make unit`` runs them as ``count_reset``, ``count_reset_core`` and, on the release 1.0 RTL, ``count_reset_1v0``, listed as pending).
The partition's own bench, ``lane_tb``, runs in that configuration as an extra bench for coverage and mutants, with its checks on internal signals left out (define ``PINS_ONLY``), since the mutant check builds a flat design.

The review bench of the change (``tests/review_eco1/run.sh``) replaces the synchronizer with a model whose bits arrive two or three cycles after they change, and sweeps lane resets over every drop count, many discard counts and every phase of a count step, core resets, overlapping resets and stopped lane clocks.
Three of its groups fail on release 1.1 and are listed in the Design review and as ``review_eco1`` in signoff/pending.

Restarts and first accesses
---------------------------

Release 1.2's partition sign-off simulates ``traffic_restart_tb`` on the RTL and on both netlists.
It carries full packet traffic, normal packets of 60 to 1,518 bytes, runts, wrong lengths, back-to-back shortest frames and one packet past the cut length, and checks every ring write, descriptor and register read against its model.
Its ``+test=traffic_resets`` run mixes in configuration packets, IPv4 fragments, packets inside a runt's request point, ``LANE_SCRATCH`` read-back, lane resets between and inside packets, second lane resets swept over the handshake after a lane reset and after a core reset, and core resets mid-packet with a read and a ``LANE_SCRATCH`` write in the first cycle after each.
Its ``+test=clock_stops`` run stops the lane clock after 0 to 5 edges of a lane reset, with the pin released during the stop or after the restart, with runts and with an open packet, and ends with packets captured on ``scan_clk`` under ``scan_mode``.
A third run, ``+test=count_wrap``, repeats the clock-stop cases after 65,535 runts; it runs in ``make unit`` only, since a netlist takes about 100 s over it.
The sign-off form sees the drop count at zero, the design's depth of 6 dropping no entry.

The directed ``count_restart_tb`` (``tests/lane/run.sh restart``) runs at depth 3 with both counts at their wraps: the clock stopped at each of the first six edges of a lane reset, resets of 1 to 4 running edges, the Interface's least reset of four edges, a second lane reset in each phase of the handshake, accesses in the first cycle after each reset, and overlapping resets.
``make unit`` runs it on the RTL as ``count_restart``; release 1.1's RTL failed it (Release notes).
Their results are in the run record Count restarts and first accesses.

Short first words
-----------------

The directed ``stale_type_tb`` (``tests/lane/run.sh stale``) sends a 96-byte packet whose three words each leave a chosen header in the gearbox's packing register, then a packet of its own kind and length, and checks the second packet against the Interface on every ring write, descriptor field, flow request and hash, configuration access and counter.
Ten leftovers (none, zeros, IPv4, IPv6, three 0x8100 TPIDs, three 0x88A8 TPIDs, and 0x88B5 behind zero, one and two tags) meet nine kinds of own packet (IPv4 plain, with options, behind one and two tags, a later fragment, IPv6, and configuration packets behind zero, one and two tags) at every length from 2 to 64 lane bytes, with nothing, a lane reset or a core reset between the two packets.
Lengths are even, because lane bytes arrive in half-words.
Trains of 32 back-to-back runts and well-formed packets of every kind, whose flow and hash are checked, complete the 8,850 cases.
A packet that ends before a field never takes that field from another packet: it is stored as aborted and counted, with flow and hash zero when it ends before its transport ports, while a packet whose own bytes carry 0x88B5 at its type position is a configuration packet and is neither stored, counted nor carried out when it is not well-formed.

On release 1.2's RTL the test fails in 1,326 of the 8,850 cases, each a short packet lost behind a configuration leftover, at every length up to 20 lane bytes behind no tag, 24 behind one and 28 behind two; a lane or a core reset between the packets changes nothing, since neither clears the packing register (gate ``stale_type_1v2``, listed in signoff/pending).
On release 1.3's RTL it passes (gate ``stale_type``).
The traffic bench's ``+test=short_packets`` mixes 128 short packets behind the same leftovers into normal traffic with lane and core resets, and is part of the partition's sign-off bench from release 1.3; it fails on release 1.2's RTL with 14 packets never stored.
Release 1.3's partition configuration carried a fault, ``eco3_fix_out``, that took the change out and failed that bench; revision 2.0 has the change in its RTL and no such fault.

Flow response latency
---------------------

``tests/flow_latency/run.sh`` drives the top's flow table alone at its ports, with the lanes' request and response registers in the bench, and measures each response in core edges from the request register to the response register.
Eight lanes request one bank, each as soon as its last response has arrived or every 27 or 28 cycles, alone, with a walker lookup after each of its results, with scrubber clears of stale links, and with both.
On revision 2.0 the worst response is 26 edges in all four groups, and none of about 15,700 responses comes at or after the lane's next request; the test fails unless each worst figure is 26.
Release 1.3's flow table gives 26, 27, 28 and 29 edges on the same bench.

Revision 2.0 tests
------------------

The tests below were written for revision 2.0 from its Specification and Interface and were run on release 1.3's RTL first, where each fails; the failing runs are in the run record Revision 2.0 first pass.

The top bench's runs ``flow_contention``, ``cross_lane_order``, ``open_two``, ``runt_laps``, ``order_boundary`` and ``lap_boundary`` are built and run by ``tests/top_rev2/run.sh`` with the define ``INTERNAL_CHECKS``, which adds probes at each partition's ``flow_req`` and ``flow_rsp`` ports, on the writers' context vectors and on the open-packet entries.
The probes fail a run when a lane's request leaves while its previous response is outstanding, when a response comes without a request, and when a context or entry is held for more than 5,200 core cycles or is still held once every lane has been idle for 300 ns.
The sign-off command rejects a bench that reaches inside ``dut``, so the sign-off build has no probes; ``cross_lane_order`` and ``runt_laps`` run there with their pin-level checks alone, as extra bench runs of ``dojran_cap``, and ``flow_contention`` and ``open_two`` stop at once without the define.
``tests/top_rev2/README.rst`` describes each run.

The lane spacing test (``tests/lane/run.sh spacing +worst_response=N``) drives one partition at its pins with every length from 1 to 96 lane bytes at the shortest spacing the pins allow, trains of three 46-byte packets and a runt, frame glitches of one half-word, configuration packets before a lane reset, and lane resets, core resets and clock stops, with flow responses after 5 to N edges.
Every packet must be stored with its own back-pointer or counted; requests must leave 65 to 66 cycles after their packet's start and at least 27 cycles apart, and no request may leave while a response is outstanding.
``make unit`` runs it at N = 26, the Interface's bound.
At N = 29, beyond the bound, revision 2.0 stores every packet with its own back-pointer, since the writer keeps two waiting contexts in request order, and the test fails only on its own rule of one request outstanding.
No case of the spacing test held all four contexts of revision 2.0 at once; the most was three, with the first context free one cycle before the runt's word in the closest case.
The partition bench's run ``writer_contexts`` holds all four with the writer model's three-context counterexample at the pins: two 46-byte flow packets back to back, answered after 26 and 5 edges, a 40- to 44-byte runt one idle lane cycle later, then a 2-byte and a 4-byte runt, over 64 clock phases.
The 4-byte runt found contexts 0 to 2 held and took the fourth in 16 of 384 such trains, in none with no idle cycle or two; the first packet's context is freed at cycle 67 from its first word, and the 44-byte runt's descriptor then waits four cycles behind the 2-byte runt's word, its hold and two cycles of the wrong ring phase.

The Murphi writer model checks the four contexts for one lane (three fail), and the flow-table pipeline model the arrival order of two lanes (Models document).
The unit benches of the flow table, the walker and the flow latency were brought to revision 2.0 together with its RTL: the flow-table bench checks arrival order, single-write clears and their cancels, and the walker bench both entries of a lane, a reused entry and stale links at an open packet's address.

``review_eco3`` passes 173 of its 176 cases on revision 2.0.
Its three failing cases drive responses after 29 edges, and the bench counts the lane's next request as a mismatch by release 1.3's rule of one request outstanding; every packet in them is stored with its own back-pointer (listed in signoff/pending).

Not covered
-----------

Revision 2.0's sign-off configurations left these mutants alive in run 23, and the answers to them followed.
The partition's (bench traffic_resets, clock_stops and short_packets) left 0 and 14 of 30 and 93, 95, 98 and 100 of the 20 in control logic.
The partition bench's run ``writer_contexts`` (trains of short flow packets at the shortest spacing with responses at 26 edges over 16 clock phases, full 48-bit timestamps, and a check that no descriptor is written before its flow response) catches 14, 93 and 98 on hand-mutated copies and is now in ``designs/cap_lane.json``.
A run of the command's bench, coverage and mutant checks on that configuration after run 25 (``--only lock,design,bench,coverage,mutants``) caught 29 of 30 and 18 of 20.
Mutant 0 changes a timestamp bit of the writer's fourth context, which no case reached until ``writer_contexts`` gained the trains above; in them only the packet that takes the fourth context has timestamp bit 23 set, and a hand-mutated copy fails with 16 timestamp errors.
The command's mutant check then caught 30 of 30 and 18 of 20 (run 27, runs/rev2_closure.rst).
Only those 16 trains, which depend on the clock phase, reach the fourth context, and the count of them is printed only in a build with ``INTERNAL_CHECKS``, so a later timing change could lose them without a failing check.
The bench's packet driver leaves no idle lane cycle for a gap of 1, as for a gap of 0, and a gap of n + 1 gives n; the new trains allow for it, and the older calls with a gap of 1 send their packets back to back.
Mutants 95 and 100, ``item_sop`` stuck low and ``item_word`` stuck high in the parser, change the item stream only in cycles or mark entries that no reader takes, as in earlier releases.
The top's (design.json's twelve runs and the extra runs) left 0, 12 and 20 of 30 and 98 and 108 of 20.
Mutant 12, a back-pointer bit of lane 7's second open-packet entry, shows only when that entry loads, which ``open_second`` never brought about.
The top bench's run ``second_entry`` loads it in each of its 96 trials: two 46-byte packets of one flow on lane 7 are answered after the seven other lanes, and the words of two runts behind them hold each descriptor write a few cycles, so the second response comes while the first entry is held and the walker passes the second packet by the second entry.
On a copy of the RTL with that bit held high, the 40 walks that pass the second packet by that entry end lapped and the run fails with 81 errors; it passes on revision 2.0, and it is an extra bench run of the top's sign-off configuration.
It reaches the entry only at a start phase and cycle parity found with the probes, and its pin-level checks cannot tell a pass by the second entry from a pass by the first, so outside the build with the define only its count of walks that pass the second packet open guards the arrangement.
The second entries of lanes 0 to 6 are loaded by no run.
From the writer's RTL, two data words of one packet in successive FIFO entries (the 32-byte word and the end word of a 34-byte packet) can hold a descriptor five cycles, which would hold an entry 9 edges against the Specification's 8; no run was made to show it.
Two entries per lane still suffice then, because a lane's third response comes at least 33 cycles after its first.
The top bench's run ``walker_wait`` sends 46-byte flow packets back to back from all eight lanes into one bank with a lookup always waiting; in a build with ``INTERNAL_CHECKS`` the walker waited 24 cycles at worst behind eight lane grants, against the Models document's bound of 24 and one scrubber cycle.
One seed was run, and the arrangement of a scrubber grant ahead of the lookup was not searched for.
The walker raises its lookup in the cycle that it sends the start record, so a lookup that waits behind lane requests reads the bucket after the start record has left, at most 20 cycles after it in the top bench's runs with ``INTERNAL_CHECKS``, against the Interface's 25.
The bench accepts heads requested up to those 25 cycles after the start record at the pins, and in a build with that define it walks exactly from the last head written before the read.
The top bench's run ``late_head`` lands 32 heads between the start record and the read, and each of them is taken by its walk.
Top mutants 0, 20, 98 and 108 change only aborted runts' fields, a FIFO entry written half a lane cycle early with the same data, a drop count that stays zero at depth 6, and the stored bytes of aborted descriptors, which no port shows (tests/top_rev2/README.rst).

The reset-order test (``tests/lane/run.sh order``, gate ``reset_order``) drives one partition at ``FIFO_DEPTH`` 4, 5 and 6 at its pins.
``end_then_reset`` sweeps a lane reset in 100 ps steps from 0.2 to 1.2 ns after edges 20 to 24 of a 68-byte and edges 28 to 32 of a 100-byte flow packet, counts by a probe the cases in which the writer took the end one cycle before the reset stopped it, and checks each descriptor, data word, pointer and counter at the pins.
``core_reset_drop`` sends core resets of 1 to 40 cycles into a 400-byte packet and ``stop_reset_drop`` lane resets during a lane clock stop, and both read ``LANE_STATUS`` and later packets.
``config_end_then_reset`` takes a configuration packet through the same sweep.
The top bench's runs ``reset_after_end``, ``core_reset_status`` and ``walk_limit_writes`` take the same three cases at the top, the last one with a WALK_LIMIT write swept one cycle at a time against the walks' descriptor checks, and every test of this paragraph failed on the RTL of commit 274f251 (run record Revision 2.0 faults after the freeze).

The bench does not cover scan shift, because ``scan_en`` stays low and the RTL has no chains; the shift simulations of both levels cover them on the netlists.
The partition's shift constraints cut hold between its lane-clock registers (``scan_clk``) and its core-clock registers (``scan_clk_core``).
The shift simulations support that cut: they shift random patterns in runs of 1 to 32 cycles, so the functional logic behind every flop toggles, and a flop that captured its functional input with ``scan_en`` high would break the pattern that leaves its chain.
They hold the functional input ports constant, as the tester does.

In release 1.2's partition configuration, the extended traffic bench leaves mutants 94 and 96 alive, both in the parser: 94 (``item_sop`` losing its value while ``word_valid`` is low) changes ``item_sop`` only in cycles where every reader is qualified by ``item_valid`` low, and 96 (``item_word`` stuck at one) adds tuple writes only at mark-only entries, whose positions the newest packet's next word rewrites before its flow or hash is used.
With the bench of run 19, which sent no configuration packets and never raised ``scan_mode``, mutants 1, 13, 19, 25, 91, 93, 94, 96 and 97 survived; the extension catches the other seven.
In runs 20 and 21, the first full sign-offs on the extended bench, the command's mutants check caught 30 of 30 mutants and 18 of 20 in control logic, and its coverage check read 97.5% of lines and 97.1% of branches.
Release 1.3's partition configuration, whose bench adds ``short_packets``, leaves the same two parser mutants alive in run 22, numbered 94 and 97 there (``item_word`` at line 139 of the patched parser), with 30 of 30 and 18 of 20 caught and the same coverage.

Mutation testing of the RTL of releases 1.0 and 1.1 (CI sign-off subset run on the RTL of the lane-reset fix) leaves these mutants alive at the default seed, none of which a port shows in zero-delay simulation:

* partition 94 and 96 in the parser (``item_sop`` and ``item_word``), which change the item stream only in cycles or entries that no reader takes;
* partition 103 (release 1.0), the reset value of the lane side's drop counter, which the core side never reads as a count, only as steps of one; release 1.1's sign-off configuration leaves instead partition mutants 5 and 28, the drop count's clear under the acknowledge, which no input reaches at the design's depth of 6, and 93, 94 and 96 in the parser (93 an IPv4 fragment offset whose low byte is zero, which ``lane_tb`` never sends);
* top 0, a constant in the writer's header compare, which changes only runts shorter than eight bytes, and those are always aborted;
* top 19, the clock of one FIFO entry's gate inverted, which writes the entry half a lane cycle early with the same data;
* top 20, the round-robin order of one flow bank, as below;
* top 98, the reset of a lane's drop accumulator, which starts at zero in two-state simulation either way and would show only as an unknown in a four-state run of the same case;
* top 109, the gearbox's ``storing`` reset, which after a FIFO reset sends one stray end or the rest of a cut packet without a start, dropped by the core side because no descriptor context is open.

The top configurations of releases 1.1 to 1.3 leave top mutant 103 alive, which holds the discard condition at one for lane 6's Gray-coded discard count (``discard_gray`` in the lane front end) and leaves its binary count alone.
The count that crosses to ``core_clk`` then stands one above the lane side's own count whenever the lane clock side is out of reset.
At power-up that step reaches the registers while the core reset still holds them, so the mutant shows only after a lane reset of lane 6, as one count too many in that lane's ``PKT_DISCARDED`` for each reset since the last core reset.
None of the listed runs reads that register exactly after a lane reset of lane 6.
The ``mixed`` run does so only on lane 0 and on lane ``seed`` mod 8, and on a copy of release 1.3's RTL with the mutant it fails at ``+seed=6`` and passes at ``+seed=1``.
The run ``+test=discard_exact`` reads ``PKT_DISCARDED`` of every lane exactly, through the next lane, at power-up, after a lane reset of every lane with no discard, after one with three runts sent while ``lane_rst_n`` is low (discarded and not counted), after five to eight runts per lane in a core reset's sweep, and after two more lane resets on top of those counts, the second again with runts inside it.
It passes on the RTL of releases 1.0 and 1.3.
On the mutated copy it fails at each of the four reads that follow a lane reset, on lane 6 alone, reading 1 and 2 where 0 is expected and, at the default seed, 9 and 10 where 8 is.
``make test`` runs it on the RTL (gate ``discard_exact``), and ``dojran_cap``'s sign-off configuration lists it among its extra bench runs.
The sign-off command's bench, coverage and mutant checks of that configuration with it (``--only lock,design,bench,coverage,mutants``, a development run after run 22) caught 27 of 30 mutants and 18 of 20 in control logic, mutant 103 among them, where run 22 caught 17 of 20; coverage stayed at 99.2% of lines and 99.1% of branches.
The configurations of releases 1.0 to 1.2 stay as released.

In release 1.0 the drop and discard counts reach the registers as steps of one of a Gray-coded count that each lane reset restarts, so a lane reset at 15 drops or 65,535 discards adds one count too many; release 1.1 holds the registers' counting through the restart (Specification, section Engineering change 1).
The partition's release 1.1 sign-off simulates its netlists with the count bench only, so the gate-level runs see runts, resets and scan-clock discards, not full packet traffic.
Release 1.3's round-robin order of one flow bank was not checked; revision 2.0 serves a bank's requests in order of arrival, which ``cross_lane_order`` and ``order_boundary`` check for packets at least 2 ns apart at the pins.
Counter wrap, the trigger number's wrap and laps beyond 2\ :sup:`32` are not reached, and the drop count of ``LANE_STATUS`` is seen only at zero by the top bench.
An aborted packet's ``stored_bytes``, pad byte and data words are not exported, so the top bench sees them only through the write pointer, which a pad byte never moves, and only the lane partition's bench checks them.
Where a runt ahead of an early cut may or may not have reached the core side, the write pointer alone cannot tell a runt stored whole with the cut packet lost from both kept as descriptors alone, and only the exact counters separate the two.
The clock stops cover packets whose words have all reached the pins, and a lane reset during a stop only after at least one word has crossed.
A stop inside a packet, or before its first word crosses, is not driven, and neither is a stop after a packet without a flow.
The latency bounds in the model (80 ns to a bucket update, 150 ns to a descriptor write and 300 ns for a register to count an event) are the bench's, not the design's, and a design slower than them fails.
