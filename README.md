# Kasama-GMT

Kasama-GMT is the calorimeter-isolated muon sorter of a Level-1 global muon
trigger ASIC in sky130 (sky130_fd_sc_hd) at 112.5 MHz. Per event it stores a
28 x 36 map of calorimeter sums in twelve SRAMs, extrapolates up to 20 muons
to the calorimeter, sums the 5x5 window of energy around each one, marks it
isolated and quiet or not, cancels duplicates between neighbouring sectors
and sends out the best eight in one 512-bit word. The top level holds the
SRAMs and four copies of one hardened partition of five isolation lanes.

![Placed top level](runs/pictures/top_placed.png)

The placed top level: SRAMs in three rows at the north, the broadcast band
below them, the four partitions, and the merge stages in the south band.

## Targets and results

Figures come from commit `COMMIT` unless a row says otherwise. Nothing is
signed off yet: no level has been through a whole sign-off run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one event per 16 cycles | 16 | bench run `workload` |
| Latency | at most 31 cycles, fixed | 30 | bench run `workload` |
| Cells | about 104,000 | 113,500 (4 x 23,016 + 21,484) | synthesis, runs/ |
| Placed setup slack, slow corner | no worse than -0.44 ns | partition +0.30 ns, top +0.88 ns | placement, runs/ |
| Utilization | 60% partition, 55% top | 60.9% (open), 54.3% | floorplan check |
| Outline | at most 7 mm2, aspect 1 to 1.25 | 6.969 mm2, 1.15 | floorplan |
| Channels between partitions | at most 30 um | 29.84 um | floorplan check |
| Clock insertion, skew, taps | 7.0 ns, 0.5/0.8 ns, 150 ps | not built yet | |
| Static IR drop | 3% per rail | not run yet | |
| Setup and hold with parasitics | met at ss and ff, 5% OCV | not routed yet | |

## Status

Closed: the specification and interface pages, the design review, the
reference model and its cases, the RTL of both levels, the testbench,
constraints for both modes, synthesis, floorplan, power grid, scan
insertion and placement of both levels.

Open: clock trees, routing, GDS, the partition's hand-off views from the
routed layout, flat timing, equivalence, and sign-off. The top's trial
global route is over capacity in the broadcast band and the south band.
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
