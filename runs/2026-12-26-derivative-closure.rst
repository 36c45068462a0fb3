Release 1.4: the derivative's top at its 55% outline
====================================================

The first pass laid ``kasama_gmt_l2`` out at 2460 x 2819.94 um (6.937
mm2, 43.9%) and bought its global route with band height and a placement
density of 0.35. This record covers the top at the 5.9 mm2 goal, the
treatment of each congestion cluster, and the closure of the first pass's
sign-off misses. The partition ``iso_partition_l2`` is unchanged (570 x
435.2 um, 59.3%). Every layout below was built with ``make l2-...`` at 8
threads; the trials changed only what their row names.

Outline
-------

The width stays 2460 um, the SRAM array's. The SRAM rows and the
partitions take 1627.7 um of height, and the released bands (south 352.24,
broadcast 210, write 100, read 70, north 35) take 767 um, which gives 2460
x 2394.94 um (5.892 mm2). The goal of 5,900,000 um2 leaves 3.4 um. At the
released heights and with one row of partitions the first global route
overflowed by 52,515 tracks, and the layout still routed with no violation
(setup +0.227 ns, hold +0.085 ns in the flow):

.. list-table:: Overflow by region at the released heights (congestion report, tracks)
   :header-rows: 1

   * - Region
     - Horizontal
     - Vertical
   * - Broadcast band
     - 28,545
     - 2,011
   * - Write channel
     - 16,801
     - 532
   * - West strip (calorimeter entry, map writer)
     - 455
     - 6,428
   * - North strip
     - 1,088
     - 1
   * - South band, east of x = 1850 um
     - 624
     - 460
   * - South band, west of x = 1850 um
     - 29
     - 51

The south band's west part held 1.2% of its area in cells and overflowed
by 80 tracks, and the read channel by none, so these two are where room
could come from. The band heights were set from these maps, the south
band keeping its full height where the output pins are.

Congestion at its causes
------------------------

Each cluster's nets were traced from the global route's guides to the
registers and ports at both ends (through buffers and gates), and summed
over the gcells of the cluster. The first pass's map named four clusters;
at the released heights the broadcast band and the write channel dominate.

Broadcast band. Two thirds of its demand (about 220,000 of 354,000 gcell
layers) are the 390 broadcast nets from the broadcast registers to all
four partitions' north pins, and another 37,000 the configuration bus and
its read-back. Each broadcast net spans from partition 0 to partition 3,
so about 600 nets cross every cut over partitions 0 to 2, against some 580
tracks in 210 um. Cells take only 9.3% of the band, so density does not
move it. Partitions 0 to 2 were lowered by 190 um into the empty west part
of the south band, and partition 3 keeps the full south band beside the
output pins. The band over partitions 0 to 2 is then 363 um high and over
partition 3 173 um, and the band's overflow fell from about 30,500 to
5,000 tracks. Broadcast registers placed on the lowered partitions
(per column) gave no further gain (18,879 against 17,195 tracks) and were
dropped.

Map writer at the west end of the write channel. Two thirds of the
channel's demand there (60,000 of 91,000 gcell layers) are the writer's
own wires between its 320-bit port register and its 24 word selects, and
the rest its 312 outputs to the eight banks of rows 1 and 2. The read
channel, which overflowed by none, gave 20 um to the write channel. Two
fences that kept the writer's registers in the west strip, over the whole
strip and between the middles of rows 1 and 2, raised the overflow to
162,467 and 74,039 tracks: the cut logic needs its wiring area and
spreads into the channel, where its outputs go. The writer is left free,
and about 7,300 tracks stay there.

Column channel between SRAM columns 1 and 2. It carries the read words of
rows 2 and 3 down to the broadcast registers (about 16,000 gcell layers),
the AHB data and address between the north pins and the bridge in the
broadcast band (about 12,000), and bank 8's write data. The bridge sits
with the partitions' configuration pins, which is where the narrower side
of it crosses the channel, and the writer's slot records sit in the write
channel with the scheduler's slot compares, so that their 192-bit stamp
stays local. The channel ends at about 860 tracks with the scheduler's
mouth in the band below.

Output register and pins at the east end of the south band. The 513 pins
on met3 from y 10 to 420 um put 85 pins above the south band, beside
partition 3 (floorplan log). The strip east of partition 3 overflows by 80
tracks and the south band east of x = 1850 um by about 550; the band keeps
its 352 um there.

Partitions' north pins. With the band over partitions 0 to 2 at 363 um,
the pins' mouths no longer show in the map. The step beside partition 3
and the ring link's jog in the channel between partitions 2 and 3 (about
500 tracks vertical) are what the step costs.

.. list-table:: First global route of each floorplan (5.892 to 5.899 mm2)
   :header-rows: 1

   * - Floorplan
     - Overflow (tracks)
     - Kept
   * - Released heights, one row of partitions
     - 52,515
     - no
   * - Read channel 50, write channel 120, broadcast band 213 um
     - 43,592
     - yes
   * - Same, with the writer fenced into the west strip
     - 162,467
     - no
   * - Same, partitions 0 to 2 lowered by 150 um
     - 21,889
     - yes
   * - Partitions 0 to 2 lowered by 190 um, broadcast band 173, write
       channel 160, read channel 50 um
     - 17,195
     - yes, the outline
   * - Same, with the writer fenced between the middles of rows 1 and 2
     - 74,039
     - no
   * - Same, broadcast band 193, write channel 140 um
     - 23,528
     - no
   * - Same as the outline, broadcast registers on the lowered partitions
     - 18,879
     - no

The outline is 2460 x 2397.94 um, 5,898,932 um2, aspect 1.03, at 52.8%
placed (the floorplan check's utilization, 52% to 55%). Its 17,195 tracks
stay in ``signoff/pending`` with the clusters above, and the layout routes
with no violation in the route and ECO stages, as the released top does
from 49,201.

Closure
-------

Antenna. The router's own check credits the driver's diffusion and pools
a macro pin with the other gates of its net; the open layout tool's
check, which sign-off runs, takes a macro pin that a via enters inside its
shape on that pin's gate area alone. The route and ECO stages now run
that check on their DEF and put a buffer beside each gate pin that it
fails. ``make check-antennas-top`` run on the first pass's routed top
fails at ``u_bank7.u_sram/csb1`` (met3 side-area ratio 1291.33 against
400) and passes on the closed layout.

Setup in the flow and in sign-off. On the first pass the flow read +0.398
ns where sign-off read +0.013 ns. Timing the flow's own database on a
SPEF from the open extractor gave 0.012 ns, so the whole difference is
extraction: sign-off reads the double-width clock trunks at 1.31 times the
resistance and many long data wires with more capacitance. The ECO stage
now repairs setup on that extraction to 0.3 ns, repeats it after its slew,
load and antenna repairs, and the final parasitics come from the same
extractor. The merge's reset chain shows why the second pass is needed:
the later repairs put three buffers on it and took its recovery slack from
+0.314 to -0.412 ns.

Clocks. The top's clock regions took the south band as everything below
the lowest partition, so with the step the output register's clock gates
hung on the broadcast band's tree (port skew 0.813 ns). The south band now
ends under the nearest partition. The routed clock feeds of about 1,800 um
then came out 0.3 ns later than the regions balanced to them (skew across
levels 0.882 ns), so the feeds get a buffer every 600 um and the levels
are balanced to within 0.1 ns. A plan that gave the port registers trees
of their own, tried on the first pass, met the port skew (0.191 ns) but
doubled the top's hold buffers, and was not taken.

.. list-table:: Closure runs at the outline (slow corner)
   :header-rows: 1

   * - Run
     - Sign-off setup / hold (ns)
     - Port skew (ns)
     - Skew across levels (ns)
   * - Open extraction in the ECO stage
     - +0.354 / +0.090
     - 0.813
     - 2.149
   * - South band under the nearest partition
     - -0.409 / +0.040 (recovery)
     - 0.475
     - 0.882
   * - Setup again after the last repairs
     - +0.327 / +0.040
     - 0.475
     - 0.882
   * - Feeds every 600 um, levels within 0.1 ns
     - +0.351 / +0.078
     - 0.266
     - 0.753

Project checks on the closed layout (final DEF c51170cf): floorplan check
25 of 25, spares on the routed top (farthest logic cell 247.3 um from a
group) and its fault run, routed checks, equivalence of both netlists,
scan shift through the 21 chains, four-state reset, clock targets
(insertion 6.359 ns, skew 0.253 ns in a partition and 0.753 ns across
levels, taps within 59 ps, hold buffers 0.404% of the cell area and
1.249% of the top's) and flat timing (setup +0.127 ns inside partition 3,
hold +0.078 ns at ff and +0.340 ns at ss) all pass, and so does the antenna
check.

What was not run: the writer's cut logic was not restructured in the RTL,
since no report showed that a different cut would need fewer wires, and
the output pins were not moved onto met5.

Sign-off
--------

Both derivative configurations were run whole on these layouts, with the
locked limits (``runs/2026-12-26-derivative-signoff.txt``).
``iso_partition_l2`` gave SIGNOFF PASS with 29 checks, its die-area goal
among them. ``kasama_gmt_l2`` passed 30 checks, the goal of 5,900,000 um2
included, and failed only ``record``, whose row held the first pass's
outline, setup and wire length; a run of placement, macros, routing and
slack with ``--record`` renewed the row. Sign-off's figures of the top:
setup +0.351 ns, hold +0.078 ns, port skew 0.266 ns, IR 0.481%, power
191.25 mW, coverage 99.8% and 99.5%, mutants 86.7% and 80%.
