Release 1.5
===========

Release 1.5 of Kasama-GMT is commit ``0d36bca``. It mends the
bridge's reset crossing in both designs and signs flat timing and the
clock targets off on the parasitics of the extractor that sign-off runs,
with both tops laid out again. The released block (``kasama_gmt``, L = 5)
keeps the function of 1.3 and the derivative (``kasama_gmt_l2``, L = 2)
that of 1.4, but for the bridge's answer after a core reset. Ports, pins,
outlines and the register map are unchanged.

Contents
--------

* The bridge's core-up synchronizer on ``hclk`` is cleared by the fabric
  reset alone, and the core side's up flag, which the core reset clears,
  is set again only once the core side has seen the request low. A core
  reset's assertion thus reaches no register on ``hclk`` but that
  synchronizer's first stage, and a request that the reset cut off holds
  the flag low until the fabric side has ended its transfer. Before, one
  asynchronous fall could reach some of the fabric side's registers in
  time and others not, and the bus could stall until ``hresetn``
  (run record ``runs/2026-12-26-bridge-crossing.rst``).
* The answer after a core reset (interface, AHB-Lite transfers and
  Resets): the second ERROR cycle begins by the fifth rising edge of
  ``hclk`` after ``rst_n`` falls, a transfer whose access the core side
  had finished may end with OKAY in a cycle that begins by the third, and
  an address phase up to the fourth ``hclk`` edge after the core takes
  beats again can get ERROR.
* A crossing model in the project's bench runs (``tb/crossing_split.sv``,
  run ``crossing``), which lets each ``hclk`` register of the bridge see
  a core reset's fall at the first edge after it or one edge later. The
  old bridge stalls under it and the new one passes.
* Every level's final parasitics, partitions included, come from the open
  extractor that sign-off runs, one corner a session, and so do the
  partitions' timing views, flat timing and the clock targets. The top's
  ECO stage repairs setup on that extraction in both designs (run record
  ``runs/2026-12-26-signoff-parasitics.rst``).
* The 1.3 change is part of the RTL and testbench of record, and the
  released top is laid out from synthesis. The metal-only ECO's make file,
  configuration and design file stay in ``eco/`` and ``flow/eco.mk``, and
  run at commit ``d786460``.
* The interface page states which ERRORs come at once, how long a
  transfer can wait, when the port enable's limit starts, that ``hclk``
  may stop between transfers, the largest useful ``RING_DELAY`` and how
  tables and thresholds meet an event in flight.

Targets
-------

.. list-table:: Both designs, release run of 0d36bca
   :header-rows: 1

   * - Figure
     - Target
     - ``kasama_gmt`` (L = 5)
     - ``kasama_gmt_l2`` (L = 2)
   * - Sign-off of the partition, the top
     - SIGNOFF PASS
     - PASS (29 checks); PASS (31 checks)
     - PASS (29 checks); PASS (31 checks)
   * - Cells after synthesis, partition and top
     - about 104,000 in all; about 10,000 and 11,400 at L = 2
     - 22,915 and 20,351 (112,011 in all)
     - 10,121 and 11,279
   * - Setup at sign-off, partition and top (ns)
     - met
     - +0.207, +0.306
     - +0.202, +0.641
   * - Hold at sign-off, partition and top (ns)
     - met
     - +0.098, +0.078
     - +0.104, +0.090
   * - Flat timing: setup, hold at ff and at ss (ns)
     - met
     - +0.206, +0.078, +0.326
     - +0.202, +0.090, +0.306
   * - Clock insertion from the corner pin (ns)
     - at most 7.0
     - 6.433
     - 6.817
   * - Skew in a partition, across levels (ns)
     - 0.5, 0.8
     - 0.205, 0.548
     - 0.255, 0.785
   * - Tap spread (ps)
     - 150
     - 8
     - 67
   * - Hold buffers, % of all cell area (of the top's own)
     - under 2%
     - 0.651 (2.214)
     - 0.547 (1.690)
   * - Static IR drop, partition and top
     - 1% and 2%
     - 0.080%, 0.485%
     - 0.047%, 0.483%
   * - Power, top (mW, sign-off's estimate)
     - \-
     - 227.70
     - 191.48
   * - Coverage, lines and branches of the top
     - 90%
     - 100%, 99.7%
     - 99.8%, 99.5%
   * - Mutants caught at the top, all and control
     - 85%, 70%
     - 90%, 80%
     - 86.7%, 80%
   * - First global route (tracks over capacity)
     - none
     - 51,146 (pending)
     - 19,527 (pending)

Both tops keep their outlines (6.937 mm2 and 5.899 mm2) and pins. Every
project check of both designs passes: floorplan,
spares on the routed levels (the released top's spare distance listed as
pending) and the fault run, the routed checks, equivalence of both
netlists with the RTL, scan shift through the 21 chains, four-state
reset, clock targets, flat timing, the antenna check and the bench with
the read-once check and the crossing model.

Open items
----------

1. The first global route overflows by 51,146 tracks at the released top
   and 19,527 at the derivative's (17,195 in 1.4 on the same outline).
   Both route in detail with no violation.
2. ``ahb_trans[0]`` is unconstrained in both tops, since the bridge does
   not read it.
3. Three repair buffers at the east end of the released top's south band
   stand up to 311.9 um from a spare group, against 300 um. The spares
   plan's strip points, which close this in the derivative, took the
   released top's clock insertion to 7.399 ns (7.200 ns with the
   derivative's feed buffers and level balancing), so they were not kept.
4. The released top's own hold buffers take 2.214% of its cell area,
   0.651% of the design's. 245 of their loads are scan links from the
   merge's output word to its half word, which sit behind two clock gates
   (run record of the parasitics, with the two chain orders tried).
5. The derivative's clock insertion and skew across levels stand within
   0.19 and 0.015 ns of their bounds.
6. The crossing model and the read-once check reach into the design, so
   they run in the project's bench only (``make bench-read-once``). The
   bench's phases do not reach the fourth ``hclk`` edge that the interface
   allows for an ERROR after a core reset's release, which rests on the
   synchronizer's timing.
7. The mutant survivors of 1.3 and 1.4 stand as their notes list them,
   without new tests. Coverage misses the port gate's unreachable branch,
   and at L = 2 the need decoder's tail branch.

Release run
-----------

``make signoff`` from a clean checkout of ``0d36bca``, with the lock
beside it (8 threads, 94 min 50 s, exit status 0;
``runs/2026-12-26-release-1.5-signoff.txt``):

* It rebuilt every level of both designs to the working build's final
  DEFs and netlists by SHA-256: 82415a41 and 51fbb2fc (netlist 1ec422d6)
  at L = 5, 24ee1010 and 227dc52b (netlist 7296af8c) at L = 2. The
  partitions' DEFs are those of 1.2 and 1.4.
* SIGNOFF PASS for ``iso_partition`` (29 checks), ``kasama_gmt`` (31),
  ``iso_partition_l2`` (29) and ``kasama_gmt_l2`` (31), with the locked
  limits.
* Every project check of both designs passed, the released top's spare
  distance listed as pending, and it wrote the hand-offs ``build/handoff``
  and ``build/handoff_l2`` (26 files each).
