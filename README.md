# Kasama-GMT

Kasama-GMT is the calorimeter-isolated muon sorter of a Level-1 global muon
trigger ASIC in sky130 (sky130_fd_sc_hd) at 112.5 MHz. Per event it stores a
28 x 36 map of calorimeter sums in twelve SRAMs, extrapolates up to 20 muons
to the calorimeter, sums the 5x5 window of energy around each one, marks it
isolated and quiet or not, cancels duplicates between neighbouring sectors
and sends out the best eight in one 512-bit word. The top level holds the
SRAMs and four copies of one hardened partition of five isolation lanes.
The register `PORT_ENABLE` takes a muon port and its partition out of
service. Both levels carry groups of spare cells, so that a later fix can
be made in metal and vias alone.

![Routed top level](runs/pictures/top_small.png)

The routed top level of release 1.2 by unit, with the spare cell groups
marked: SRAMs in three rows at the north, the broadcast band below them,
the four partitions, and the merge in the south band
(`runs/pictures/top_routed.png` in full).

## Targets

Release run of release 1.2: `make signoff` from a clean checkout of the
release commit `360b791` (8 threads, 38 minutes, exit status 0) gave
SIGNOFF PASS for `iso_partition` (29 checks) and `kasama_gmt` (31 checks)
with the locked limits, and every project check passed
(`runs/2026-12-25-release-1.2-signoff.txt`). It rebuilt the layouts of the
working build of `7450645` (`runs/2026-12-25-release-1.2-spares.rst`) to
the same final DEFs and netlists, by SHA-256.

| Target | Specification | Release 1.2 |
|---|---|---|
| Throughput and latency | one event per 16 cycles, at most 31 cycles | 16 and 31 (bench runs `workload`, `ports`, `switch`) |
| Cells | about 104,000 | 22,915 a partition and 19,708 at the top after synthesis, 111,368 in all; spares apart |
| Spare cells | groups within 300 um of every logic cell | top 85 groups (1,591 cells, 15,276 um2, 4.1%), farthest cell 252 um; partition 7 groups (105 cells, 885 um2, 0.3%), 249 um |
| Setup slack, slow corner | met | partition +0.207 ns, top +0.275 ns, flat across both levels +0.089 ns |
| Hold slack | met | partition +0.098 ns, top +0.116 ns; flat +0.074 ns at ff and +0.295 ns at ss |
| Partition budgets on the flow's parasitics | met | +0.089 ns (the sorted words missed by 28 ps in 1.0 and 1.1) |
| Outline | at most 6.95 mm2, aspect 1 to 1.25 | 6.937 mm2, 1.15 |
| Utilization | 60% partition, 55% top, channels at most 30 um | 59.5% and 53.8% placed, spares in; 29.84 um |
| Clock insertion and skew | 7.0 ns; 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps | 6.449 ns; 0.201 ns, 0.455 ns, 6 ps |
| Hold buffers | under 2% of cell area at each level | 0.87% at the top, 0.18% in a partition |
| Static IR drop | 1% partition, 2% top | 0.080% and 0.481% |
| Antennas, DRC, LVS, slew and load | clean | clean at both levels |
| Coverage | 90% of lines and branches | 100% and 100% in the partition; 100% and 99.7% at the top |
| Mutants caught | 85% of all, 70% of control | partition 90% and 95%, top 90% and 80% |
| Top global route | no overflow | 49,201 tracks over capacity in the global-route stage (open) |

## Status

Closed in release 1.2: the port enable of 1.1 folded into the RTL, model
and cases; the outcome of an AHB-Lite transfer that a core reset ends,
specified and tested; spare cell groups at both levels, planned in the
specification (floorplan, spare cells) and checked by the floorplan check
on the placed and routed layouts, with a fault run; both levels laid out
again from synthesis and signed off; the partition's output budgets met on
the flow's own parasitics; a metal-only mode of the ECO stage, shown by a
trial on a copy of the routed top (`make trial-metal`,
`runs/2026-12-25-metal-only-trial.rst`), which is not part of the release
run; the design review of the plan (design review, release 1.2).

Open, each with its reason in the release note:

- The top's global-route stage overflows by 49,201 tracks
  (`signoff/pending`); the route stage's own global and detailed route
  close with no violation.
- The input `ahb_trans[0]` is unconstrained, since the bridge does not
  read it (`signoff/pending`).
- One branch of the port gate (`rtl/port_gate.sv`, the else of the
  timeout count) is never reached, and cannot be: a count at its timeout
  switches in the same cycle. Branch coverage at the top is 99.7%.
- Mutants above the bars, with survivors that the release note lists:
  bit 13 of the event counter needs 8,192 events, more than the bench's
  time allows, and no test can see the bridge's `data_phase` without a
  reset. The bridge's survivor of 1.0 is now caught.
- From 1.1: disabling the latest port while events come every 16 cycles
  breaks the spacing once; a silent port's next event must come 18 cycles
  after the first burst ends.
- The SRAM timing rests on the kit's typical-only view, derated.

## Releases

| Release | Commit | Note |
|---|---|---|
| 1.2, spare cells and the next base layers | `360b791` | `doc/release-1.2.rst` |
| 1.1, port enable as a functional ECO | `dd3d51d` | `doc/release-1.1.rst` |
| 1.0 | `2c38f92` | `doc/release-1.0.rst` |

Releases 1.0 and 1.1 build from their commits with `make signoff`.

## Use

You need the tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), the sign-off command `signoff`, Verilator,
KLayout and Python 3. The test command, which continuous integration runs,
is:

    make ci

It runs the reference model's self-checks, sign-off's lock, design, bench
and mutant checks of both levels, the partition's netlist checks, the
layout of both levels at full size through detailed routing with
sign-off's early checks, the floorplan and spares checks (and the spares
check's fault run) and the routed levels' checks, and then the top's
equivalence, scan shift and reset checks. `make signoff` rebuilds both
levels and the hand-off, runs sign-off of both and every project check;
`make help` lists the other targets.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog, one module per file, and the testbench |
| `model/`, `tests/cases/` | the reference model, its case generator and the cases |
| `constraints/`, `flow/` | SDC of each level and mode, layout stages |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `eco/` | the metal-only trial's patches and point list |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table, run records, pictures |
