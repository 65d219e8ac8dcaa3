Lane reset and the drop and discard counts
==========================================

The directed test ``count_reset_tb`` drives one ``cap_lane`` from its pins.
It resets the lane with its drop and discard counts at set values and reads ``LANE_STATUS`` bits [31:16] and ``PKT_DISCARDED`` through the ``reg_`` port before and after each reset, against counts that the bench keeps from its stimulus.
Discards are runts sent while ``flow_ready`` is low.
Drops are bursts of back-to-back 2-byte runts with ``flow_ready`` high, which lose entries only at ``FIFO_DEPTH`` 3, so the runner sets that depth on the instance through the define ``FIFO_DEPTH``.
No internal state is forced.
The bench's drop count follows the Specification's derivation (section Crossing FIFO), with a runt's own word taken to enter the FIFO in the lane cycle after the runt, a point that the Specification leaves open.
Bursts of 13, 39 and 41 runts then lose 1, 14 and 15 entries, and the register agreed with that count before every lane reset on both RTLs.

Every case starts from both resets together, as at power-up, so that the lane side's own counts start from zero.
After the lane reset the bench sends three more discards and a burst of 13 runts and reads both counts again.

.. list-table::
   :header-rows: 1

   * - case
     - drops at the reset
     - discards at the reset
   * - controls
     - 0, 1 and 14
     - 0, 1 and 32,768
   * - drop count at its wrap
     - 15
     - 65,534
   * - discard count at its wrap
     - 14
     - 65,535
   * - mid-traffic
     - 15
     - 100, then runts every two lane cycles through two lane resets

In mid-traffic the bench takes F as the first rising edge of ``lane_fclk`` that samples ``lane_rst_n`` low and R as the first that samples it high again, and counts a discarded runt whose first half-word comes at F-2 or earlier, or at R+1 or later (the Interface, section Resets).
The first of the two resets puts runts on F-2 and R, the second on F-1 and R+1.

Runs
----

All runs are on commit 6e301e7, with the bench, its runner and this record in the working tree.
Each build takes about 14 s on four threads, and each ``lane_reset`` run simulates 660.2 us in 0.8 to 0.9 s of wall time.

.. code-block:: text

   RTL_DIR=rtl COUNT_DEPTH=3 bash tests/lane/run.sh count
   RTL_DIR=rtl COUNT_DEPTH=6 bash tests/lane/run.sh count
   RTL_DIR=rtl bash tests/lane/run.sh count +test=core_reset_alone
   RTL_DIR=build/eco1/rtl COUNT_DEPTH=3 bash tests/lane/run.sh count
   RTL_DIR=build/eco1/rtl COUNT_DEPTH=6 bash tests/lane/run.sh count
   RTL_DIR=build/eco1/rtl bash tests/lane/run.sh count +test=core_reset_alone

.. list-table::
   :header-rows: 1

   * - RTL
     - FIFO_DEPTH
     - test
     - result
   * - ``rtl`` (release 1.0)
     - 3
     - ``lane_reset``
     - FAIL, 7 of 51 checks
   * - ``rtl`` (release 1.0)
     - 6
     - ``lane_reset``
     - FAIL, 2 of 51 checks
   * - ``rtl`` (release 1.0)
     - 3
     - ``core_reset_alone``
     - FAIL, 4 of 9 checks
   * - ``build/eco1/rtl`` (patched)
     - 3
     - ``lane_reset``
     - PASS, 51 checks
   * - ``build/eco1/rtl`` (patched)
     - 6
     - ``lane_reset``
     - PASS, 51 checks
   * - ``build/eco1/rtl`` (patched)
     - 3
     - ``core_reset_alone``
     - FAIL, 4 of 9 checks; PASS, 9 checks, on the extended patch (section Core reset alone)

Release 1.0
-----------

The failing checks of the run at depth 3 (times in ps):

.. code-block:: text

   395410000 ERROR reset at 15 drops and 65534 discards after the lane reset: LANE_STATUS[31:16]: 16, expected 15
   395674000 ERROR reset at 15 drops and 65534 discards after traffic that follows the lane reset: LANE_STATUS[31:16]: 17, expected 16
   658281000 ERROR reset at 14 drops and 65535 discards after the lane reset: PKT_DISCARDED: 65536, expected 65535
   658544000 ERROR reset at 14 drops and 65535 discards after traffic that follows the lane reset: PKT_DISCARDED: 65539, expected 65538
   659662000 ERROR mid-traffic, runts at F-2 and R after the lane reset: LANE_STATUS[31:16]: 16, expected 15
   659969000 ERROR mid-traffic, runts at F-1 and R+1 after the lane reset: LANE_STATUS[31:16]: 16, expected 15
   660164000 ERROR mid-traffic after the drop burst that follows: LANE_STATUS[31:16]: 17, expected 16
   FAIL: lane_reset, 7 of 51 checks

Three of these are the error itself, a lane reset with a count at 15 drops or 65,535 discards, each adding one.
The others carry that extra count into later reads.
Every control passed, and so did the discard counts of both mid-traffic resets.
At depth 6 the drop count stays at zero and only the two discard lines fail.

Patched RTL
-----------

Both depths pass all 51 checks, the two mid-traffic resets included (54 of 60 runts counted in each).
The bench's rule for mid-traffic was seen to fail once on a bad input: with F-1 and R counted as well, a copy of the bench failed 3 checks on the patched RTL.

Sign-off form
-------------

The sign-off command runs an extra bench only in its coverage and mutant checks, so the test is the bench of the partition's release 1.1 configuration itself, with the runs ``+test=lane_reset``, ``+test=core_reset_alone`` and ``+test=scan_clock``; the partition's own bench ``lane_tb`` is its extra bench.
The sign-off bench runs the design as released, at ``FIFO_DEPTH`` 6, where it checks the discard wrap and a drop count of zero; the drop wrap is checked only by the runs above.
In run 18 the configuration's bench passed 8 items, and its fault ``eco1_fix_out``, which empties the patch, fails the ``lane_reset`` run with "PKT_DISCARDED 65536, expected 65535".

Core reset alone
----------------

The Interface resets every counter with ``core_rst_n`` (section Registers).
The run ``core_reset_alone`` sends one discard and one drop, so that the lane side's own counts stand at one, then resets the core alone:

.. code-block:: text

   339000 ERROR core reset alone, after it: LANE_STATUS[31:16]: 1, expected 0
   342000 ERROR core reset alone, after it: PKT_DISCARDED: 1, expected 0

Both RTLs read one in each register after the core reset: the core side's copy of each lane count restarts at zero in a core reset, and the registers take its return to the lane side's count of one as a step.
The patch was extended for it, so that those copies take no core reset (commit of this record).
On the extended patch the run passes all 9 checks at depth 3 (``RTL_DIR=build/eco1/rtl bash tests/lane/run.sh count +test=core_reset_alone``), and ``lane_reset`` still passes 51 checks at depths 3 and 6; on ``rtl`` it still fails 4 of 9.
