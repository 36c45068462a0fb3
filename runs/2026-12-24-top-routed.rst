First routed top
================

The top went through its clock tree, routing, extraction and GDS for the
first time, on the rank merge (``make final-top`` on commit ``c49071b``, 8
threads, about 25 minutes from synthesis). It is dirty, as expected of a
first pass: the route keeps 540 violations and the core reset misses its
cycle.

Clock tree
----------

The clock runs from the corner pin up the margin west of partition 0 and
along the broadcast band to the H-tree root, with three buffers on the
way. A buffer every 400 um, as first written, gave seven trunk stages of
0.3 ns each and 7.6 ns of insertion at the top's registers, so the stages
were stretched to 850 um of met4 and met5. The root's two branches drive
two partition pins each over equal wires. The top's 1,994 sinks hang on
leaf trees from the root; built in one call with the trees behind the 27
clock gates, the gated registers came 2 ns after the others, so the gated
trees are now built first. One delay cell at the root of the branches then
balances the partitions' registers (tap plus their own 2.56 to 3.00 ns) to
the top's.

.. code-block:: text

   cts: top registers at 5.789 ns, partition registers at 5.814 ns
   cts: 1 delay cells to balance the levels
   slow  u_part0/clk    3.086      (the same to 1 ps at all four taps)

``make clock-targets`` on the final layout passes at both corners and in
both modes: insertion 6.562 ns (slow) against 7.0, skew 0.161 ns in a
partition and 0.452 ns across levels, taps within 52 ps, worst clock slew
0.659 ns, hold buffers 0.70% of the design's cell area (1,453 at the top,
3.3% of the top's own).

Routing
-------

The first detailed route stopped at once: 767 pins on the partitions'
south edges had no access point. The partition's abstract drew each
layer's blockage over the bounding box of all its shapes, whose wells
reach 0.24 um below the outline, so the blockage covered the approach to
every south-edge pin. The views now clip the blockages to the outline.

The route then ran its time out at 540 violations (346 shorts, 165 metal
spacing, 25 dead ends), falling too slowly where the global route
overflows (5.7% of the die above capacity after the tree). The router's
antenna check counts 2,376 nets, which sign-off has not yet read.
Extraction keeps the nets that touch (312 of them) so that the timing can
be read, which ``flow/finish.tcl`` allows at the top only.

Timing
------

Hold is met everywhere, flat across both levels (+0.037 ns at the fast
corner). Setup fails on one cause: the core reset synchronizer's output
runs through its test bypass and 20 to 40 buffers across the die to the
top's and the partitions' registers, more than one cycle.

.. code-block:: text

   kasama_gmt.func.slow   -2.231  -51.766   0.185  u_read_scheduler.read_select_n[8]$_DFF_PP1_/D
   kasama_gmt.shift.slow  -0.431 -160.035   0.185  u_part0/u_sort.sort_data[83]$_DFF_PN0_/RESET_B

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (top, synthesis)
     - 16,464, cell area 4,571,492 um2 routed with macros
   * - Global route after the tree
     - 5.7% of the die above capacity, worst 161% at (1256, 2084) um
   * - Router violations
     - 540
   * - Setup WNS, slow corner, flat
     - -2.231 ns (func), -0.431 ns (shift)
   * - Hold WNS, fast corner, flat
     - +0.037 ns
   * - Unconstrained endpoints
     - 1 (``ahb_trans[0]``, unread by the bridge)

Not run: sign-off on the top, its DRC and LVS decks, the IR drop, and the
hand-off views of the top. The next changes are a pipelined reset tree and
less congestion where the route keeps its violations.
