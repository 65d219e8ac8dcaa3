Specification
=============

Dojran-CAP is the pre-trigger packet store of a 100G capture chip.
The MAC sprays whole timestamped packets round-robin over eight source-synchronous lanes.
Each lane is captured, parsed and written into its own sub-ring of SRAM, and every packet that has a TCP or UDP five-tuple is linked to the previous packet of its flow through a flow table.
When the rule engine raises a trigger for a flow, the chain walker follows those links from the newest packet to older ones and exports the packets on an AXI4-Stream port to the DMA engine.

The block is hardened as two levels.
``cap_lane`` is one hardened partition, placed eight times unmirrored as ``u_lane0`` to ``u_lane7``.
The top ``dojran_cap`` holds the eight partitions, the 16 ring banks, the eight flow-table banks and the shared core logic.
The ports, record formats, registers and reset behaviour are given in the Interface document, and the signals between units in the Units document.

Sizes and rates
---------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - core clock
     - 941 ps (1.0625 GHz)
     - requirement
   * - lane clock
     - 2 ns (500 MHz), both edges
     - requirement
   * - lane rate
     - 16 Gb/s
     - 32 bits per lane cycle
   * - ring word interval on one lane
     - 16 ns, about 17 core cycles
     - 256 bits at 32 bits per lane cycle
   * - sub-ring
     - 512 words, 16 KB
     - two 256 x 256 banks
   * - history per lane
     - 8.2 us
     - 512 words at 16 ns
   * - export rate
     - 272 Gb/s
     - one 256-bit word per core cycle
   * - shortest packet
     - 68 lane bytes, 17 lane cycles
     - 8-byte lane header and a 60-byte frame
   * - flow requests
     - at most one per lane every 26 ns (27.6 core cycles)
     - the shortest packet with a flow (46 lane bytes, 12 lane cycles) and one idle lane cycle
   * - flow requests, well-formed traffic
     - at most one per lane every 36 ns (38.3 core cycles)
     - the shortest well-formed packet and one idle lane cycle
   * - flow table
     - 2,048 buckets of 32 bits
     - eight 256 x 32 banks

Eight lanes of 16 Gb/s carry 128 Gb/s, which covers the 100G line rate with the lane headers and the round-robin spread.
A sub-ring takes one word every 17 core cycles while it can take one per cycle, and export moves one word per cycle, so neither needs back-pressure on the lanes.

Lane partition
--------------

Lane clock side
~~~~~~~~~~~~~~~

The DDR capture takes the 16 data bits and the frame bit on both edges of ``lane_fclk`` into 34 flops that sit at the south pins.
A ``cap_clock_mux`` at the ``lane_fclk`` pin selects ``scan_clk`` when ``scan_mode`` is high, and its output clocks all lane-clock logic.
The falling-edge half-word is re-timed into the rising-edge domain, so that the gearbox sees four bytes per lane cycle.

The gearbox detects the packet start, counts half-words, and packs the bytes into 256-bit words in arrival order.
It marks the request point, 24 lane cycles (96 lane bytes) after the packet's first half-word.
A packet of 96 lane bytes or more carries the mark on its third word.
A shorter packet has ended by then, and the mark leaves in an entry without data at that lane cycle.
Every header that the parser reads lies in those 96 bytes: 8 + 14 + 8 + 60 + 4 = 94 bytes for IPv4 with full options behind two VLAN tags.
A packet is accepted or discarded whole, at its first half-word.

Crossing FIFO
~~~~~~~~~~~~~

Words with their marks (start, end, valid bytes, cut, request point) cross into ``core_clk`` through a FIFO of ``FIFO_DEPTH`` entries.
Each entry holds 265 bits, and its flops are written in the lane domain through one clock gate per entry.
The pointers count modulo 2 x ``FIFO_DEPTH`` in a cyclic Gray code of that length, formed from the middle 2 x ``FIFO_DEPTH`` codes of the reflected Gray code of the next power of two.
Exactly one bit then changes on every step, the wrap included, at every depth from 3 to 6.
A plain reflected code of length 2 x ``FIFO_DEPTH`` changes several bits at the wrap when the length is not a power of two, and a capture in that window decodes to a wrong pointer.
Full and empty are compared on the cyclic code.
The pointers cross through ``cap_sync``, and the read side selects its word by the read pointer, qualified by the synchronized write pointer.

A long packet writes one data entry every eight lane cycles.
The densest input the pins can give is a run of 2-byte runts, one every two lane cycles, each with its request mark 24 lane cycles later, which is one entry every lane cycle.
The gearbox enforces that spacing whatever the pins do: after a packet that ends on a rising-edge half-word it takes no start in the next lane cycle, and a packet that ends on a falling-edge half-word ends only at a lane cycle whose rising-edge half-word is low, so a new start always follows at least one lane cycle without one.
Packet starts of one lane are therefore at least the packet's own lane cycles plus one apart, 13 lane cycles for any packet of 46 lane bytes or more.
A slot that the lane side fills at a lane edge W is free again for that side only after a round trip.
On the core side the write pointer passes two synchronizer flops, the parser pops the entry in the next cycle and the read pointer changes at the end of that cycle, three to four core cycles (2.8 to 3.8 ns) after W.
On the lane side the read pointer then passes two synchronizer flops, so the full flag clears at W + 6 ns and the first write that can reuse the slot comes at W + 8 ns, whatever the phase of the two clocks.
A run of runts therefore needs four entries, and ``FIFO_DEPTH`` 3 drops entries on it.
Even a reader that pops in the cycle an entry appears would need four entries at most phases, so no FIFO of this structure holds that input at depth 3, and 4 is the least depth that holds every input.
Well-formed traffic writes at most four entries in 17 lane cycles (a 68-byte packet has three words and a mark) and needs two.
An entry that meets a full FIFO is dropped and counted, and the count reaches ``LANE_STATUS`` through a Gray-coded counter like the discard count.

Count restarts
~~~~~~~~~~~~~~

The lane clock side keeps its discard and drop counts as Gray codes, the core side copies them through two-flop synchronizers, and the lane registers add every step of one.
A lane reset restarts the counts at zero, and that clear must not read as a step.
The lane side raises a restart flag, its lane reset taken one lane edge late, and clears its counts only while that flag is already high, and the flag falls one lane edge after the last clear.
The core side takes the flag through a two-flop synchronizer and, two core cycles later to match the copies' own two registers, holds the registers' step counting while it is high.
A step of a count comes at least one lane cycle (2.13 core cycles) before the flag rises or two lane cycles after it falls, and each crossing bit arrives two or three core cycles after it changes, so every step of a restart falls inside the hold and every other step outside it, wherever the lane clock stops.
Neither the pin nor the FIFO's acknowledge serves for the hold, because neither shows when the lane clock ran.
The core side's copies of the counts and the hold take no core reset, so that a copy restarted at zero does not read as a step and the hold stays in step with the copies across a core reset.
Above four entries ``FIFO_DEPTH`` is an area setting, not a throughput one, and it is set after the first synthesis to bring the partition nearest its planned 22,000 cells.

Core clock side
~~~~~~~~~~~~~~~

The parser takes every entry in the cycle after it appears and reads the lane header and the first three words.
It finds zero to two VLAN tags, IPv4 with options or IPv6 with its fixed header, and the TCP or UDP ports, and forms the five-tuple.
Configuration packets go to the configuration decoder and are not stored.
The gearbox never clears its packing register at a packet's start, so a first word shorter than 32 bytes still holds an earlier packet's bytes beyond its byte count.
Each type field therefore counts only when the first word reaches its end (22, 26 or 30 lane bytes behind zero, one or two tags), and the configuration, IPv4 and IPv6 flags are zero otherwise.
The tags need no such qualifier, because a tag read from stale bytes selects a type field beyond the byte count, and the other fields of the first word are used only for packets long enough to hold them.

The flow hash is CRC-32C over the five-tuple, computed in pipeline stages of XOR trees.

The ring writer keeps the sub-ring write pointer, a 9-bit word address and a 48-bit lap.
At a stored packet's first word it reserves the descriptor word, and each data word is written to the next position as it arrives.
The flow request leaves a fixed number of core cycles after the request mark leaves the FIFO.
Every request therefore leaves 24 lane cycles after its packet's start at the pins, plus a fixed latency, whatever the packet's length, and lanes order their requests as the MAC ordered the packets, to within the synchronizer's uncertainty of one core cycle.
The descriptor word is written once, when both the packet's end and its back-pointer are in, with every field.
The writer holds four descriptor contexts, because a packet's back-pointer can return after later packets have started, and a new packet takes any free context (see Writer contexts and open packets).
A packet too short to carry a transport header (under 46 lane bytes) is settled at its end and frees its context at once.
The parser keeps a waiting packet's flow decision until that packet's own request mark, so a runt that starts and ends before the previous packet's mark cannot take its place.
Once a request has left, the descriptor is always written, as aborted if the packet was cut short.

The configuration decoder turns each configuration packet into one register access and forwards it to the top over ``cfg_``, because the MAC chooses the lane and any lane's packet may address any register.
The top reaches each lane's own registers over ``reg_``, and the lane answers every access two cycles after it arrives.
The access flag takes the ``core_rst_n`` pin rather than the registers' own copy of it, so an access in the first cycle after ``core_rst_n`` rises is answered.

Every partition port is registered inside the partition on both sides, except clocks, resets and scan, so that the top can time its paths against flops at the partition's edge.

Top
---

Ring and bank phases
~~~~~~~~~~~~~~~~~~~~

The ring is 16 banks of 256 x 256 bits, two per lane.
A word's bank is its address bit 0, so sequential writes and reads alternate between the pair.
Bank b of a pair is read only in core cycles of phase b and written only in cycles of phase 1 - b.
The top drives ``ring_phase`` to each lane, and the lane presents a write to bank b only in a cycle whose phase allows it.
A read and a write therefore never meet at one bank, there is no arbitration, and no write is ever refused.
Sequential reads and sequential writes both run at one word per cycle, and a descriptor write, or a hop to a descriptor in the bank of the other phase, waits one cycle.
The SRAM clocks are not gated.

Flow table
~~~~~~~~~~

The flow table holds 2,048 buckets in eight 256 x 32 banks, interleaved by hash bits [2:0].
A bucket holds valid, a 16-bit hash tag (hash bits [26:11]), the lane, the word address and the three low bits of the lap.
A lane request is an atomic read-modify-write.
The old head is returned as the back-pointer if it is valid with a matching tag, else a null link, and the new head is written two edges after the read.
The bank takes no other access between the read and the write, so a later request for the same bucket always sees the earlier one's head.

Each bank serves lane requests in the order in which they reach the flow table's request registers, and requests that arrive in one cycle in lane order, lowest first.
An 8 x 8 age matrix over the lanes' pending requests gives the order, since a lane has at most one request pending.
Same-flow packets on two lanes whose first half-words reach the pins at least one core cycle apart are therefore linked in pin order, whatever other lanes wait for the bank.
A round-robin pointer, as in release 1.3, could serve a later request of lane 3 before an earlier one of lane 5 while lanes 0 to 2 waited, which exported the chain out of order.

A walker lookup takes a bank cycle only when no lane request waits for that bank, and its read does not hold the bank in the next cycle.
The scrubber takes the same leftover cycles, alternating with the walker.
Neither therefore delays a lane request.

After a core reset a sweep clears every bucket in 256 cycles.
Until it ends, ``trig_ready`` and ``flow_ready`` stay low and the lanes discard whole packets.

The scrubber clears every bucket whose link its lane's write pointer has lapped, by the walker's own test (more than 512 positions behind).
Each bank has a scrubber of its own, with its own scan address, pending clear and turn against the walker.
It reads one bucket at a time, and when the link is stale it writes zero to that bucket in a later leftover cycle, in one write without a second read.
A lane's head write to the same bucket between the scan read and the clear cancels the clear, and the bucket is scanned again.

Lap counts
~~~~~~~~~~

Write pointers, descriptors, open-packet entries and the walker carry the full 48-bit lap.
At the fastest lap, 1.02 us, it wraps after about nine years, so an old position can never look fresh however long export is held off or a link is kept in a descriptor.
Only the flow bucket keeps three lap bits, and a bucket's lap is expanded on read to the largest lap not above the lane's write-pointer lap with the same three low bits.
The expansion is exact while the scrubber clears every link before its lane has written eight laps past it, which the following worst case shows with a margin of 1.8 us.

The fastest lap comes from back-to-back 2-byte runts, one every two lane cycles, each taking a descriptor and one data word, so a lane laps its 512 positions in 1.02 us.
A link that such a lane has left behind becomes stale one lap after it was written and would alias eight laps after, so the scrubber has at least six laps, 6.1 us, to reach it.
The slowest scrub pass has the seven other lanes sending 46-byte flow packets into the same bank, which hold it for 21 of every 27 cycles, and a walker lookup in every cycle that the lanes leave, so the scrubber gets half of the remaining six, three cycles in 27.
With every one of the bank's 256 buckets stale, a pass takes 256 scan reads and 256 clears, 512 cycles, or 4,608 core cycles (4.3 us).
Two lap bits, as in release 1.3, allowed only two laps (2.0 us) between stale and alias, which this pass exceeds.

Open packets
~~~~~~~~~~~~

The new head of a flow is written to the flow table several cycles before its descriptor can reach its bank, because the descriptor waits for the packet's end and its own back-pointer.
For each lane the top keeps two open-packet entries for packets whose head is in the flow table but whose descriptor is not yet written, taken from the flow response as it passes.
A response fills the lane's first free entry, and an entry is cleared when that descriptor's write is sampled by the column.
An entry keeps only the packet's word address, hash bits [31:27] and the back-pointer.
An open packet lies less than 512 positions behind its lane's write pointer, since a packet has at most 289 words and its entry is cleared at its descriptor write, and within that window each address occurs once.
The walker therefore takes a link to name an entry when the addresses agree and the link lies in that window, which needs no lap in the entry.
A link that reaches an open packet has come through a bucket of the trigger's hash bits [26:0], from the walker's lookup or from a back-pointer that the flow table returned for the same bucket and tag, so the entry's five high hash bits complete the hash check.
Full entries, with the 48-bit lap and the whole hash, came to 50,219 cells at the first synthesis, over the size check's 48,000.
Two entries are enough, and one is not (see Writer contexts and open packets).

Trigger port and walker
~~~~~~~~~~~~~~~~~~~~~~~

The trigger port is registered at the east edge.
The trigger pins land in a plain register without an enable, so that ``trig_valid`` drives no wide load enable from the pin, and a two-entry buffer behind it keeps ``trig_ready`` a flop without losing a trigger.
One trigger is walked at a time.

The walker looks up the trigger's hash and then follows back-pointers from the newest packet to older ones.
For each link it first compares the link's position with its lane's write pointer.
A link is dropped when the write pointer has lapped it, when the descriptor's own lane, address, lap or hash differs from the link and the trigger, or at the configured packet limit.
A link that names its lane's open packet is passed in one cycle by that packet's back-pointer, without a bank read and without export.
An aborted descriptor is not exported either, but its back-pointer is followed.
The next descriptor read is issued right after the current packet's last data read, so long packets stream without a gap.
Each data word is checked against the write pointer after its read, and a word that the writer has overwritten leaves with ``exp_tkeep`` all low.

Bank read path and export
~~~~~~~~~~~~~~~~~~~~~~~~~

The 16:1 bank read mux is pipelined.
Each lane column selects between its two banks into a column register in the channel between them, and a registered AND-OR tree along the north band joins the columns at the centre.
The export stage under the north pins holds an 8-word walker queue, arbitrates read responses into record boundaries, and drives the port from an output register and a skid register.
The walker holds one credit for each queue word and spends one for each read it issues.
A credit comes back eight cycles after it is spent (issue, bank read, column register, centre register, check, queue write, queue read, credit count), so eight credits just cover one word per cycle.

Configuration
~~~~~~~~~~~~~

The configuration block holds one pending register per lane and serves one access per cycle in round-robin order, so it never holds up a lane.
It reaches a lane's registers over that lane's ``reg_`` port, whose fixed latency means an access always completes, also while the lane's clock is stopped.
Read responses wait in a queue of eight entries and enter export only between records.
A read holds one of the eight places from its service until the export port has taken its response, so a response in the skid or output register still holds one.
A read that finds all eight held is dropped and counted in ``CFG_READ_DROPS``, which each response also carries, so software can see the loss from any later response.

Cycle budgets
-------------

.. list-table::
   :header-rows: 1

   * - path
     - cycle by cycle
     - cycles
     - allowed
   * - hash to back-pointer
     - lane ``flow_req`` register; top request register near the flow banks; arbiter and bank read; tag compare into the bucket register (the new head is presented for writing); lap expansion into the response register; lane ``flow_rsp`` register
     - 6
     - 6
   * - one chain hop
     - walker link register loaded; bank address sampled by the SRAM (one more cycle if the bank's phase is wrong); SRAM read and bank select into the column register; column tree into the centre register; lap and descriptor check loads the next link register
     - 4, 5 with a phase wait
     - 5

The hop loop is four clock edges from one link register load to the next, five with a phase wait.
The lap expansion took a stage of its own after placement showed the bank read, the pointer select and the wide decrement 120 ps too long for one cycle, so the flow response uses all six stages that the requirement allows.
A 1,500-byte packet's record is 49 words, so one phase wait per hop at most costs 2% of the export rate.
Short records pay more: a 68-byte packet's record is four words (descriptor and three data words), so a hop of four or five cycles limits a chain of such packets to four words in five cycles, and the one-word-per-cycle export rate holds for records of about five words and more.
The hop and flow-response cycle counts rest on the banks' typical-only Liberty views, so they are estimates until the SRAMs have corner views.

Writer contexts and open packets
--------------------------------

The writer's contexts, the order of flow responses and the top's open-packet entries follow from the flow table's worst response, the shortest spacings that the lane pins allow and the time a context is held.
Times are in core cycles from the packet's first half-word at the pins, and a lane cycle is 2.125 core cycles.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - flow response, no contention
     - 5 edges
     - lane ``flow_req`` register to lane ``flow_rsp`` register (Cycle budgets)
   * - flow response, worst
     - 26 edges
     - seven other lanes' requests ahead in the bank, 3 cycles each; the walker and the scrubber take only cycles that no lane request waits for
   * - packet starts, one lane
     - 2 lane cycles (4.25) for 2-byte runts, 13 (27.6) for 46-byte packets, 18 (38.3) for 68-byte packets
     - a packet starts on a rising-edge half-word and packets are separated by one whole lane cycle with the frame low
   * - flow requests, one lane
     - at least 27 cycles apart
     - a packet with a flow has at least 46 lane bytes, and each request leaves 24 lane cycles after its start plus a fixed latency, with one cycle of synchronizer uncertainty
   * - first word at the writer
     - 28 cycles for a packet of 32 lane bytes or more, about 13 for a 2-byte runt
     - the word's last half-word, plus about 11 cycles through the gearbox, the FIFO and the parser
   * - request at the lane's ``flow_req`` register
     - 65 to 66 cycles
     - 24 lane cycles plus the fixed latency; the traffic bench's ``short_packets`` run on release 1.3 printed "requests: 55, 65 to 66 core cycles after the packet's start"
   * - context held, packet with a flow
     - from 28 to at most 98 cycles
     - response at most 26 edges after the request, taken by the writer one edge later and written in the next cycle, after at most four cycles of waiting for a data word of the next packet or for the bank phase
   * - open-packet entry held
     - 4 to 8 edges after the top's response register
     - lane ``flow_rsp`` register, writer's response, ring write register, column sample, and the same four cycles of waiting

A packet with a flow holds its context from its first word until its descriptor is written, at most 70 cycles, and such packets start at least 27.6 cycles apart, so three of them can hold contexts at once.
A fourth packet with a flow, starting 82.9 cycles after the first, takes its first word at 110.9, after the first has freed its context.
A runt in its place takes its first word at about 96, up to two cycles before the first packet's context can be free.
The writer therefore holds four contexts, enough for three 46-byte packets 13 lane cycles apart and a runt behind them.
In simulation at 941 ps that train came within one cycle of a fourth context, and the writer model's sequence held all four: two 46-byte flow packets answered after 26 and 5 edges, a 40- to 44-byte runt one idle lane cycle later and two short runts, where the long runt's descriptor waits four cycles behind a runt's word and the ring phase (Verification document).
A runt is settled at its end and frees its context within four cycles of its word, before the next runt's word arrives 4.25 cycles later.
A packet of 46 lane bytes or more without a flow is settled at its request point, earlier than one with a flow.
Well-formed traffic needs two contexts: a 68-byte packet's context is free at 98, and the packet two behind it takes its first word at 104.5.
No pin sequence leaves a packet without a context, so the writer builds no path for one, and simulation asserts it.
The chain model and the lane's directed spacing test check the count (Verification document).

Decisions and flow requests leave in packet order.
A lane's response comes at most 26 edges after its request and its next request at least 27 cycles after, so a lane never has two requests outstanding.
The writer still keeps the contexts that wait for a response in request order, two deep, because responses come in request order and a core clock slower than 962 ps would let two requests be in flight; the two entries cost six flops.
The flow table's request register of the lane is also free by then, so the link that the response carries back to the open packets is the request's own.

At the top, two responses of one lane come at least 6 cycles apart (27 cycles between requests, less 21 of waiting for the first), and an entry is held for up to 8 edges after its response, so a lane needs two open-packet entries.
A third response comes at least 33 cycles after the first (54 less 21), when the first entry is free.
Four entries per lane would have cost about 6,600 cells, against about 3,500 left under the top's size check.

Release 1.3 answered after up to 29 edges, because a round-robin arbiter let the walker take a cycle and a scrubber clear, a read followed by a write, hold the bank for two more.
Its lanes could then have two requests outstanding, and the writer's single response register credited the first response to the second packet.
Revision 2.0 removes those three edges at the flow table, which costs an age matrix of 56 flops and a toggle between walker and scrubber in each bank.
Keeping the 29-edge response would instead have needed a second request and link register per lane at the flow table, about 700 more flops at the top, beside the writer's queue of two waiting contexts, which revision 2.0 keeps.
Shortening the response also fixes the cross-lane order, which needed the arbiter changed in any case.
The margin is one cycle between the worst response and the next request.
The 27-cycle spacing is 26 ns of lane time counted in core cycles less one, so it holds for a core period of at most 962 ps against the 941 ps required, and a slower core clock (a 1 ns test clock, for example) lets a lane's second request leave before its first response.

Clocks
------

``core_clk`` enters at the north centre and passes one ``cap_clock_mux``, which selects ``scan_clk`` in shift mode.
It then feeds an H-tree with eight column taps at the top of the bank channels.
Each tap clocks its column's registers and banks and runs down its channel to the partition's ``core_clk`` pin.

.. list-table::
   :header-rows: 1

   * - segment, slow corner
     - budget
   * - pin to column tap
     - 300 ps
   * - tap to partition pin
     - 60 ps
   * - partition pin to flop
     - 170 ps at most
   * - total
     - 530 ps
   * - total with the 5% late derate
     - 557 ps, against the 595 ps cap

The top's own flops hang below the taps on delay leaves matched to the partition branch, so every ``core_clk`` flop of the top and of the partitions arrives between 470 and 540 ps.
That holds the skew to 70 ps against the 100 ps limit.

The DMA engine's and the rule engine's trees are balanced to 595 ps at the slow corner.
At the other corners their arrival is taken as 595 ps scaled by this block's own ``core_clk`` insertion there over that at the slow corner.
The insertion script measured it flat on run 13 as 502.8 ps at SS and 304.1 ps at FF, and the same measurement gave 375.0 ps at TT, which puts the neighbours' flops at 359.9 ps at FF and 443.8 ps at TT.
Besides the 40% export and 55% trigger budgets against the block's mean arrival, which sign-off's port check reads, every export and trigger port is timed against a virtual clock at the neighbours' arrival.
An input is launched by a neighbour's flop with the same external delay, and an output is captured by one with that delay for setup and with none for hold.

The export and trigger registers are clocked at about 440 ps at the slow corner (early derate), some 155 ps before the neighbours, so the pin registers do not absorb the input loss by themselves.
An input launched by a neighbour at 595 ps with the 55% trigger budget leaves about 215 ps from pin to landing register at SS, and the same pin needs about 75 ps at SS to hold against the block's own mean arrival at FF, so its path is held inside that window.
On run 13 the shift-mode hold repair had padded the functional inputs against the scan clock with a minimum delay of 0, which cost them 57 ps of that setup.
The shift constraints now take the tester's hold of the functional inputs as 10% of the scan period, and the back end pads the outputs for hold in a repair round of its own, with the neighbours' clock at its FF arrival and their inputs left out of that round.
Flat timing of run 16 then reads the trigger inputs at +4.5 ps of setup at SS, the worst core_clk path of the block, the outputs at +169.2 ps of setup against the neighbours at SS and +7.8 ps of hold against them at FF.

Each ``lane_fclk`` is used only inside its own partition.
The DDR capture flops sit by the south pins on a short branch, and each data and frame path carries matched delay, so that its pin-to-D delay equals the clock's pin-to-CK delay within 60 ps on both edges.
The MAC center-aligns the clock and holds the data valid from 320 ps before to 320 ps after each edge, so after the 30 ps half-cycle uncertainty and the 60 ps matching on each side, about 460 ps of the 640 ps window remain for the setup and hold of the capture flops.
Top wiring from each die pin to its partition pin is matched for clock and data.

The lanes' clocks are asynchronous to ``core_clk`` and to each other.
The only crossings are the FIFO (pointers through synchronizers, words qualified by them), the reset handshakes, the discard, drop and packet-start counters (Gray-coded) and ``flow_ready``.

Resets
------

Functional flops use a synchronous reset from a ``cap_reset_sync`` of their domain, so every chain flop is a plain scan flop.
The top synchronizes ``core_rst_n`` once and drives each partition's ``core_rst_n`` pin from a flop.
Each partition synchronizes its raw ``lane_rst_n`` in the lane domain, and a synchronized copy in the core domain stops its core side and resets its parser.

The crossing FIFO is reset as one unit by a four-phase handshake.
After any reset, the core side raises a request into the lane domain.
The lane side holds its write side in reset while the request or its own lane reset is high, and returns an acknowledge that is high while it is in reset.
The core side waits for the acknowledge to rise, which shows that the lane clock ran while in reset, drops its request, waits for the acknowledge to fall, and only then lets its read side run.
A reset that stops the core side can come while the lane side is still writing, as a core reset in mid-packet or a lane reset that reaches the core side while the lane clock is stopped.
The read side then keeps its pointer and pops every entry unread until the acknowledge rises, and is reset only then, so that no write meets a reset read pointer and counts as a drop.
While a lane clock is stopped the core side stays in reset and accepts nothing, and its registers still answer, because they and the ``reg_`` port are reset by ``core_rst_n`` alone.

A lane reset also cuts packets that the lane side has accepted but whose first word the writer has not yet taken, because that word is still in the gearbox, the FIFO or the parser.
The lane side counts accepted packet starts in a 4-bit Gray counter that only the core side's request clears, and the core side counts the starts that the writer takes, configuration packets included, which it takes without storing.
When a lane reset stops a running core side, the core side takes the difference just before it raises its request, once the acknowledge has risen and fallen, by which time the lane side has stopped accepting packets.
The writer then stores one aborted descriptor for each such packet, with no data word and with zero time stamp, length and stored bytes, and the read side is released only after the last of them.
The count is right only if the lane side sees the reset before the core side leaves it, so ``lane_rst_n`` must stay low for at least four lane cycles while the lane clock runs.

Modes
-----

In functional mode every flop runs on its own clock.
In shift mode ``scan_mode`` and ``scan_en`` are high and every flop runs on ``scan_clk``.
Chains are kept within one clock domain and edge, and no chain ends on a synchronizer's first stage.
Clock gates take ``scan_en`` on their test input.
A partition's lane-clock and core-clock registers reach ``scan_clk`` through different trees, about 90 ps apart at the typical corner, and no chain crosses between them.
The partition's shift constraints therefore give the core-clock registers a clock of their own on the ``core_clk`` pin (``scan_clk_core``, with the scan clock's period and uncertainty), so that each port counts from the mean arrival of the group it reaches.
Hold between the two clocks is cut, because with ``scan_en`` high no flop captures its functional input, and the tester holds the functional ports.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - partition
     - 95.04 x 59.94 um
     - about 3,300 um2 of placed cells, scan flops, taps and repair buffers at 58% utilization on 222 rows of 0.27 um; 1,760 sites (110 lane-pin pitches of 0.864 um) wide, so that eight partitions and their channels span a top of about 3.5:1; 5,697 um2
   * - partition pitch
     - 105.84 um
     - partition width and a 10.8 um channel, on the 0.432 um grid common to the sites and the M3 and M5 tracks, so that the top's wires meet the partitions' pins and straps on track
   * - channel between partitions
     - 10.8 um
     - pitch less width, under the 12 um limit; under 14 um it gets no tap cells and carries routing only
   * - ring bank
     - 33.25 x 84 um
     - fakeram7_256x256
   * - bank pair with its channel
     - 86.4 um
     - two banks and a channel of 19.9 um, centred over one partition, 4.3 um inside its edges
   * - gap between bank pairs
     - 19.44 um
     - pitch less the pair; its rows are cut out, so it carries routing only
   * - flow bank
     - 8.36 x 42 um
     - fakeram7_256x32
   * - die
     - 847.152 x 240.84 um (3.52:1)
     - across: seven pitches, one partition and 5.616 um at each end (half a channel, rounded up to the 0.432 um grid); up: a 2.16 um margin, a 2.16 um lift, 59.94 um partitions, a 15.12 um cell band, 84 um banks and a 77.46 um north band that includes the top margin of 2.16 um, sized for 52% utilization; 204,028 um2

The partitions sit in a row along the south edge, with the lanes' pins in lane order facing the MAC.
Above them runs a band of standard-cell rows at least 14 um tall.
Each lane's two banks sit directly above its partition, the left bank mirrored, so both banks' pins face the channel between them, which holds the column logic.
The north band holds the flow-table banks in facing pairs at the centre, the walker, the export stage under the export pins, the configuration block, and the trigger block at the east end.

The width follows from the partition: each partition stands in a slot of one pitch, its width and a channel, so the die is about eight pitches wide.
The height stacks, from the south edge, the margin, four rows of lift that hold the lane ports' buffers under the lane pins, the partition, the cell band, the ring banks and a north band of at least 64.8 um; the floorplan script then grows the north band until the placed design fills 52% of the core.
The partition's outline is chosen for the top's aspect: at its area of about 6,000 um2, 95.04 um of width gives the 105.84 um pitch at which a die of 52% utilization comes out nearest 3.5:1 on the lane-pin grid (3.44:1; 94.18 um gives 3.42:1).
The outlines were derived again at revision 2.0's first synthesis, because its four writer contexts grow the partition from 15,550 to 17,950 cells.
The die-area goals are these outlines at the RTL freeze with 1% for late fixes, 6,065 um2 for the partition and 210,920 um2 for the die.

Neighbouring bank pairs leave 19.44 um between them.
Such a gap is wide enough for rows, and an early run with rows there placed a fifth of the top's cells in the gaps, whose nets reached their neighbours only over the banks and ran up to four times their distance on global routes.
The floorplan script cuts the rows out of these gaps, so they carry routing only.

Top utilization, counting standard cells, SRAMs and partition outlines over the core, starts at 52%.
The partitions take 48,040 um2, the ring banks 44,700 um2 and the flow banks 2,800 um2.
The top's own cells came out at about three times the plan (see Size), which is why the north band is grown for utilization rather than kept at its least height.

Layers and power
----------------

The partitions route on M1 to M5, with their power pins on M5.
The top routes signals up to M7 (over the partitions on M6 and M7, over the banks on M5 to M7) and uses M8 and M9 for power.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add: 0.8% inside a partition and 2.2% at the top.
Each 256 x 256 bank counts 8 mW (3.0 mW from its Liberty view with its clock running and 5.0 mW added in the limits), and each 256 x 32 bank 3.0 mW from its Liberty view, above the required 2 mW.
The SRAM figures rest on a typical-only abstract model, so the power and IR results are estimates.

Size
----

The partition is planned at 22,000 cells and the top's own logic at 16,000, 192,000 cells in all.
The limits plan 44,000 cells for the partition and 32,000 for the top's own logic, twice these, because synthesis settings alone move the count by half, and the sign-off size check allows half as much again (66,000 and 48,000).

Synthesis of revision 2.0 gives the partition 17,929 cells at a FIFO depth of 6, the allowed depth nearest the plan, against 15,550 for release 1.3's RTL, and the top's own logic 47,456 against 44,513, under the size check's 48,000.
The writer's two extra contexts add about 2,400 cells.
At the top, the second open-packet entry of each lane would have taken the top to 50,219 cells with full entries, over the size check's 48,000; entries that keep the address, five hash bits and the back-pointer bring it to 45,521 (see Open packets), and the registered lap less one of each lane, which took the lap expansion's decrement out of the response path, adds about 1,900 cells.
The partition is smaller than planned because its parser, hash and writer came out at 2,000 to 5,000 cells each.
The top is larger than planned for three reasons: every flop of the kit's scan-ready set has only an inverted output, so about 11,000 inverters follow its 13,000 flops; the 48-bit laps that keep positions from aliasing widen the write-pointer copies, the walker's checks and the flow table's lap expansion; and the column registers, the export queue and the trigger buffer hold some 4,000 bits of data.
Nothing was added to reach a size, and the floorplan is drawn for the measured sizes.

Revision 2.0
------------

Releases 1.1 to 1.3 were engineering changes made on the routed databases of release 1.0: the count restart of the discard and drop counts (1.1 and 1.2), the ``reg_`` access in the first cycle after ``core_rst_n`` rises (1.2), and the type decode of a short first word (1.3).
Revision 2.0 writes them into the units that they patched (see Count restarts and the parser paragraph of Core clock side), and adds the writer's four contexts, the flow table's arrival-order arbitration and single-write clears, three lap bits in the bucket and two open-packet entries per lane.
It is synthesized and laid out at both levels from its RTL.
Its RTL was frozen on commit 279cca1, after the first full passes of both levels (runs index, section Revision 2.0), and three faults found after the freeze were mended on commit f26b773 and laid out anew (Design review, section Revision 2.0).
The figures of the engineering changes' layouts are kept in the Release notes.

