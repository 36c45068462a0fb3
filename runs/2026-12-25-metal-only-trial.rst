Metal-only trial on the routed top of 1.2
=========================================

The ECO stage has a metal-only mode for the next change after 1.2. A
trial patch was laid out with it on a copy of the routed top of commit
``94af1b5`` (the spare groups of 1.2 at both levels). The trial is not
part of the release. Its patches, point list and sign-off configuration
stay in the repository, and ``make trial-metal`` repeats it on whatever
routed top stands in ``build/flow`` (``TRIAL_FROM`` names another build's
folder). Figures below come from that target in the working build, with
4 threads.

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
       repeaters from spare buffers; fails on a function, clock or reset
       that no spare offers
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

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Spare
   * - ``u_read_scheduler.miss_seen`` (dfrtp)
     - ``spare_broadcast_10_ff_0``
   * - map-miss cone, 3 nand2, 2 nor2, 1 inv
     - ``spare_broadcast_8_nand2``, ``spare_broadcast_9_nand2``,
       ``spare_broadcast_9_nor2``, ``spare_broadcast_10_nand2``,
       ``spare_broadcast_10_nor2``, ``spare_broadcast_10_inv``
   * - set and hold of the flag (a21o)
     - ``spare_broadcast_10_ao21``
   * - inverted ``high_valid``, three inverters
     - ``spare_south_5_inv``, ``spare_channel_0_inv``, ``spare_broadcast_6_inv``
   * - repeaters
     - ``spare_broadcast_10_buf4_0``, ``spare_channel_1_buf4_0``,
       ``spare_south_11_buf8_1``, ``spare_south_17_buf4_3``,
       ``spare_broadcast_6_buf8_1``, ``spare_broadcast_8_buf4_0``

The flag's reset comes from ``u_read_scheduler.slot_store[0]``, on the
scheduler's own reset stage. Two nets cross the 860 um partition row: the
flag runs down channel 1 to the output register at the east end of the
south band (2,006 um from driver to load, four repeaters), and the
inverted ``high_valid`` runs up channel 0. No antenna needed a diode, and
no path needed a delay cell (hold at the new pins was 0.22 ns and more
on the stage's own extraction). 17 spares were wired and 36 nets touched.

Results
-------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 40 s
   PASS  frozen       6 of 6 items passed, 90 s
   FAIL  slack        46 of 48 items passed, 119 s
           fail setup/func/ss_100C_1v60: -0.25988 ns (at least 0), u_read_scheduler.g_bank[9].broadcast_word[20]$_DFF_P_/Q to u_part0/bc_data[308]; 2 of 10221 endpoints miss, by 0.3433 ns in all
           fail min_period/func/ss_100C_1v60: -0.00336 ns (at least 0), u_part0/clk; 4 of 4 endpoints miss, by 0.01344 ns in all

.. list-table:: Routed top of 1.2 and the trial
   :header-rows: 1

   * - Figure
     - 1.2 (``94af1b5``)
     - Trial
   * - frozen: cells added, removed, resized, moved
     - the start
     - 0, 0, 0, 0
   * - frozen: nets rerouted
     - the start
     - 709 (36 touched)
   * - setup, slow corner (ns)
     - -0.244
     - -0.260
   * - hold, fast corner (ns)
     - +0.110
     - +0.110
   * - min period at the partition clock pins (ns)
     - -0.003
     - -0.003
   * - GDS layers that differ
     - the start
     - 10 of 54

``equiv`` proved the trial's final netlist equal to the synthesis of the
patched RTL (3,740 registers, 547 outputs, 2,992 macro inputs), and
``frozen`` kept ``base_layers``, ``placement``, ``clock_tree``,
``outline``, ``pins`` and ``pin_order``. The XOR against 1.2 differs on
mcon, met1 to met5 and via to via4 only, between x = 596 and 2341 um and
y = 241 and 1421 um. The layer check passes on it and fails on the XOR
report of release 1.1 (``eco/trial/tests/gds_xor_release_1.1.txt``) at
the 13 base layers that the functional ECO changed, as
``make check-trial-layers-fault`` expects.

``slack`` fails, and the same two items fail on the routed top of
``94af1b5`` itself (``signoff run signoff/kasama_gmt.toml --only slack``):
a broadcast path into partition 0 and the partitions' minimum period.
Neither touches the trial's logic. The trial moves one net of the
broadcast path (the router shifts neighbours to make way), which costs
it 15 ps. The new paths have 2.66 ns (flag input) and 3.29 ns (bit 63 of
place 0) of setup slack and 0.57 and 1.11 ns of hold slack on the flow's
parasitics.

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

Run time
--------

``make trial-metal`` from an empty trial folder took 8 minutes 39 seconds
on 4 threads: both syntheses about 35 s each, mapping 3 s, the metal-only
stage 17 s, the final stage 16 s, the GDS 8 s, the XOR 5.5 minutes and
sign-off's three checks 3.6 minutes. Two runs gave the same final DEF
(SHA-256 ``8364e581b4ec``).

Not checked
-----------

Only ``frozen``, ``equiv`` and ``slack`` were run; no whole sign-off,
DRC or LVS of the trial. The equivalence against 1.2 at listed points
(``tools/eco_equivalence.py``) was not run for the trial, and neither were
the scan shift and reset simulations of its netlist.
