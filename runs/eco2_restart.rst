Count restarts and first accesses
=================================

Release 1.2's change (Specification, section Engineering change 2) was tested first on release 1.1's RTL, where its cases fail, and then on the twice patched RTL.
Three benches drive one ``cap_lane`` from its pins, and none forces internal state.

.. list-table::
   :header-rows: 1

   * - bench
     - runner
     - what it checks
   * - ``count_restart_tb``
     - ``tests/lane/run.sh restart``
     - directed cases at ``FIFO_DEPTH`` 3 with the counts at their wraps (65,535 discards, 15 drops) and at small values
   * - ``traffic_restart_tb``
     - ``tests/lane/run.sh traffic``
     - full packet traffic at the design's depth of 6, every ring write against a model, with the reset cases mixed in; the partition's sign-off bench in release 1.2
   * - ``review_eco2_tb``
     - ``tests/review_eco2/run.sh``
     - the review of the change, with a synchronizer model whose bits arrive two or three cycles after they change

The directed tests follow the Interface (section Resets).
A discarded packet counts unless its first half-word is sampled from F-1 to R, drops follow the count test's burst model, and a register access must be answered exactly two cycles after its ``reg_req_valid``.

.. list-table::
   :header-rows: 1

   * - test
     - cases
   * - ``clock_stop``
     - the lane clock stopped after 0 to 5 edges that sample ``lane_rst_n`` low, the pin released while it is stopped or four edges after it runs again
   * - ``stop_before``
     - the clock stopped before a lane reset and run again for 1, 2, 3 or 4 edges with the pin low
   * - ``least_edges``
     - a reset of exactly four edges with the clock running, with runts before and after, and the lane working afterwards
   * - ``handshake``
     - a second lane reset swept over the core side's request handshake after a lane reset and after a core reset, with discards around it
   * - ``first_access``
     - a read of every register and a write of ``LANE_SCRATCH`` in the first core cycle after ``core_rst_n`` rises, and accesses in the first cycle after a lane reset
   * - ``overlap``
     - a lane reset and a core reset overlapping in both orders

Release 1.1
-----------

``RTL_DIR=build/eco1/rtl bash tests/lane/run.sh restart`` on commit 6018ec2 (``make unit`` gate ``count_restart_1v1``, listed as pending):

.. code-block:: text

   FAIL: clock_stop, 2 of 289 checks
   FAIL clock_stop: 2 edges low, then stopped, released while stopped, at the wrap, after the reset: LANE_STATUS[31:16] read 16, expected 15
   FAIL clock_stop: 2 edges low, then stopped, released while stopped, at the wrap, after the reset: PKT_DISCARDED read 65536, expected 65535
   FAIL: stop_before, 2 of 89 checks
   FAIL stop_before: clock stopped, then lane_rst_n low, 2 edges low after the restart, at the wrap, after the reset: PKT_DISCARDED read 65536, expected 65535
   PASS: least_edges, 137 checks
   FAIL: handshake, 58 of 653 checks
   FAIL handshake after a lane reset, second reset 6.85 ns after R: PKT_DISCARDED read 512, expected 513
   FAIL: first_access, 10 of 59 checks
   FAIL first_access: LANE_STATUS read in the first cycle after a core reset: answer to the read of 00 exactly two cycles after it
   FAIL first_access: LANE_SCRATCH after the write in the first cycle read 0, expected 305419896
   PASS: overlap, 121 checks

Every handshake failure is a lost count, never an added one: 55 trials lost one and 3 lost two, in the phases "request raised", "acknowledge seen" and once "release".
``least_edges`` and ``overlap`` pass on release 1.1, so they do not show its faults; they test the Interface's least reset and the overlap rule.

The traffic bench on release 1.1 fails in all three runs with no answer to an access in the first cycle after ``core_rst_n`` rises, and in ``traffic_resets`` with lost discards in the handshake ("second lane reset 5 edges after R: PKT_DISCARDED: got 3a, want 3b").
Its clock-stop case fails only in ``count_wrap``, which sends 65,535 runts first ("clock stopped after 2 low edges, pin released while stopped, runts: PKT_DISCARDED: got 7001f, want 7001e").

Release 1.2
-----------

On commit 6018ec2, ``RTL_DIR=build/eco2/rtl``:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall
   * - ``restart`` (six tests)
     - 1,356 checks, all pass
     - 16 s of simulation, about 45 s to build
   * - ``traffic +test=traffic_resets``
     - 468 packets, 829 ring writes, 5,305 checks, 18,032 core cycles, pass
     - 0.1 s
   * - ``traffic +test=clock_stops``
     - 241 packets, 564 ring writes, 1,955 checks, 13,716 core cycles, pass
     - 0.1 s
   * - ``traffic +test=count_wrap``
     - pass
     - 20 s

With the change's count fix taken out of a copy (the clears under the acknowledge, the hold on the acknowledge), ``least_edges`` and ``handshake`` fail, while ``clock_stop`` and ``stop_before`` pass, since the clear and the hold then follow the same signal.
The sign-off configuration's fault ``eco2_fix_out`` takes the same part out and is caught by ``traffic_resets`` ("second lane reset 5 edges after R: PKT_DISCARDED: got 3a, want 3b").

The review bench ran 68 runs on release 1.2 (real synchronizer with seed 1, the skewed model with seeds 1 to 3) and passed 198,145 checks in 9 min 39 s; on release 1.1 it fails in 11 of its 16 groups.
Five faults put into copies of release 1.2 (a clear that does not wait for the flag, a flag that falls an edge early, no hold, a hold eight cycles long, the access flag on the registered reset) were each caught.
Its findings are in the Design review.

Gate level
----------

The sign-off command's gatesim check ran ``traffic_resets`` and ``clock_stops`` on the synthesized and the routed netlists of release 1.2 from four start states each and passed (``--only gatesim`` on the working tree of commit e8efd41).
A Verilator build of the routed netlist with the kit's flop models fails the traffic bench and the released ``lane_tb`` alike from the first packet, because those models update at once and race the clock-tree buffers in a zero-delay run; with simple flop models of its own the bench passed on the 1.2 netlist and failed on the 1.1 netlist exactly where the 1.1 RTL fails (``count_wrap`` about 100 s).
Those models were not committed.

Not covered
-----------

Drops are checked only at ``FIFO_DEPTH`` 3 in the directed and review benches, and at zero in the traffic bench.
In run 19 the traffic bench sent no configuration packets and never used ``scan_mode``; the later form checks configuration packets and their ``cfg_req`` accesses, IPv4 fragments, packets inside a runt's request point, ``LANE_SCRATCH`` read-back and capture on ``scan_clk`` (with ``scan_mode`` raised while both clocks are low), and its sign-off checks bench, coverage, mutants, faults and gatesim pass (``--only`` run on the working tree of commit 6018ec2 with that bench).
The expected drops rest on the count test's burst model, which agrees with release 1.2 throughout.
The four-state check of the new reset-less registers is the project's ``xcheck-eco2`` on the routed netlist.
