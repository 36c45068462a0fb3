Release 1.4: first full pass of the two-lane derivative
=======================================================

The derivative (``iso_partition_l2``, ``kasama_gmt_l2``) was built from its
derived sources through synthesis, floorplan, scan, placement, clock
tree, routing, the ECO stage and GDS at both levels with ``make
l2-layout-part l2-views-part l2-layout-top`` (8 threads), and then signed
off with every check. The layout figures below are those of commit
``eb611b7``, whose design, flow and layouts the sign-off runs read.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells after synthesis
     - Cells after layout
   * - ``iso_partition_l2``
     - about 10,000
     - 10,121 (116,443 um2)
     - 12,316
   * - ``kasama_gmt_l2``
     - about 24,000
     - 11,371, with 12 SRAMs and 4 partitions
     - 26,854

The partition matches its estimate. The top comes out at half of it,
since its rank merge falls from 6,462 cells at L = 5 to 657 and its
``merge_place`` slices from 3,514 to 1,514, while the rest of the top
(9,748 cells at L = 5, 9,216 at L = 2, both with the macros) stays. The
specification's derivative section now gives the planned sizes from
these counts.

Floorplan and the first global route
------------------------------------

The partition keeps the 570 um width that its north pins need. At 425 um
high it placed at 60.8%, over the 60% target; at 435.2 um (160 rows) it
places at 59.3% (146,971 um2 of cells and taps over 248,038 um2).

The top started from the plan's first cut with the released band
heights, a south band of 352 um and the released placement density of
0.60. The north strip was set to 40 um, since the spares plan's 10 um
grid of candidate centres has no point in a strip of 35 um at this die
height and the placement stage stopped. The first global route then
overflowed by 49,858 tracks, as the released top does (49,201), with the
L = 5 hot spots: the broadcast band over partitions 0 to 2 (horizontal,
about 24,000 of the overflow counted by region), the west end of the
write channel beside the map writer (about 12,900) and the calorimeter
entry in the west strip (about 4,300). Each run below changed only the
settings named, judged at global route:

.. list-table::
   :header-rows: 1

   * - Broadcast band (um)
     - Write channel (um)
     - Placement density
     - Die (mm2)
     - Overflow (tracks)
   * - 210
     - 100
     - 0.60
     - 5.904
     - 49,858
   * - 330
     - 180
     - 0.60
     - 6.396
     - 15,670
   * - 330
     - 180
     - 0.45
     - 6.396
     - 10,821
   * - 330
     - 180
     - 0.40
     - 6.396
     - 7,392
   * - 390
     - 230
     - 0.45
     - 6.666
     - 7,443
   * - 330
     - 180
     - 0.35
     - 6.396
     - 5,981
   * - 390
     - 230
     - 0.40
     - 6.666
     - 4,718
   * - 390
     - 230
     - 0.35
     - 6.666
     - 3,679
   * - 450
     - 280
     - 0.35
     - 6.937
     - 2,329

One more trial fenced each bank's write queue along its macro's write
edge. It raised the overflow to 41,447 tracks, because the cut logic stayed
at the writer and its 60-bit words then crossed the channel to every
bank, so it was dropped. The last row is the first pass: 2,329 tracks on
2,013 gcell edges, at the top's own bound of 6.95 mm2. Its map
(``runs/pictures/top_l2_congestion.png``) puts what is left at the output
registers and pins at the east end of the south band (up to 356%), the
map writer's cut logic at the west end of the write channel, the
scheduler in the middle of the broadcast band and the partitions' north
pins. None of these moves with a band, so the overflow stays open in
``signoff/pending`` for the next release. The route stage's detailed
route and the ECO stage close with no violation.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iso_partition_l2``
     - ``kasama_gmt_l2``
   * - Placed setup slack (slow corner, ns)
     - +0.206
     - +1.324
   * - Routed setup / hold in the flow (ns)
     - +0.127 / +0.102
     - +0.398 / +0.082
   * - Utilization when placed
     - 59.3%
     - 43.9%
   * - Scan chains
     - 4, 693 to 719 flip-flops
     - 4 on ``clk`` (928 to 975) and 1 on ``hclk`` (93)
   * - Spare groups
     - 4 (``lane0``, ``lane1``, ``sort`` twice), 60 cells
     - 89

The H-tree is built from the partitions' places, so it follows the
derivative's outline without change. The first tree balanced the levels
badly: the partition's own latency is 0.6 ns shorter than at L = 5, and
the balancing loop put a 0.9 ns delay cell against a gap of 0.43 ns,
overshot and stopped 0.52 ns off, which gave 0.918 ns of skew across
levels. The loop now takes a buffer for any gap under 0.9 ns, as the
region balancing does, and the levels meet within 0.04 ns. The released
top never reaches that branch, so its layout is unchanged. After that
change the ECO stage found antenna violations on three calorimeter port
nets, whose loads are hold delay cells at the pins; the stage now lifts
the port net's hold for the antenna buffer alone.

Clock targets and flat timing (``make l2-clock-targets
l2-flat-timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - First pass
   * - Insertion (slow corner)
     - 7.0 ns
     - 6.269 ns
   * - Skew in a partition, across levels
     - 0.5 ns, 0.8 ns
     - 0.253 ns, 0.676 ns
   * - Tap spread
     - 150 ps
     - 9 ps
   * - Hold buffers
     - under 2% of the cell area
     - 0.384% in all (599 at the top, 1.13% of its area; none in a partition)
   * - Flat setup, slow corner
     - met
     - +0.127 ns (``u_part3/u_extrapolator.limit_full[11]``)
   * - Flat hold, fast and slow corner
     - met
     - +0.082 ns and +0.311 ns

The project's checks at L = 2 all pass: the floorplan check (20 and 25
items), the spares check on the placed levels and its fault run, the
routed levels' checks, equivalence of both final netlists with the
derived RTL, scan shift through 21 chains and the four-state reset. The
spares check on the routed top finds one repair buffer of the route
stage 367 um from a group, in the 40 um strip east of partition 3 where
the spares plan has no candidate point; it stands in ``signoff/pending``.

Sign-off
--------

Both configurations were run whole, with every check and the locked
limits, on the layouts above (``runs/2026-12-25-derivative-first-pass-signoff.txt``).
The partition's first run failed only ``record``, since
``runs/signoff.csv`` had no row for it, and a second run with
``--record`` wrote the rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iso_partition_l2``
     - ``kasama_gmt_l2``
   * - Verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF FAIL, 28 passed, ``antenna`` and ``clocks`` failed
   * - Setup / hold slack (ns)
     - +0.202 / +0.104
     - +0.013 / +0.079
   * - Worst setup path
     - inside the partition
     - ``u_ahb_bridge.cfg_wdata[0]`` into ``u_part0``, across the taller bands
   * - Power, static IR drop
     - 11.40 mW, 0.047%
     - 191.43 mW, 0.460%
   * - Coverage, lines and branches
     - 99.6%, 99.4%
     - 99.8%, 99.5%
   * - Mutants caught, all and control
     - 86.7%, 85%
     - 86.7%, 80%
   * - Bench
     - 16 cycles an event, latency 31
     - 16 cycles an event, latency 31

The two misses of the top are in ``signoff/pending`` for the closure.
``net10369`` carries bank 7's read select into ``u_bank7.u_sram/csb1`` and
the scan data of bank 10's read word along the read channel, and breaks
the side-area rule on met3 (ratio 1,291 against 400), which the layout's
own antenna check passes. ``u_read_scheduler.read_address[19]``, bank 2's
read address at the far end of the north-west leaf tree, takes the clock
0.542 ns after the port registers' mean, 0.042 ns over the bound.

Verification
------------

The bench runs at L = 2 with every run of the 1.3 bench and two new ones,
``short_bursts`` and ``early_burst`` (specification, two-lane derivative).
Sign-off's benches of both levels pass in 12 to 13 s against the 40 s
limit. ``make bench-read-once`` runs the bench with the read-once check on
the released sources (12 runs and ``event_count``), the 1.3 sources (20
runs) and the derivative's (22 runs and ``event_count``); all pass. The
check fails on a copy of the RTL in which row 19 of the need decoder
takes one row code too many:

.. code-block:: text

   workload       FAIL    0.9 s  BENCH FAIL: 472 errors
     [16433000] ERROR: read once: bank 9: reads word 09 (ring slot 0, local 9) in cycle 75, which no sweep issues

It cannot see ``read_taken[6]`` or ``read_loaded[10]`` held at 1: those
enables only let the read-side and broadcast registers load data that no
partition takes, and no SRAM pin or output changes, so the two stay
survivors of the released top's mutants. Sign-off's bench must not reach
into the design, so the check runs only in the project's bench.

The survivors at L = 2 that L = 5 does not have are a ring-link compare
of lane 1 (lane 1 only receives a copy of lane 0 where it would be empty,
and the cancel ORs over lanes) and a slot-start term of lane 0's second
store (every sweep reloads it). Both reasons are argued from the RTL, not
proved, and no run was found that tells either mutant from the design. Coverage misses the need decoder's tail
branch, which has no slots at L = 2, and the port gate's unreachable
branch.

Rebuild from a clean checkout
-----------------------------

``make signoff`` from a clean checkout of ``48e8648`` (8 threads, 87 min
19 s, exit status 0) rebuilt both derivative levels to the same final
DEFs as the working build (``24ee1010`` partition, ``8d0b311c`` top), the
released 1.2 levels to the final DEFs of the 1.2 release run and the 1.3
ECO to its final DEF and netlist. Its sign-off of ``iso_partition_l2``
passed 28 checks (``record`` now reads the rows of the first pass), and
that of ``kasama_gmt_l2`` ended SIGNOFF OPEN with 29 passed and the two
pending misses open. Every project check of both designs passed
(``runs/2026-12-25-release-1.4-first-pass-signoff.txt``).
