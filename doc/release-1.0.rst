Release 1.0
===========

Version 1.0 of Kasama-GMT is commit ``2c38f92``. Both levels are signed
off: ``make signoff`` from a clean checkout of that commit gave SIGNOFF
PASS for ``iso_partition`` and for ``kasama_gmt``, with the locked limits
compared, and the project's checks after it passed
(``runs/2026-12-24-release-handoff.rst``).

Contents
--------

* RTL of the top ``kasama_gmt`` and the partition ``iso_partition``
  (``rtl/``), the reference model and its cases (``model/``,
  ``tests/cases/``), and the testbench (``tb/``).
* Constraints of both levels in functional and shift mode
  (``constraints/``), the layout flow (``flow/``, ``make layout-top``) and
  the tool settings (``tools/``).
* Sign-off configurations and locked limits (``signoff/``).
* The hand-off folder that ``make handoff`` builds: the merged GDS of the
  top with the SRAMs and the four partitions, LEF abstracts of both
  levels, Liberty views at the slow, typical and fast corners, final
  netlists, SPEF at each corner, stand-alone SDC of each mode, the
  partition budgets, the H-tree script and its tap arrivals, and a flat
  timing excerpt.
* The specification, interface, design review and integration pages
  (``doc/``), and the run records (``runs/``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - ``iso_partition``
     - SIGNOFF PASS, 29 checks
     - +0.123
     - +0.107
   * - ``kasama_gmt``
     - SIGNOFF PASS, 31 checks
     - +0.109
     - +0.090

Flat timing across both levels, clock targets, scan shift through the 21
chains, the four-state reset check, equivalence of both final netlists
with the RTL and the floorplan check passed on the same layouts.

Targets
-------

This table stood in the README until release 1.2.

.. list-table:: Targets of release 1.0, sign-off runs of dab41e9 and the release run of 2c38f92
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Throughput
     - one event per 16 cycles
     - 16
     - bench run ``workload``
   * - Latency
     - at most 31 cycles, fixed
     - 31; a silent port's event goes out 33 cycles after the first burst (link fault)
     - bench run ``workload``, design review M1
   * - Cells
     - about 104,000
     - 22,915 a partition and 19,605 at the top after synthesis, 111,265 in all
     - sign-off size
   * - Setup slack, slow corner
     - met
     - partition +0.123 ns, top +0.109 ns; flat across both levels +0.163 ns
     - sign-off slack, flat timing
   * - Hold slack, fast corner
     - met
     - partition +0.107 ns, top +0.090 ns; flat +0.051 ns
     - sign-off slack, flat timing
   * - Utilization
     - 60% partition, 55% top
     - 59.8%; top 53.5% placed
     - floorplan check
   * - Outline
     - at most 6.95 mm2 (top) and 490,200 um2 (partition), aspect 1 to 1.25
     - 6.937 mm2, 1.15; partition 570 x 860 um
     - floorplan check, sign-off goals
   * - Channels between partitions
     - at most 30 um
     - 29.84 um
     - floorplan check
   * - Clock insertion
     - at most 7.0 ns from the corner pin
     - 6.474 ns at the slow corner
     - clock targets
   * - Skew
     - 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps
     - 0.214 ns, 0.471 ns, 20 ps
     - clock targets
   * - Hold buffers
     - under 2% of cell area
     - 0.36% of the design, 1.60% of the top's own cell area and 0.01% of a partition's
     - clock targets
   * - Static IR drop
     - 3% per rail, 1% partition and 2% top
     - partition 0.018% VPWR and 0.079% VGND, top 0.48% VPWR and 0.45% VGND
     - sign-off ir
   * - Antennas
     - none
     - none at either level
     - sign-off antenna
   * - DRC, LVS
     - clean
     - clean at both levels
     - sign-off decks
   * - Slew and load
     - the kit's limits, 1.5 ns by the constraints
     - no pin over at either level; the SRAM address pins reach 0.361 ns at the slow corner, under the view's 0.5 ns
     - sign-off electrical
   * - Coverage
     - 90% of lines and branches
     - 100% and 100% at both levels
     - sign-off coverage
   * - Top global route
     - no overflow
     - 50,072 tracks over capacity in the global-route stage (open); the route stage's global route ends within the layers' tracks and its detailed route closes with no violation
     - flow

Open items
----------

* The top's global-route stage overflows by 50,072 tracks, worst in the
  merge of the south band and at the calorimeter entry on the west edge.
  The route stage's own global route ends within the layers' tracks and
  its detailed route closes with no violation, so the layout is clean,
  but the working rule of no overflow at global route is not met.
* One input, ``ahb_trans[0]``, is unconstrained at the top's routed
  level, since the bridge reads only bit 1 to tell a transfer from an
  idle cycle.
* Timed alone on the flow's own parasitics, the partition misses its
  output budget by up to 28 ps at ``sort_data[56]``, ``[46]`` and
  ``[35]``. Its sign-off, on sign-off's extraction, passes them at
  +0.123 ns and flat timing passes them, but an integrator who times the
  partition's views alone on other parasitics can see the miss.
* Every SRAM delay rests on the kit's typical-only view, derated by 10%,
  so the slack of paths into and out of the SRAMs is an estimate.
* Two mutants survive, as the mutant record lists: bit 13 of the event
  counter stuck at 0, which needs a run of 8,192 events that the bench's
  time does not allow, and one in the bridge's read data during a
  transfer that a core reset ends, where the interface page does not say
  whether such a transfer counts as answered.
