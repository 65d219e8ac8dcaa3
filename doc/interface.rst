Interface
=========

Dojran-CAP is seen from outside through four port groups: eight source-synchronous lanes from the MAC, the trigger port from the rule engine, the export stream to the DMA engine, and the clock, reset and test pins.
This document gives every port, the lane stream format, the record formats on export, the configuration packets and registers, the five-tuple and its hash, the effect of each reset, and the outcome wherever two requests can meet on one resource.
It also fixes the ports of the lane partition, because the partition is hardened on its own and its ports are a boundary of the layout.

Conventions
-----------

A core cycle is one period of ``core_clk`` (941 ps). A lane cycle is one period of ``lane_fclk`` (2 ns).
Each ``lane_fclk`` runs at 500.5 MHz (500 MHz + 0.1%) or slower, and may stop.
The counts that cross from the lane clock to ``core_clk`` need ``core_clk`` to run faster than ``lane_fclk``, as it does at these periods.
Bytes are numbered in the order in which they arrive on a lane.
In every 256-bit word, byte k occupies bits [8k+7:8k], as on an AXI4-Stream data bus.
A position in a sub-ring is the 57-bit number {lap[47:0], address[8:0]}, and it counts the words that the lane has reserved since the last core reset.
All resets are active low.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset
   * - ``lane_fclk[7:0]``
     - in
     - 8
     -
     - forwarded lane clocks, 500 MHz, both edges used
   * - ``lane_data[127:0]``
     - in
     - 128
     - ``lane_fclk[i]``, both edges
     - lane i uses bits [16i+15:16i]
   * - ``lane_frame[7:0]``
     - in
     - 8
     - ``lane_fclk[i]``, both edges
     - high for every half-word of a packet
   * - ``lane_rst_n[7:0]``
     - in
     - 8
     - asynchronous
     - lane reset
   * - ``trig_valid``
     - in
     - 1
     - ``core_clk``
     - trigger offered
   * - ``trig_ready``
     - out
     - 1
     - ``core_clk``
     - trigger accepted when high with ``trig_valid``; driven by a flop
   * - ``trig_hash[31:0]``
     - in
     - 32
     - ``core_clk``
     - CRC-32C of the five-tuple
   * - ``trig_tuple[295:0]``
     - in
     - 296
     - ``core_clk``
     - five-tuple, carried into the trigger start record
   * - ``exp_tdata[255:0]``
     - out
     - 256
     - ``core_clk``
     - export data
   * - ``exp_tkeep[31:0]``
     - out
     - 32
     - ``core_clk``
     - valid bytes
   * - ``exp_tlast``
     - out
     - 1
     - ``core_clk``
     - last word of a record
   * - ``exp_tvalid``
     - out
     - 1
     - ``core_clk``
     - word offered
   * - ``exp_tready``
     - in
     - 1
     - ``core_clk``
     - word taken when high with ``exp_tvalid``
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` for every flop
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in[35:0]``
     - in
     - 36
     - ``scan_clk``
     - chain inputs: [4i+3:4i] for lane partition i, [35:32] for the top's own chains
   * - ``scan_out[35:0]``
     - out
     - 36
     - ``scan_clk``
     - chain outputs, numbered as ``scan_in``

Lane stream
-----------

Each lane carries 16 data bits and a frame bit, sampled on both edges of its clock.
The half-word sampled on a rising edge comes first, the half-word on the following falling edge second, and together they form one lane cycle of four bytes.
In each half-word, ``lane_data[16i+15:16i+8]`` is the earlier byte.

``lane_frame`` is high for every half-word of a packet.
A packet starts on a rising-edge half-word, and packets are separated by at least one whole lane cycle with ``lane_frame`` low.
A packet may end on either edge.

A packet is an 8-byte lane header followed by the Ethernet frame without its FCS:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 5
     - timestamp in ns, 48 bits, most significant byte first
   * - 6 to 7
     - ``wire_len``: the Ethernet frame's length in bytes, most significant byte first
   * - 8 onwards
     - Ethernet frame, 60 to 9,216 bytes

When the frame has an odd number of bytes, the last half-word carries one pad byte.
A packet is well-formed when it lasts exactly ceil((8 + ``wire_len``)/2) half-words and ``wire_len`` lies in 60 to 9,216.
Only half-words are counted, so a frame one byte shorter than an even ``wire_len`` is well-formed, and its pad byte is stored as the frame's last byte.
Every other packet (a runt, an oversize packet, a length that disagrees with the frame bit) is stored as aborted, unless it is a configuration packet.
An aborted packet keeps every lane byte that it carried, up to 9,224, and its ``stored_bytes`` counts them, the pad byte of an odd frame included, because the lane cannot tell that byte from the frame.
An oversize packet is stored up to 9,224 lane bytes and the rest of it is dropped.

An aborted packet has a flow when its lane bytes reach the last byte of the transport ports, which is lane byte 46 for IPv4 without options or tags.
It is then linked into its flow with its hash and back-pointer like a closed packet, and the walker passes it by its back-pointer.
A packet that ends earlier has no flow, whatever its headers say.

The lane takes its pins in only on the edges of its own ``lane_fclk``.
A packet is complete at the lane once ``lane_fclk`` has risen four times after the lane cycle of its last half-word.
A packet of 46 to 95 lane bytes, other than a configuration packet, also needs the 27th rising edge after the one that samples its first half-word, because it waits for its request point, which comes after its end.
If the clock stops before then, the packet stays open.
It is neither stored nor counted, its flow request waits if it has not left, and a walker that reaches it passes it as an open packet.
When the clock runs again, the packet is stored as if the clock had not stopped.
A lane reset during the stop closes the packet at once (see Resets).
A clock that runs for 27 lane cycles after the last half-word of every packet therefore never leaves a packet open.

Five-tuple and flow hash
------------------------

The parser accepts the Ethernet header, zero, one or two VLAN tags (TPID 0x8100 or 0x88A8), then IPv4 (EtherType 0x0800, with or without options) or IPv6 (EtherType 0x86DD, fixed header only), then TCP (6) or UDP (17).
Only such packets have a flow.
The IP version field is not checked, and an IPv4 header length below 5 gives no flow.
An IPv4 packet with a non-zero fragment offset has no flow, because it carries no transport header; a first fragment (offset zero) is parsed as usual.
An IPv6 packet whose next header is not TCP or UDP has no flow.
The rule engine must apply the same rules.

The five-tuple is 296 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [295:168]
     - source address; IPv4 as the IPv4-mapped IPv6 address ::ffff:a.b.c.d
   * - [167:40]
     - destination address, mapped alike
   * - [39:24]
     - source port
   * - [23:8]
     - destination port
   * - [7:0]
     - protocol (IPv4 protocol or IPv6 next header)

The flow hash is CRC-32C (Castagnoli polynomial 0x1EDC6F41, reflected input and output, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the 37 bytes of the tuple, taken most significant byte first: tuple[295:288] is the first byte.
The check value of the ASCII string ``123456789`` under these parameters is 0xE3069283.

The flow table uses hash bits [2:0] to choose a bank, [10:3] as the bucket address in it, and [26:11] as the tag.

Export records
--------------

Export carries records of whole 256-bit words, and the last word of each has ``exp_tlast`` high.
Byte 0 of a record's first word gives its type.
``exp_tkeep`` is all high on every word except the data words of a packet record.

.. list-table::
   :header-rows: 1

   * - type
     - record
     - words
   * - 0x01
     - trigger start
     - 2
   * - 0x02
     - packet: its descriptor, then its data words
     - 1 + ceil(``stored_bytes``/32)
   * - 0x03
     - trigger end
     - 1
   * - 0x04
     - configuration read response
     - 1

Trigger start, word 0: [7:0] 0x01, [23:8] trigger number, [63:32] hash, [103:64] tuple[295:256]; other bits zero.
The trigger number is the value of ``TRIG_COUNT`` once that trigger has been accepted, so the first trigger after a core reset is number 1.
Word 1: tuple[255:0].

Packet descriptor, stored at the packet's reserved ring word and exported as the first word of its record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - 0x02
   * - [9:8]
     - state: 1 closed, 2 aborted
   * - [10]
     - flow: the packet has a five-tuple and was linked
   * - [13:11]
     - lane
   * - [22:14]
     - own address
   * - [70:23]
     - own lap
   * - [102:71]
     - hash (zero without a flow)
   * - [103]
     - back-pointer valid (bits [163:104] are not defined when it is 0)
   * - [106:104]
     - back-pointer lane
   * - [115:107]
     - back-pointer address
   * - [163:116]
     - back-pointer lap
   * - [211:164]
     - timestamp from the lane header
   * - [227:212]
     - ``wire_len`` from the lane header
   * - [241:228]
     - ``stored_bytes``: lane bytes stored after the descriptor, 8 + ``wire_len`` when well-formed
   * - [255:242]
     - zero

Header bytes that a packet shorter than 8 lane bytes does not carry read as zero in the timestamp and ``wire_len`` fields.
Data words follow the descriptor at the next positions of the same sub-ring and hold the lane bytes as they arrived, the lane header included.
The last data word has ``exp_tkeep`` high for its valid bytes only, and its bytes beyond ``stored_bytes`` are not defined.
A data word whose position the lane has written again by the time it is read leaves with ``exp_tkeep`` all low, and its data bits are not defined.

Trigger end: [7:0] 0x03, [23:8] trigger number, [39:24] packets exported, [55:40] open packets passed, [71:56] aborted packets passed, [74:72] end reason (0 null back-pointer, 1 link lapped, 2 descriptor mismatch, 3 packet limit, 4 no bucket); other bits zero.
A link is lapped when its lane's write pointer W and the link's position P give W - P > 512, or when P is not below W.
An open packet whose hash differs from the trigger's ends the walk as a mismatch.
When the limit has been reached, the walk ends with reason 0 if the next back-pointer is null and with reason 3 otherwise.

Configuration read response: [7:0] 0x04, [10:8] lane on which the request arrived, [11] no such register, [23:16] tag, [47:32] address, [79:48] data, [95:80] ``CFG_READ_DROPS[15:0]`` when the response enters export; other bits zero.

Records never interleave.
A configuration read response enters only between records.

Export rate
-----------

A walk streams its packet records back to back.
The descriptor read of the next packet is issued right after the last data read of the current one, so a long chain leaves one word per core cycle while ``exp_tready`` is high, apart from a wait of one cycle where the next descriptor lies in the bank of the wrong phase.

Trigger port
------------

A trigger is taken when ``trig_valid`` and ``trig_ready`` are high at a rising edge of ``core_clk``.
``trig_valid`` may fall, and ``trig_hash`` and ``trig_tuple`` may change, before the trigger is taken.
The port holds up to two triggers (a skid buffer), and ``trig_ready`` comes from a flop.
``trig_ready`` is low during core reset and until the flow table's clear sweep has ended.
It rises at the 259th rising edge of ``core_clk`` after the first one that samples ``core_rst_n`` high, so a trigger can first be taken at the 260th.

One trigger is walked at a time, in the order of arrival.
The walker looks up the bucket of ``trig_hash``.
If it holds a valid head with a matching tag, the walker follows back-pointers from that packet to older ones.
Packets of one flow are chained in the order in which their first half-words reached the lane pins, on one lane or across lanes, when those half-words are at least 2 ns (one lane cycle) apart and each lane's clock runs until the packet's request point, 24 lane cycles after its start; two packets of different lanes that start closer than that are chained in either order, and a packet whose lane clock stops before its request point is chained when its request leaves.
A link is dropped when its lane's write pointer has lapped it, when the descriptor's own lane, address, lap or hash differs from the link and the trigger, or at the configured packet limit.
A link that names a lane's open packet (see below) is passed in one cycle by that packet's back-pointer, with no bank read and no export.
An aborted descriptor is not exported, but its back-pointer is followed.
Each walk sends a trigger start record, a packet record for each closed packet met, and a trigger end record.

Configuration packets
---------------------

A packet whose EtherType, after zero to two VLAN tags, is 0x88B5 is a configuration packet.
It is decoded by the lane and never stored in the ring.
Only a well-formed configuration packet is carried out and counted in ``CFG_PACKETS``; one that arrives while the lane discards is discarded and counted like any other packet.
A configuration packet that is not well-formed, such as one that ends inside its command, is neither stored, carried out nor counted.
A packet is a configuration packet only when its own bytes reach the end of its EtherType, so one that ends inside a TPID or the EtherType is stored as aborted.
It carries one register access, in the first eight bytes after the EtherType:

.. list-table::
   :header-rows: 1

   * - byte
     - field
   * - 0
     - operation: 0x01 write, 0x02 read; any other value is ignored, and the packet still counts in ``CFG_PACKETS``
   * - 1
     - tag, returned in the read response
   * - 2 to 3
     - register address, most significant byte first
   * - 4 to 7
     - write data, most significant byte first

Any lane's configuration packet may address any register.
Accesses are carried out in the order in which they reach the top; between lanes the order is free.
A write takes effect before any later access from the same lane.
The top holds up to eight read responses, counting reads in progress and responses that the export port has not yet taken.
A read that finds them all taken is dropped and counted in ``CFG_READ_DROPS``; no response is sent for it.
The decoder never holds up the lane's crossing FIFO.

Registers
---------

Registers are 32 bits wide and addressed by byte.
Lane i's registers lie at 0x0100 x i, the top's at 0x0800.
Only word-aligned addresses are mapped, so an address one to three bytes into a register (0x0815, say) lies outside the map.
An address outside the map reads as zero with the "no such register" bit set in the response, and a write to it is ignored.
The response carries the address as the request gave it, and the packet counts in ``CFG_PACKETS`` like any other.
Unused bits of a register read as zero.
Counters are reset by ``core_rst_n`` and wrap.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - lane + 0x00
     - ``LANE_STATUS``
     - R
     - 0
     - bit 0 the lane's core side is running (its FIFO read side out of reset); bit 1 its lane clock side is out of reset; bits [31:16] crossing-FIFO entries dropped because the FIFO was full, zero at ``FIFO_DEPTH`` 4 to 6 for any input the lane pins can give (at depth 3 a run of back-to-back runts drops entries, as the Specification derives)
   * - lane + 0x04
     - ``PKT_STORED``
     - R
     - 0
     - packets stored in the sub-ring, closed or aborted
   * - lane + 0x08
     - ``PKT_DISCARDED``
     - R
     - 0
     - whole packets discarded because the core side or the flow table was not ready
   * - lane + 0x0C
     - ``PKT_ABORTED``
     - R
     - 0
     - packets stored as aborted
   * - lane + 0x10
     - ``CFG_PACKETS``
     - R
     - 0
     - configuration packets decoded
   * - lane + 0x14
     - ``LANE_SCRATCH``
     - RW
     - 0
     - no function
   * - lane + 0x18
     - ``WPTR_ADDR``
     - R
     - 0
     - bits [8:0] write pointer address
   * - lane + 0x1C
     - ``WPTR_LAP``
     - R
     - 0
     - write pointer lap, bits [31:0]
   * - 0x0800
     - ``ID``
     - R
     - 0x44434150
     - constant
   * - 0x0804
     - ``WALK_LIMIT``
     - RW
     - 1024
     - bits [15:0] the most packets exported by one walk; 0 means no limit. A write during a walk applies from the walk's next exported packet, and a walk that has already reached the new limit ends after that packet.
   * - 0x0808
     - ``STATUS``
     - R
     - 0
     - bit 0 the clear sweep has ended
   * - 0x080C
     - ``TRIG_COUNT``
     - R
     - 0
     - triggers accepted
   * - 0x0810
     - ``EXPORT_PACKETS``
     - R
     - 0
     - packet records exported, counted when the walker takes the packet for export, so the count can run ahead of the export port by the records in its queue
   * - 0x0814
     - ``CFG_READ_DROPS``
     - R
     - 0
     - configuration reads dropped
   * - 0x0818
     - ``TOP_SCRATCH``
     - RW
     - 0
     - no function

The lane registers and the partition's ``reg_`` port are reset by ``core_rst_n`` alone, so they answer while the lane's clock is stopped or its lane reset is held.
The port answers an access whose ``reg_req_valid`` is sampled by the first rising edge of ``core_clk`` that samples ``core_rst_n`` high, as it answers any other.
That access reads the registers' reset values, and a write in it takes effect.
An access sampled while ``core_rst_n`` is low is not taken and gets no answer.
A lane reset neither clears nor steps ``PKT_DISCARDED`` or the drop count in ``LANE_STATUS`` bits [31:16], whatever their values, and both count on from there once the lane runs again.
A core reset clears both, and they count from zero whatever the lane clock side's own counts stand at.

Resets
------

``core_rst_n`` resets all core-clock logic of the top and of every partition, including each sub-ring's write pointer and lap, the walker, the trigger port and the registers.
After it, a sweep clears all 2,048 buckets in 256 core cycles.
Until the sweep ends, ``trig_ready`` and the partitions' ``flow_ready`` stay low, and every lane discards whole packets, counting them in ``PKT_DISCARDED``.
A packet whose first half-word is sampled while ``core_rst_n`` is low may or may not count in ``PKT_DISCARDED``.
A core reset also resets each lane's crossing FIFO on both sides.

``lane_rst_n[i]`` resets lane i's lane-clock logic, and a synchronized copy in the core domain stops its core side and resets its parser; the FIFO read side is reset once the acknowledge shows the write side in reset.
It leaves the sub-ring's write pointer and lap, the lane's registers and its ``reg_`` port alone.
``lane_rst_n`` must be held low for at least four rising edges of ``lane_fclk``.
At power-up these four edges come before ``core_rst_n`` rises, since the lane side passes its first edges before it has taken the reset.
The clock may stop and run again during the reset, so these edges need not follow one another.

The lane clock side takes ``lane_rst_n`` in at the rising edges of ``lane_fclk``.
Let F be the first rising edge that samples it low and R the first that samples it high again.
A packet that the lane discards counts in ``PKT_DISCARDED`` when its first half-word is sampled at F-2 or earlier, or at R+1 or later.
A packet whose first half-word is sampled from F-1 to R is not counted.
From R+1 until the core side runs again, the lane discards every packet that starts, and each one counts.
Drops are counted up to F+1 and again once the core side runs, and the lane makes no crossing-FIFO entry after F+1 until then.
These counts hold whatever the lane clock does around a reset: it may stop at any edge of the reset or before it, and the pin may rise while it is stopped.
They hold as well for a lane reset in any phase of the core side's handshake that follows every reset, and for a lane reset that overlaps a core reset in either order, the counts then starting from zero at the core reset.

A lane reset closes every packet on the lane that the writer has not yet stored, and each such packet counts in ``PKT_STORED``.
A packet whose first word the core side has taken but whose end it has not is stored as aborted with the words taken so far.
A packet whose end it has taken is stored as its length decides, closed or aborted.
A configuration packet whose end it has taken is carried out.
Either packet keeps its flow if its flow request has left, and has none otherwise.

A packet accepted at the pins whose first word the core side has not taken is stored as a descriptor alone.
This holds as well for a packet that has already ended at the pins, such as a runt, while it is still in the crossing FIFO.
Its descriptor has state aborted, flow 0, its own lane, address and lap, and zero in the hash, back-pointer, timestamp, ``wire_len`` and ``stored_bytes`` fields, and no data word follows it.
The write pointer advances by one word for it, and it counts in ``PKT_STORED`` and ``PKT_ABORTED``.
Such a descriptor comes after the words of any packet that the core side had already begun.

While the lane clock is stopped, the lane-clock logic cannot take a reset, and ``lane_rst_n`` reaches the core side alone.
The packet still open at the core side is then closed as above, with the words that crossed before the clock stopped, and whatever the lane side still holds is discarded once the clock runs again.

The crossing FIFO is reset as one unit.
Either reset clears both of its pointers, and the read side stays in reset until a synchronized flag shows that the lane side has cleared its pointer with its clock running.
While a lane's clock is stopped, that lane's core side therefore stays in reset and accepts nothing, and its registers still answer.

A packet is accepted or discarded whole, at its start.
No port accepts a transfer while the logic behind it is in reset: ``trig_ready`` is low, ``exp_tvalid`` is low, and a lane discards.

Ordering on shared resources
----------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - ring bank
     - a lane write and a walker read
     - never meet: bank b is read only in cycles of phase b and written only in cycles of phase 1 - b
   * - flow bank
     - two lane requests for one bank in one cycle
     - lane requests in order of arrival at the flow table, in lane order within one cycle; the walker and the scrubber, alternately, only in cycles that no lane request waits for; each lane request is an atomic read-modify-write, and the later one returns the earlier one's head as its back-pointer
   * - flow bucket
     - a lane's head update and a trigger lookup
     - the lookup reads the bucket at most 25 core cycles after the trigger start record leaves the export port. A head written before that read is walked, open or closed, and one written after it is not.
   * - flow bucket
     - the scrubber and a lane update
     - the arbiter serializes them; a lane's head write to the bucket between the scrubber's read and its clear cancels the clear, so the scrubber clears a bucket only if its link is still lapped when it writes
   * - flow bucket
     - the scrubber's clear and a trigger lookup
     - the lookup sees the lapped link and ends the walk as lapped, or sees the cleared bucket and ends it with no bucket
   * - sub-ring word
     - the walker's read and the lane's overwrite
     - the read is checked against the write pointer after it; if lapped, a descriptor ends the walk and a data word leaves with ``exp_tkeep`` low
   * - open packet
     - its descriptor write and a walker hop to it
     - the hop either passes it as open or reads the written descriptor, never neither
   * - export
     - a walk record and a read response
     - a read response waits for the end of the record that the export stage has begun, which is the record on the port or the next one
   * - configuration
     - accesses from several lanes
     - served one per cycle in round-robin order; the order between lanes is free

Lane partition ports
--------------------

``cap_lane`` has one parameter, ``FIFO_DEPTH`` (4 to 6); at 3, which is not supported, a run of back-to-back runts drops FIFO entries (Specification).
Every port but clocks, resets and scan is registered inside the partition, and every output comes from a flop.
The ``core_rst_n`` pin of the partition is a synchronous reset in the ``core_clk`` domain, driven by a flop of the top.
``lane_rst_n`` is the raw, asynchronous pin of the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``lane_fclk``, ``scan_clk``
     - in
     - 1 each
     - clocks
   * - ``core_rst_n``
     - in
     - 1
     - synchronous core reset
   * - ``lane_rst_n``
     - in
     - 1
     - asynchronous lane reset
   * - ``lane_data[15:0]``, ``lane_frame``
     - in
     - 17
     - DDR inputs
   * - ``lane_id[2:0]``
     - in
     - 3
     - the partition's lane number, tied to a constant by the top; it fills the descriptor's lane field
   * - ``ring_phase``
     - in
     - 1
     - toggles every core cycle; a write at the ``ring_wr_`` pins must have ``ring_wr_addr[0]`` equal to ``ring_phase`` at the pins in the same cycle
   * - ``ring_wr_valid``, ``ring_wr_addr[8:0]``, ``ring_wr_data[255:0]``
     - out
     - 266
     - one word write to the sub-ring; bank is ``ring_wr_addr[0]``, bank address ``ring_wr_addr[8:1]``
   * - ``ring_wptr[56:0]``
     - out
     - 57
     - next position to be reserved, {lap, address}; it covers a word no later than the cycle in which that word's write is at the pins
   * - ``flow_ready``
     - in
     - 1
     - the flow table has been swept; level
   * - ``flow_req_valid``, ``flow_req_hash[31:0]``, ``flow_req_addr[8:0]``, ``flow_req_lap[47:0]``
     - out
     - 90
     - one-cycle request: link this packet (its descriptor's address and lap) as the new head of its flow
   * - ``flow_rsp_valid``, ``flow_rsp_bp_valid``, ``flow_rsp_bp_lane[2:0]``, ``flow_rsp_bp_addr[8:0]``, ``flow_rsp_bp_lap[47:0]``
     - in
     - 62
     - one-cycle response to the lane's request, in request order: the back-pointer
   * - ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_addr[15:0]``, ``cfg_req_wdata[31:0]``, ``cfg_req_tag[7:0]``
     - out
     - 58
     - one-cycle register access decoded from a configuration packet
   * - ``reg_req_valid``, ``reg_req_write``, ``reg_req_addr[7:0]``, ``reg_req_wdata[31:0]``
     - in
     - 42
     - access to this lane's registers, at most one per cycle. A read returns every write sampled before it.
   * - ``reg_rsp_valid``, ``reg_rsp_rdata[31:0]``
     - out
     - 33
     - answer to every access sampled while ``core_rst_n`` is high, exactly two cycles after its ``reg_req_valid`` at the pins
   * - ``scan_mode``, ``scan_en``
     - in
     - 2
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 8
     - chain 0 lane clock rising edge, chain 1 lane clock falling edge, chains 2 and 3 core clock

Without contention, the lane's ``flow_rsp`` register loads five edges after its ``flow_req`` register, six stages in all against the six allowed.
Requests of other lanes that reached the same bank earlier delay it by three cycles each, so the response loads at most 26 edges after the request; walker lookups and scrubber clears never delay it.
Requests of one lane leave at least 27 core cycles apart (packets of 46 lane bytes back to back), so a lane has at most one flow request outstanding.
That spacing needs a ``core_clk`` period of at most 962 ps.
The request of every packet leaves exactly 24 lane cycles after the packet's first half-word at the pins, plus a fixed latency, whatever its length.
