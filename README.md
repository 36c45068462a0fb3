# Kasama-GMT

Kasama-GMT is the calorimeter-isolated muon sorter of a Level-1 global muon
trigger ASIC in sky130 (sky130_fd_sc_hd) at 112.5 MHz. Per event it stores a
28 x 36 map of calorimeter sums in twelve SRAMs, extrapolates up to 20 muons
to the calorimeter, sums the 5x5 window of energy around each one, marks it
isolated and quiet or not, cancels duplicates between neighbouring sectors
and sends out the best eight in one 512-bit word. The top level holds the
SRAMs and four copies of one hardened partition of five isolation lanes.

![Routed top level](runs/pictures/top_routed.png)

The routed top level of commit `85a7b8d`, drawn by unit: SRAMs in three
rows at the north, the broadcast band below them, the four partitions, and
the merge in the south band. The clock tree of the same layout is in
`runs/pictures/top_clock.png`, beside its tap report
(`runs/2026-12-24-tap-arrivals.txt`).

## Targets and results

The design is not signed off. The partition is: its whole sign-off run
gives SIGNOFF PASS (29 checks) on its present layout, with the constant
registers removed, and the testbench of commit `11acc43`
(`runs/2026-12-24-partition-utilization.rst`). The top has not passed
sign-off. Unless a row names another run, the top's figures come from the
routed top of `85a7b8d` (its last whole sign-off run and the project's
target scripts), which predates the reset stages, the regional clock
tree and the smaller outline of this commit (`runs/2026-12-24-top-closure-1.rst`).
Rows that name "the routed top of this round" come from the layout of
commit `1b1ba72` (`make layout-top`, 8 threads) with the partition views
of the commit before the constant registers were removed; its final
netlist passes equivalence, scan shift through all 21 chains and the
four-state reset check, and `make clock-targets` passes on it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one event per 16 cycles | 16 | bench run `workload` |
| Latency | at most 31 cycles, fixed | 31; a silent port's event goes out 33 cycles after the first burst (link fault) | bench run `workload`, design review M1 |
| Cells | about 104,000 | 22,915 a partition after synthesis (was 23,255); top 16,464 at `85a7b8d` | synthesis |
| Setup slack, slow corner | met | partition +0.123 ns (sign-off, partition utilization run); top -0.008 ns in the flow's final timing of the routed top of this round (open, sign-off not run); -1.382 ns, output -1.463 ns and recovery -0.658 ns at sign-off of `85a7b8d` | sign-off slack, flow |
| Hold slack, fast corner | met | partition +0.107 ns; top +0.039 ns in the flow's final timing of this round; -0.018 ns on one scan path at sign-off of `85a7b8d` (open) | sign-off slack, flow |
| Utilization | 60% partition, 55% top | 59.8%; top 53.6% on a placement variant of this commit | floorplan check |
| Outline | at most 6.95 mm2 (top) and 490,200 um2 (partition), aspect 1 to 1.25 | 6.937 mm2, 1.15; partition 570 x 860 um | floorplan check |
| Channels between partitions | at most 30 um | 29.84 um | floorplan check |
| Clock insertion | at most 7.0 ns from the corner pin | 6.580 ns on the routed top of this round (8.447 ns at `85a7b8d`) | clock targets |
| Skew | 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps | 0.148 ns, 0.679 ns, 5 ps on the routed top of this round | clock targets |
| Hold buffers | under 2% of cell area | 0.35% of the design, 1.43% of the top's own cell area and 0.05% of a partition's, on the routed top of this round | clock targets |
| Static IR drop | 3% per rail, 1% partition and 2% top | partition 0.40%, top 0.51% (layouts of `85a7b8d`, hand-off run) | sign-off ir |
| Antennas | none | partition none; top 98 nets at sign-off of `85a7b8d`, 92 by the router's check on the routed top of this round (open) | sign-off antenna, flow |
| DRC, LVS | clean | partition clean; top LVS passes, DRC see `runs/2026-12-24-top-signoff.rst` | sign-off decks |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| Top global route | no overflow | 83,534 tracks over capacity in the global-route stage of this commit (66,386 at `85a7b8d`) (open) | flow |

## Status

Closed: the specification and interface pages, the design review with
the test or run of each case, the review of the rank merge, the reference
model and its cases, the RTL of both levels, the testbench (100% line and
branch coverage and the mutant bars at both levels, with every reset test
that the requirements list), constraints for both modes, synthesis, scan,
floorplan, power grid, placement, clock tree, routing, GDS and views of
the partition, the top's H-tree with a leaf tree per region, the
hand-off folder (`make handoff`, recorded in `runs/2026-12-24-handoff.rst`
on the layout of `85a7b8d`), the integration notes and the pictures.

A clean clone of this commit routed the top with the new partition
views and kept 2,560 router violations, one unrouted net, setup at
-2.701 ns and hold at -0.057 ns in the flow's final timing, far from the
routed top of this round above, whose partition views predate the diodes;
the cause has not been traced, and both results are in `signoff/pending`.

Open, in `signoff/pending` with their figures and causes: the top's
setup, output, recovery and one hold path, its antenna nets and
electrical limits (slew and load on long wires), its global-route
overflow and router violations, flat timing (last run on `85a7b8d`), and
one unconstrained AHB-Lite input. The SRAM
address and mask pins are held to 1.5 ns by the constraints; a limit of
0.5 ns over the top cost a third more global-route overflow and broke the
top's utilization limit, so it is not applied. `make signoff` has not been
run whole on this commit.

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
layout flow at full size through detailed routing at both levels, with
sign-off's early checks, the floorplan check and the routed levels' checks
(unconstrained ends, unrouted nets, supplies, macros, slack), and then the
top's equivalence, scan shift and reset checks. `make signoff` rebuilds
every level and runs sign-off and the project's checks; `make help` lists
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
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, pictures |
