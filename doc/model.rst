Models
======

The block has four models ahead of its RTL.
A reference model in Python describes the behaviour at the ports at transaction level.
Three Murphi models check the chain protocol: one as messages between lanes, flow table, ring and walker, one as the flow table's pipeline cycle by cycle, and one as a lane's writer in core cycles against the packet starts that its pins allow.
The pipeline and writer models each have a constant ``RELEASE`` that selects release 1.3's design (13) or revision 2.0's (20), and the files are set for revision 2.0.

Reference model
---------------

``model/dojran_cap.py`` uses the Python standard library only.
It holds the lane packet format, the parser and five-tuple, the CRC-32C flow hash, each sub-ring with its 57-bit write pointer, the flow table with its 2-bit lap and the expansion against the lane's write pointer, the scrubber, the open packets, the walker, the export records, the configuration packets and registers, and the read response queue.
It also builds lane byte streams of Ethernet, VLAN, IPv4, IPv6, TCP, UDP and configuration packets.

The model takes event times as inputs, in nanoseconds.
A packet's start time is given; its flow request leaves 24 lane cycles later and its descriptor is written when both its end and its back-pointer are in, unless the caller gives other times.
Requests reach the flow table in the order of their times, and equal times keep the order in which the packets were added.
A data word is written when its last byte has arrived.
A walk starts at the trigger's time and takes one ring read per ``read_step`` (one core cycle by default), and lane events are applied between its reads, so a long walk can meet words that the lane writes again.
The scrubber runs only when the caller asks for it.
A lane clock can be stopped and started again.
While it is stopped, a packet waits for the lane edges it still needs (four rising edges after its last half-word and, for 46 to 95 lane bytes, the 27th after its first), and its flow request waits likewise.
A lane reset stores each packet of the lane that is not yet stored, with the words that reached the core side four rising edges after their last byte, before the reset or before the clock stopped.
A packet that kept no word becomes a descriptor alone, and the packets after it take the next positions.
Read responses stay in the queue of eight until the caller takes them, which stands for the export sending them.

The tests in ``tests/model`` read their inputs from ``tests/cases`` and run with ``tests/model/run.sh``.

.. list-table::
   :header-rows: 1

   * - case
     - checks
   * - ``crc32c``
     - CRC-32C check value 0xE3069283 and four more vectors
   * - ``tuples``
     - five-tuple bit order for IPv4 and IPv6, TCP and UDP, options and two VLAN tags
   * - ``parser``
     - zero to three VLAN tags, fragments, other protocols, IPv4 header length below five
   * - ``lengths``
     - shortest, odd, longest, runt, cut runt, oversize and mismatched lengths; runts ending on and just before the last port byte, with and without a tag; odd frames against an even ``wire_len``, with the pad byte counted, and one byte short, which is well-formed
   * - ``chain_order``
     - a long packet and a short packet of one flow 6.7 ns apart on two lanes are chained in start order
   * - ``lapped_chain``
     - a link to a word that its lane has written again ends the walk as lapped
   * - ``open_packet``
     - a trigger during a packet's open window passes it; a later trigger exports it
   * - ``aborted_chain``
     - aborted and oversize packets are passed and counted, and their back-pointers followed
   * - ``stale_bucket``
     - a bucket left for four laps expands to a wrong lap and ends the walk as a mismatch; with the scrubber it is cleared
   * - ``walk_limit``
     - a configuration write of ``WALK_LIMIT`` ends a walk at the limit
   * - ``keep_low``
     - data words that the lane writes again during a slow walk leave with ``exp_tkeep`` low
   * - ``config_reads``
     - ten reads against eight response slots drop two, and ``CFG_READ_DROPS`` and later responses show it
   * - ``unaligned``
     - reads and writes one to three bytes into lane and top registers answer as unmapped, leave the registers unchanged and count in ``CFG_PACKETS``
   * - ``clock_stop``
     - a lane clock stopped three or four edges after a long packet, before or at a short packet's request point, and after a configuration packet; the request waits for the clock; a lane reset while the clock is stopped keeps the words that had crossed
   * - ``lane_reset``
     - cuts in the first lane cycle, before and after the first word is taken, a runt still in the FIFO or already taken ahead of a cut, a whole short packet before its request, and a long packet after its request; descriptor fields, write pointer and counters

Chain model
-----------

``model/murphi/chain.m`` has two lanes, a sub-ring of four words per lane, one flow, one bucket, one walker with a limit of two packets, and the scrubber.
A packet is a descriptor and one data word.
Lanes reserve and write words, send flow requests, take responses and send descriptor writes; the table links packets, loads open entries and answers lookups; the ring writes descriptors, clears open entries and answers reads; the walker looks up, passes open packets, reads descriptors and data words and checks laps and identity after each read.
Each message has a slot of one, and a message that its receiver's state does not expect is an error.

Positions are kept as ages, the write pointer minus the position, and each ring shifts on every reservation.
The 48-bit lap therefore needs no bound in the model and states do not repeat by lap.
The bucket keeps the true age of its link, and each use of the bucket asserts that the link is less than three laps old, which is where two lap bits expand exactly whatever the address.
Revision 2.0's three lap bits expand exactly up to seven laps, so the check is stricter than that format needs.

The model checks the following.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - no data word is exported as valid unless it is the word stored at that position in that lap, and no bucket link is used at three laps or more
   * - open packets
     - a hop either passes an open packet or reads a written descriptor
   * - data
     - the exported data word belongs to the exported descriptor
   * - order
     - the head found by a lookup is the newest request of its flow, and each hop reaches the next older request in table order
   * - deadlock
     - after traffic stops, every state reaches the drained state; a state without a successor is an error

Two bounds stand for timing that the message model does not have.
A lane sends its next flow request only after its previous descriptor was written.
The writer model below checks the timing behind this for revision 2.0: a response comes before the lane's next request, and a context is freed within ten core edges of its end and its response.
A lane never reserves past its own unwritten descriptor, because a packet stores at most 290 words of the 512.
The scrubber visits the bucket at least once while a lane writes four words, so a link is cleared before it is two laps old.

Pipeline model
--------------

``model/murphi/flow_pipeline.m`` follows one flow bank cycle by cycle, with the pipeline that Units states for ``cap_flow_table`` in its section Top.
Each rule firing is one rising edge of ``core_clk``, and the rule's parameters are the inputs of the cycle before it.
The model has two lanes, the walker, the scrubber and two buckets of the bank.
Flow 0 uses the tracked bucket, whose heads the model keeps.
Flow 1 uses another bucket of the same bank, whose contents the model does not keep, so its requests only take bank cycles and a scrubber read of it finds a stale link or not at will.
The model holds the lanes' request registers, the arbiter, the read stage, the bucket register (the compare stage, which presents the new head for writing), the response registers after the lap expansion, the write at the bank's pins, the scrubber's address and clear flag, the open entries and the walker's lookup and link registers.
A lane request therefore passes six stages from the lane's ``flow_req`` register to its ``flow_rsp`` register, as the Specification's section Cycle budgets gives.

A lane request holds its bank for three cycles (read, compare, write), and a lookup or a scrubber scan for one.
The bank takes no grant in the cycle after a lane's grant and none while a write is at its pins.
The walker asks while its lookup waits, and a scan that finds a stale link makes the scrubber's next access a clear at that address.
The two releases arbitrate and clear as follows.

.. list-table::
   :header-rows: 1

   * - setting
     - arbitration
     - scrubber clear
   * - release 1.3 (``RELEASE`` 13)
     - round robin over the lanes and the walker, starting after the last grant; the scrubber takes only cycles that no lane and no lookup asks for, and never the cycle after its own grant
     - reads the bucket again and writes only if the link is still stale; the bank takes no grant in the two cycles after it
   * - revision 2.0 (``RELEASE`` 20)
     - lanes in order of arrival at their request registers, the lower lane first for requests that arrive at one edge, from an age matrix over the lanes' pending requests; the walker and the scrubber take the cycles that no lane asks for, in turn, and the scrubber never the cycle after its own scan
     - one write of zero, at the edge after its grant, in a cycle that no lane asks for; a lane's head write to that bucket between the scan and the clear cancels it, and the bucket is scanned again

Open entries load at the edge after the response register and clear at the edge that samples the lane's descriptor write, which may be any edge after they load.
The walker's link register loads at the edge after ``look_done`` and is compared with the open entries in that cycle or any later one.
A link found open passes to the entry's back-pointer, which is compared in the next cycle or later.
A link not found open is taken as a descriptor read, and the walk ends there.

A packet is named by its lane and a one-bit count of its lane's requests, which stands for its address and lap.
A lane's lap is one bit, and a head is one lap or more behind when its lap bit differs from its lane's.
The model counts latency from the request register and adds the lane's ``flow_req`` register one edge before it and the lane's ``flow_rsp`` register one edge after the response register.
A request is uncontended when in its first cycle the bank takes grants and no other lane asks (in release 1.3, no other lane and no lookup).

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - order
     - every lane request to the tracked bucket returns the head of the request linked before it
   * - arrival order
     - a lane request is never granted while a request of another lane for the same bucket waits that reached its request register earlier, or at the same edge from a lower lane
   * - lookup
     - a lookup reads the head linked last, or the one before it while that update has not yet been written
   * - open packets
     - a hop either passes an open packet or meets a descriptor whose write the ring has sampled
   * - scrubber
     - a clear never writes over a head of its lane's current lap
   * - idle bank
     - the bank holds the head linked last whenever no access to the tracked bucket is in flight
   * - response latency
     - an uncontended request's ``flow_rsp`` register loads five edges after its ``flow_req`` register, and every request's within 8 edges in revision 2.0 and 11 in release 1.3
   * - lookup latency
     - revision 2.0: a waiting lookup is never passed over in a cycle that the lanes leave; release 1.3: ``look_done`` loads within 11 edges of ``look_valid``
   * - deadlock
     - every state has a successor, and the latency checks hold for every request and for the lookup

The response bounds are the worst cases that the model reaches, and a bound one edge lower fails in each setting.
With two lanes, revision 2.0's worst response is the second of two requests that load their request registers at one edge: the other lane's read, compare and write take three cycles, so the request is granted in its fourth cycle and its ``flow_rsp`` register loads 8 edges after its ``flow_req`` register.
The walker and the scrubber never delay a lane in revision 2.0.
Each other lane costs three cycles, so with the seven other lanes of a bank the worst response is 5 + 7 x 3 = 26 edges, the figure that the Specification derives; the model checks the cost per lane at two lanes and not at eight.
Release 1.3's worst response of 11 edges adds a lookup won in the round robin (one cycle) and a clear of the other bucket granted just before the request (two cycles), which at eight lanes gives 29 edges.

In revision 2.0 a lookup waits behind every lane request.
The model's lanes may request again as soon as their open entry has cleared, so they can hold the bank for as long as they keep requesting, and a run with a lookup bound of 12 edges failed that way.
The model checks instead that a lookup takes the first cycle that the lanes leave.
In the chip a lane's requests are at least 27 core cycles apart, so eight lanes bring at most 24 cycles of work into a bank in any 27 cycles, and a busy stretch of the bank ends within 24 cycles of its start.
A lookup therefore waits at most 24 cycles behind the lanes, and one cycle more when the scrubber takes the first free cycle.
An earlier edition of this document gave about 216 cycles, from a busy period of 8 x 3 / (1 - 24/27), which counts lane work arriving during the wait beyond what the 27-cycle spacing allows.
The top bench's run ``walker_wait``, with eight lanes of 46-byte flow packets back to back in one bank and a lookup always waiting, measured 24 cycles at worst (tests/top_rev2/README.rst).
Release 1.3 served a lookup within its round robin, at most eight lane requests and a clear after it asked.

Each check was run once on a bad input and fails on it.

.. list-table::
   :header-rows: 1

   * - bad input (revision 2.0 unless stated)
     - result
   * - the bank takes a grant in the cycle after a lane's grant
     - order fails when a second request reads the bucket before the first one's head is written
   * - response bound of 7 edges
     - response latency fails on two requests that arrive at one edge
   * - uncontended response in 4 edges
     - response latency fails on the first request
   * - the lower lane is not preferred for requests that arrive at one edge
     - arrival order fails
   * - the walker is served ahead of the lanes
     - response latency fails on the second of two requests that arrive at one edge, when a lookup starts while it waits
   * - the scrubber takes a spare cycle ahead of a waiting lookup
     - lookup latency fails
   * - a clear is not cancelled by a lane's head write
     - scrubber fails when a lane links a fresh head between the scan and the clear
   * - a lane's head is written with its lane's lap at the write instead of its request's lap
     - idle bank fails when the lap steps between the request and the write
   * - release 1.3, response bound of 10 edges (arrival order not checked)
     - response latency fails
   * - release 1.3, lookup bound of 10 edges (arrival order not checked)
     - lookup latency fails
   * - release 1.3's round robin
     - arrival order fails, as described below

The model leaves out the following to finish within five minutes.

* There are two lanes. A run with three lanes had explored 4,820,000 states in 869 s with two threads, without an error and with 1,433,401 states still queued, when it was stopped, so arrival order among three or more lanes is not checked.
* Only one bucket is checked. Requests to the other bucket get no checked back-pointer, and tag mismatches inside a bucket are not modelled.
* A run has a single lookup, and the walk ends at its first descriptor read, so links from a descriptor's back-pointer are not followed. With one lookup the walker always holds its turn against the scrubber when it asks, so the alternation is exercised only by the bad input above.
* An edge carries at most one lane event, either one descriptor write or one lap step. Two lanes' descriptor writes, or a descriptor write and a lap step, never meet at one edge.
* A lane sends its next request only after its open entry has cleared, and only once nothing still names the packet two requests back. Revision 2.0's second open entry per lane, and the lane's request spacing of 27 cycles, are not modelled.
* A lap bit steps only when no head of that lane is a lap behind, so no head is ever two laps behind.
* The scrubber alternates between the two buckets, so it returns to the tracked bucket after one scan of the other bucket instead of 255.
* The clear sweep, the ring banks' phase and reset are not modelled.

Writer model
------------

``model/murphi/writer.m`` follows one lane's packets from its pins to its descriptor writes, one rule firing for each rising edge of ``core_clk``.
It holds the lane's packet at the pins, its pending request points, the crossing and parser delay, the writer's descriptor contexts, the decision pipeline, the single response target, the ring write register with its hold and the write pointer's bit 0, and a flow table that answers the lane's requests.
``RELEASE`` 13 gives the writer two contexts and flow responses after up to 29 edges, and ``RELEASE`` 20 gives it four contexts and responses after up to 26 edges.
With ``LOSS_STOPS`` false, a packet that finds no context is dropped as release 1.3's writer drops it instead of ending the run, so that the faults behind it can be reached.

Packets come in four classes of length, which the model picks at each start.

.. list-table::
   :header-rows: 1

   * - lane bytes
     - lane cycles
     - kind
   * - 2
     - 1
     - runt, settled at its end
   * - 42 to 44
     - 11
     - runt with two words, the longest that is settled at its end
   * - 46 to 48
     - 12
     - aborted, with or without a flow, starts 13 lane cycles apart back to back
   * - 101 to 104
     - 26
     - well-formed or aborted, with or without a flow, ending after its request point

Time is abstracted as follows.

* A lane cycle is taken as 17/8 core cycles (2.125 against 2,000/941 = 2.1254), and lane edges fall on a grid of one eighth of a core cycle. The phase between the clocks is free at the start.
* The lane side follows the gearbox: a packet that starts in lane cycle 0 and lasts n lane cycles writes its first word's entry at lane edge min(n, 8) + 1, a further word every eight lane cycles, its last word at edge n + 1 and its request point at edge 25, and the next packet can start in lane cycle n + 1. A runt of 2 lane bytes therefore starts every two lane cycles, and 46-byte packets every 13 (27.6 core cycles), as the Specification states.
* A lane edge that meets a core edge may be captured at that edge or the next, which stands for the synchronizer's uncertainty. Requests of back-to-back 46-byte packets then leave 27 or 28 core cycles apart.
* An entry reaches the writer's registers five core edges after the edge that captures it (two synchronizer flops, the FIFO pop, the parser's word and item registers), and a request point reaches the ``flow_req`` register three edges after that (the parser's tuple register and two hash stages). Entries are at least two core cycles apart, so the parser's pop never waits.
* The flow table answers requests in order, and the lane's ``flow_rsp`` register loads any number of edges from 5 to the setting's worst after its ``flow_req`` register. The writer takes the response at the next edge, into the context that the response target names.
* A context is taken at its packet's first word and freed when its descriptor is written. A runt is settled at its end, and a longer packet at its flow decision and, with a flow, at its response. The oldest ready context is written, in a cycle whose ring phase matches its address bit and in which no data word is loaded or held.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - contexts
     - every packet's first word finds a free context
   * - ownership
     - every flow response is credited to the context of the packet whose request it answers
   * - order
     - every descriptor's back-pointer is the flow's request before its own
   * - requests
     - revision 2.0: a flow request never leaves while the lane's previous one waits for its ``flow_rsp`` register
   * - deadlock
     - every context is freed within 10 core edges of the edge that completes both its end and its response (its flow decision when it has no flow), well inside the 64 that the bound for assertions allows; every state has a successor

Revision 2.0's setting passes.
The free bound of 10 edges is the worst that the model reaches, and a bound of 9 fails.
In that case a 2-byte runt is ready first, but the descriptors of two older 46-byte packets, completed after it, are written ahead of it, each in its own ring phase, and the next runts' data words take the ring write register in between.
With three contexts instead of four the run fails: two 46-byte packets with a flow, a 44-byte runt a lane cycle after them and two 2-byte runts, with the first response after 26 edges and the second after 5, leave no context for the second 2-byte runt.
Four contexts are therefore both needed and enough for the packets that the model covers.

.. list-table::
   :header-rows: 1

   * - bad input (revision 2.0 unless stated)
     - result
   * - three contexts
     - contexts fails, as above
   * - responses after up to 27 edges
     - requests fails on two 46-byte packets whose requests leave 27 edges apart
   * - free bound of 9 edges
     - deadlock fails
   * - a response's back-pointer stored as its own request
     - order fails at the first descriptor written with a back-pointer
   * - release 1.3
     - contexts fails and, with ``LOSS_STOPS`` false, ownership fails, as described below

The model leaves out the following.

* It has one lane and one flow, so order across lanes is left to the pipeline model, and the descriptor's fields other than its back-pointer are not modelled.
* Packets of 66 to 68 lane bytes, the shortest well-formed packets, are left out so that the run keeps a margin below five minutes. With them as a fifth class the run passed with 44,946,894 states in 263 s with four threads. They end before their request point like a 46-byte packet and start 18 lane cycles apart, which the 46-byte class with idle lane cycles covers except for their third data word.
* Lengths inside a class (3 to 40 lane bytes, 50 to 100, longer than 104) are not modelled. A longer packet holds its context longer, but no other packet of the lane starts meanwhile. The hold bound of 5,200 core cycles is not checked.
* Responses come at any edge of the window, not from the flow table's state, and release 1.3's single request register per lane in the flow table, whose link feeds the open entry and is overwritten when the lane's next request reaches it by the edge at which the response register loads, is in neither Murphi model.
* Responses are credited through one response target, which the lane's next request loads. A writer that keeps its waiting contexts in request order and takes each response for the oldest credits them the same way while at most one request is outstanding, which the requests check holds.
* Lane resets, clock stops, early cuts, configuration packets and a full crossing FIFO are not modelled.

Release 1.3's counterexamples
-----------------------------

``bash model/murphi/run.sh release13`` runs both models with ``RELEASE`` 13 and succeeds when each shows its counterexample; it fails if one of them passes.
The traces stay in the logs beside the models.

.. list-table::
   :header-rows: 1

   * - model
     - counterexample
   * - writer
     - a 46-byte packet with a flow, a 46-byte packet 13 lane cycles after its start and a 2-byte runt 13 lane cycles after that: the runt's first word reaches the writer two edges after the first packet's request, while both contexts wait for their request point or response, and finds no context, whatever the response's latency
   * - writer, ``LOSS_STOPS`` false
     - two 46-byte packets with a flow 13 lane cycles apart, whose requests leave 27 edges apart; the first response loads the ``flow_rsp`` register 27 edges after its request, at the edge at which the second request loads the response target, so it is credited to the second packet
   * - pipeline
     - the round robin's last grant is the walker's lookup; lane 1 requests the tracked bucket while an access holds the bank, lane 0 requests it one edge later, and when the bank is free the round robin, starting after the walker, grants lane 0 first

Sizes and run times
-------------------

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time
   * - ``chain.m``
     - 2 lanes, 4 words, 1 flow, 1 bucket, limit 2
     - 26,089,914
     - 131 s
   * - ``flow_pipeline.m``
     - 2 lanes, 1 tracked and 1 other bucket, 2 flows, 1 lookup, scrubber
     - 1,377,984
     - 61 s
   * - ``writer.m``
     - 1 lane, 4 contexts, 4 length classes, 1 flow
     - 20,218,886
     - 111 s

All three run with four threads from ``model/murphi/run.sh``, which ``make model`` calls and which fails on any error and on a run longer than five minutes.
The table lists one ``make model`` run of these files, in which all three passed.
With four threads the search order varies, so a counterexample's trace can differ from one run to the next.

Limits
------

The chain model keeps a single flow: with two flows sharing the bucket it did not finish in five minutes.
Tag mismatches are therefore checked only by the reference model.
It has no packets without a flow and no lane reset.
The pipeline model has one bank, so the other seven flow banks are not in it, and its other cuts are listed with it above, as are the writer model's.
The reference model does not model lane resets, the crossing FIFO, the trigger skid buffer or the export back-pressure.
