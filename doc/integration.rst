Integration
===========

These notes describe release 1.3, the signed-off release, built from its commit 6b918f2. Revision 2.0 on the main branch changes both levels' outlines, the pins' positions along the wider partition and the views, and its notes will follow with its release.


``dojran_cap`` is delivered to the chip as one hardened block in the ASAP7 kit.
It holds eight placements of the hardened partition ``cap_lane`` (``u_lane0`` to ``u_lane7``), the 16 ring banks, the eight flow-table banks and the top's own logic, and it carries its own power grid up to M9.
The chip places it as a macro, joins its M9 power pins to the chip's grid and bumps, and wires its ports as given below.
The ports and their behaviour are defined in the Interface document, and the block's architecture in the Specification.
Release 1.3 changes only the inside of ``cap_lane`` once more, by engineering change 3 on the routed databases of release 1.2 (Specification, section Engineering change 3), and run 22 built all four releases and signed them off.
For the chip, the block's outline, pins and LEF view, the top's own cells and wires (the top's DEF is identical), the top's netlist and its SPEF are those of release 1.2.
The partition's GDS, netlist, SPEF and Liberty views change (11 cells added, none moved or removed, 26 nets rerouted), and so do the merged GDS of the top and the top's Liberty views; the partition's LEF view differs from release 1.2's only in two threshold-voltage implant rectangles, which the top neither places nor routes on.
With the new partition views every worst slack of the top equals release 1.2's (run 22, ``build/dojran_cap_eco3/eco_timing.txt``), the largest endpoint change is 0.55 ps, and the flat figures of release 1.3 in run 22 equal release 1.2's.
No flop is added, so the scan chains, their lengths and the scan ports are those of release 1.2.
The Interface now states that a packet is a configuration packet only when its own bytes reach the end of its EtherType, so a shorter one is stored as aborted, and that a configuration packet that is not well-formed is neither stored, carried out nor counted; well-formed traffic behaves as in release 1.2.
``make handoff-eco3`` collects release 1.3's files, with the same names, in build/handoff_eco3, together with the partition's ECO 2 constraints, which release 1.2's hand-off carries only inside its resolved per-corner constraints.

Release 1.2 changes only the inside of ``cap_lane`` again, by engineering change 2 on the routed databases of release 1.1 (Specification, section Engineering change 2), and run 21 built all three releases and signed them off (run 19 before it built the same layouts, views and netlists).
For the chip, the block's outline, pins, LEF view and the top's own cells and wires are those of releases 1.0 and 1.1 (the top's DEF is identical), and the partition's abstract is identical as well.
The partition's GDS, netlist and SPEF change (5 cells added, 3 removed, one register renamed, 27 nets rerouted), and so do the merged GDS of the top, the top's netlist and its SPEF.
The Liberty views of both levels are written again from the new layouts, one corner a session; with them every worst slack of the top equals release 1.1's (runs 19 and 21, ``build/dojran_cap_eco2/eco_timing.txt``), and the largest endpoint change is at the partitions' ``core_rst_n`` pins, whose setup slack falls by up to 84.7 ps at SS, to +320.4 ps, since the pin now also feeds the register port's access flag.
The flat figures of release 1.2 in runs 19 and 21 equal release 1.1's, given below.
The partition's scan chain 0 grows from 2,291 to 2,292 flops and chain 3 from 1,194 to 1,195; the top's chains, scan ports and their order are unchanged.
The Interface's reset rules change for the chip: ``lane_rst_n`` must be low for four rising edges of ``lane_fclk``, which clock stops may separate, and at power-up these come before ``core_rst_n`` rises; the ``reg_`` port answers an access in the first cycle after ``core_rst_n`` rises and none while it is low; and ``core_clk`` must run faster than ``lane_fclk``.
``make handoff-eco2`` collects release 1.2's files, with the same names, in build/handoff_eco2.

Release 1.1 changes only the inside of ``cap_lane``, by engineering change 1 on the routed databases (Specification, section Engineering change 1), and run 18 built and signed off both releases.
For the chip, the block's outline, pins, LEF view and the top's own cells and wires are those of release 1.0 (the top's DEF is identical), and the partition's abstract is identical as well.
The partition's GDS, netlist and SPEF change (16 cells added, 37 nets rerouted), and so do the merged GDS of the top, the top's netlist order and its SPEF.
The Liberty views of both levels are written again from the new layouts; in run 18 every worst slack of the top with the new partition views is the same as with release 1.0's, and the largest change at any endpoint is 0.96 ps (lane clocks to ``scan_out`` at SS).
The flat figures of release 1.1 in run 18 equal release 1.0's: functional setup +4.5 ps at SS, hold +9.7 ps at FF (neighbours +7.8 ps), shift hold +9.2 ps at FF, core_clk insertion 488.9 to 525.7 ps with 36.8 ps of skew at SS and 291.3 to 317.4 ps with 26.1 ps at FF, and lane spreads of -33.3 to +24.2 ps at SS.
The partition's scan chain 3 grows from 1,191 to 1,194 flops; the top's chains, scan ports and their order are unchanged.
``make handoff`` collects release 1.0's files and ``make handoff-eco1`` release 1.1's, with the same names, in build/handoff_eco1.
The rest of this document gives release 1.0's figures, which release 1.1 keeps.

Layout, sign-off and timing figures in this document come from run 17, the release run, which built both levels from the RTL to GDS in a clean checkout and then ran the sign-off command and the project's own checks on them.
Both levels printed SIGNOFF PASS, and every project check passed.
Run 16, the same command on the commit before, built the same layout (the top's DEF, netlist and SPEF are identical), and the tables below name it where they were generated from its build.

Outline
-------

The figures below are read from the LEF views and the area reports of the named runs.
Every other section gives positions by edge and order, so that only this table changes with a new outline.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - ``dojran_cap`` outline
     - 826.416 x 236.25 um
     - LEF view, run 16
   * - ``dojran_cap`` core margin
     - 2.16 um on every side
     - floorplan, run 16
   * - ``dojran_cap`` utilization
     - 52%
     - final area report, run 16
   * - ``cap_lane`` outline
     - 92.448 x 56.16 um
     - LEF view, run 16
   * - ``cap_lane`` utilization
     - 60%
     - final area report, run 16
   * - partition placements
     - ``u_lane`` i at x = 5.616 + 103.248 i um, y = 4.32 um, unmirrored (N)
     - routed DEF, run 16
   * - ring bank pair over each partition
     - two ``fakeram7_256x256`` at y = 75.6 um, the west one mirrored (FN)
     - routed DEF, run 16
   * - lane pin pitch
     - 0.864 um
     - LEF view, run 16
   * - M9 power pins
     - 26 straps a net, 1.6 um wide, from y = 2.151 to 234.099 um, 32.4 um apart, each ``VSS`` strap 3.2 um west of its ``VDD`` strap
     - LEF view, run 16

The partitions stand in a row along the south edge in lane order, each with its two ring banks directly above it.
The flow-table banks, the walker, the export stage and the configuration block fill the north band, and the trigger block sits at its east end.
The LEF view obstructs M1 to M7 over the whole block, and on M8 and M9 only the block's own power straps.

Pins
----

Every signal pin lies on the die edge.
The exact coordinates are those of the LEF view of the run.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - order
   * - south
     - ``lane_rst_n[i]``, ``lane_data[16i+15:16i]``, ``lane_fclk[i]``, ``lane_frame[i]`` of each lane
     - M3
     - lane i directly below ``u_lane`` i, from west to east ``lane_rst_n[i]``, ``lane_data[16i]`` to ``[16i+7]``, ``lane_fclk[i]``, ``lane_data[16i+8]`` to ``[16i+15]``, ``lane_frame[i]``, at the lane pin pitch
   * - south
     - ``scan_out[4i+3:4i]``, ``scan_in[4i+3:4i]`` of partition i
     - M3
     - in the channel just west of ``u_lane`` i, from west to east ``scan_out[4i+3]`` to ``[4i]``, then ``scan_in[4i+3]`` to ``[4i]``
   * - south
     - ``scan_in[32]``, ``scan_out[32]``, ``scan_in[33]``
     - M3
     - ``scan_in[32]`` and ``scan_out[32]`` below lane 1, ``scan_in[33]`` below lane 2, nearest the first or last flop of each chain
   * - north
     - ``core_clk``
     - M5
     - middle of the north edge
   * - north
     - ``core_rst_n``, ``exp_tdata``, ``exp_tkeep``, ``exp_tlast``, ``exp_tvalid``, ``exp_tready``
     - M5 and M7
     - within 20 um either side of ``core_clk``, in the order of the pin placer, not by bus index
   * - north
     - ``scan_in[34]``, ``scan_in[35]``, ``scan_out[33]`` to ``scan_out[35]``
     - M3
     - nearest the first or last flop of each chain
   * - east
     - ``trig_valid``, ``trig_ready``, ``trig_hash``, ``trig_tuple``
     - M4 and M6
     - on the east edge beside the north band, in the order of the pin placer, not by bus index
   * - west
     - ``scan_en``, ``scan_clk``, ``scan_mode`` from south to north
     - M6
     - near the south-west corner

Each lane's top pins sit straight below the partition's own pins, with the port buffers in four rows under the partition, so that clock and data of a lane reach the capture flops through wiring of the same length.
The lane budgets and the lane windows below are taken at the block's pins, so any skew between a lane's clock and data wiring on the chip comes out of the MAC's valid window.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - pins
     - power
   * - ``cap_lane``
     - M2 to M5
     - M3 on the north and south edges, M4 on the west and east edges
     - ``VDD`` and ``VSS`` straps on M5, 87 pin shapes each, rails on M1 and M2
   * - ``dojran_cap``
     - M2 to M7, over the partitions on M6 and M7 and over the banks on M5 to M7
     - M3 to M7, as in the pin table
     - ``VDD`` and ``VSS`` on M8 and M9, with vertical M9 straps as pins

The block has one supply and no power domains.

The static IR drop limit is 3% per rail, shared between the levels because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share of the drop
     - measured
     - run
   * - ``cap_lane``
     - 0.8%
     - 0.124% on ``VDD``, 0.122% on ``VSS``
     - sign-off, run 17
   * - ``dojran_cap``
     - 2.2%
     - 1.13% on ``VDD``, 1.18% on ``VSS``
     - sign-off, run 17
   * - both levels, per rail
     - 3%
     -
     -

The figures rest on two assumptions.
The SRAMs have a typical-only abstract model, so their power is an estimate.
Each 256 x 256 bank counts 8 mW (3.0 mW from its Liberty view with its clock running and 5.0 mW added in the sign-off limits), and each 256 x 32 bank 3.0 mW from its Liberty view.
The top's drop is read with ideal supplies on its M9 straps, as the sign-off command does by default, so the chip's bumps and its own grid are not modelled.
The two levels' shares take up the whole 3%, and any drop between the chip's bumps and the block's M9 pins comes on top of them.
The top's sign-off of run 17 reads 223.9 mW at TT on the bench workload, with each partition at the 5.41 mW of its own sign-off and the banks at the estimates above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup and hold
     - entry
     - inside the block
   * - ``core_clk``
     - 941 ps
     - 28 ps and 8 ps
     - middle of the north edge
     - one ``cap_clock_mux``, then an H-tree with eight column taps at the top of the bank channels, each running down its channel to the partition's ``core_clk`` pin
   * - ``lane_fclk[i]``
     - 2,000 ps, both edges
     - 30 ps and 8 ps
     - south edge, below ``u_lane`` i
     - the partition's ``cap_clock_mux`` at its ``lane_fclk`` pin and a short branch to the 34 capture flops by the south pins, inside that partition alone
   * - ``scan_clk``
     - 10,000 ps
     - 30 ps and 8 ps
     - west edge
     - the core mux for every ``core_clk`` flop, and each partition's lane mux for its lane-clock flops

The top's own flops hang below the column taps on delay leaves matched to the partition branch.
The lane clocks are asynchronous to ``core_clk`` and to each other.
The DMA engine's and the rule engine's trees are taken as balanced to 595 ps at SS, and every ``core_clk`` flop of the block must arrive within that cap with at most 100 ps of skew.
The tables in `core_clk insertion`_ give the arrivals of run 16.

Resets
------

Both resets are active low and asynchronous at the pins.
Each enters a two-flop synchronizer of its own domain and then acts as a synchronous reset, so the clock of that domain must run while the reset is held.
The top synchronizes ``core_rst_n`` once and drives each partition's ``core_rst_n`` pin from a flop.
Each partition synchronizes its ``lane_rst_n`` in the lane domain, and a copy synchronized to ``core_clk`` resets its FIFO read side and parser.
The Verification plan checks ``trig_ready`` and ``exp_tvalid`` low after three core cycles of a core reset.

Either reset may be asserted and released alone, and the Interface document sets no order between them.
The crossing FIFO of a lane is reset as one unit by a handshake between its two sides, whichever reset started it, and its read side runs again only once the lane side has cleared its pointer with the lane clock running.
While a lane's clock is stopped, that lane's core side stays in reset and accepts nothing, and its registers still answer.

.. list-table:: Behaviour at the ports, from the Interface document, section Resets
   :header-rows: 1

   * - reset
     - port or state
     - while the reset is held
     - after the release
   * - ``core_rst_n``
     - ``trig_ready``
     - low
     - low until the flow table's clear sweep has ended, 256 core cycles
   * - ``core_rst_n``
     - ``exp_tvalid``
     - low
     - low until a record is offered, which needs an accepted trigger or a configuration read, and neither can arrive before the sweep has ended
   * - ``core_rst_n``
     - lanes
     - every lane discards
     - every lane discards whole packets until the sweep has ended and counts them in ``PKT_DISCARDED``, configuration packets included
   * - ``core_rst_n``
     - registers, write pointers and laps, walker
     - reset to the values of the Interface document's register table
     - start from those values
   * - ``lane_rst_n[i]``
     - lane i's packets
     - a packet in progress is closed as aborted, and its descriptor is still written if its flow request has left
     - packets are discarded whole until the lane's FIFO read side runs, which ``LANE_STATUS`` bit 0 shows
   * - ``lane_rst_n[i]``
     - lane i's registers, ``reg_`` port, write pointer and lap
     - kept, and the registers answer
     - kept

A packet is accepted or discarded whole, at its start.
A packet cut by a lane reset before its first word has reached the writer is stored as an aborted descriptor alone, with zero time stamp, length and stored bytes.
``lane_rst_n[i]`` must stay low for at least four lane cycles while the lane clock runs, so that the lane side sees the reset before the core side leaves it.

Test mode
---------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - shift mode
   * - ``scan_mode``
     - 0
     - 1, static, selects ``scan_clk`` for every flop
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_clk``
     - held low
     - 100 MHz shift clock
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - timed at 40% of the period of each chain's functional clock
     - chain ports, timed at 40% of the ``scan_clk`` period

Each ``cap_clock_mux`` (one after the ``core_clk`` pin and one at each partition's ``lane_fclk`` pin) passes ``scan_clk`` while ``scan_mode`` is high.
Chains keep to one clock domain and edge, and none ends on a synchronizer's first stage.
A partition's lane-clock and core-clock flops reach ``scan_clk`` through different trees, about 90 ps apart at the typical corner, so no chain crosses between them, and the partition's shift constraints time the core-clock flops on a clock of their own (``scan_clk_core`` on the ``core_clk`` pin) with hold between the two clocks cut.
The kit's scan flops have only an inverted output, so every stage inverts the shifted bit.
The order of the flops in each chain is written by the stitching step to ``build/cap_lane/scan_chains.txt`` and ``build/dojran_cap/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - top ports
     - clock and edge
     - flops
     - run
   * - ``cap_lane`` (each of the eight)
     - 0
     - ``scan_in[4i]``, ``scan_out[4i]``
     - ``lane_fclk``, rising
     - 2,291
     - 16
   * - ``cap_lane``
     - 1
     - ``scan_in[4i+1]``, ``scan_out[4i+1]``
     - ``lane_fclk``, falling
     - 17
     - 16
   * - ``cap_lane``
     - 2
     - ``scan_in[4i+2]``, ``scan_out[4i+2]``
     - ``core_clk``, rising
     - 1,220
     - 16
   * - ``cap_lane``
     - 3
     - ``scan_in[4i+3]``, ``scan_out[4i+3]``
     - ``core_clk``, rising
     - 1,191
     - 16
   * - ``dojran_cap``
     - 32 to 35
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - ``core_clk``, rising
     - 2,888, 2,888, 2,888 and 2,887
     - 16

Shift is signed off at 100 MHz.
Flat timing of run 16 in that mode holds by 9.2 ps at FF and 31.9 ps at SS, after the lane inputs' hold is cut, because no flop captures a lane input while ``scan_en`` is high.
Capture, with ``scan_mode`` high and ``scan_en`` low, has no constraints of its own and was not timed.

Port budgets
------------

The constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every output with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
     - timed against
   * - ``lane_data[16i+15:16i]``, ``lane_frame[i]``
     - ``lane_fclk[i]``, both edges
     - input delay 320 ps least and 680 ps most
     - the ``lane_fclk[i]`` pin
   * - ``exp_tdata``, ``exp_tkeep``, ``exp_tlast``, ``exp_tvalid``, ``exp_tready``
     - ``core_clk``
     - 40% of the period, 376.4 ps
     - the block's own mean ``core_clk`` arrival
   * - ``trig_valid``, ``trig_hash``, ``trig_tuple``, ``trig_ready``
     - ``core_clk``
     - 55% of the period, 517.6 ps
     - the block's own mean ``core_clk`` arrival
   * - ``exp_tdata``, ``exp_tkeep``, ``exp_tlast``, ``exp_tvalid``, ``trig_ready``, hold only
     - the neighbours' virtual clock
     - 0 ps
     - the neighbours' arrival, at 595 ps at SS, scaled at FF by the block's measured FF-to-SS insertion ratio
   * - ``scan_in``, ``scan_out`` in functional mode
     - each chain's functional clock and edge
     - 40% of the period
     - the block's own mean arrival of that clock
   * - ``core_rst_n``
     - ``core_clk``, asynchronous
     - at most one core period to the synchronizer, no hold
     - the ``core_clk`` pin
   * - ``lane_rst_n[i]``
     - ``lane_fclk[i]``, asynchronous
     - at most one lane period to the partition's synchronizers, no hold
     - the ``lane_fclk[i]`` pin

A budget against the mean arrival leaves the rest of the period to the block, counted from the clock at the register whose arrival lies nearest the block's mean.
The MAC centre-aligns each lane's clock and holds the data valid from 320 ps before to 320 ps after each edge.

The neighbours' virtual clock adds a hold check at the export and trigger outputs against the DMA engine's and the rule engine's flops, which capture the same edge later than this block launches.
The functional constraints fix the neighbours' arrival at 595 ps at SS and 359.9 ps at FF, from the most ``core_clk`` insertion that run 13 measured, 304.1 ps at FF over 502.8 ps at SS (a ratio of 0.605).
In run 16 the most insertion is 317.4 ps at FF and 525.7 ps at SS (`core_clk insertion`_), a ratio of 0.604, which would put the neighbours at 359.2 ps at FF.
The fixed value still agrees with run 16 to within 0.7 ps.

Lane windows
------------

Each lane's 16 data bits and its frame bit are captured on both edges of its clock by 34 flops by the south pins.
For each bit and edge the spread is the delay from the data pin to the capture flop's D pin less the delay from the ``lane_fclk`` pin to that flop's CK pin, over early and late arrivals and both data transitions.
The requirement is that every lane's spread stays within ±60 ps on both edges in all eight placements.
Setup and hold slack are those at the capture flops' D pins under the lane input delays above.

The tables come from flat timing of release 1.3's routed top in run 22, with both levels' netlists, the flow's extraction of the top and the partition's extraction read into every placement, under the flat functional constraints.
Run 22 meets the window on every lane and edge, with the spread between -33.3 and +24.2 ps at SS and between -28.2 and -6.2 ps at FF, the same figures as every release since run 16.

.. include:: lane_windows_func_SS.rst

.. include:: lane_windows_func_FF.rst

core_clk insertion
------------------

Insertion is the late arrival, with the 5% late derate, from the ``core_clk`` pin to the clock pin of every ``core_clk`` flop, taken from the same flat timing as the lane windows.
The banks and clock gates are not counted as flops.
The last column gives the arrival at each partition's ``core_clk`` pin.
Run 22 meets the cap and the skew limit of the Clocks section at both corners on release 1.3's layout, with at most 525.7 ps and a skew of 36.8 ps at SS, as run 16 did on release 1.0's.

.. include:: clock_insertion_func_SS.rst

.. include:: clock_insertion_func_FF.rst

Hand-off files
--------------

``make handoff`` builds the GDS and the final views of both levels, copies the files below into ``build/handoff/cap_lane`` and ``build/handoff/dojran_cap``, and writes their SHA-256 sums to ``build/handoff/SHA256SUMS``.
In each name, LEVEL is ``cap_lane`` or ``dojran_cap`` and CORNER is SS, TT or FF.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - built by
     - in ``make handoff``
   * - ``build/LEVEL/final.odb``, ``build/LEVEL/final.def``
     - routed database, in the router's format and as DEF
     - ``make final-LEVEL``
     - yes
   * - ``build/LEVEL/final.gds``
     - layout, the top's with the partitions' and the banks' layouts merged in
     - ``make gds-LEVEL``
     - yes
   * - ``build/LEVEL/views/LEVEL.lef``
     - abstract, with its shapes in detail within 1 um of the edge
     - ``make views-final-LEVEL``
     - yes
   * - ``build/LEVEL/views/LEVEL_CORNER.lib``
     - timing model, one corner a session
     - ``make views-final-LEVEL``
     - yes
   * - ``build/LEVEL/final.v``
     - routed netlist
     - ``make final-LEVEL``
     - yes
   * - ``build/LEVEL/final.spef``, ``build/LEVEL/views/LEVEL_CORNER.spef``
     - parasitics of the routed layout, and one extraction in each corner's session
     - ``make final-LEVEL``, ``make views-final-LEVEL``
     - yes
   * - ``constraints/LEVEL_func.sdc``, ``constraints/LEVEL_shift.sdc``
     - constraints of the functional and shift modes
     - source files
     - yes
   * - ``build/LEVEL/views/LEVEL_CORNER.resolved.sdc``
     - functional constraints as the timer resolved them for that corner's view
     - ``make views-final-LEVEL``
     - yes
   * - ``build/LEVEL/scan_chains.txt``
     - chain order
     - ``make stitch-LEVEL``
     - no

The kit has one set of extraction rules, so the three corner SPEF files of a level carry the same parasitics.
In run 16 each level's FF file is identical to its ``final.spef``, and the SS and TT files differ from it only in the last digit or the node numbering of at most 385 coupling entries.
The mode constraints count their port budgets from the sign-off command's arrival helper, which they source from the machine, while the resolved constraints hold the same budgets with the reference register named and need no helper.
The chain order is not collected by ``make handoff`` and is copied from the build folder.
On run 17, ``make handoff`` collected 17 files a level, 34 in all, and every one of them matches its sum in ``build/handoff/SHA256SUMS``.
Since commit 438032e the GDS streams carry no time stamps, so that two builds of one layout give the same GDS bytes; the GDS files of earlier runs, those below among them, carry their writing date in the header, where alone two builds of them differ.
The layouts and abstracts of run 17 have these SHA-256 sums (the GDS of run 16 differs in its time stamps alone):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``cap_lane/final.gds``
     - ``6a658e7696c2a209fdf6cf9727733b320cbe8d99d6ff9839e9faebbfbbcbec97``
   * - ``cap_lane/cap_lane.lef``
     - ``b430966c8285e821ac566bb31eb88f2c67e7822a80003baecb2146ac072b7f46``
   * - ``dojran_cap/final.gds``
     - ``ca704ec3a747c3ffc5c226f9d08f0b3ceba5dce14c34ff921d2ed12055981fb3``
   * - ``dojran_cap/dojran_cap.lef``
     - ``e6889222bf3ea6c1d50767f09785faf08abcaf9c5f440099c9b9f1df03b83732``
