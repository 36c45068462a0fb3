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

The routed top level of release 1.6 by unit, with the spare cell groups
marked: SRAMs in three rows at the north, the broadcast band below them,
the four partitions, and the merge in the south band
(`runs/pictures/top_routed.png` in full).

## Targets

Release 1.6 (`doc/release-1.6.rst`) decides once, on the bridge's fabric
side, which transfers a core reset ends, and lays both tops out again.
Release run: `make signoff` from a clean checkout of the release commit
`d441613` (8 threads, 115 minutes, exit status 0) rebuilt every level of
both designs to the working build's final DEFs and netlists by SHA-256,
gave SIGNOFF PASS for all four configurations with the locked limits, and
every project check of both designs passed
(`runs/2026-12-26-release-1.6-signoff.txt`). The figures below come from
those layouts. The commits after `d441613` change documents and a
script's comments only.

| Target | Specification | Release 1.6 |
|---|---|---|
| Sign-off | SIGNOFF PASS | `iso_partition` PASS (29 checks), `kasama_gmt` PASS (31) |
| Throughput and latency | one event per 16 cycles, at most 31 cycles | 16 and 31 (bench runs `workload`, `ports`, `switch`) |
| Word status | bit 63 of places 0 to 6, every word checked | checked on every word of every bench run, 5 runs of suspect cases |
| Core reset at the bus | never stalls the bus; a write answered ERROR never lands; every read answered OKAY carries its register | the bench's sweep of a write across a core reset with `hclk` stopped, at 40 and at 50 MHz passes in sign-off's bench and under the crossing model (4,087 changes taken late); the bridge of 1.5 fails it (116 and 167 errors) |
| Cells | about 104,000 | 22,915 a partition and 19,905 at the top after synthesis, 111,454 in all; spares apart |
| Setup slack, slow corner | met | partition +0.207 ns, top +0.327 ns, flat across both levels +0.109 ns (a scan port's budget in the functional mode; +0.206 ns inside a partition) |
| Hold slack | met | partition +0.098 ns, top +0.058 ns; flat +0.045 ns at ff and +0.325 ns at ss |
| Outline | at most 6.95 mm2, aspect 1 to 1.25 | 6.937 mm2, 1.15 |
| Utilization | 60% partition, 55% top, channels at most 30 um | 59.5% and 53.9% placed; 29.84 um |
| Clock insertion and skew | 7.0 ns; 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps | 6.533 ns; 0.205 ns, 0.564 ns, 11 ps |
| Hold buffers | under 2% of cell area | 0.544% of the design's cell area; 1.750% of the top's own, 0.184% of a partition's |
| Spare cells | groups within 300 um of every logic cell | partition met (249 um); top met (271 um) |
| Static IR drop | 1% partition, 2% top | 0.080% and 0.484% |
| Antennas, DRC, LVS, slew and load | clean | clean at both levels |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% of lines, every branch but the port gate's unreachable one (99.7%) |
| Mutants caught | 85% of all, 70% of control | partition 90% and 95%; top 90% and 80% |
| Top global route | no overflow | 43,792 tracks over capacity in the global-route stage (open) |

Flat timing and the clock targets are measured on sign-off's extraction
at both levels (`make flat-timing clock-targets`). The run record
`runs/2026-12-26-signoff-parasitics.rst` sets them beside the router's
extraction for the layouts of 1.4 and 1.5; the top's ECO stage now also
judges slew and load and the skew across levels on sign-off's extraction
(`runs/2026-12-26-bridge-reset-flag.rst`).

## Two-lane derivative

The derivative's RTL is the RTL of record with `LANES` set to 2 and every
module given the suffix `_l2` (`make l2-sources`, into `build/l2/src`),
so its cells are `iso_partition_l2` and `kasama_gmt_l2` in every view.
`make l2-TARGET` runs any target for it, and `make DESIGN=l2 handoff`
writes its hand-off to `build/handoff_l2`. The specification's section on
the derivative gives its function, RTL freeze and outline; the closure of
its outline is recorded in `runs/2026-12-26-derivative-closure.rst`.

![Routed derivative top](runs/pictures/top_l2_small.png)

The routed derivative top of release 1.6: partitions 0 to 2 stand 190 um lower than
partition 3, under a broadcast band of 363 um (`runs/pictures/top_l2_routed.png`).

| Target | Specification | Release 1.6 |
|---|---|---|
| Sign-off | SIGNOFF PASS | `iso_partition_l2` PASS (29 checks), `kasama_gmt_l2` PASS (31) |
| Throughput and latency | one event per 16 cycles, at most 31 cycles | 16 and 31, at both levels' benches |
| Cells | about 10,000 a partition and 11,400 at the top | 10,121 and 11,192 after synthesis |
| Die area | at most 248,100 and 5,900,000 um2 | 570 x 435.2 um (248,064 um2); 2460 x 2397.94 um (5,898,932 um2, aspect 1.03) |
| Utilization | 57% to 60% partition, 52% to 55% top | 59.3% and 52.8% placed |
| Setup slack, slow corner | met | partition +0.202 ns, top +0.348 ns, flat +0.202 ns |
| Hold slack | met | partition +0.104 ns, top +0.061 ns; flat +0.056 ns at ff and +0.387 ns at ss |
| Clock insertion and skew | 7.0 ns; 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps | 6.405 ns; 0.255 ns, 0.566 ns, 50 ps |
| Hold buffers | under 2% of cell area | 0.182% in all, 0.569% of the top's, none in a partition |
| Static IR drop | 1% partition, 2% top | 0.047% and 0.481% |
| Antennas, DRC, LVS, slew and load | clean | clean at both levels |
| Coverage | 90% of lines and branches | partition 99.6% and 99.4%, top 99.8% and 99.5% |
| Mutants caught | 85% of all, 70% of control | partition 86.7% and 85%, top 86.7% and 80% |
| Top global route | no overflow | 19,678 tracks over capacity (open; 19,527 in 1.5, 17,195 in 1.4) |

## Status

Closed in release 1.6: a transfer that meets a core reset is decided once,
on the bridge's fabric side, in both designs (the core reset flag), so a
write answered ERROR never lands and every read answered OKAY carries its
register, with `hclk` stopped or running; the bench's sweep that fails the
bridge of 1.5 and passes the new one in sign-off's bench and under the
crossing model, which now lets every synchronizer of the bridge take a
change one edge late (`runs/2026-12-26-bridge-reset-flag.rst`); the
interface page's answer after a core reset, the integration notes' reset
section and the sign-off crossing entries; both tops laid out again, the
top's ECO stage judging load and the skew across levels on sign-off's
extraction and routing away holes in met3 to met5; the released top's
spare distance (now 271 um), the derivative's clock insertion and skew
across levels (now 6.405 ns and 0.566 ns).

Open, the first two in `signoff/pending`:

- The released top's global-route stage overflows by 43,792 tracks and
  the derivative's by 19,678; both route in detail with no violation.
- `ahb_trans[0]` is unconstrained in both tops, since the bridge does not
  read it.
- The core reset flag's asynchronous set is a crossing that sign-off takes
  on its reason alone (scheme other), since the flag holds itself and so
  is neither a synchronizer nor a reset chain; the project's crossing run
  models it.
- With `hclk` stopped during a core reset, the first transfer after it
  starts again ends with ERROR, however long ago the reset ended; the
  interface page says so.
- The released top's own hold buffers are 1.750% of its cell area (0.544%
  of the design's), since the merge's output word feeds its half word
  alone, so the chain stitcher keeps each pair together across two clock
  gates and the links need hold delay in shift. Two chain orders that
  avoided it were tried in 1.5 and not kept.
- Flat hold at the fast corner is +0.045 ns (released) and +0.056 ns
  (derivative), on muon input ports into the partitions' input registers;
  flat setup of the released design is +0.109 ns on a scan output port's
  functional budget.
- One branch of the port gate is never reached, and cannot be. Coverage of
  the derivative misses the need decoder's tail branch, which L = 2 does
  not build.
- Mutant survivors above the bars are listed in the release notes of 1.3
  and 1.4 and have no new tests: `events[13]` is caught by the bench run
  `event_count`, and the need decoder's row-19 mutant by the read-once
  check, both outside sign-off's bench.
- The read-once check and the crossing model reach into the design, so
  they run in the project's bench only (`make bench-read-once`).
- The flat-timing report's figure through each partition's pins is the
  first path of its report, which is a reset path, not the worst one; the
  integration notes take the worst paths from the path reports instead.
- A suspect word's data is not predicted; the bench compares its status.
- The SRAM timing rests on the kit's typical-only view, derated.

## Releases

| Release | Commit | Note |
|---|---|---|
| 1.6, one decision for a transfer that meets a core reset, both tops laid out again | `d441613` | `doc/release-1.6.rst` |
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
