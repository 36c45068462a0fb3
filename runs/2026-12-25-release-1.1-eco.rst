Release 1.1: the port enable ECO on the routed top
===================================================

Release 1.1 adds ``PORT_ENABLE`` (interface page, port enable) as a
functional ECO on the routed top of 1.0 (commit ``2c38f92``). The RTL and
testbench changes stand as ``eco/rtl.patch`` and ``eco/tb.patch``, which
``make eco-sources`` applies to a copy in ``build/eco/src``.
``make synth-eco`` synthesizes the copy with the top's script,
``scripts/eco_netlist.py`` finds the logic that differs, and
``flow/eco_functional.tcl`` (``make eco-layout``) brings it into the
routed database of 1.0. The figures below come from the layout of commit
``5fd133a`` in the working build (8 threads), unless a table names the
release run.

The change as built
-------------------

The patched netlist is cut at the nets that both netlists hold: register
outputs, ports and macro outputs. The cones of the 37 new registers and of
the 13 changed points that ``eco/points.txt`` names (the four ``arrived``
registers, ``core_read_data[3:0]``, ``core_error`` and the four partition
``mu_valid`` pins) came in as 142 gates and 37 scan flip-flops, wired to
110 nets of 1.0. The old inputs of the changed points left 63 gates
without a load, which the stage swept back to the registers and ports.

Every cell of 1.0 was locked. Each new cell was placed at the middle of
its pins within the box of its unit's cells (the merge's box for the new
port gates, in the south band), and each new register joined the nearest
clock leaf of its region whose buffer is of size 8 or 16, within 40 um of
that buffer, at most 10 new registers and 16 in all on a leaf. Each one
went into the scan chain ahead of a register of the same leaf. Slew, load,
wire length (700 um), setup and hold were then repaired with every cell of
1.0 and every untouched net marked do-not-touch, first on estimated and
then on extracted wires, and only the touched nets were routed again.

.. list-table:: Cells and nets, sign-off's frozen check of the ECO's configuration
   :header-rows: 1

   * - Figure
     - ECO
     - Goal
   * - cells added
     - 335: 179 of the patch, 104 repeaters and slew and load buffers, 44
       from the timing repairs, the rest diodes and hold buffers
     - at most 358
   * - cells removed
     - 63, the swept gates
     - at most 63
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 2,865 (the new nets, the touched ones and the neighbours that the
       router moved)
     - none

The goal on added cells is fixed from the patch: its 179 cells, and one
repeater, buffer or diode for each of its 179 new nets. Removed cells are
bounded by the 63 gates that the sweep takes out of the old cones. The
frozen check keeps the outline, pins, pin order, placement and clock tree
of 1.0, with the new flip-flops (new sinks of the tree) and the swept
gates under ``except``.

Layers and the clock tree
-------------------------

``make eco-compare`` XORs the ECO's top GDS against that of 1.0 layer by
layer, without the partitions' and SRAMs' own layouts, which are the same
cells. 24 of 54 layers differ: nwell, diff, poly, licon, li1, mcon, met1
to met5 and their vias, nsdm, psdm, npc, the diode area and the cell
boundaries, and the pin layers of li1, met1, nwell and pwell. The boxes
lie between x = 54 and 2171 um and y = 5 and 1813 um, in the south band,
the channel between partitions 1 and 2, the broadcast band and the west
margin (``build/flow/kasama_gmt_eco/compare/gds_xor.txt`` lists them).
The base layers change only under the new cells and the fillers around
them. met5 changes because repeated nets crossed the partition row on it.

The H-tree taps moved by 6 to 7 ps at the slow corner, since the router
moved the trunks' neighbours. The spread stayed at 19 ps.

.. list-table:: Tap arrivals, slow corner, late (ns)
   :header-rows: 1

   * - Point
     - 1.0
     - 1.1
   * - root
     - 2.055
     - 2.057
   * - ``u_part0`` to ``u_part3``
     - 3.368 to 3.389
     - 3.376 to 3.397
   * - spread
     - 0.021
     - 0.021

What failed on the way
----------------------

The first layout placed the new cells at the middle of their pins alone.
Cells whose pins lay in the south band and in the broadcast band landed
inside the partitions and were legalized up to 325 um away, and the
patch's small gates drove long wires: setup missed by 4.311 ns from
``mu3_valid`` to ``u_port_gate.open[0]``, hold by 0.408 ns. The region
boxes and the timing repair on estimated wires took that to -0.105 and
-0.014 ns, the repair on extracted wires to +0.038 ns, and a setup margin
of 0.2 ns in that repair to +0.240 ns on the flow's parasitics.

Sign-off then found 111 nets without parasitics. The database keeps
brackets in names escaped, and the new registers had been made with bare
brackets, so the extracted parasitics did not reach them; the names are
now escaped. The clock targets missed insertion (7.019 ns) and the skew
across levels (0.985 ns): a leaf buffer of size 4 had taken 15 new
registers up to 476 um away. With registers drawn to within 40 um of a
leaf buffer of size 8 or 16, clock slew at the typical corner was still
188 ps at one leaf and, with at most 20 registers a leaf, 152 ps at an old
register 274 um from a buffer that had taken 18 new ones, against
sign-off's 150 ps. At most 10 new and 16 in all passed.

The testbench found two faults in the RTL patch. A value written in the
cycle in which an earlier value switched at the 32-cycle limit was taken
one cycle later, not 32 cycles after its own write, because the age did
not start again; it now does. Disabling the port that finishes last with
events 16 cycles apart put the next event 14 cycles after the last one,
and both went out wrong. That follows from the shift of cycle 0 and cannot
be mended inside the top without adding latency, so the interface page
states the spacing rule across such a switch, and the bench leaves those
two events unjudged and judges all others.

Sign-off and checks
-------------------

.. list-table:: Before and after, release run of dd3d51d (1.0 and 1.1 from its make signoff; the release run of 300e05c gave the same layouts and figures)
   :header-rows: 1

   * - Figure
     - 1.0 (``2c38f92``)
     - 1.1
   * - verdict of the top
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks, the record check among them
   * - setup, slow corner (ns)
     - +0.109
     - +0.109
   * - hold, fast corner (ns)
     - +0.090
     - +0.087
   * - flat timing, setup and hold (ns)
     - +0.163, +0.051
     - +0.163, +0.052
   * - clock insertion (ns)
     - 6.474
     - 6.543
   * - skew in a partition, across levels (ns)
     - 0.214, 0.471
     - 0.214, 0.529
   * - hold buffers, top's own area
     - 1.596%
     - 1.585%
   * - scan chains 16 to 19
     - 904 to 905
     - 904, 929, 917, 904
   * - line and branch coverage
     - 100%, 100%
     - 100% (923 lines), 100% (349 branches)
   * - mutants caught (all, control)
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20

``make equiv-eco-diff`` proves the ECO's final netlist equal to the final
netlist of 1.0 except at the 50 points of ``eco/points.txt`` (10 s), and
``make equiv-eco-diff-fault`` sees it fail at exactly the four points of
a deliberately wrong patch (``eco/tests/wrong_read_data.patch``). Scan
shift through all 21 chains, the four-state reset check, the floorplan
check (21 of 21, read on the routed DEF with fill left out) and the clock
targets passed on the ECO's top.

Not checked: the equivalence against 1.0 does not look inside the new
registers, which rest on the bench and on equivalence with the patched
RTL. In the release it held ``scan_en`` at 0, so the rewired chains rested
on the scan shift simulation; the next section adds the check of both
modes after the release.

Equivalence against 1.0 in both modes, after the release
--------------------------------------------------------

``make equiv-eco-diff-shift`` runs the same comparison with ``scan_en``
and ``test_mode`` free and the 21 scan outputs compared (19,422 points
against 19,401 with ``scan_en`` held). It passes only if the points that
differ are those of ``eco/points.txt`` and of ``eco/points_shift.txt``,
which names the 11 registers of 1.0 whose scan input now comes from a new
flip-flop, with the register that fed it in 1.0. The 37 new flip-flops
sit in 11 runs, so only the register after each run changed; no scan
output differs. On the ECO's final netlist of the release run (the same
SHA-256 in the working build, where it ran) it found 61 points, the 61
listed, in 4 s. ``make equiv-eco-diff-shift-fault`` swaps the scan inputs
of ``u_read_scheduler.bc_valid`` and ``u_merge_sort.place_select[12]`` in
a copy of that netlist (``scripts/swap_pin_nets.py``), and the check
then fails at exactly those two points, as
``eco/tests/swapped_scan_inputs.expected`` holds. Both targets run in
continuous integration and in ``make signoff``; the release run of
``dd3d51d`` ran neither.

Release run
-----------

The release run is ``make signoff`` in a clean clone of ``dd3d51d``, the
release commit (68 minutes 44 seconds, 8 threads, exit status 0;
``runs/2026-12-25-release-1.1-signoff.txt`` holds the verdict lines):

.. code-block:: text

   SIGNOFF PASS iso_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS kasama_gmt: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kasama_gmt-eco: 32 passed; not applicable: rebuilt, faults

The ECO's record check passed 17 of 17 items against the row of
``runs/signoff.csv`` (power 221.52 mW, setup +0.10887 ns, hold
+0.086931 ns). Every project check after the three sign-off runs passed:
the routed checks of both levels; equivalence of the partition, the top
of 1.0 and the ECO with their RTL; the ECO against 1.0 at exactly the 50
points of ``eco/points.txt``, and its fault run, which failed at the
expected points only; scan shift through all 21 chains and the four-state
reset check of the partition, the top of 1.0 and the ECO; clock targets
and flat timing of both tops; the ECO's floorplan check (21 passed, 0
failed); the GDS XOR (24 of 54 layers differ) and the tap report.

The run rebuilt the same layouts as the release run of ``300e05c``
below: the final DEFs of the partition, the top of 1.0 and the ECO and
the ECO's final netlist have the same SHA-256 in both builds, and so do
the ECO's clock-target, flat-timing, XOR and tap reports. Both hand-off
manifests equal those of the run of ``300e05c`` but for their header
line and the top's GDS. The two GDS files of each top have the same size
and differ only in the dates of the library and structure headers: a
record-by-record comparison that left those dates out found them equal
(a one-off comparison, not kept in the repository).

The release run of ``300e05c``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once in a clean clone of ``300e05c`` (69 minutes, 8
threads). It rebuilt the partition and the top of 1.0 to the same DEFs as
before (the top's ``final.def`` has the same SHA-256 as in the release run
of 1.0), laid out the ECO to the same DEF as the working build, and wrote
both hand-off folders.

.. code-block:: text

   SIGNOFF PASS iso_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS kasama_gmt: 31 passed; not applicable: frozen, rebuilt, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 221.52, recorded as 146.24 (within 2.92)
   SIGNOFF FAIL kasama_gmt-eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

Every project check after it passed: the routed checks of both levels,
equivalence of the partition, the top and the ECO with their RTL, the
ECO's equivalence against 1.0 and its fault run, scan shift and the
four-state reset check of all three netlists, clock targets and flat
timing of the top and of the ECO, the ECO's floorplan check (21 of 21) and
the GDS XOR and tap comparison.

The one miss was the ECO's row of ``runs/signoff.csv``. It had been
recorded by partial runs in the working build, where the partition had no
sign-off of its own, so the power check counted the top alone (146.24 mW);
a whole run counts the four partitions too (221.52 mW). Sign-off of the
ECO's configuration was then run once more, whole and with ``--record``,
in the same clean checkout and build, and its row was committed:

.. code-block:: text

   SIGNOFF PASS kasama_gmt-eco: 31 passed; not applicable: rebuilt, faults, record

The hand-off of 1.1 holds 26 files. Against the hand-off of 1.0 from the
same run, 13 are bit-identical: every partition file, the top's LEF and the
H-tree script. The rest changed with the ECO: the top's GDS, netlist,
parasitics, timing views, SDC, pin map (only its header names the ECO's
DEF), tap arrivals and flat-timing excerpt. The hand-off of 1.0 from this
run equals that of the 1.0 release run file by file except the top's GDS,
whose size is the same and whose bytes differ from the header's time stamp
on (4,496 bytes).

