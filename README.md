# Kasama-GMT

Kasama-GMT is the calorimeter-isolated muon sorter of a Level-1 global muon
trigger ASIC in sky130 (sky130_fd_sc_hd) at 112.5 MHz. Per event it stores a
28 x 36 map of calorimeter sums in twelve SRAMs, extrapolates up to 20 muons
to the calorimeter, sums the 5x5 window of energy around each one, marks it
isolated and quiet or not, cancels duplicates between neighbouring sectors
and sends out the best eight in one 512-bit word. The top level holds the
SRAMs and four copies of one hardened partition of five isolation lanes.
Release 1.1 adds the register `PORT_ENABLE`, which takes a muon port and
its partition out of service, as a functional ECO on the routed top of
release 1.0.

![Routed top level](runs/pictures/top_routed.png)

The routed top level of commit `dab41e9`, drawn by unit: SRAMs in three
rows at the north, the broadcast band below them, the four partitions, and
the merge in the south band. The clock tree of the same layout is in
`runs/pictures/top_clock.png`, beside its tap report
(`runs/2026-12-24-tap-arrivals.txt`).

## Targets and results

The table gives release 1.1, from the release run of commit `dd3d51d`
(tag `v1.1`): `make signoff` in a clean checkout rebuilt both levels of
1.0 to the same databases as before, laid out the ECO on the routed top,
and gave SIGNOFF PASS for the partition (29 checks), the top of 1.0 (31)
and the ECO (32), with every project check passing
(`runs/2026-12-25-release-1.1-eco.rst`, verdict lines in
`runs/2026-12-25-release-1.1-signoff.txt`). Where a figure of 1.1 differs from
1.0, the 1.0 figure follows in brackets.

| Target | Specification | Measured, release 1.1 | Source |
|---|---|---|---|
| Throughput | one event per 16 cycles | 16 | bench run `workload` |
| Latency | at most 31 cycles, fixed | 31 from the last beat of the enabled ports; a silent enabled port's event goes out 33 cycles after the first burst (link fault) | bench runs `workload`, `ports`, `switch` |
| Cells | about 104,000 | 22,915 a partition and 19,708 at the top after synthesis (19,605), 111,368 in all | sign-off size |
| Setup slack, slow corner | met | partition +0.123 ns, top +0.109 ns (+0.109); flat +0.163 ns (+0.163) | sign-off slack, flat timing |
| Hold slack, fast corner | met | partition +0.107 ns, top +0.087 ns (+0.090); flat +0.052 ns (+0.051) | sign-off slack, flat timing |
| Outline | at most 6.95 mm2, aspect 1 to 1.25 | 6.937 mm2, 1.15, unchanged | floorplan check, sign-off goals |
| Utilization | 60% partition, 55% top | 59.8%; top 53.5% placed in 1.0, and 335 cells added by the ECO | floorplan check |
| Clock insertion | at most 7.0 ns | 6.543 ns (6.474) | clock targets |
| Skew | 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps | 0.214 ns, 0.529 ns (0.471), 19 ps | clock targets |
| Hold buffers | under 2% of cell area | 1.59% of the top's own cell area (1.60%), 0.01% of a partition's | clock targets |
| Static IR drop | 3% per rail, 2% top | top 0.48% of the supply (8.6 mV) on the worse rail, as in 1.0 (0.48%) | sign-off ir |
| Antennas, DRC, LVS | clean | clean at every level | sign-off antenna, decks |
| Coverage | 90% of lines and branches | 100% and 100% (923 lines, 349 branches at the top) | sign-off coverage |
| ECO | no cell of 1.0 moved or resized | 0 moved, 0 resized, 335 added (at most 358), 63 swept (at most 63) | sign-off frozen and goals of `kasama_gmt-eco` |
| Top global route | no overflow | 50,072 tracks in 1.0's global-route stage (open, unchanged) | flow |

### Release 1.0

Both levels are signed off. The figures come from the whole sign-off runs
of the layouts of commit `dab41e9` (`make layout-top`, 8 threads; the
partition's layout is that of `0c1912f`, unchanged since): SIGNOFF PASS for
`iso_partition` (29 checks) and SIGNOFF PASS for `kasama_gmt` (30 checks,
with `--record` into `runs/signoff.csv`, which leaves out the record check;
31 in the release run), and from the project's own
checks on the same layouts (`runs/2026-12-24-top-closure-2.rst`). `make
signoff` from a clean checkout of `2c38f92`, the release commit, rebuilt
both levels to the same netlists and gave the same verdicts and figures,
with every project check passing (`runs/2026-12-24-release-handoff.rst`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one event per 16 cycles | 16 | bench run `workload` |
| Latency | at most 31 cycles, fixed | 31; a silent port's event goes out 33 cycles after the first burst (link fault) | bench run `workload`, design review M1 |
| Cells | about 104,000 | 22,915 a partition and 19,605 at the top after synthesis, 111,265 in all | sign-off size |
| Setup slack, slow corner | met | partition +0.123 ns, top +0.109 ns; flat across both levels +0.163 ns | sign-off slack, flat timing |
| Hold slack, fast corner | met | partition +0.107 ns, top +0.090 ns; flat +0.051 ns | sign-off slack, flat timing |
| Utilization | 60% partition, 55% top | 59.8%; top 53.5% placed | floorplan check |
| Outline | at most 6.95 mm2 (top) and 490,200 um2 (partition), aspect 1 to 1.25 | 6.937 mm2, 1.15; partition 570 x 860 um | floorplan check, sign-off goals |
| Channels between partitions | at most 30 um | 29.84 um | floorplan check |
| Clock insertion | at most 7.0 ns from the corner pin | 6.474 ns at the slow corner | clock targets |
| Skew | 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps | 0.214 ns, 0.471 ns, 20 ps | clock targets |
| Hold buffers | under 2% of cell area | 0.36% of the design, 1.60% of the top's own cell area and 0.01% of a partition's | clock targets |
| Static IR drop | 3% per rail, 1% partition and 2% top | partition 0.018% VPWR and 0.079% VGND, top 0.48% VPWR and 0.45% VGND | sign-off ir |
| Antennas | none | none at either level | sign-off antenna |
| DRC, LVS | clean | clean at both levels | sign-off decks |
| Slew and load | the kit's limits, 1.5 ns by the constraints | no pin over at either level; the SRAM address pins reach 0.361 ns at the slow corner, under the view's 0.5 ns | sign-off electrical |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| Top global route | no overflow | 50,072 tracks over capacity in the global-route stage (open); the route stage's global route ends within the layers' tracks and its detailed route closes with no violation | flow |

## Status

Release 1.1 is closed, with SIGNOFF PASS at all three levels in its
release run, except for the items below: the register and its
switch point (interface and specification pages, port enable), the
review of the plan (design review, release 1.1), the RTL and test patches
in `eco/`, the ECO stage (`make eco-layout`, `flow/eco_functional.tcl`),
its sign-off configuration with the locked limits, a `[frozen]` table and
fixed goals, the equivalence against 1.0 at the listed points (`make
equiv-eco-diff`, seen to fail on `eco/tests/wrong_read_data.patch`), the
1.1 hand-off (`make handoff`), the integration notes and the release note
(`doc/release-1.1.rst`). Continuous integration runs the ECO's source
checks, its layout stage, and its equivalence against 1.0 in both modes
with the fault run of that check; it passed in 25 minutes on a clean clone
of `0415423` with an empty HOME.

Open in release 1.1: disabling the port that finishes last while events
come every 16 cycles breaks the spacing rule once, so two events may be
wrong (the interface page states the rule); an event after a silent port's
event must come 18 cycles after the first burst ends, in 1.0 as well; the
equivalence against 1.0 does not look inside the new registers. Closed
since the release: a second equivalence against 1.0 leaves `scan_en` and
`test_mode` free and lists the 11 scan inputs that the new flip-flops
changed (`make equiv-eco-diff-shift`, seen to fail on two swapped scan
inputs; run on netlists with the same SHA-256 as the release run's, not in a release run).

Release 1.0:

Closed: the specification and interface pages, the design review with
the test or run of each case, the review of the rank merge, the reference
model and its cases, the RTL of both levels, the testbench (100% line and
branch coverage and the mutant bars at both levels, with every reset test
that the requirements list), constraints for both modes, synthesis, scan,
floorplan, power grid, placement, clock tree, routing, GDS and views of
both levels, the top's H-tree with a leaf tree per region, an ECO stage
on the routed top (`make eco-top`), the hand-off folder (`make handoff`,
recorded in `runs/2026-12-24-release-handoff.rst` from the clean checkout
of `2c38f92`), the integration notes and the pictures. The top's final netlist of `dab41e9`
passes equivalence with the RTL, scan shift through all 21 chains and the
four-state reset check.

Open, in `signoff/pending`: the overflow of the top's global-route stage
(50,072 tracks, worst in the south band's merge and at the calorimeter
entry), which the route stage's own global route and detailed route
absorb, and one unconstrained AHB-Lite input that the bridge does not
read. Timed alone on the flow's own parasitics, the partition misses its
output budget by up to 28 ps at three `sort_data` bits, which its
sign-off (on sign-off's extraction) and flat timing pass; an integrator
who times the partition's views alone will see it.

## Release

Version 1.1 is the commit tagged `v1.1` (`dd3d51d`), whose design and
layouts are those of `300e05c`, described in `doc/release-1.1.rst`, with
its release run (`make signoff` from a clean checkout of `dd3d51d`:
SIGNOFF PASS for `iso_partition`, `kasama_gmt` and `kasama_gmt-eco`)
recorded in `runs/2026-12-25-release-1.1-eco.rst`.
Version 1.0 is commit `2c38f92`, described in `doc/release-1.0.rst`. Both
levels are signed off there, and the open items above stand in the
release note.

The RTL was frozen at commit `4f0fa5a` (`runs/2026-12-24-rtl-freeze.rst`).
Since then the top takes the core reset through a registered stage per
region, the scheduler keeps a copy of `RING_DELAY`, and the partition no
longer registers bits that are constant by design, each for a reason
given in its run record.

## Use

You need the tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), the sign-off command `signoff`, Verilator,
KLayout and Python 3. The test command, which continuous integration runs,
is:

    make ci

It runs the reference model's self-checks, sign-off's lock, design, bench
and mutant checks of both levels, the partition's netlist checks, and the
layout flow at full size through detailed routing at both levels and the top's ECO stage, with
sign-off's early checks, the floorplan check and the routed levels' checks
(unconstrained ends, unrouted nets, supplies, macros, slack), and then the
top's equivalence, scan shift and reset checks. For release 1.1 it adds
sign-off's lock, design, bench and mutant checks of the ECO's
configuration on the patched copy, the ECO's layout stage on the routed
top with its routed checks, its equivalence with the patched RTL and with
1.0 at the listed points, and its scan shift and reset checks. Sign-off's
early checks are not run on the ECO, which has no placed stage of its own.
`make signoff` rebuilds every level and the ECO and runs sign-off of the
partition, the top and the ECO and the project's checks; `make help` lists
the other targets.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated stimulus and expected output |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout stages |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | sign-off's design files of both levels |
| `doc/` | specification, interface, design review, integration notes, release note |
| `runs/` | run table, run records, pictures |
