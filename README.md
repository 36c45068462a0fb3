# Kasama-GMT

Kasama-GMT is the calorimeter-isolated muon sorter of a Level-1 global muon
trigger ASIC in sky130 (sky130_fd_sc_hd) at 112.5 MHz. Per event it stores a
28 x 36 map of calorimeter sums in twelve SRAMs, extrapolates up to 20 muons
to the calorimeter, sums the 5x5 window of energy around each one, marks it
isolated and quiet or not, cancels duplicates between neighbouring sectors
and sends out the best eight in one 512-bit word. The top level holds the
SRAMs and four copies of one hardened partition of five isolation lanes.

![Placed top level](runs/pictures/top_placed.png)

The placed top level of the first placement run: SRAMs in three rows at
the north, the broadcast band below them, the four partitions, and the
merge stages in the south band.

## Targets and results

Figures come from a clean run of `make ci` on commit `2b508db` unless a row
says otherwise. Nothing is signed off yet: no level has been through a
whole sign-off run. Timing before routing is with ideal clocks.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one event per 16 cycles | 16 | bench run `workload` |
| Latency | at most 31 cycles, fixed | 30 | bench run `workload` |
| Cells | about 104,000 | 113,407 (4 x 23,255 + 20,387) | synthesis |
| Setup slack, slow corner | met | partition +0.016 ns routed with max RC; top +0.38 ns placed | flow reports |
| Hold slack, fast corner | met | partition +0.107 ns routed with min RC; top not repaired | flow reports |
| Utilization | 60% partition, 55% top | 60.5% (open), 54.3% | floorplan check |
| Outline | at most 7 mm2, aspect 1 to 1.25 | 6.998 mm2, 1.16 | floorplan |
| Channels between partitions | at most 30 um | 29.84 um | floorplan check |
| Clock insertion | at most 7.0 ns from the corner pin | partition alone 2.53 ns at ss; top tree not built | partition views |
| Skew | 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps | partition 0.13 ns; top not built | partition tree report |
| Hold buffers | under 2% of cell area | partition 0.04% | partition flow |
| Static IR drop | 3% per rail | not run | |
| Antennas | none | partition: 6 nets open (commit 5a8305c) | sign-off antenna check |
| DRC, LVS | clean | partition: LVS passes, 9 npc.2 markers open (commit 5a8305c) | sign-off decks |
| Partition sign-off | SIGNOFF PASS | 24 checks pass; structure fixed since; drc, antenna, record open | `runs/2026-12-24-partition-signoff.rst` |
| Top global route | no overflow | 12.5% of the die over capacity, peak 344% (open) | `runs/2026-12-24-top-global-route.rst` |

## Status

Closed: the specification and interface pages, the design review, the
reference model and its cases, the RTL of both levels, the testbench with
eleven runs (all pass, and sign-off's mutant bars are met at both levels),
constraints for both modes, synthesis, floorplan, power grid, scan
insertion and placement of both levels, and the partition's clock tree,
routing, GDS and hand-off views.

Open: the partition's utilization (60.5%), 6 antenna nets and 9 npc.2
DRC markers; the top's
routing congestion, clock H-tree, routing and GDS; flat timing;
equivalence; the scan shift simulation; coverage; and a whole sign-off run
of either level. The RTL is not frozen.
The open items stand in `signoff/pending` with their figures.

## Use

You need the tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), the sign-off command `signoff`, Verilator,
KLayout and Python 3. The test command, which continuous integration runs,
is:

    make ci

It runs the reference model's self-checks, sign-off's lock, design, bench
and mutant checks of both levels, and the layout flow at full size as far
as it goes, with sign-off's early checks and the floorplan check on each
placed level. `make help` lists the other targets.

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
