Release 1.2: spare cells in both levels
=======================================

Release 1.2 folds the port enable of 1.1 into the RTL and lays out both
levels again from synthesis with groups of spare cells, so that the next
fix can be made in metal alone. This record gives the flow's changes, what
the spares cost against 1.1, and what failed on the way. Unless a line
says otherwise, the figures come from the working build of commit
``7450645`` (``make final-top``, 8 threads), signed off with ``signoff run
--record`` (``runs/signoff.csv``).

The spares
----------

``flow/spares.tcl`` plans the groups with ``scripts/spare_plan.py`` on the
repaired placement, creates them, ties their inputs to the group's tie
cell and splices each spare flip-flop into the chain after its nearest
scan flip-flop of the same clock. The detailed placement stage locks them.
The floorplan check measured them on both routed levels:

.. code-block:: text

   check: spare groups: ok: 85 groups (south 23, broadcast 21, write 12, read 10, north 7, west 9, channel 3), 1591 cells, 15276 um2, 4.10% of the level's 372617 um2 of standard cells
   check: spare distance: ok: 34005 logic cells, 0 beyond 300 um of a group centre; farthest rebuffer3212 at (2415.7, 2226.3) um, 251.6 um from read_8
   check: spare groups: ok: 7 groups (lane0 1, lane1 1, lane2 1, lane3 1, lane4 1, sort 2), 105 cells, 885 um2, 0.29% of the level's 301866 um2 of standard cells
   check: spare distance: ok: 27220 logic cells, 0 beyond 300 um of a group centre; farthest input361 at (286.6, 858.2) um, 249.1 um from lane3_0

.. list-table:: Spare cells of each level, routed layouts of 7450645
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Share of the level's cell area
     - Farthest logic cell
   * - ``kasama_gmt``
     - 85
     - 1,591, of which 146 flip-flops
     - 15,276
     - 4.1%
     - 251.6 um
   * - ``iso_partition`` (each)
     - 7
     - 105, of which 7 flip-flops
     - 885
     - 0.29%
     - 249.1 um

At the top the capacity is 595 gates, 510 buffers, 85 delay cells, 170
diodes and 146 flip-flops, against the 142 gates, 148 buffers and 37
flip-flops of the one fix on record. The pictures
``runs/pictures/top_routed.png`` and ``runs/pictures/partition_routed.png``
mark every group.

What the spares cost
--------------------

.. list-table:: Release 1.1 (release run of dd3d51d) against 1.2 (working build of 7450645)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Clock insertion, slow corner (ns)
     - 6.543
     - 6.449
   * - Skew in a partition and across levels (ns)
     - 0.214 and 0.529
     - 0.201 and 0.455
   * - Tap spread (ps)
     - 19
     - 6
   * - Hold buffers, share of the top's and a partition's cell area
     - 1.59% and 0.01%
     - 0.87% and 0.18%
   * - Power at the sustained workload, top with partitions and partition (mW)
     - 221.5 and 18.8
     - 226.9 and 19.5
   * - Sign-off setup and hold, top (ns)
     - +0.109 and +0.087
     - +0.275 and +0.116
   * - Sign-off setup and hold, partition (ns)
     - +0.123 and +0.107
     - +0.207 and +0.098
   * - Flat timing, setup at ss and hold at ff (ns)
     - +0.163 and +0.052
     - +0.089 and +0.074
   * - Placed utilization, partition and top
     - 59.8% and 53.5%
     - 59.5% and 53.8%

The clock figures improved rather than worsened. The spare flip-flops sit
with their region's registers, so they add sinks to existing leaves and no
lone branch. The partition's hold buffers grew from 0.01% to 0.18% of its
cell area (136 cells, 554 um2), far under the 2% bar; the cause was not
traced. The power was not split into the spares' share and the rest. Flat
setup fell by 74 ps to +0.089 ns, at a register inside partition 3
(``u_extrapolator.limit_full[12]``); the path was not compared with 1.1's.

The flow's changes
------------------

* The partition had 834 um2 left under 60% at 1.0 and the seven groups
  need 885 um2. The placed partition's cells were read class by class: the
  setup repair sized up some 3,300 cells on paths that keep over 2 ns of
  slack, and the flow's area recovery resized none, for want of a setup
  margin. The recovery now keeps 0.1 ns, and cells with over 2 ns of slack
  go back to their synthesized size before the repairs run again. The
  placed partition fell from 293,091 to 290,724 um2, and 291,523 um2 with
  the spares (59.5%).
* The groups were first planned on the global placement. The repairs then
  put repeaters and port buffers in empty stretches (the south edge, the
  strips past the partitions and SRAMs), up to 555 um from a group. The
  plan moved behind the placement's repairs, counts the pins, and covers a
  50 um grid of the top's core besides its cells.
* In the partition the clock tree's legalization moved one group up to
  200 um apart, so the groups are locked after the detailed placement.
* The partition's sorted words missed their output budget on the flow's
  own parasitics by up to 28 ps at 1.0 and by 14 ps on the first layout of
  1.2. The route stage now reads the constraints on the global routes and
  repairs these outputs to a budget 0.25 ns tighter, and the sort clock
  gate and ``sort_valid`` take their clock one tree level nearer the root.
  The flow's final check, which now reads the constraints again on the
  extracted wires, gives +0.089 ns.
* At the top, the ECO stage's antenna rounds left one to three nets on
  long met5 wires, into gates and once into a partition pin. A buf_8 now
  goes in at such a pin. The route stage's own antenna repair had put a
  load gate on a 660 um net into an SRAM data pin (slew 2.6 ns) and a
  repair had left ``mu0_valid`` driving a gate. The ECO stage now repairs
  slew and load with 10% in hand after the antenna rounds, alternating
  with diodes until both are clean, and each input port's net is held on
  its buffer.

Checks on the same layouts
--------------------------

Every project check passed: the floorplan check of both placed levels
(20 and 25 checks), the spares check of both routed levels and its fault
run, the routed levels' checks, equivalence of both final netlists with
the RTL, scan shift through all 21 chains, the four-state reset check,
clock targets and flat timing.

Release run
-----------

``make signoff`` in a clean clone of ``360b791``, the release commit
(38 minutes 0 seconds, 8 threads, exit status 0), gave SIGNOFF PASS for
``iso_partition`` (29 checks) and ``kasama_gmt`` (31 checks), the record
check among them, and every project check after them passed
(``runs/2026-12-25-release-1.2-signoff.txt``). The final DEFs and
netlists of both levels, the clock-target and flat-timing reports have the
same SHA-256 as the working build's above, so every figure of this record
is the release run's too.

Not run here
------------

The metal-only trial has its own record
(``runs/2026-12-25-metal-only-trial.rst``) and is not part of the release
run. ``make signoff`` does not run the top's global-route stage, whose
overflow was measured in the working build.
