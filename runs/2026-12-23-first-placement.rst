First placement of both levels
==============================

Both levels were taken from synthesis through floorplan, power grid, scan
swap, global placement with scan stitching, and detailed placement, on the
RTL of commit 21bd3e5 with L = 5. Timing is at the slow corner with 5% OCV,
0.25 ns of setup uncertainty and ideal clocks, as the placed database gives
it.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Setup WNS
     - TNS
     - Hold WNS (fast)
     - Utilization
   * - iso_partition
     - 25,478 and 6,519 taps
     - +0.297 ns
     - 0
     - +0.168 ns
     - 60.9% (target 60%)
   * - kasama_gmt
     - 35,552, 33,054 taps, 16 macros
     - +0.880 ns
     - 0
     - -0.005 ns (no hold repair yet)
     - 54.3% (target 55%)

Both levels are inside the issue's bar of -0.44 ns. The partition's worst
path ends at a ``sort_data`` port (+0.32 ns against the 7.0 ns budget), and
its worst internal path runs from a lane's window sum to the local sort.
The top's worst path runs from stage B to ``out_data`` (+0.95 ns).

Floorplan changes
-----------------

The plan's 530 x 790 um partition placed the first netlist at 65% and
congested, so the partition became 570 x 860 um. The width came out of the
east strip and the height from what the outline allows, which makes the
die 2460 x 2832.94 um (6.969 mm2, aspect 1.15). The RTL then grew from
4,337 to 4,833 registers per partition, which leaves the partition at
60.9%. That miss is listed in ``signoff/pending``.

Top congestion
--------------

One trial global route of the placed top (met1 to met5, adjustment 0.3)
reported 19% of the die over what detailed routing can fill, with a peak
of 602% at (1752, 262) um, at the top of the south band under partition 2.
The other hot spots were the middle of the broadcast band and the gap
between SRAM columns 1 and 2.

.. code-block:: text

   met3            378438        236778           62.57%             9 /  0 / 42675
   Total          1981933       1004988           50.71%            21 / 14 / 154920

The picture ``pictures/top_placed.png`` shows the cause in the broadcast
band: the scheduler's per-bank registers are pulled into one clump in the
middle of the band, where all 672 need-mask nets from the four partitions
meet the 384 broadcast nets. Two changes follow. The need masks go to the
scheduler one slot at a time, 12 bits a cycle, since the scheduler uses the
bits of local word k only when it reads slot k. The per-bank read-side and
broadcast registers are kept near their own banks. The south band carries
the merge traffic (512 nets from stage A(0/1) and 320 from partition 2
into stages A(2/3) and B), and its band width and stage placement are the
next study.

Not run: clock tree, hold repair, routing, and the congestion map as a
picture, since the trial route was a scratch run outside the flow.
