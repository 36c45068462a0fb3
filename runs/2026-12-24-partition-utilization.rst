Partition utilization
=====================

The partition met its die-area goal of 490,200 um2 but filled 60.5% of
its core against the specification's 60%. Of the 131 flip-flops whose data
input synthesis tied to a constant (`partition layout misses
<2026-12-24-partition-layout-misses.rst>`_), every one is constant by
design. Synthesis keeps every register so that the RTL check can pair
them by name, so the fix leaves these bits out of the RTL registers.

Cause
-----

The constant bits fall in five groups:

.. list-table::
   :header-rows: 1

   * - Register
     - Flip-flops
     - Why the bits are constant
   * - ``iso_lane`` ``window_partial``, ``inner_partial``
     - 100 (20 a lane)
     - The carry-save trees add 5-bit terms, so bits 9:8 of every partial
       sum and the low bits of the shifted carries are never set.
   * - ``part_regs`` ``cfg_rdata[31:16]``
     - 16
     - No partition register is wider than 16 bits.
   * - ``local_sort`` ``sort_data``, bit 63 of each word
     - 5
     - The output word leaves bit 63 at 0.
   * - ``local_sort`` ``beats``, the diagonal
     - 5
     - No entry beats itself.
   * - ``iso_lane`` ``origin_store_in_map[1]``
     - 5
     - The first window row lies between -2 and 25, so the row of group 1
       among the first four is always in the map.

Fix
---

Each lane registers only the live bits of its partial sums, and store 1
takes its in-map flag as a constant. The sorter registers one bit for each
pair of entries and 63 bits of each word, and the partition registers
drive the lower half of ``cfg_rdata``. The ports behave as before, so the
21 outputs that are now tied to 0 are listed under ``constant_output`` in
the sign-off configuration.

Synthesis now gives 22,915 cells with 4,586 registers (237,129 um2),
against 23,255 with 4,717 (241,215 um2). The floorplan check then reads
59.6% after detailed placement.

Each input on the north edge also gets a diode beside its port buffer
(``flow/port_diodes.tcl``, 402 diodes, 1,006 um2). The abstract already
gave every connected pin the gate area of its port buffer and every
output the diffusion of its driver, and ``scripts/check_abstract_antenna.py``
confirms that for all 1,016 signal pins. The routed top still had 33
partition pins over the antenna ratio after its own repair, all on the
north edge (worst 1,108 against 400 on met4 side area). On those wires one
diode of 0.4347 um2 raises the allowed ratio to about 2,770 on metal and
21.6 on vias, which covers 31 of the 33 pins. The other two are met5 side
area at the top (3,219 and 4,671 against about 2,950 and 3,490 with the
diode). This estimate comes from the last routed top's wires, and the top
has not been routed with the new abstract.

.. code-block:: text

   check: utilization: ok: cells and taps 293091 um2 over the core 489875 um2 = 59.8% (at most 60%)
   check_abstract: 506 pins with a gate area, 844 with a diffusion area, 71 with nothing behind them
   check_abstract: PASS, 0 pins disagree with the partition
   SIGNOFF OPEN iso_partition (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

The abstract of the north edge, before and after:

.. code-block:: text

   PIN bc_map_good (before)                    PIN bc_map_good (after)
     ANTENNAGATEAREA 0.159000 LAYER met4 ;       ANTENNADIFFAREA 0.434700 LAYER met4 ;
     ANTENNAMAXSIDEAREACAR 41.896227 ...         ANTENNAGATEAREA 0.159000 LAYER met4 ;
                                                 ANTENNAMAXSIDEAREACAR 56.025158 ...

The timing views were checked for one corner a session. Each view's log
reads one Liberty file, and ``flow/views.tcl`` now stops if more than one
corner is loaded (seen to stop on a session without ``CORNER``). Over the
418 outputs that have an arc, the clock-to-output delay is 3.42 to 4.32 ns
in the slow view and 1.21 to 1.49 ns in the fast view (0.34 to 0.36 of
the slow figure), with no arc equal in both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - synthesized cells, registers
     - 23,255, 4,717
     - 22,915, 4,586
   * - utilization after detailed placement
     - 60.5% (296,399 um2)
     - 59.8% (293,091 um2, 59.6% without the diodes)
   * - setup and hold slack, sign-off
     - +0.103 and +0.098 ns
     - +0.123 and +0.107 ns
   * - cell area, sign-off
     - 299,910 um2
     - 296,314 um2
   * - power, sign-off
     - 19.77 mW
     - 18.82 mW
   * - timed endpoints
     - 22,746
     - 22,390
   * - input pins with a diffusion area in the abstract
     - 1
     - 405

The run wrote its figures to ``runs/signoff.csv``, which the command
generates. Equivalence, scan shift, the reset simulation, the floorplan
check of the partition, the routed-level checks and sign-off's early run
pass. The whole sign-off run passes every layout, timing and logic check,
but bench, gate simulation, coverage and mutants stay open. Two bench runs
(``core_reset`` and ``resets``) fail on the current top RTL, whose reset
stages release every region one cycle after the core reset synchronizer,
while the bench and the interface still count from the synchronizer. With
the top's RTL from before those stages, all 15 runs, coverage (100%) and
both mutant bars pass on the new partition RTL. The partition therefore
stays unsigned until the top's reset timing and the bench agree. The top
has not been rerun with the new views.

Sign-off again
--------------

Gate simulation of run ``ahb`` failed from the all-ones start on the
scheduler's assertion, because the bench of this round let the core run
unreset while the fabric reset was tested alone. The bench now holds the
core in reset meanwhile (commit ``11acc43``), and the whole sign-off run
of the same layout gives:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 636 s
   PASS  mutants      2 of 2 items passed, 743 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS iso_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
