Release 1.2
===========

Release 1.2 of Kasama-GMT is commit ``360b791``, the next base layers
after 1.1. The port
enable that release 1.1 added as a functional ECO is now part of the RTL
of record, with the same function, register map, latency and chain rule
(interface page, port enable), and both levels are laid out again from
synthesis with groups of spare cells placed where the logic is, so that
the next fix can be made in metal and vias alone (specification, spare
cells).

Contents
--------

* The RTL with the port enable folded in, the reference model and a
  generated case that writes ``PORT_ENABLE`` during its run
  (``port_enable``), and the bench with the ports and switch tests of 1.1.
* The outcome of an AHB-Lite transfer that a core reset ends, now given on
  the interface page (AHB-Lite transfers) and tested in the bench run
  ``ahb``. The RTL already behaved so.
* The spare cell groups: ``flow/spares.tcl`` and ``scripts/spare_plan.py``
  in the placement stage, and the spares check in the floorplan check
  (``make check-floorplan``, ``make check-spares-routed`` and its fault
  run ``make check-spares-fault``).
* The layout flow of both levels with its 1.2 changes
  (``runs/2026-12-25-release-1.2-spares.rst``), the sign-off
  configurations with the locked limits, and the hand-off folder that
  ``make handoff`` writes to ``build/handoff/``.
* The ECO stage, kept for the next change: the functional mode
  (``flow/eco_functional.tcl``), a metal-only mode (``flow/eco_metal.tcl``
  with ``scripts/spare_map.py``), the equivalence against a base, the GDS
  XOR and the ECO picture. The metal-only trial (``make trial-metal``,
  ``eco/trial/``, ``signoff/kasama_gmt_trial.toml``) is not part of the
  release run.

The patches of release 1.1, its sign-off configuration and its point lists
left main with the fold. Release 1.1 builds from commit ``dd3d51d`` and
release 1.0 from commit ``2c38f92``.

Sign-off
--------

The release run, ``make signoff`` from a clean checkout of ``360b791`` (8
threads, 38 minutes, exit status 0), gave SIGNOFF PASS at both levels with
the locked limits compared and the record check passing, and every project
check passed (``runs/2026-12-25-release-1.2-signoff.txt``). It rebuilt the
same final DEFs and netlists, by SHA-256, as the working build of
``7450645`` that the run record describes; the GDS files differ only in
their header dates.

.. list-table:: Release run of 360b791
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - ``iso_partition``
     - SIGNOFF PASS, 29 checks
     - +0.207
     - +0.098
   * - ``kasama_gmt``
     - SIGNOFF PASS, 31 checks
     - +0.275
     - +0.116

Flat timing across both levels gives +0.089 ns of setup at ss and
+0.074 ns of hold at ff (+0.295 ns at ss), in both modes. The clock
targets (insertion 6.449 ns, skew 0.201 ns in a partition and 0.455 ns
across levels, taps within 6 ps, hold buffers 0.87% of the top's cell area
and 0.18% of a partition's), scan shift through the 21 chains, the
four-state reset check, equivalence of both final netlists with the RTL,
the floorplan check and the spares check passed on the same layouts.

Spare cells
-----------

.. list-table:: Spares of each level, release run of 360b791
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Share
     - Farthest logic cell
   * - ``kasama_gmt``
     - 85
     - 1,591
     - 15,276
     - 4.1%
     - 251.6 um
   * - ``iso_partition``
     - 7
     - 105
     - 885
     - 0.29%
     - 249.1 um

Against 1.1 the spares cost no clock target: insertion fell from 6.543 to
6.449 ns and skew across levels from 0.529 to 0.455 ns. Power at the
sustained workload rose from 221.5 to 226.9 mW at the top and from 18.8 to
19.5 mW in a partition. The run record gives the rest.

Open items
----------

* The top's global-route stage overflows by 49,201 tracks (50,072 at 1.0),
  worst at the calorimeter entry on the west edge, at the broadcast band's
  mouths over partitions 0 and 1 and in the merge of the south band. The
  route stage's own global route ends within the layers' tracks and its
  detailed route and the ECO stage close with no violation, but the working
  rule of no overflow at global route is not met.
* One input, ``ahb_trans[0]``, is unconstrained at the top, since the
  bridge does not read it.
* Branch coverage at the top is 99.7% (348 of 349). The branch not reached,
  the else of the port gate's timeout count, cannot be reached: a count at
  its timeout switches in the same cycle and clears. Line coverage is 100%
  at both levels and branch coverage 100% in the partition.
* Mutants: at the top 27 of 30 (90%) and 16 of 20 control (80%) are
  caught, above the bars. The survivors include bit 13 of the event
  counter stuck at 0, which needs 8,192 events that the bench's time does
  not allow, and ``data_phase`` never reset in the bridge, which no test
  can see since the next address phase writes it before it is read. The
  bridge's survivor of 1.0 (read data of a transfer that a core reset ends)
  is now caught by the bench run ``ahb``.
* From 1.1, unchanged: disabling the port whose bursts end last while
  events come every 16 cycles breaks the spacing rule once, so two events
  may be wrong; an event after a silent port's event must come 18 cycles
  after the first burst ends. The interface page states both.
* From 1.0, unchanged: every SRAM delay rests on the kit's typical-only
  view, derated by 10%.
* The partition's hold buffers grew from 0.01% to 0.18% of its cell area;
  the cause was not traced.
* The metal-only trial is not part of the release run. On the routed top
  of the working build it passed its layer check, ``frozen``, ``equiv``
  and ``slack``, changing only mcon, met1 to met5 and their vias
  (``runs/2026-12-25-metal-only-trial.rst``).
