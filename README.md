# Kasama-GMT

Kasama-GMT is the calorimeter-isolated muon sorter of a Level-1 global muon
trigger ASIC in sky130 (sky130_fd_sc_hd) at 112.5 MHz. Per event it stores a
28 x 36 map of calorimeter sums in twelve SRAMs, extrapolates up to 20 muons
to the calorimeter, sums the 5x5 window of energy around each one, marks it
isolated and quiet or not, cancels duplicates between neighbouring sectors
and sends out the best eight in one 512-bit word. The top level holds the
SRAMs and four copies of one hardened partition of five isolation lanes.
The register `PORT_ENABLE` takes a muon port and its partition out of
service, and bit 63 of each output place tells readout how the word was
taken. Both levels carry groups of spare cells, so that a fix can be made
in metal and vias alone. A derivative with two lanes a partition
(`kasama_gmt_l2`, eight muons an event) stands in an outline of its own,
signed off at 5.9 mm2.

![Routed top level](runs/pictures/top_small.png)

The routed top level of release 1.5 by unit, with the spare cell groups
marked: SRAMs in three rows at the north, the broadcast band below them,
the four partitions, and the merge in the south band
(`runs/pictures/top_routed.png` in full).

## Targets

Release 1.5 (`doc/release-1.5.rst`) lays both tops out again, with the
bridge's reset crossing mended and every level's final parasitics from
the extractor that sign-off runs. Release run: `make signoff` from a clean
checkout of the release commit `0d36bca` (8 threads, 95 minutes, exit status
0) rebuilt every level of both designs to the working build's final
DEFs and netlists by SHA-256, gave SIGNOFF PASS for all four
configurations with the locked limits, and every project check of both
designs passed, with the released top's spare distance listed as pending
(`runs/2026-12-26-release-1.5-signoff.txt`). The commits after `0d36bca`
change documents only.

| Target | Specification | Release 1.5 |
|---|---|---|
| Sign-off | SIGNOFF PASS | `iso_partition` PASS (29 checks), `kasama_gmt` PASS (31) |
| Throughput and latency | one event per 16 cycles, at most 31 cycles | 16 and 31 (bench runs `workload`, `ports`, `switch`) |
| Word status | bit 63 of places 0 to 6, every word checked | checked on every word of every bench run, 5 runs of suspect cases |
| Core reset at the bus | never stalls the bus, next transfer answered | the crossing model's run `crossing` passes (154 resets split); the bridge of 1.4 stalls under it |
| Cells | about 104,000 | 22,915 a partition and 20,351 at the top after synthesis, 112,011 in all; spares apart |
| Setup slack, slow corner | met | partition +0.207 ns, top +0.306 ns, flat across both levels +0.206 ns |
| Hold slack | met | partition +0.098 ns, top +0.078 ns; flat +0.078 ns at ff and +0.326 ns at ss |
| Outline | at most 6.95 mm2, aspect 1 to 1.25 | 6.937 mm2, 1.15 |
| Utilization | 60% partition, 55% top, channels at most 30 um | 59.5% and 53.9% placed; 29.84 um |
| Clock insertion and skew | 7.0 ns; 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps | 6.433 ns; 0.205 ns, 0.548 ns, 8 ps |
| Hold buffers | under 2% of cell area | 0.651% of the design's cell area; 2.214% of the top's own (open), 0.184% of a partition's |
| Spare cells | groups within 300 um of every logic cell | partition met (249 um); top 3 repair buffers beyond, up to 311.9 um (open) |
| Static IR drop | 1% partition, 2% top | 0.080% and 0.485% |
| Antennas, DRC, LVS, slew and load | clean | clean at both levels |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% of lines, every branch but the port gate's unreachable one (99.7%) |
| Mutants caught | 85% of all, 70% of control | partition 90% and 95%; top 90% and 80% |
| Top global route | no overflow | 51,146 tracks over capacity in the global-route stage (open) |

Flat timing and the clock targets are measured on sign-off's extraction
at both levels (`make flat-timing clock-targets`). The run record
`runs/2026-12-26-signoff-parasitics.rst` sets them beside the router's
extraction for the layouts of 1.4 and 1.5; no figure misses on either.

## Two-lane derivative

The derivative's RTL is the RTL of record with `LANES` set to 2 and every
module given the suffix `_l2` (`make l2-sources`, into `build/l2/src`),
so its cells are `iso_partition_l2` and `kasama_gmt_l2` in every view.
`make l2-TARGET` runs any target for it, and `make DESIGN=l2 handoff`
writes its hand-off to `build/handoff_l2`. The specification's section on
the derivative gives its function, RTL freeze and outline; the closure of
its outline is recorded in `runs/2026-12-26-derivative-closure.rst`.

![Routed derivative top](runs/pictures/top_l2_small.png)

The routed derivative top: partitions 0 to 2 stand 190 um lower than
partition 3, under a broadcast band of 363 um (`runs/pictures/top_l2_routed.png`).

| Target | Specification | Release 1.5 |
|---|---|---|
| Sign-off | SIGNOFF PASS | `iso_partition_l2` PASS (29 checks), `kasama_gmt_l2` PASS (31) |
| Throughput and latency | one event per 16 cycles, at most 31 cycles | 16 and 31, at both levels' benches |
| Cells | about 10,000 a partition and 11,400 at the top | 10,121 and 11,279 after synthesis |
| Die area | at most 248,100 and 5,900,000 um2 | 570 x 435.2 um (248,064 um2); 2460 x 2397.94 um (5,898,932 um2, aspect 1.03) |
| Utilization | 57% to 60% partition, 52% to 55% top | 59.3% and 52.8% placed |
| Setup slack, slow corner | met | partition +0.202 ns, top +0.641 ns, flat +0.202 ns |
| Hold slack | met | partition +0.104 ns, top +0.090 ns; flat +0.090 ns at ff and +0.306 ns at ss |
| Clock insertion and skew | 7.0 ns; 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps | 6.817 ns; 0.255 ns, 0.785 ns, 67 ps |
| Hold buffers | under 2% of cell area | 0.547% in all, 1.690% of the top's, none in a partition |
| Static IR drop | 1% partition, 2% top | 0.047% and 0.483% |
| Antennas, DRC, LVS, slew and load | clean | clean at both levels |
| Coverage | 90% of lines and branches | partition 99.6% and 99.4%, top 99.8% and 99.5% |
| Mutants caught | 85% of all, 70% of control | partition 86.7% and 85%, top 86.7% and 80% |
| Top global route | no overflow | 19,527 tracks over capacity (open; 17,195 in 1.4) |

## Status

Closed in release 1.5: the core reset's crossing into the bridge's fabric
side, in both designs, with the crossing model and its run `crossing`
(`runs/2026-12-26-bridge-crossing.rst`); the interface page's answer after
a core reset, the integration notes' reset section and the sign-off
crossing entry; every level's final parasitics, the partitions' timing
views, flat timing and clock targets on sign-off's extraction
(`runs/2026-12-26-signoff-parasitics.rst`); both tops laid out again and
signed off; the interface page's ERRORs at once and from the core side,
the longest wait of a transfer, the start of the port enable's limit, a
stopped `hclk`, the largest useful `RING_DELAY` and tables against an
event in flight.

Open, the first three in `signoff/pending`:

- The released top's global-route stage overflows by 51,146 tracks and
  the derivative's by 19,527; both route in detail with no violation.
- `ahb_trans[0]` is unconstrained in both tops, since the bridge does not
  read it.
- Three repair buffers at the east end of the released top's south band
  stand up to 311.9 um from a spare group, against 300 um. The spares
  plan's strip points, which close this in the derivative, broke the
  released top's clock insertion (7.399 ns) and were not kept.
- The released top's own hold buffers are 2.214% of its cell area (0.651%
  of the design's), since the merge's output word feeds its half word
  alone, so the chain stitcher keeps each pair together across two clock
  gates and 245 links need hold delay in shift. Two chain orders that
  avoided it were tried and not kept (run record of the parasitics).
- The derivative's clock insertion (6.817 ns) and skew across levels
  (0.785 ns) are within 0.19 and 0.015 ns of their bounds.
- One branch of the port gate is never reached, and cannot be. Coverage of
  the derivative misses the need decoder's tail branch, which L = 2 does
  not build.
- Mutant survivors above the bars are listed in the release notes of 1.3
  and 1.4 and have no new tests: `events[13]` is caught by the bench run
  `event_count`, and the need decoder's row-19 mutant by the read-once
  check, both outside sign-off's bench.
- The read-once check and the crossing model reach into the design, so
  they run in the project's bench only (`make bench-read-once`).
- A suspect word's data is not predicted; the bench compares its status.
- The SRAM timing rests on the kit's typical-only view, derated.

## Releases

| Release | Commit | Note |
|---|---|---|
| 1.5, the bridge's reset crossing and sign-off parasitics, both tops laid out again | `0d36bca` | `doc/release-1.5.rst` |
| 1.4, the two-lane derivative `kasama_gmt_l2` | `1d34102` | `doc/release-1.4.rst` |
| 1.3, word status as a metal-only ECO of 1.2 | `cc9642f` | `doc/release-1.3.rst` |
| 1.2, spare cells and the next base layers | `360b791` | `doc/release-1.2.rst` |
| 1.1, port enable as a functional ECO | `dd3d51d` | `doc/release-1.1.rst` |
| 1.0 | `2c38f92` | `doc/release-1.0.rst` |

Each release builds from its commit with `make signoff`. The metal-only
ECO of 1.3 (`flow/eco.mk`, `eco/`, `tools/eco_equivalence.mk`) is no
longer part of the build, since 1.5 lays the released top out from RTL
that holds its change; it runs at commit `d786460`, where the Makefile
includes it.

## Use

You need the tools named in `tools/README.rst` (synthesis, place and route,
simulation and equivalence), the sign-off command `signoff`, Verilator,
KLayout and Python 3. The test command, which continuous integration runs,
is:

    make ci

It runs the reference model's self-checks at both lane counts, sign-off's
lock, design, bench and mutant checks of both levels, the bench with the
read-once check and the crossing model on both designs' sources with the
event-count and crossing runs, the partition's netlist checks, the layout
of both levels at full size through detailed routing with sign-off's
early checks, the floorplan and spares checks (and the spares check's
fault run) and the routed levels' checks, the top's equivalence, scan
shift and reset checks and its final stage. For the derivative it then
runs sign-off's lock, design, bench and mutant checks of both levels, the
layout of both levels through detailed routing with the same layout
checks, and the netlist checks of both levels. `make signoff` rebuilds
every level of both designs and the hand-offs, runs the whole sign-off of
all four configurations, the clock targets and flat timing of both tops
and every project check; these are what CI leaves to it. `make help`
lists the other targets.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog, one module per file, and the testbench |
| `model/`, `tests/cases/`, `tests/cases_l2/` | the reference model, its case generator and the cases at L = 5 and L = 2 |
| `constraints/`, `flow/` | SDC of each level and mode, layout stages |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `eco/` | the 1.3 ECO's RTL and bench patches, points, configuration and design file |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table, run records, pictures |
