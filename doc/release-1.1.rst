Release 1.1
===========

Version 1.1 of Kasama-GMT is commit ``dd3d51d``.
Its design, flow and layouts are those of commit ``300e05c``; the commits
between them change only documents and the ECO's row of
``runs/signoff.csv``. It adds the register ``PORT_ENABLE`` at 0x018, which
takes a muon port and its partition out of service while the other ports
keep the fixed latency (interface page, port enable). The change was made
as a functional ECO on the routed top of 1.0: the partition and every cell
of the top of 1.0 stay as they were signed off. The release run, ``make
signoff`` from a clean checkout of ``dd3d51d``, gave SIGNOFF PASS for the
partition, for the top of 1.0 and for the ECO, and passed every project
check (``runs/2026-12-25-release-1.1-eco.rst``, release run). This note
and the run record were brought to that run by a later commit, which
changes documents only.

An earlier run from a clean checkout of ``300e05c`` built the same
layouts and passed all but one check, the ECO's recorded power figure,
which had been taken from a partial run; the run record tells how the row
was recorded again.

Contents
--------

* Everything of release 1.0, which ``make`` still builds unchanged: the
  RTL, testbench, constraints, layout flow and sign-off configurations of
  both levels.
* The ECO: the patches ``eco/rtl.patch`` and ``eco/tb.patch``, the list of
  the points that differ from 1.0 (``eco/points.txt``), the stage
  ``flow/eco_functional.tcl`` with ``scripts/eco_netlist.py``, and the
  sign-off configuration ``signoff/kasama_gmt_eco.toml``, which includes
  the top's locked limits and adds a ``[frozen]`` table and the ECO's own
  goals.
* The hand-off folder of 1.1, ``build/handoff-1.1/``, which ``make
  handoff`` writes beside that of 1.0. The partition's files and the
  H-tree script are bit-identical to those of 1.0; the integration notes
  list the rest.
* The run record of the ECO (``runs/2026-12-25-release-1.1-eco.rst``) and
  the picture of its cells and wires (``runs/pictures/top_eco_1.1.png``).

Sign-off
--------

.. list-table:: Release run of dd3d51d
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - ``iso_partition``
     - SIGNOFF PASS, 29 checks
     - +0.123
     - +0.107
   * - ``kasama_gmt`` (1.0)
     - SIGNOFF PASS, 31 checks
     - +0.109
     - +0.090
   * - ``kasama_gmt-eco`` (1.1)
     - SIGNOFF PASS, 32 checks
     - +0.109
     - +0.087

Flat timing across both levels of 1.1 gives +0.163 ns of setup and
+0.052 ns of hold. Clock targets, scan shift through the 21 chains at
their new lengths, the four-state reset check, equivalence with the
patched RTL and with 1.0 at the points of ``eco/points.txt``, and the
floorplan check passed on the ECO's top.

The ECO added 335 cells, removed the 63 gates that it left without a
load, and moved or resized none. The layers whose shapes changed, the tap
arrivals against 1.0 and the way there are in the run record.

Targets
-------

This table stood in the README until release 1.2.

.. list-table:: Targets of release 1.1, release run of dd3d51d (1.0 figures in brackets where they differ)
   :header-rows: 1

   * - Target
     - Specification
     - Measured, release 1.1
     - Source
   * - Throughput
     - one event per 16 cycles
     - 16
     - bench run ``workload``
   * - Latency
     - at most 31 cycles, fixed
     - 31 from the last beat of the enabled ports; a silent enabled port's event goes out 33 cycles after the first burst (link fault)
     - bench runs ``workload``, ``ports``, ``switch``
   * - Cells
     - about 104,000
     - 22,915 a partition and 19,708 at the top after synthesis (19,605), 111,368 in all
     - sign-off size
   * - Setup slack, slow corner
     - met
     - partition +0.123 ns, top +0.109 ns (+0.109); flat +0.163 ns (+0.163)
     - sign-off slack, flat timing
   * - Hold slack, fast corner
     - met
     - partition +0.107 ns, top +0.087 ns (+0.090); flat +0.052 ns (+0.051)
     - sign-off slack, flat timing
   * - Outline
     - at most 6.95 mm2, aspect 1 to 1.25
     - 6.937 mm2, 1.15, unchanged
     - floorplan check, sign-off goals
   * - Utilization
     - 60% partition, 55% top
     - 59.8%; top 53.5% placed in 1.0, and 335 cells added by the ECO
     - floorplan check
   * - Clock insertion
     - at most 7.0 ns
     - 6.543 ns (6.474)
     - clock targets
   * - Skew
     - 0.5 ns in a partition, 0.8 ns across levels, taps within 150 ps
     - 0.214 ns, 0.529 ns (0.471), 19 ps
     - clock targets
   * - Hold buffers
     - under 2% of cell area
     - 1.59% of the top's own cell area (1.60%), 0.01% of a partition's
     - clock targets
   * - Static IR drop
     - 3% per rail, 2% top
     - top 0.48% of the supply (8.6 mV) on the worse rail, as in 1.0 (0.48%)
     - sign-off ir
   * - Antennas, DRC, LVS
     - clean
     - clean at every level
     - sign-off antenna, decks
   * - Coverage
     - 90% of lines and branches
     - 100% and 100% (923 lines, 349 branches at the top)
     - sign-off coverage
   * - ECO
     - no cell of 1.0 moved or resized
     - 0 moved, 0 resized, 335 added (at most 358), 63 swept (at most 63)
     - sign-off frozen and goals of ``kasama_gmt-eco``
   * - Top global route
     - no overflow
     - 50,072 tracks in 1.0's global-route stage (open, unchanged)
     - flow

Open items
----------

* Disabling the port whose bursts end last, while events come every 16
  cycles, puts the next event 14 cycles after the last one, which breaks
  the spacing rule of the interface; both events may be wrong. The
  interface page states the rule, and the bench leaves those two events
  unjudged. A design that kept them would need a cycle of latency.
* An event with a silent port, followed by the next event 16 or 17 cycles
  after its first burst ends, gives both events wrong, in 1.0 as well. The
  interface page now states that the next event must come 18 cycles after
  that end. With ``PORT_ENABLE`` a port out of service need no longer be
  silent on an enabled link.
* Every item of release 1.0 that this release does not touch stays as the
  note of release 1.0 lists it: the overflow of the top's global-route
  stage (50,072 tracks), the unconstrained input ``ahb_trans[0]``, the
  partition's 28 ps miss of its output budget when timed alone on the
  flow's parasitics, the typical-only SRAM view, and the two surviving
  mutants of 1.0.
* The equivalence against 1.0 holds ``scan_en`` at 0 (a check of both
  modes was added after the release, as the README says) and does not look
  inside the new registers, which rest on the testbench and on the
  equivalence of the ECO's netlist with the patched RTL.
