First synthesis and the lane count
==================================

Both levels were synthesized at full size from the first complete RTL, on
the slow corner (ss, 1.60 V, 100 C) with registers kept and the clock gates
of the RTL in place. The partition was synthesized alone and the top with
the partition as a black box. The total counts the partition four times.

.. list-table::
   :header-rows: 1

   * - L
     - Partition cells
     - Partition registers
     - Top cells
     - Total
   * - 2
     - 10,042 (medium effort, earlier RTL)
     - 3,024
     - not run
     - about 56,000 with the top at L = 5
   * - 4
     - 18,056
     - 4,224
     - 19,506
     - 91,730
   * - 5
     - 23,016
     - 4,833
     - 21,484
     - 113,548
   * - 6
     - 28,350 (medium effort, earlier RTL)
     - 5,448
     - not run
     - about 135,000 with the top at L = 5

The specification's estimate is about 104,000 cells. L = 5 comes within
9,500 of it and L = 4 within 12,300, so L stays at 5, which is also the
lane count that the requirements name. The total is 9% over the estimate,
mostly in the partition (23,016 against about 20,000), where each lane
keeps its 25 window sums with one clock gate for each sum and each table
entry is a clock-gated register. Nothing was padded or cut.

The L = 4 and L = 5 rows come from the same synthesis script and settings
(effort high) on the RTL of commit 21bd3e5 with only ``LANES`` changed. The
L = 2 and L = 6 rows come from a trial at medium effort on an earlier state
of the partition RTL and are given for their trend only.

Synthesis estimated the partition 0.21 ns short of the clock, on the paths
from the output registers to the ports, and the top 0.02 ns inside it.
