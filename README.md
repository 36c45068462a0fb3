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
fix can be made in metal and vias alone, as release 1.3 was.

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

## Status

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
| 1.3, word status as a metal-only ECO of 1.2 | `cc9642f` | `doc/release-1.3.rst` |
| 1.2, spare cells and the next base layers | `360b791` | `doc/release-1.2.rst` |
| 1.1, port enable as a functional ECO | `dd3d51d` | `doc/release-1.1.rst` |
| 1.0 | `2c38f92` | `doc/release-1.0.rst` |

Each release builds from its commit with `make signoff`. Release 1.2's
levels are also the base that `make signoff` rebuilds from synthesis for
1.3, to the same final DEFs by SHA-256.

## Use

You need the tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), the sign-off command `signoff`, Verilator,
KLayout and Python 3. The test command, which continuous integration runs,
is:

    make ci

It runs the reference model's self-checks, sign-off's lock, design, bench
and mutant checks of both levels, the bench's event-count run, the
partition's netlist checks, the layout of both levels at full size through
detailed routing with sign-off's early checks, the floorplan and spares
checks (and the spares check's fault run) and the routed levels' checks,
the top's equivalence, scan shift and reset checks, and then the 1.3 ECO
on the routed top through its point list, the GDS layer check on the ECO's
window and its fault run, and the equivalence against 1.2 in both modes
with its fault run. `make signoff` rebuilds both levels, the ECO and the
hand-offs, runs sign-off of all three configurations and every project
check, with the layer check on the whole die; `make help` lists the other
targets.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog, one module per file, and the testbench |
| `model/`, `tests/cases/` | the reference model, its case generator and the cases |
| `constraints/`, `flow/` | SDC of each level and mode, layout stages |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `eco/` | the 1.3 RTL and bench patches, changed points, point lists, nets to buffer |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table, run records, pictures |
