Metal-only trial on the routed top of 1.2
=========================================

The ECO stage has a metal-only mode for the next change after 1.2. A
trial patch was laid out with it on a copy of the routed top of commit
``f85a17e`` (85 spare groups at the top, with ``spare_channel_0`` to
``spare_channel_2`` at mid-height in the channels between the partitions). The trial is not part of
the release. Its patches, point list and sign-off configuration stay in
the repository, and ``make trial-metal`` repeats it on whatever routed top
stands in ``build/flow`` (``TRIAL_FROM`` names another build's folder).
Figures below come from that target in a separate build, with
``TRIAL_FROM`` on the main build's folder and 4 threads. The first trial,
on the routed top of ``94af1b5``, is summarized further down.

The trial's function
--------------------

The patch (``eco/trial/rtl.patch``) gives the read scheduler a map-miss
flag, ``miss_seen``. A map miss sets it, and it is cleared in the cycle in
which the merge loads an output word (``high_valid``, brought out as
``word_loaded``). The merge puts the flag into bit 63 of place 0, which is
0 in every sorted word. With events 16 or more cycles apart, a miss comes
after the previous event's word is loaded and before its own, so each
word flags its own event, and readout sees a map miss per event without
reading ``MAP_MISSES``. A miss in the cycle of a load goes to the next
word.

The bench patch (``eco/trial/tb.patch``) expects bit 63 of place 0 to be
the inverse of ``map_valid`` of place 0 where place 0 holds a muon, and
leaves the bit unjudged where place 0 is empty. On the patched RTL all 14
runs of ``scripts/run_bench.sh`` pass. With the bench patch alone, on the
RTL of 1.2, ``outage`` (10 errors) and ``random`` (24 errors) fail with
bit 63 mismatches, so the check sees the flag.

How the mode works
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - File
     - What it does
   * - Synthesis
     - ``flow/eco.mk``
     - synthesizes the patched RTL twice: as usual, for sign-off's
       ``equiv``, and with every combinational cell barred but the spare
       kinds, from which the patch is taken
   * - Patch
     - ``scripts/eco_netlist.py --json``
     - the cones of the new register and of the changed point, cut at
       register, port and macro outputs
   * - Mapping
     - ``scripts/spare_map.py``
     - each cell on a free spare of the same function, near its pins;
       chains of spare buffers as repeaters; fails on a function, clock,
       reset or long net that no spare serves
   * - Layout
     - ``flow/eco_metal.tcl``
     - rewires the spares, destroys the touched nets' wires, routes them
       incrementally, cures antennas with metal bridges (the router's
       option stands in the tools' layout hook) and then spare diodes,
       and hold with spare delay cells; stops if any cell changed
   * - Checks
     - ``scripts/check_xor_layers.py``
     - fails if the GDS XOR shows a layer other than mcon, met1 to met5,
       their vias and their pin and label datatypes

The mapper weights each net by the square of the gate levels on the
longest path through it, so that the long wires fall on the shallow
paths. A flip-flop tries the spares nearest to every wanted place, with
the rest placed anew each time, because cell-by-cell moves cannot carry a
cone across the die. A load of a routed signal takes the nearest copy of
it that the routed design already buffers. A gate drives at most 150 um
and a buffer 600 um before a spare buffer repeats the net, and a hop may
not run more than 100 um over a partition or SRAM, where only met5 passes.
A net that runs further than a buffer can drive gets the cheapest chain of
free spare buffers from its driver to one within 600 um of every far load.
The cost is the wire plus 150 um for each repeater, so a net across the
partition row goes down a channel from group to group.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Spare
   * - ``u_read_scheduler.miss_seen`` (dfrtp)
     - ``spare_broadcast_12_ff_0``
   * - map-miss cone, 3 nand2, 2 nor2, 1 inv
     - ``spare_broadcast_9_nand2``, ``spare_broadcast_10_nand2``,
       ``spare_broadcast_10_nor2``, ``spare_broadcast_12_nand2``,
       ``spare_broadcast_12_nor2``, ``spare_broadcast_12_inv``
   * - set and hold of the flag (a21o)
     - ``spare_broadcast_12_ao21``
   * - inverted ``high_valid``, three inverters
     - ``spare_south_11_inv``, ``spare_channel_1_inv``, ``spare_broadcast_11_inv``
   * - repeaters
     - ``spare_broadcast_12_buf8_0``, ``spare_broadcast_11_buf4_0``,
       ``spare_south_11_buf4_2``, ``spare_south_16_buf4_1``,
       ``spare_broadcast_11_buf4_2``

The flag's reset comes from ``u_read_scheduler.slot_store[0]``, on the
scheduler's own reset stage. Two nets cross the 860 um partition row, both
in channel 1, where ``spare_channel_1`` stands at y = 779 um and
``spare_broadcast_11`` at y = 899 um. The flag runs from the broadcast band
down the channel and east along the south band to the output register
(2,134 um from driver to load, four repeaters, the longest hop 595 um).
The inverted ``high_valid`` runs up the channel through the two
inverters there. No antenna needed a diode, and no path needed a delay
cell (hold at the new pins was 0.27 ns and more on the stage's own
extraction). 16 spares were wired and 33 nets touched.

Results
-------

.. code-block:: text

   xor layers: PASS, only contact, metal and via layers differ
   trial layers fault: PASS, the check failed at the 13 base layers of release 1.1
   PASS  equiv        6 of 6 items passed, 33 s
   PASS  frozen       6 of 6 items passed, 82 s
   PASS  slack        48 of 48 items passed, 94 s

.. list-table:: Routed top of ``f85a17e`` and the trial
   :header-rows: 1

   * - Figure
     - Routed top
     - Trial
   * - frozen: cells added, removed, resized, moved
     - the start
     - 0, 0, 0, 0
   * - frozen: nets rerouted
     - the start
     - 560 (33 touched)
   * - setup, slow corner (ns)
     - +0.275
     - +0.276
   * - hold, fast corner (ns)
     - +0.116
     - +0.116
   * - min period at the partition clock pins (ns)
     - +0.089
     - +0.089
   * - GDS layers that differ
     - the start
     - 10 of 54

The routed top's figures come from ``signoff run signoff/kasama_gmt.toml
--only slack`` on the same layout. ``equiv`` proved the trial's final
netlist equal to the synthesis of the patched RTL (3,740 registers, 547
outputs, 2,992 macro inputs), and ``frozen`` kept ``base_layers``,
``placement``, ``clock_tree``, ``outline``, ``pins`` and ``pin_order``.
The XOR against the routed top differs on mcon, met1 to met5 and via to
via4 only, between x = 651 and 2304 um and y = 270 and 1463 um. The layer
check passes on it and fails on the XOR report of release 1.1
(``eco/trial/tests/gds_xor_release_1.1.txt``) at the 13 base layers that
the functional ECO changed, as ``make check-trial-layers-fault`` expects.

The worst setup and hold paths of the trial are those of the routed top
(a broadcast word into ``u_part3/bc_data[50]``, and a merge register), and
neither touches the trial's logic. The new paths have 3.38 ns (flag input)
and 3.60 ns (bit 63 of place 0) of setup slack and 0.44 and 1.05 ns of
hold slack on the flow's parasitics.

The first trial
---------------

On the routed top of ``94af1b5`` the trial wired 17 spares, touched 36
nets and rerouted 709, and its layout, layer check, ``equiv`` and
``frozen`` passed. ``slack`` failed at two items that failed on that
routed top as well: a broadcast path into partition 0 (-0.260 ns, against
-0.244 ns before the trial) and the partitions' minimum period
(-0.003 ns). The trial cost the broadcast path 15 ps, because the router
shifted a neighbour of one of its nets.

What failed on the way
----------------------

Before the weighting, the flag stood in the south band beside the output
register, and the map-miss cone of small spare gates drove 500 um wires
(slews up to 3.96 ns) into a net across the row: setup missed by
2.85 ns. Repeating gate outputs after 150 um and tapping the routed
copies of the signals took that to -0.54 ns, and the clock of the south
band's leaf, 0.57 ns earlier than the broadcast band's, ate the rest.
With the flag in the broadcast band, the long wire is on its output,
which has no gate before the output register. The mapper also took the
spare flip-flops behind the regions' clock delay cells for gated ones
until it read ``clkdlybuf4s50`` as a tree cell.

A repeater chain first crossed partition 2 at mid-height from channel 1
to channel 2 on met5. The gate at its end broke the antenna rule, and
three spare diodes did not cure it, so the stage stopped. The mapper now
keeps hops off the blocks.

On the routed top of ``f85a17e`` the mapper stopped on the flag's net.
Each repeater then had to be the free buffer within reach that came
nearest to the far load, and had to shorten the rest of the net. From the
flip-flop in the broadcast band this rule walked east along the band to
``spare_broadcast_18_buf4_0`` (1,046 um from the load), from which no
buffer within 600 um came nearer. The group of channel 2 was 991 um away and the
group at the east edge 730 um. The mapper now searches the whole chain at
once, so the flag takes channel 1 from the start.

Run time
--------

``make trial-metal`` from an empty trial folder took 8 minutes 22 seconds
on 4 threads: the spare synthesis 33 s, patch and mapping 4 s, the
metal-only stage 16 s, the final stage 12 s, the GDS 7 s, the plain
synthesis 34 s, the XOR 5 minutes and sign-off's three checks 1.6 minutes.
Two runs gave the same final DEF (SHA-256 ``e0141e866670``). The first
trial took 8 minutes 39 seconds.

Not checked
-----------

Only ``frozen``, ``equiv`` and ``slack`` were run; no whole sign-off,
DRC or LVS of the trial. The equivalence against 1.2 at listed points
(``tools/eco_equivalence.py``) was not run for the trial, and neither were
the scan shift and reset simulations of its netlist.

The chain search was seen to stop on a bad limit. With ``--max-wire 400``
no chain leaves the group at mid-height of channel 1, which stands 449 um
from the south band, and the mapper exits with ``no chain of free spare
buffers repeats net _03011_ (467 um)``. The new mapper also maps the start
of the first trial, with six repeaters, but that layout was not laid out
again.
