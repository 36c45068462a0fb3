Top global route and congestion
===============================

The top now has a global-route stage of its own, ``make groute-top``, run on
the RTL with the 12-bit need-mask streams. It routes the placed top on met1
to met5 and writes the router's congestion report, its guides, the database
and a DEF. ``scripts/congestion_map.py`` then draws the map below from the
guides, with the router's own capacity and usage wherever the report lists
a crowded gcell, and an estimate from the track pitches elsewhere. The
whole top, from floorplan to the map, takes about 45 s at 8 threads.

.. image:: pictures/top_congestion.png
   :width: 600

The scale bar on the right runs from 0 at the bottom to three times the
capacity at the top, with white marks at full and at twice full. Macros are
outlined in white.

Cause
-----

With the need masks as streams, the clump in the middle of the broadcast
band was gone, but the top still overflowed on 14.7% of the die, with a
peak of 563% at (2042, 262) um in the south band. Counting the guides by
net showed where. The south band east of x = 850 um asked for 137% of its
horizontal tracks and all of its vertical ones, while its west third used
under 30%. Under partitions 2 and 3 (counted again on the last run), 61% of the horizontal demand are
nets inside merge stages A(2/3) and B, 14% the output bus, 10% the
partitions' ``sort_data`` and 7% the bundle from A(2/3) to B. The ring
wrap is under 1% there, since the router takes it over the partitions on
met5. The broadcast band used two thirds of its horizontal tracks, the
read channel under half.

.. code-block:: text

   met1            406984        250722           61.60%            11 /  0 / 58949
   met3            372166        233751           62.81%            10 /  0 / 36506
   Total          1803264        923252           51.20%            24 / 16 / 144418

Changes
-------

The read-side register, its clock gate and the read address of each bank
are held by a region in a 20 um strip along the macro's read edge, and the
broadcast registers of each SRAM column by a region low in the broadcast
band under the column. The south band grew from 260 to 352 um, taking 40
um from the broadcast band (250 to 210) and 40 um from the read channel
(110 to 70), and the die took the rest of the 7 mm2 (2460 by 2844.74 um,
6.998 mm2, aspect 1.16). The output pins go by bit and then by place along
the east edge, so that the logic of one output bit in stage B feeds eight
neighbouring pins. The met5 adjustment went from 0.3 to 0.1, since met5
has no cell pins and its straps already block their own tracks.

Fences for the merge stages were tried and dropped. Stage A(0/1) under the
0/1 boundary with A(2/3) over B under the 2/3 boundary, at 50%, 35% and
25% fill, routed worse than free placement each time, with new hot spots
where the fenced stages met the channels. Padding the cells of A(2/3) and
B by three sites a side, and a target density of 0.3 for the whole top,
were also worse. Left free, the placer puts A(0/1) under partition 1 and
A(2/3) over B under partitions 2 and 3, so no cut of the south band
carries two 512-bit bundles.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Gcell edges short
     - Die above 100%
     - Worst place
     - Setup WNS
   * - first placement, trial (672 need nets, all layers 0.3)
     - 156,158
     - 22,651
     - 19.4%
     - 602% at (1752, 262)
     - +0.880
   * - need streams, 260 um band, met1 0.5, others 0.3
     - 145,268
     - 22,204
     - 14.7%
     - 563% at (2042, 262)
     - +0.380
   * - bank regions, merge fences at 50%
     - 179,178
     - 31,572
     - 14.4%
     - 2135% at (1780, 262)
     - +0.804
   * - 312 um band, read channel 70 um, merge fences at 35%
     - 159,181
     - 23,272
     - 14.9%
     - 1469% at (1794, 317)
     - +0.316
   * - the same, merge fences at 25%
     - 186,310
     - 27,125
     - 18.1%
     - 2105% at (1794, 317)
     - +0.544
   * - the same, merge stages free
     - 137,316
     - 14,996
     - 15.3%
     - 390% at (1794, 317)
     - +0.427
   * - 352 um band, 210 um broadcast band, met5 0.1, A(0/1) fenced
     - 145,449
     - 15,231
     - 14.3%
     - 1020% at (593, 359)
     - +0.741
   * - the same, A(0/1) free, output pins by bit (flow as it stands)
     - 121,914
     - 7,493
     - 12.5%
     - 344% at (1794, 400)
     - +0.438
   * - the same, A(2/3) and B padded
     - 140,226
     - 11,584
     - 15.1%
     - 426% at (1794, 359)
     - +0.798
   * - the same, top density 0.3
     - 132,568
     - 12,139
     - 14.5%
     - 471% at (2387, 386)
     - +0.682

Overflow is the router's count at its last round. Setup is at the slow
corner with ideal clocks after detailed placement, and hold stays at
-0.006 ns since hold is not yet repaired.

What is left
------------

The top still overflows, which ``signoff/pending`` lists. In the flow as
it stands the south band east of x = 1650 um asks for 139% of its
horizontal tracks and 96% of its vertical ones, the stretch from 850 to
1650 um for 106%, the broadcast band for 82%, the write channel for 74%
and the read channel for 54%. The map's other hot spots are the foot of
the gap between SRAM columns 0 and 1 at (731, 1228) um, the calorimeter
entry on the west edge at y 2220 to 2360 um, and the output pins on the
east edge.

Over its whole width the south band asks for about 89% of the horizontal
tracks that its layers hold before rails and pins take their share, so no
arrangement of the merge stages inside it can route clean. Most of that
demand is the wiring inside the merge stages: a stage forms bit k of each
place from bit k of every entry, while each partition's ``sort_data`` pins
stand entry by entry, 93 um apart along its south edge. A scratch run with
the partition's abstract renamed so that ``sort_data`` stands bit by bit,
as the output pins now do, gave 119,274 tracks of overflow, 12.7% of the
die and a worst place of 300%, with the band under partitions 2 and 3 at
130% of its horizontal tracks. That helps, but the pin order is the
partition's, and it would need the partition laid out again. The die has
no area left (6.998 mm2), and the channels and strips that remain can give
the south band about 30 um more. Closing the top needs less wiring in the
merge stages, or a floorplan in which they get more room than the south
band has.

.. code-block:: text

   met1            410600        274122           66.76%            10 /  0 / 57886
   met3            376027        251701           66.94%             4 /  0 / 32718
   Total          1821566        958293           52.61%            15 / 11 / 123299

Not run: clock tree, hold repair, detailed routing and antenna repair of
the top. The map's ratio outside the 20,000 gcell edges that the report
lists is an estimate from the track pitches, so its share of gcells above
capacity (23%) is not the router's (12.5%), and the router's figures
above are the ones to compare.
