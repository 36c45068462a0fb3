# Kasama-GMT

Kasama-GMT is the calorimeter-isolated muon sorter of a Level-1 global muon
trigger ASIC in sky130 (sky130_fd_sc_hd) at 112.5 MHz. Per event it stores a
28 x 36 map of calorimeter sums in twelve SRAMs, extrapolates up to 20 muons
to the calorimeter, sums the 5x5 window of energy around each one, marks it
isolated and quiet or not, cancels duplicates between neighbouring sectors
and sends out the best eight in one 512-bit word. The top level holds the
SRAMs and four copies of one hardened partition of five isolation lanes.
The register `PORT_ENABLE` takes a muon port and its partition out of
service, and from release 1.3 bit 63 of each output place tells readout
how the word was taken. Both levels carry groups of spare cells, so that a
fix can be made in metal and vias alone, as release 1.3 was. Release 1.4
adds a derivative with two lanes a partition (`kasama_gmt_l2`, eight
muons an event) in an outline of its own, signed off at 5.9 mm2.

![Routed top level](runs/pictures/top_small.png)

The routed top level of release 1.2 by unit, with the spare cell groups
marked: SRAMs in three rows at the north, the broadcast band below them,
the four partitions, and the merge in the south band
(`runs/pictures/top_routed.png` in full). Release 1.3 wires 183 of the
spares (`runs/pictures/top_eco.png`).

## Targets

Release run of release 1.3: `make signoff` from a clean checkout of the
release commit `cc9642f` (8 threads, 74 minutes, exit status 0) rebuilt
both levels of 1.2 from synthesis to the final DEFs of the release run of
1.2 by SHA-256, laid out the ECO, and gave SIGNOFF PASS for
`iso_partition` (29 checks), `kasama_gmt` (31) and `kasama_gmt-eco` (32),
with the locked limits, and every project check passed
(`runs/2026-12-25-release-1.3-signoff.txt`). Figures marked 1.2 are those
of the partition and base, which 1.3 keeps; the ECO's layout record is
`runs/2026-12-25-release-1.3-eco.rst`, with the same final DEF.

| Target | Specification | Release 1.3 |
|---|---|---|
| Throughput and latency | one event per 16 cycles, at most 31 cycles | 16 and 31 (bench runs `workload`, `ports`, `switch`) |
| Word status | bit 63 of places 0 to 6, every word checked | checked on every word of every bench run, 5 runs of suspect cases; no suspect bit within the interface |
| Metal-only change | base layers of 1.2 kept | `frozen` keeps base layers, placement, clock tree, outline and pins; 0 cells added, removed, resized or moved; GDS XOR on mcon, met1 to met5 and via to via4 only |
| Equivalence against 1.2 | only the listed points differ | 40 points (7 output ports, 33 spare flip-flops), both modes; the swapped-scan fault run fails at its two |
| Spare cells | groups within 300 um of every logic cell | 183 used (33 flip-flops, 62 gates, 88 buffers), 1,408 left |
| Cells | about 104,000 | 22,915 a partition and 19,708 at the top after synthesis (1.2), 111,368 in all; spares apart |
| Setup slack, slow corner | met | partition +0.207 ns (1.2), top +0.266 ns, flat across both levels +0.061 ns |
| Hold slack | met | partition +0.098 ns (1.2), top +0.115 ns; flat +0.078 ns at ff and +0.310 ns at ss |
| Outline | at most 6.95 mm2, aspect 1 to 1.25 | 6.937 mm2, 1.15 |
| Utilization | 60% partition, 55% top, channels at most 30 um | 59.5% and 53.8% placed (1.2); 29.84 um |
| Clock insertion and skew | 7.0 ns; 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps | 6.449 ns; 0.201 ns, 0.439 ns, 6 ps |
| Hold buffers | under 2% of cell area at each level | 0.87% at the top, 0.18% in a partition |
| Static IR drop | 1% partition, 2% top | 0.080% (1.2) and 0.481% |
| Antennas, DRC, LVS, slew and load | clean | clean at both levels and on the ECO's top |
| Coverage | 90% of lines and branches | partition 100% and 100% (1.2); top 100% of lines, every branch but the port gate's unreachable one |
| Mutants caught | 85% of all, 70% of control | partition 90% and 95% (1.2); top 90% and 80%, the same 7 survivors as 1.2 |
| Top global route | no overflow | 49,201 tracks over capacity in the global-route stage of 1.2 (open) |

## Two-lane derivative (release 1.4)

The derivative's RTL is the RTL of record with the 1.3 patches applied to
a copy, `LANES` set to 2 and every module given the suffix `_l2`
(`make l2-sources`, into `build/l2/src`), so its cells are
`iso_partition_l2` and `kasama_gmt_l2` in every view. `make l2-TARGET`
runs any target for it, and `make DESIGN=l2 handoff` writes its hand-off
to `build/handoff_l2`. The specification's section on the derivative gives
its function, RTL freeze and outline; the closure is recorded in
`runs/2026-12-26-derivative-closure.rst` and the release in
`doc/release-1.4.rst`. Figures come from the release run: `make signoff`
from a clean checkout of the release commit `1d34102` (8 threads, 98
minutes, exit status 0) rebuilt both derivative levels to the working
build's final DEFs (top c51170cf, from the layouts of `df6964f`), gave
SIGNOFF PASS for all five configurations with the locked limits and
passed every project check of both designs
(`runs/2026-12-26-release-1.4-signoff.txt`).

![Routed derivative top](runs/pictures/top_l2_small.png)

The routed derivative top: partitions 0 to 2 stand 190 um lower than
partition 3, under a broadcast band of 363 um (`runs/pictures/top_l2_routed.png`).

| Target | Specification | Release 1.4 |
|---|---|---|
| Sign-off | SIGNOFF PASS | `iso_partition_l2` PASS (29 checks), `kasama_gmt_l2` PASS (31) |
| Throughput and latency | one event per 16 cycles, at most 31 cycles | 16 and 31, at both levels' benches |
| Cells | about 10,000 a partition and 11,400 at the top | 10,121 and 11,371 after synthesis |
| Die area | at most 248,100 and 5,900,000 um2 | 570 x 435.2 um (248,064 um2); 2460 x 2397.94 um (5,898,932 um2, aspect 1.03) |
| Utilization | 57% to 60% partition, 52% to 55% top | 59.3% and 52.8% placed |
| Setup slack, slow corner | met | partition +0.202 ns, top +0.351 ns, flat +0.127 ns |
| Hold slack | met | partition +0.104 ns, top +0.078 ns; flat +0.078 ns at ff and +0.340 ns at ss |
| Clock insertion and skew | 7.0 ns; 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps | 6.359 ns; 0.253 ns, 0.753 ns, 59 ps; port skew 0.266 ns |
| Hold buffers | under 2% of cell area | 0.404% in all, 1.249% of the top's, none in a partition |
| Static IR drop | 1% partition, 2% top | 0.047% and 0.481% |
| Antennas, DRC, LVS, slew and load | clean | clean at both levels |
| Coverage | 90% of lines and branches | partition 99.6% and 99.4%, top 99.8% and 99.5% |
| Mutants caught | 85% of all, 70% of control | partition 86.7% and 85%, top 86.7% and 80% |
| Top global route | no overflow | 17,195 tracks over capacity (open; 52,515 at the released heights) |

Closed for the derivative: the top at its 5.9 mm2 goal; the antenna net
and port-register skew of the first pass; the flow's setup read on
sign-off's extraction; the spares plan's points in every strip; the
floorplan check's utilization from both sides; clock targets, flat
timing, floorplan, spares, scan shift, reset and equivalence checks; the
hand-off and integration notes; the design review's V1 and V2.

Open for the derivative, the first two in `signoff/pending`:

- The top's first global route overflows by 17,195 tracks, most at the
  map writer's cut logic at the west end of the write channel; the detailed
  route closes with no violation.
- `ahb_trans[0]` is unconstrained, as in the released top.
- The read-once check runs in the project's bench only, and the mutant
  survivors listed in the release note have no new test, since the bench
  is locked for this release.
- Coverage misses the need decoder's tail branch, which has no slots at
  L = 2, and the port gate's unreachable branch.

## Status

The released design (L = 5) stays as released in 1.3, with its open items
below. The release run of 1.4 (`1d34102`) rebuilt its 1.2 levels to the
final DEFs of the 1.2 release run and the 1.3 ECO to its final DEF and
netlist by SHA-256, gave SIGNOFF PASS for `iso_partition` (29 checks),
`kasama_gmt` (31) and `kasama_gmt-eco` (32), and passed every project
check of both designs.

Closed in release 1.3: the word status of the change request, as a
metal-only ECO of the routed 1.2 top (specification, word status; run
record `runs/2026-12-25-release-1.3-eco.rst`); the interface page's one
spacing rule and the word that a late burst removes or adds; the model's
prediction of words by sweeps and its status files; the bench checks of
the status on every word; the sign-off configuration `kasama_gmt-eco`; the
1.3 hand-off; the event-count run past bit 13 of `EVENTS`; the trace of
the 1.2 review items (`runs/2026-12-25-release-1.2-trace.rst`); the design
review of the plan (design review, release 1.3).

Open, each with its reason in the release note:

- The top's global-route stage overflows by 49,201 tracks
  (`signoff/pending`); a metal-only release cannot change it.
- The input `ahb_trans[0]` is unconstrained, since the bridge does not
  read it (`signoff/pending`).
- One branch of the port gate is never reached, and cannot be; branch
  coverage at the top of 1.2 is 99.7%.
- Mutant survivors above the bars, all listed in the release note:
  `events[13]` is caught by the bench run `event_count`, which runs
  outside sign-off's bench because of its 40 s limit.
- A suspect word's data is not predicted; the bench compares its status.
- The ECO's worst flat path is a spare flip-flop's reset recovery
  (+0.061 ns against +0.089 ns at 1.2).
- Continuous integration runs the GDS layer check on the ECO's window;
  `make signoff` runs it on the whole die.
- The SRAM timing rests on the kit's typical-only view, derated.

## Releases

| Release | Commit | Note |
|---|---|---|
| 1.4, the two-lane derivative `kasama_gmt_l2` | `1d34102` | `doc/release-1.4.rst` |
| 1.3, word status as a metal-only ECO of 1.2 | `cc9642f` | `doc/release-1.3.rst` |
| 1.2, spare cells and the next base layers | `360b791` | `doc/release-1.2.rst` |
| 1.1, port enable as a functional ECO | `dd3d51d` | `doc/release-1.1.rst` |
| 1.0 | `2c38f92` | `doc/release-1.0.rst` |

Each release builds from its commit with `make signoff`. After 1.4's
release commit, `d199486` moved the layout tool's own commands and
options out of `flow/` into `tools/`; every level rebuilt from a clean
checkout to the same final DEFs, netlist, timing views and parasitics
(the functional ECO stage of 1.1, which no release builds now, was
changed the same way and not rebuilt). Release 1.2's
levels are also the base that `make signoff` rebuilds from synthesis for
1.3, to the same final DEFs by SHA-256.

## Use

You need the tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), the sign-off command `signoff`, Verilator,
KLayout and Python 3. The test command, which continuous integration runs,
is:

    make ci

It runs the reference model's self-checks at both lane counts, sign-off's
lock, design, bench and mutant checks of both levels, the bench with the
read-once check on the released, 1.3 and derivative sources with the
event-count runs, the partition's netlist checks, the layout of both levels at full size through
detailed routing with sign-off's early checks, the floorplan and spares
checks (and the spares check's fault run) and the routed levels' checks,
the top's equivalence, scan shift and reset checks, and then the 1.3 ECO
on the routed top through its point list, the GDS layer check on the ECO's
window and its fault run, and the equivalence against 1.2 in both modes
with its fault run. For the derivative it then runs sign-off's lock,
design, bench and mutant checks of both levels, the layout of both levels
through detailed routing with the same layout checks, and the netlist
checks of both levels. `make signoff` rebuilds every level of both
designs, the ECO and the hand-offs, runs the whole sign-off of all five
configurations, the clock targets and flat timing of both tops and every
project check, with the layer check on the whole die; these are what CI
leaves to it. `make help` lists the other targets.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog, one module per file, and the testbench |
| `model/`, `tests/cases/`, `tests/cases_l2/` | the reference model, its case generator and the cases at L = 5 and L = 2 |
| `constraints/`, `flow/` | SDC of each level and mode, layout stages |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `eco/` | the 1.3 RTL and bench patches, changed points, point lists, nets to buffer |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table, run records, pictures |
