Models
======

The block has three models ahead of its RTL.
A reference model in Python describes the behaviour at the ports at transaction level.
Two Murphi models check the chain protocol: one as messages between lanes, flow table, ring and walker, and one as the flow table's pipeline cycle by cycle.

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
     - shortest, odd, longest, runt, cut runt, oversize and mismatched lengths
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

Chain model
-----------

``model/murphi/chain.m`` has two lanes, a sub-ring of four words per lane, one flow, one bucket, one walker with a limit of two packets, and the scrubber.
A packet is a descriptor and one data word.
Lanes reserve and write words, send flow requests, take responses and send descriptor writes; the table links packets, loads open entries and answers lookups; the ring writes descriptors, clears open entries and answers reads; the walker looks up, passes open packets, reads descriptors and data words and checks laps and identity after each read.
Each message has a slot of one, and a message that its receiver's state does not expect is an error.

Positions are kept as ages, the write pointer minus the position, and each ring shifts on every reservation.
The 48-bit lap therefore needs no bound in the model and states do not repeat by lap.
The bucket keeps the true age of its link, and each use of the bucket asserts that the link is less than three laps old, which is where two lap bits expand exactly whatever the address.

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
A lane sends its next flow request only after its previous descriptor was written, because requests leave 24 lane cycles apart and a response returns within a few core cycles.
A lane never reserves past its own unwritten descriptor, because a packet stores at most 290 words of the 512.
The scrubber visits the bucket at least once while a lane writes four words, so a link is cleared before it is two laps old.

Pipeline model
--------------

``model/murphi/flow_pipeline.m`` has one flow bank with two buckets, two lanes, the walker and the scrubber, and two flows that map to the two buckets.
Each rule firing is one rising edge of ``core_clk``.
It holds the lanes' request registers, the round-robin arbiter, the read stage with the bank data, the compare stage, the response registers, the write register, the open-packet entries and the walker's link register.
A bank is not read in the cycle of its write.
Open entries load at the edge after the response and clear at the edge at which the descriptor write is sampled, which may come at any edge after that.
The walker's hop compares its link with the open entries in the cycle after the link loads, and otherwise the ring samples the read at the next edge or one edge later.
A lane's lap is one bit, and a head is one lap or more behind when its lap differs from its lane's.

The model checks that every lane request returns the head of the request linked before it, that a lookup sees the bucket either before or after each update, that a hop either passes an open packet or reads a written descriptor, that the scrubber never writes over a head of its lane's current lap, that the bank holds the linearized heads whenever the pipeline is empty, that the arbiter never idles with a request pending outside a write cycle, and that the response register loads within eight edges of the request register.

The model adds one bypass that the documents do not state: the compare stage takes the head presented for writing in the same cycle when both name the same bucket.
Without it, a request granted in the cycle after another request to the same bucket reads the bank before the first head is written, and the model fails.
With the bypass and a bound of five edges from request register to response register, the model fails too: a lane request can wait behind the scrubber and another lane, and behind the write cycles of both, and its response register loads seven edges after its request register.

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
     - 127 s
   * - ``flow_pipeline.m``
     - 2 lanes, 2 buckets, 2 flows, walker, scrubber
     - more than 3,660,000, not finished
     - more than 290 s

Both run with four threads from ``model/murphi/run.sh``, which fails on any error and on a run longer than five minutes.
The pipeline model does not finish within that limit at its present size, so the script fails on it and the pipeline's properties are not yet shown for the whole state space.
Its runs so far found the two counterexamples below before reaching the limit.

Limits
------

The chain model keeps a single flow: with two flows sharing the bucket it did not finish in five minutes.
Tag mismatches are therefore checked only by the reference model.
It has no packets without a flow and no lane reset.
The pipeline model has one bank, so the phase of the ring banks and the other seven flow banks are not in it, and it does not model the clear sweep.
The reference model does not model lane resets, the crossing FIFO, the trigger skid buffer or the export back-pressure.
