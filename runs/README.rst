Runs
====

Each row is a run that decided something. Slack is at the slow corner and
hold at the fast corner, both in ns. Area is standard-cell area in um2.
``signoff.csv`` holds the figures that ``signoff run --record`` wrote for
each level; the command generates it. The verdict lines of the
release runs are excerpts of their logs (``*-release-*-signoff.txt``). The tap arrival
report is a copy of the one that ``flow/cts_top.tcl`` writes, and the
pictures come from ``scripts/layout_picture.py`` and ``scripts/clock_picture.py`` (``make pictures``; the layout pictures of 1.2 mark the spare groups, and ``top_small.png`` is the README's copy),
and the pictures of the ECOs of releases 1.1 (``top_eco_1.1.png``) and 1.3 (``top_eco.png``) from ``scripts/eco_picture.py`` (``make pictures-eco``).
The two-lane derivative's pictures carry ``_l2`` in their names (``make l2-pictures``), and its top's congestion map
(``top_l2_congestion.png``) is a copy of the one that ``make l2-groute-top`` draws.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `first synthesis <2026-12-23-first-synthesis.rst>`_
     - 21bd3e5
     - both, L = 4 and 5
     - synthesis
     - estimate -0.21 (partition)
     -
     -
     -
     -
     - 242,322 (partition), 208,600 (top)
   * - `first placement <2026-12-23-first-placement.rst>`_
     - 21bd3e5
     - iso_partition
     - detailed placement
     - +0.297
     - 0
     - +0.168
     - not routed
     - not routed
     - 298,219 with taps
   * - `first placement <2026-12-23-first-placement.rst>`_
     - 21bd3e5
     - kasama_gmt
     - detailed placement, trial global route
     - +0.880
     - 0
     - -0.005
     - 19% of the die over capacity
     - not routed
     - 4,606,318 with macros and taps
   * - `top global route <2026-12-24-top-global-route.rst>`_
     - 88aa0c6
     - kasama_gmt
     - global route
     - +0.438 (placed, ideal clocks)
     - 0
     - -0.006 (no hold repair yet)
     - 121,914 tracks, 12.5% of the die over capacity
     - not routed
     - 4,591,509 with macros and taps
   * - `partition sign-off <2026-12-24-partition-signoff.rst>`_
     - bf853ce
     - iso_partition
     - GDS, whole sign-off run
     - +0.194
     - 0
     - +0.106
     - 0
     - 3 npc.2 markers, then 9
     - 301,490
   * - `merge by rank <2026-12-24-merge-rank.rst>`_
     - ad83c44
     - kasama_gmt
     - global route
     - +0.718 (placed, ideal clocks)
     - 0
     - not repaired
     - 66,386 tracks, 6.3% of the die over capacity
     - not routed
     - 4,536,903 with macros and taps
   * - `first routed top <2026-12-24-top-routed.rst>`_
     - c49071b
     - kasama_gmt
     - detailed route, extraction, GDS
     - -2.231 (flat, reset recovery)
     - -51.766
     - +0.037 (flat)
     - 5.7% of the die after the tree
     - 540 router violations
     - 4,571,492 with macros and taps
   * - `partition layout misses <2026-12-24-partition-layout-misses.rst>`_
     - 865e34f
     - iso_partition
     - GDS, sign-off's drc, antenna, lvs, slack and electrical
     - +0.233 (sign-off), +0.045 (flow)
     - 0
     - +0.100 (sign-off), +0.098 (flow)
     - 0
     - 0
     - 306,879
   * - `top sign-off <2026-12-24-top-signoff.rst>`_
     - 85a7b8d
     - kasama_gmt
     - GDS, whole sign-off run (25 checks pass)
     - -1.382 (sign-off), -1.463 at an output
     - -18.34
     - -0.018 (sign-off)
     - 6.7% of the die before the tree
     - 0 router violations, sign-off DRC clean, 98 antenna nets
     - 346,611 top cells' area
   * - `partition signed off <2026-12-24-partition-signoff-pass.rst>`_
     - 865e34f, 85a7b8d
     - iso_partition
     - GDS, SIGNOFF PASS
     - +0.103 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0
     - 299,910
   * - `partition utilization <2026-12-24-partition-utilization.rst>`_
     - 0c1912f
     - iso_partition
     - GDS, whole sign-off run: SIGNOFF PASS with the bench of 11acc43
     - +0.123 (sign-off)
     - 0
     - +0.107 (sign-off)
     - 0
     - 0
     - 296,314; 59.8% placed
   * - `hand-off <2026-12-24-handoff.rst>`_
     - 561e1bb, on the layouts of 85a7b8d
     - both
     - hand-off folder, IR drop
     - -
     - -
     - -
     - -
     - -
     - -
   * - `top closure, first round <2026-12-24-top-closure-1.rst>`_
     - 6804242 to 1b1ba72
     - kasama_gmt
     - clock tree (placed), placement variants at global route, detailed route
     - +0.143 (placed tree)
     - 0
     - +0.054 (placed tree)
     - 83,534 tracks at global route
     - route not closed, see record
     - -
   * - `top closure, second round <2026-12-24-top-closure-2.rst>`_
     - 575567a to dab41e9
     - kasama_gmt
     - GDS, SIGNOFF PASS at both levels
     - +0.109 (sign-off); flat +0.163
     - 0
     - +0.090 (sign-off); flat +0.051
     - 50,072 tracks in the global-route stage; detailed route clean
     - 0
     - 296,493
   * - `release hand-off <2026-12-24-release-handoff.rst>`_
     - 2c38f92, clean checkout
     - both
     - ``make signoff``: GDS, hand-off folder, SIGNOFF PASS at both levels, project's checks
     - +0.109 (top), +0.123 (partition); flat +0.163
     - 0
     - +0.090 (top), +0.107 (partition); flat +0.051
     - global-route stage not run; detailed route clean
     - 0
     - 296,493 (top), 296,314 (partition)
   * - `release 1.1, port enable ECO <2026-12-25-release-1.1-eco.rst>`_
     - 5fd133a
     - top, ECO on the routed top of 1.0
     - ECO stage routed clean (0 violations, 0 antenna nets); sign-off's checks of the ECO's configuration
     - +0.109 (sign-off); flat +0.163
     - 0
     - +0.087 (sign-off); flat +0.052
     - global-route stage not run; the ECO routes its nets incrementally
     - 0
     - 299,336
   * - `release 1.1, release run <2026-12-25-release-1.1-eco.rst>`_
     - dd3d51d, clean checkout
     - partition, top of 1.0, ECO
     - ``make signoff``: SIGNOFF PASS at all three levels, project's checks, both hand-off folders
     - +0.109 (ECO), +0.109 (top of 1.0), +0.123 (partition); flat +0.163
     - 0
     - +0.087 (ECO), +0.090 (top of 1.0), +0.107 (partition); flat +0.052
     - global-route stage not run; detailed route clean
     - 0
     - 299,336 (ECO), 296,493 (top of 1.0)
   * - `release 1.2, spare cells <2026-12-25-release-1.2-spares.rst>`_
     - 7450645
     - both, laid out again from synthesis with spare groups
     - GDS of both levels, sign-off of both with ``--record``, project's checks
     - +0.275 (top), +0.207 (partition); flat +0.089
     - 0
     - +0.116 (top), +0.098 (partition); flat +0.074
     - 49,201 tracks in the global-route stage (open); detailed route clean
     - 0
     - 332,385 (top), 297,683 (partition)
   * - `metal-only trial <2026-12-25-metal-only-trial.rst>`_
     - f85a17e layout, mapper of 2804f57
     - top, copy of the routed top
     - metal-only ECO routed clean; sign-off's frozen, equiv and slack; GDS XOR on metal and via layers only
     - +0.276
     - 0
     - +0.116
     - incremental route of the touched nets
     - not run
     - unchanged (no cell added)
   * - `release 1.2, release run <2026-12-25-release-1.2-spares.rst>`_
     - 360b791, clean checkout
     - both
     - ``make signoff``: SIGNOFF PASS at both levels, project's checks, hand-off folder
     - +0.275 (top), +0.207 (partition); flat +0.089
     - 0
     - +0.116 (top), +0.098 (partition); flat +0.074
     - global-route stage not run; detailed route clean
     - 0
     - 332,385 (top), 297,683 (partition)
   * - `release 1.2, trace of the review items <2026-12-25-release-1.2-trace.rst>`_
     - 360b791 and dd3d51d release runs, read only
     - both
     - reports of the 1.2 and 1.1 layouts; the event-count bench run
     - +0.089 flat (``limit_full[12]``), +0.278 there in 1.1
     - not run
     - partition hold buffers 10 (1.1) and 136 (1.2)
     - not run
     - not run
     - unchanged
   * - `release 1.3, word status as a metal-only ECO <2026-12-25-release-1.3-eco.rst>`_
     - working build of the 1.2 levels
     - top, ECO of the routed 1.2 top
     - ``make final-eco``: 183 spares wired, 0 cells changed; sign-off of ``kasama_gmt-eco`` with ``--record``
     - +0.266; flat +0.061
     - 0
     - +0.115; flat +0.078
     - incremental route of 265 touched nets, 1,498 rerouted
     - 0
     - unchanged (no cell added)
   * - `release 1.3, release run <2026-12-25-release-1.3-eco.rst>`_
     - cc9642f, clean checkout
     - both levels of 1.2, and the ECO's top
     - ``make signoff``: SIGNOFF PASS for iso_partition, kasama_gmt and kasama_gmt-eco, project's checks, both hand-off folders
     - +0.266 (ECO), +0.275 (top of 1.2), +0.207 (partition); flat +0.061
     - 0
     - +0.115 (ECO), +0.116 (top of 1.2), +0.098 (partition); flat +0.078
     - global-route stage not run; detailed route clean
     - 0
     - 332,385 (top and ECO), 297,683 (partition)
   * - `release 1.4, first pass of the two-lane derivative <2026-12-25-derivative-first-pass.rst>`_
     - eb611b7
     - iso_partition_l2
     - whole flow to GDS; sign-off with ``--record``: SIGNOFF PASS, 27 checks
     - +0.202
     - 0
     - +0.104
     - 0 after the route stage
     - 0
     - 150,512
   * - `release 1.4, first pass of the two-lane derivative <2026-12-25-derivative-first-pass.rst>`_
     - eb611b7
     - kasama_gmt_l2
     - whole flow to GDS; sign-off with ``--record``: 28 checks passed, ``antenna`` and ``clocks`` failed (pending)
     - +0.013; flat +0.127
     - 0
     - +0.079; flat +0.082
     - 2,329 tracks at the first global route (49,858 with the released bands)
     - 0
     - 256,141
   * - `release 1.4, rebuild and sign-off of both designs <2026-12-25-derivative-first-pass.rst>`_
     - 48e8648, clean checkout
     - all five configurations
     - ``make signoff``: SIGNOFF PASS for iso_partition, kasama_gmt, kasama_gmt-eco and iso_partition_l2, OPEN for kasama_gmt_l2 (antenna, clocks pending); every project check; L = 5 final DEFs by SHA-256
     - as the rows above
     - 0
     - as the rows above
     - global-route stage not run
     - 0
     - unchanged
   * - `release 1.4, the derivative's top at its 55% outline <2026-12-26-derivative-closure.rst>`_
     - df6964f
     - kasama_gmt_l2
     - whole flow to GDS at 5.899 mm2; sign-off of both derivative levels: SIGNOFF PASS for iso_partition_l2 (29 checks), kasama_gmt_l2 30 checks with ``record`` failing on the new outline's figures, renewed by ``--record`` on placement, macros, routing and slack
     - +0.351; flat +0.127
     - 0
     - +0.078; flat +0.078
     - 17,195 tracks at the first global route (52,515 at the released heights)
     - 0
     - 251,686
   * - `release 1.4, release run <2026-12-26-release-1.4-signoff.txt>`_
     - 1d34102, clean checkout
     - all five configurations
     - ``make signoff``: SIGNOFF PASS for iso_partition, kasama_gmt, kasama_gmt-eco, iso_partition_l2 and kasama_gmt_l2; every project check of both designs; L = 5 and derivative final DEFs by SHA-256; three hand-offs
     - as the rows above
     - 0
     - as the rows above
     - global-route stage not run
     - 0
     - unchanged
   * - `release 1.5, the core reset at the bridge <2026-12-26-bridge-crossing.rst>`_
     - 8d27ea3
     - both tops' RTL
     - bench runs ``crossing``, ``ahb``, ``resets`` with the crossing model: FAIL on the old bridge (no answer after 400 cycles), PASS on the new one at L = 5 and 2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `release 1.5, layouts on sign-off's extraction <2026-12-26-signoff-parasitics.rst>`_
     - 3c83399
     - kasama_gmt
     - whole flow to GDS with every level's parasitics from the open extractor; clock targets and flat timing PASS; top's own hold buffers 2.214%
     - +0.304 in the flow; flat +0.206
     - 0
     - +0.078; flat +0.078
     - 51,146 tracks at the first global route
     - 0
     - 360,799
   * - `release 1.5, layouts on sign-off's extraction <2026-12-26-signoff-parasitics.rst>`_
     - 3c83399
     - kasama_gmt_l2
     - the same; clock targets and flat timing PASS
     - +0.738 in the flow; flat +0.202
     - 0
     - +0.090; flat +0.090
     - 19,527 tracks at the first global route
     - 0
     - 292,013
   * - `release 1.5, scan chains by clock gate (trial) <2026-12-26-signoff-parasitics.rst>`_
     - 3c83399 with trial changes
     - both tops
     - chains walked by clock gate, then with pairs kept only behind one gate: hold buffers 1,337 and 897 (L = 5), 802 (L = 2); the derivative's insertion 7.266 ns and skew across levels 0.875 ns; a clock feed's via4 antenna stopped the released top's ECO stage
     - \-
     - \-
     - \-
     - \-
     - \-
     - dropped
   * - `release 1.5, spares' strip points at L = 5 (trial) <2026-12-26-signoff-parasitics.rst>`_
     - c895dac with trial changes
     - kasama_gmt
     - strip points close the spare distance but take insertion to 7.399 ns and skew across levels to 1.295 ns; with feed buffers every 600 um and levels within 0.1 ns, 7.200 ns
     - \-
     - \-
     - \-
     - \-
     - \-
     - dropped
   * - `release 1.5, sign-off of the working build <2026-12-26-signoff-parasitics.rst>`_
     - c895dac
     - all four configurations
     - whole runs: SIGNOFF PASS for iso_partition, iso_partition_l2 and kasama_gmt_l2; kasama_gmt 28 checks passed, ``lvs`` and ``levels`` failed on the partition's GDS, written again after the partition's run; ``signoff.csv`` written by partial runs with ``--record`` (bench, size, placement, routing, power, slack, exceptions, constrained, record) on the same layouts
     - +0.306 (top), +0.641 (derivative top)
     - 0
     - +0.078, +0.090
     - as above
     - 0
     - unchanged
   * - `release 1.5, release run <2026-12-26-release-1.5-signoff.txt>`_
     - 0d36bca, clean checkout
     - all four configurations
     - ``make signoff``: SIGNOFF PASS for iso_partition, kasama_gmt, iso_partition_l2 and kasama_gmt_l2; every project check of both designs (the released top's spare distance pending); final DEFs and netlists of the working build by SHA-256; two hand-offs
     - as the rows above
     - 0
     - as the rows above
     - global-route stage not run
     - 0
     - unchanged
   * - `release 1.6, one decision for a transfer that meets a core reset <2026-12-26-bridge-reset-flag.rst>`_
     - a31e094
     - both tops' RTL
     - bench runs ``ahb`` and ``crossing``: FAIL on the 1.5 bridge (116 errors with the 1.5 model, 167 without), PASS on the new one at L = 5 and 2
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `release 1.6, first layouts <2026-12-26-bridge-reset-flag.rst>`_
     - a31e094
     - both tops
     - whole flow to GDS; sign-off: ``crossings`` (the flag's set unlisted), ``electrical`` (211.9 fF on an inverter, released top), ``drc`` (m4.7 hole, derivative), derivative skew across levels 0.884 ns
     - +0.323, +0.300 in the flow
     - 0
     - +0.083, +0.101 in the flow
     - not run
     - 1 (derivative)
     - \-
   * - `release 1.6, layouts with the ECO stage's new rounds <2026-12-26-bridge-reset-flag.rst>`_
     - 2e5fc44
     - both tops
     - whole sign-off: 30 of 31 checks at each top, all but the figure record (renewed with ``--record``); partitions SIGNOFF PASS; every project check of both designs; derivative skew across levels 0.566 ns, insertion 6.405 ns
     - +0.327, +0.348; flat +0.109, +0.202
     - 0
     - +0.058, +0.061; flat +0.045, +0.056
     - 43,792 and 19,678 tracks at the first global route
     - 0
     - 320,617 and 247,280
   * - `release 1.6, release run <2026-12-26-release-1.6-signoff.txt>`_
     - d441613, clean checkout
     - all four configurations
     - ``make signoff``: SIGNOFF PASS for iso_partition, kasama_gmt, iso_partition_l2 and kasama_gmt_l2; every project check of both designs; final DEFs and netlists of the working build by SHA-256; two hand-offs (27 files each)
     - as the rows above
     - 0
     - as the rows above
     - global-route stage not run
     - 0
     - unchanged
