Top timing in the RTL
=====================

After run 3 the top still missed ``core_clk`` by 367 ps at placement and held 51,438 logic cells against the size bar of 48,000.
Runs 5 to 9 fixed the causes in the RTL, one round a run, each judged by placement at the slow corner with repair and by the failing endpoints grouped by start and end unit.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst misses after it (ps)
     - cells
   * - 5
     - trigger pins land in a plain register; export queue cut from 16 to 8 words with 8 walker credits
     - flow table -215.2; read tree to walker -185.8; walker -169.4; all trigger paths met
     - 44,200
   * - 6
     - one-hot issue lane and registered per-lane hash compare in the walker; lap expanded once per bank in the flow table
     - open packets to walker -150.9; configuration to walker -137.6; flow table -131.8
     - 45,155
   * - 7
     - packet-limit compare registered a cycle ahead; tail keep held as a 5-bit count
     - flow table -120.2 (289 endpoints); walker -43.9 (12)
     - 45,802
   * - 8
     - the outline grown to 245.2 um for 52% utilization, no RTL change
     - -93.7
     - 45,802
   * - 9
     - lap expansion in a stage of its own after the bucket register; the open entry's back-pointer registered ahead as one-hot
     - none, +3.3
     - 44,513

The 8-word queue was sized from the credit loop, which returns a credit eight cycles after it is spent.
The walker's unit walk of 25 packets exported 1,179 words in 1,213 cycles (97.2%) with both 16 and 8 words, and the top-level workload gave 97% in every run.

The lap expansion's own stage moves the flow response and the lookup result one cycle later.
The flow response then uses six stages from the lane's request register to its response register, the most that the requirement allows, and the hop stays at four edges.

In run 9 the top's control outputs were also made known in four-state simulation: a one-hot read select replaced a shift by an unreset lane number, and an open entry's valid no longer reads an unknown address compare.
All twelve bench runs pass in both simulators.
