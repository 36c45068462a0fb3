# Kasama-GMT

Kasama-GMT is the calorimeter-isolated muon sorter of a Level-1 global muon
trigger ASIC in sky130 (sky130_fd_sc_hd) at 112.5 MHz. Per event it stores a
28 x 36 map of calorimeter sums in twelve SRAMs, extrapolates up to 20 muons
to the calorimeter, sums the 5x5 window of energy around each one, marks it
isolated and quiet or not, cancels duplicates between neighbouring sectors
and sends out the best eight in one 512-bit word. The top level holds the
SRAMs and four copies of one hardened partition of five isolation lanes.

![Routed top level](runs/pictures/top_routed.png)

The routed top level of commit `85a7b8d`: SRAMs in three rows at the
north, the broadcast band below them with the clock H-tree, the four
partitions, and the merge in the south band.

## Targets and results

The partition is signed off: its whole sign-off run passes on the layout
of commit `865e34f` and again on `85a7b8d`
(`runs/2026-12-24-partition-signoff-pass.rst`). The top is not signed off.
Its figures come from the routed top of commit `85a7b8d` (whole sign-off
run and the project's own target scripts), unless a row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one event per 16 cycles | 16 | bench run `workload` |
| Latency | at most 31 cycles, fixed | 31; a silent port's event goes out 33 cycles after the first burst (link fault) | bench run `workload`, design review M1 |
| Cells | about 104,000 | 109,484 (4 x 23,255 + 16,464) | synthesis |
| Setup slack, slow corner | met | partition +0.103 ns (sign-off); top -1.382 ns, output -1.463 ns, recovery -0.658 ns (open) | sign-off slack |
| Hold slack, fast corner | met | partition +0.098 ns; top -0.018 ns on one scan path (open) | sign-off slack |
| Utilization | 60% partition, 55% top | 60.5% (open), 54.3% | floorplan check |
| Outline | at most 7 mm2, aspect 1 to 1.25 | 6.998 mm2, 1.16 | floorplan |
| Channels between partitions | at most 30 um | 29.84 um | floorplan check |
| Clock insertion | at most 7.0 ns from the corner pin | 8.447 ns (open); 6.562 ns on the first routed top (`c49071b`) | clock targets |
| Skew | 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps | 0.148 ns, 5.956 ns (open, see below), 23 ps | clock targets |
| Hold buffers | under 2% of cell area | 0.90% of the design (3.9% of the top's own cells) | clock targets |
| Static IR drop | 3% per rail | partition and top pass | sign-off ir |
| Antennas | none | partition none; top 98 nets (open) | sign-off antenna |
| DRC, LVS | clean | partition clean; top LVS passes, DRC see `runs/2026-12-24-top-signoff.rst` | sign-off decks |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| Top global route | no overflow | 6.7% of the die over capacity before the tree (open); detailed route without a violation | flow |

The skew across levels counts the core reset synchronizer's two
flip-flops, which take their clock from the H-tree root on purpose, so
that the reset has time to cross the die (earliest at 2.09 ns). The
partitions' registers lie between 7.86 and 8.05 ns and the top's latest
at 7.88 ns, but the script gives no earliest top register apart from the
synchronizer, so the skew without it has not been measured.

## Status

Closed: the specification and interface pages, the design review and the
review of the rank merge, the reference model and its cases, the RTL of
both levels, the testbench (twelve runs; 100% line and branch coverage and
the mutant bars at both levels), constraints for both modes, synthesis,
scan, floorplan, power grid, placement, clock tree, routing, GDS and
hand-off views of the partition, which is signed off, and the top's H-tree
with balanced leaf trees, its routing (no router violation), extraction
and GDS with the SRAMs and four partitions. The project's own checks run:
scan shift, reset and equivalence of both levels' netlists, the clock
targets and flat timing. `make signoff` and `make handoff` are written but
have not been run whole.

Open, in `signoff/pending` with their figures and causes: the top's
setup, output, recovery and one hold path, its antenna nets and electrical
limits (slew and load on long wires), its global-route overflow, its
clock insertion and skew across levels, flat timing, the partition's
utilization, and one unconstrained AHB-Lite input.

The RTL is frozen at commit `4f0fa5a` (`runs/2026-12-24-rtl-freeze.rst`).
A later RTL change needs a reason from a report, a review or a failing
test; the top's timing may give one (the reset distribution and the
scheduler's paths to the far banks).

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
