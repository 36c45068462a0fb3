Top closure, second round
=========================

This round took the top from the failed route of a clean clone to a
routed top whose sign-off passes the timing, antenna, placement and
crossing checks, on commits ``575567a`` to ``cd1edf3``. Each layout ran
``make layout-top`` at 8 threads, unless a row says otherwise.

The failed route of the clean clone
-----------------------------------

A clean clone of ``2c6a0db``, the first top routed with the partition
views that carry the north-edge diodes, kept 2,560 router violations,
1,973 antenna nets and one unrouted net. The same flow had routed to 30
violations with the earlier views. The partition's abstract differs from
the earlier one only in its antenna figures (its geometry is the same line
for line), and its timing views differ, so the top's timed placement
differed and nothing else. The router's report placed the violations:

.. code-block:: text

   violations in x 1200 to 1400 um, y 1200 to 1400 um       1,012
   of them in x 1220 to 1260, y 1200 to 1250 (40 um)         783
   x 1220 to 1260, y 1400 to 2300 (channel of SRAM columns 1 and 2)  about 1,000
   router: 3 starts in a row left 2,555 violations or more, and the router rests

The window at x 1220 to 1260 is the 40 um channel between SRAM columns
1 and 2, which carries the bridge's and the scheduler's wires down to the
broadcast band, and below it the mouth of the 30 um channel between
partitions 1 and 2. The channel was filled with repair buffers
(``rebuffer``, ``load_slew``, ``max_length``) strung along wires from the
third SRAM row to the band. The first global route of the route stage
started with 72,175 tracks of overflow (71,388 for the earlier views), and
its first detailed start ended at 3,476 violations (545 before). The
layout stood at the edge of routability, where a change of the timing
views was enough to tip it.

Fixes
-----

1. SRAM columns. The array now reaches from x = 220 to 2410 um, so that
   the channels between the columns are 90 um wide instead of 40; the
   east strip beside the SRAMs held almost no logic.
2. SRAM pin slew. The layout's run-time copy of the SRAM view holds the
   address and mask pins to 0.5 ns, the view's default limit, instead of
   dropping their 0.04 ns limit. Sign-off holds them to the constraints'
   1.5 ns, as before.
3. Regions. The broadcast registers' boxes started 10 um above the
   partitions and the reset stages' boxes ended 15 um above them, so they
   shared rows; sign-off's legality check on the first routed top of this
   round gave those rows to one region and failed four reset-stage
   flip-flops and a diode. The broadcast boxes now start 20 um above the
   partitions.
4. ECO stage. ``make eco-top`` (``flow/eco_top.tcl``) reads the routed
   database, repairs setup, hold, slew and load on extracted wires at the
   maximum RC and routes each change in place, then cures what antennas
   remain with metal bridges and diodes. The final stage starts from it.
5. Constraints. In functional mode rst_n is bounded only to the core
   reset synchronizer: its path through the reset stages' test bypass
   stops at the bypass muxes, which ``test_mode`` holds, and sign-off read
   -0.775 ns at those muxes. In shift mode rst_n's path to the bridge's
   core-up synchronizer is bounded by the tester's 40 ns cycle instead of
   the 8.889 ns crossing bound (-23.454 ns before). The partition outputs
   that are 0 by design, now driven by tie cells, are listed as static
   crossings.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - First global route overflow (tracks)
     - Router violations, antenna nets after the route stage
     - Flow's final setup, hold (ns)
   * - clean clone of ``2c6a0db``
     - (before)
     - 72,175
     - 2,560, 1,973
     - -2.701, -0.057
   * - columns only (stopped)
     - 1
     - 57,337
     - still 252 after 7 iterations; stopped to make room
     -
   * - columns and SRAM pins (7 threads, then 8)
     - 1, 2
     - 44,799
     - 0, 36
     - -0.322, +0.105 without ECO; +0.027, +0.105 with it
   * - the same with diodes alone in every antenna repair
     - 1, 2, diodes only
     - 44,799
     - 0, 374
     - -2.171 after the ECO's repair, 753 pins over a limit before it
   * - this round's top
     - 1 to 5
     - 59,007
     - 0, 13; after the ECO 0, 0
     - +0.230, +0.072

The run with diodes alone shows why the route stage keeps its repair's
repeaters and gates with an open output: diodes alone left ten times the
antenna nets and loaded the long wires until setup failed by 4 ns.

The first sign-off of this round, on the top with columns and SRAM pins
(``--out build/signoff/m1``, 32 minutes at 6 cores), failed on the
regions, the reset bounds and the static crossings above, and on 22
antenna nets, 51 slew and 16 load misses at the slow corner, most on nets
of the broadcast band where the route stage's antenna repair had put a
gate with an open output far from the net, and one DRC marker (m4.7, a
met4 hole under 0.2 um2 in the band). The output port paths and hold, open
at ``85a7b8d``, passed.

The last violations
-------------------

The whole sign-off of this round's top, before the ECO stage's last
repair (30 minutes at 6 cores), passed
29 checks, DRC and LVS of the merged GDS and the partition's own run
(``levels``) among them. It failed on one net in ``electrical``:

.. code-block:: text

   load_slew32333/X   slew 1.530 ns (at most 1.5), load 203.2 fF (at most 198.7)
   the same net in the flow's extraction: 1.48 ns

The ECO stage's repair keeps a margin of 10%, but its rounds stopped with 8
pins near a limit; a last ``repair_design`` with 5% in hand, for the
difference between the two extractions, added three buffers and resized
three cells (``dab41e9``).

Sign-off
--------

``signoff run signoff/kasama_gmt.toml -j 8 --record`` on the layout of
``dab41e9`` (saved as ``build/snapshot/m5``), 24 minutes, after the
partition's whole run on its layout in the same build:

.. code-block:: text

   SIGNOFF PASS iso_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS kasama_gmt: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=19605 die_area_um2=6.9366e+06 cell_area_um2=2.9649e+05 power_mw=221.09
            setup_slack_ns=0.10926 hold_slack_ns=0.089559 timed_endpoints=22941
   slack    setup/func/ss 0.109 ns, u_map_writer.map_open to u_map_writer.queue_data[677]
            output_setup/func/ss 0.813 ns; recovery/func/ss 0.980 ns
   ir       VPWR 0.480 %, VGND 0.450 % (at most 2)
   electrical  0 pins over; SRAM address pins at most 0.361 ns at the slow corner

The project's checks on the same layout:

.. code-block:: text

   check_routed: kasama_gmt: pass (setup +0.236, hold +0.072 in the flow's final timing)
   targets: kasama_gmt clock targets: PASS   insertion 6.474 ns, skew 0.214 ns in a partition,
            0.471 ns across levels, taps 20 ps, hold buffers 1.596% of the top, 0.013% of a partition
   targets: kasama_gmt flat timing: PASS     setup +0.163 ns, hold +0.051 ns
   equivalence, scan shift (21 chains), reset four-state: pass
   floorplan check: 21 passed (utilization 53.5%)

Still open: the global-route stage, which runs without the route stage's
extra rounds, overflows by 50,072 tracks (83,534 before), worst in the
merge of the south band and at the calorimeter entry; the route stage's
global route ends 55,501 tracks over the adjusted capacity on 28,884
gcell edges, all within the layers' raw tracks, and its detailed route
closes with no violation.
