Top closure, first round
========================

This round worked on the top's reset distribution, its clock tree, its
outline and its long wires, on commits ``6804242`` to ``1b1ba72``. Each
layout ran at 8 threads; the variants of the placement ran at 4 threads
from the same scan database, through detailed placement and global route
only.

Reset distribution
------------------

The routed top of ``85a7b8d`` missed recovery by 0.658 ns from the core
reset synchronizer into the bridge's core-up synchronizer, and by
2.227 ns in shift mode from ``rst_n``. One synchronizer drove every
register of the die through 20 to 40 buffers, and it took its clock from
the H-tree root to gain time, which put 5.956 ns of skew across the
levels. The synchronizer now sits on an ordinary leaf and each region
takes the reset again in a register of its own (``rtl/reset_stage.sv``):
the map writer, the scheduler, the bridge, the top's registers, the merge
and each partition's reset pin, whose stage stands in a small region
beside the pin. Every region leaves reset on the fourth ``clk`` edge at
which ``rst_n`` is high, one later than before; the interface page states
it and the bench, model and cases follow. In shift mode the resets are
inputs of the tester's shift clocks with a 20 ns budget. The read
scheduler keeps a copy of ``RING_DELAY``, since the register stands with
the bridge and its path into the window missed by 1.382 ns.

Clock tree
----------

The insertion of 8.447 ns at the slow corner was traced on the placed
tree of ``85a7b8d``. The H-tree root was at 1.910 ns, the buffer for the
top's sinks at 2.218 ns, and the latest top register at 7.342 ns behind 14
levels of one tree over the whole die:

.. code-block:: text

   trace: clock_top                       at 1235.1 1332.8  arr 2.218
   trace: clkbuf_0_clock_top_sinks        at 1371.3 1218.6  arr 2.605 fanout 3
   trace: clkbuf_4_1_0_clock_top_sinks    at  998.7 1825.1  arr 3.934 fanout 2
   trace: clkbuf_9_5_0_clock_top_sinks    at 1564.5 1827.8  arr 5.449 fanout 2
   trace: clkbuf_13_4__f_clock_top_sinks  at 1221.3 1860.5  arr 6.974 fanout 8
   trace: clkbuf_leaf_125_clock_top_sinks at 1402.1 1860.5  arr 7.342 fanout 9

Most of those levels drive two or three cells a few um apart: the tree
builder padded the whole tree to the merge's gated trees (2.0 ns behind
their gates, 256 and 512 registers across the south band), and the
partitions were then padded to the top. The top's sinks are now split into
seven regions (south band, broadcast band west and east, SRAM rows and
north strip in four columns), each with its own root at the middle of its
registers, fed from a buffer beside the H-tree root, and delay cells
balance the regions to the latest before the levels are balanced. On the
placed tree of this round:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, placed tree
     - ``85a7b8d``
     - this round
   * - Top registers, earliest to latest (ns)
     - 1.906 to 7.274 (synchronizer at the root)
     - 5.328 to 5.595
   * - Partition registers, mean (ns)
     - 7.486 (padded)
     - 5.661
   * - Delay cells, levels and regions
     - 3
     - 1 and 10
   * - Hold buffers at the tree stage
     - 807
     - 180

Outline and long wires
----------------------

The north strip gave up 25 um, so the die is 2460 x 2819.74 um
(6.937 mm2), under the goal of 6.95 mm2. The repairs cut top wires at
700 um (the specification's "Long wires"). Variants of the placement,
judged at global route (overflow of ``make groute-top``'s route, in tracks
over capacity; the routed top of ``85a7b8d`` had 66,386):

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow (tracks)
     - Placed setup (ns)
   * - slew limit 0.5 ns, 700 um wires, output registers fenced at the east end
     - 110,160
     - +0.747
   * - the same without the wire limit
     - 106,765
     - +0.805
   * - slew limit 1.5 ns, 700 um wires, fence
     - 79,094
     - +0.771
   * - slew limit 0.5 ns, 700 um wires, no fence
     - 95,999
     - +0.926
   * - slew limit 1.5 ns, no wire limit, fence
     - 79,450
     - +0.643
   * - 1.5 ns, 700 um, fence with a second box east of partition 3
     - 83,165
     - +0.701
   * - the same with soft blockages in the partition channels
     - 83,367
     - +0.453
   * - the same with hard blockages in the channels
     - stopped in detailed placement (DPL-0033)
     -

A design-wide slew limit of 0.5 ns, which would hold the SRAM address and
mask pins to the end of their view's tables, costs a third more overflow
and 2.8 points of utilization (56.4% against the 55% limit), so the top
stays at 1.5 ns and those pins stay open. The wire limit costs nothing at
global route and gains setup. The output fence put a hot spot of up to
2900% at the foot of partition 3's east edge, where its 68 ring-wrap pins
leave into the 36 um strip beside the output pins. With the output pins
moved onto every met3 track below the partitions, in a first form of
this round's floorplan, the detailed route grew from 167,997 violations to 1,520,694 in its
first iteration, 1,157,236 of them met2 shorts, and was stopped; the pins
and the output registers went back to their earlier places, so out_data
keeps its long wire.

Routed top
----------

``make layout-top`` on ``1b1ba72`` (32 minutes at 8 threads, with the
partition views of the commit before the constant registers were
removed) converged in detailed routing to 2 violations, and after two
rounds of diode repair ended with 30 router violations and 92 antenna
nets by the router's check. Its final timing and the project's checks on
its final netlist:

.. code-block:: text

   flow: clock latency at the slow corner from 3.272 to 6.519 ns
   flow: setup worst slack: worst slack max -0.008
   flow: hold worst slack: worst slack min 0.039
   check_routed: kasama_gmt: pass
   targets: kasama_gmt clock targets: PASS
   equivalence: PASS
   SCAN PASS
   RESET PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``85a7b8d``
     - this round
   * - Setup, flow's final timing (ns)
     - -2.065
     - -0.008
   * - Hold, flow's final timing (ns)
     - +0.029
     - +0.039
   * - Insertion, slow corner (ns)
     - 8.447
     - 6.580
   * - Skew across levels (ns)
     - 5.956
     - 0.679
   * - Hold buffers, top's own cell area
     - 3.9%
     - 1.43%
   * - Router violations, antenna nets (router's check)
     - 0, 99
     - 30, 92

Not checked in this round: sign-off of the top and flat timing, which
wait for a routed top with the partition of this commit.
