# Kasama-GMT

Kasama-GMT is the calorimeter-isolated muon sorter of a Level-1 global muon
trigger ASIC in sky130 (sky130_fd_sc_hd) at 112.5 MHz. Per event it stores a
28 x 36 map of calorimeter sums in twelve SRAMs, extrapolates up to 20 muons
to the calorimeter, sums the 5x5 window of energy around each one, marks it
isolated and quiet or not, cancels duplicates between neighbouring sectors
and sends out the best eight in one 512-bit word. The top level holds the
SRAMs and four copies of one hardened partition of five isolation lanes.

![Routed top level](runs/pictures/top_routed.png)

The first routed top level: SRAMs in three rows at the north, the
broadcast band below them with the clock H-tree, the four partitions, and
the merge in the south band.

## Targets and results

Figures of the top and of flat timing come from the layout built on commit
`c49071b` (runs/2026-12-24-top-routed.rst), the partition's from its
sign-off run on `bf853ce` unless a row says otherwise. Nothing is signed
off: no whole sign-off run has passed at either level.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one event per 16 cycles | 16 | bench run `workload` |
| Latency | at most 31 cycles, fixed | 31; a silent port's event goes out 33 cycles after the first burst (link fault) | bench run `workload`, design review M1 |
| Cells | about 104,000 | 109,484 (4 x 23,255 + 16,464) | synthesis |
| Setup slack, slow corner | met | partition +0.039 ns alone; top -2.231 ns on reset recovery paths (open) | flat timing |
| Hold slack, fast corner | met | +0.037 ns flat across both levels | flat timing |
| Utilization | 60% partition, 55% top | 60.5% (open), 54.3% | floorplan check |
| Outline | at most 7 mm2, aspect 1 to 1.25 | 6.998 mm2, 1.16 | floorplan |
| Channels between partitions | at most 30 um | 29.84 um | floorplan check |
| Clock insertion | at most 7.0 ns from the corner pin | 6.562 ns (slow), 2.375 ns (fast) | clock targets |
| Skew | 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps | 0.161 ns, 0.452 ns, 52 ps (slow) | clock targets |
| Hold buffers | under 2% of cell area | 0.70% of the design (3.3% of the top's own cells) | clock targets |
| Static IR drop | 3% per rail | not run at the top | |
| Antennas | none | partition: 6 nets open; top: 2,376 by the router's own check, not yet read by sign-off | sign-off, router |
| DRC, LVS | clean | partition: LVS passes, 9 npc.2 markers open; top: 540 router violations, decks not run | sign-off decks, router |
| Partition sign-off | SIGNOFF PASS | 24 checks pass; drc, antenna, record open | `runs/2026-12-24-partition-signoff.rst` |
| Top global route | no overflow | 6.3% of the die over capacity, peak 178% (open) | `runs/2026-12-24-merge-rank.rst` |

## Status

Closed: the specification and interface pages, the design review and the
review of the rank merge, the reference model and its cases, the RTL of
both levels, the testbench (all runs pass, and sign-off's bench, coverage
and mutant bars are met at the top on the new merge), constraints for both
modes, synthesis, scan, floorplan, power grid and placement of both levels,
the partition's clock tree, routing, GDS and hand-off views, and the top's
H-tree with balanced leaf trees, its routing, extraction and GDS with the
SRAMs and four partitions. The project's own checks run: scan shift, reset
and equivalence of both levels' netlists, the clock targets (pass) and flat
timing (fails on the reset).

Open, in `signoff/pending` with their figures: the top's global route
overflow and 540 router violations, the core reset's recovery paths (a
pipelined reset tree is the next change), the partition's utilization,
antenna nets and npc.2 markers, and one unread AHB-Lite input. No whole
sign-off run of the top has been made yet, the hand-off views of the top
have not been built, and the RTL is not frozen.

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
