Release 1.4
===========

Release 1.4 of Kasama-GMT is commit ``1d34102``. It adds the two-lane
derivative, the same block at L = 2 (eight muons an event) hardened as
``kasama_gmt_l2`` with four copies of ``iso_partition_l2``, beside the
released L = 5 block, which stays as released: the base layers of 1.2 and
the metal of 1.3, rebuilt by the release run to the same final DEFs and
netlist by SHA-256. The derivative's ports, register map, output word and
constraints are the released block's; ``ID`` reads 0x4B470002, latency is
31 cycles and throughput one event every 16 cycles.

Contents
--------

* ``scripts/derive_sources.py`` and ``make l2-TARGET``, which build the
  derivative from a copy of the RTL of record with the 1.3 patches, two
  lanes and every module named with ``_l2``.
* The derivative's floorplan at 5.899 mm2: partitions 0 to 2 stand 190 um
  lower than partition 3, so that the broadcast band is 363 um high over
  them; the write channel is 160 um and the read channel 50 um
  (specification, two-lane derivative, outline at 55%).
* The spares plan's points along every strip that its grids miss, and the
  floorplan check's utilization held between 3 points under the target
  and the target.
* The derivative top's route and ECO stages check antennas by the open
  layout tool's rule, repair setup on the open extractor's parasitics
  before and after their slew, load and antenna repairs, and take their
  final parasitics from it. The clock tree's south-band region ends under
  the nearest partition, its feeds have a buffer every 600 um, and the
  levels are balanced to within 0.1 ns.
* Model, cases and bench at L = 2 (``tests/cases_l2``, ``short_bursts``,
  ``early_burst``), and the read-once check of the SRAMs' read ports.
* The derivative's hand-off (``make DESIGN=l2 handoff``, ``build/handoff_l2``)
  and its section in the integration notes.

Targets
-------

.. list-table:: Both derivative levels, release run of 1d34102
   :header-rows: 1

   * - Figure
     - Target
     - ``iso_partition_l2``
     - ``kasama_gmt_l2``
   * - Sign-off
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 31 checks
   * - Die area (um2)
     - 248,100 and 5,900,000
     - 248,064
     - 5,898,932
   * - Utilization when placed
     - 57% to 60%, 52% to 55%
     - 59.3%
     - 52.8%
   * - Cells after synthesis
     - about 10,000 and 11,400
     - 10,121
     - 11,387
   * - Setup, hold at sign-off (ns)
     - met
     - +0.202, +0.104
     - +0.351, +0.078
   * - Flat timing, setup and hold at ff and ss (ns)
     - met
     - \-
     - +0.127, +0.078 and +0.340
   * - Clock insertion from the corner pin (ns)
     - at most 7.0
     - \-
     - 6.359
   * - Skew in a partition, across levels (ns)
     - 0.5, 0.8
     - 0.253
     - 0.753
   * - Tap spread (ps)
     - 150
     - \-
     - 59
   * - Hold buffers
     - under 2% of the cell area
     - none
     - 0.404% in all (1.249% of the top's)
   * - Static IR drop
     - 1% and 2%
     - 0.047%
     - 0.481%
   * - Power (mW)
     - \-
     - 11.40
     - 191.25
   * - First global route (tracks over capacity)
     - none
     - \-
     - 17,195 (pending)

Every project check of both derivative levels passes in the release run:
the floorplan check (20 and 25 items), spares on the routed levels and
the fault run, the routed checks, equivalence of both netlists with the
derived RTL, scan shift through the 21 chains, four-state reset, clock
targets, flat timing and the antenna check.

Open items
----------

1. The derivative's first global route overflows by 17,195 tracks, down
   from 52,515 at the released heights. About 7,300 stay at the map
   writer's cut logic and queues at the west end of the write channel,
   2,900 in the broadcast band over partition 3 and the step beside it,
   2,600 at the scheduler and the column channel between SRAM columns 1
   and 2, 600 at the output register and pins and 500 at the ring link's
   jog between partitions 2 and 3. Two fences that kept the writer in the
   west strip made it worse. The detailed route closes with no violation.
2. ``ahb_trans[0]`` is unconstrained in both blocks, since the bridge does
   not read it.
3. The released top's first global route overflows by 49,201 tracks, as in
   1.2 and 1.3.
4. The read-once check reaches into the design, so it runs in the
   project's bench only (``make bench-read-once``), not in sign-off's.
5. Coverage misses the need decoder's tail branch, which L = 2 does not
   build, and the port gate's unreachable branch.

Mutant survivors at L = 2
-------------------------

The bench is locked for this release, so no survivor got a new test. The
reasons of the survivors that L = 5 shares come from its analysis (run
record of the mutants, release 1.3 note); the three new ones at L = 2
are argued from the RTL only.

.. list-table:: Survivors in the release run's sign-off of both levels
   :header-rows: 1

   * - Level
     - Mutant
     - Why it survives
   * - partition
     - need decoder row 19's bound reads -1 (``need_decoder.sv:79``)
     - extra reads of row 19 that no lane takes; the read-once check
       catches it (472 errors), outside sign-off's bench
   * - partition
     - ``cfg_ready``, ``port_bc_valid`` and ``need_valid`` never reset
     - each is loaded inside the reset from a register that the reset
       clears, and its readers are held in the same reset
   * - partition, new
     - bit 6 of a constant inverted in the need mask's port register
       (``need_decoder.sv:171``)
     - the only constant inputs of that register are the tail word, which
       is 0 at L = 2 and never sent (coverage shows the tail branch
       unreached), and the 0 between streams; a flip of the latter would
       show as a read of bank 6 outside a sweep, which only the read-once
       check would see. Not settled
   * - partition, new
     - lane 0's capture-gate enable held at 0 in the slot-start term of its
       second store (``iso_lane.sv:342``)
     - not settled; the store's column may be loaded by the capture term
       in every event that the bench sends
   * - partition
     - ``limit_valid`` held at 1 in lane 1's limit write
     - extra writes into a lane that its own beat overwrites, as at L = 5
   * - top
     - ``read_taken[6]``, ``read_loaded[10]`` and the read-select term of
       ``read_taken`` held at 1
     - clock-gate enables; the read-side and broadcast registers load words
       that no partition takes, and no SRAM pin or output changes
   * - top, new
     - the ring link's write-lane compare of lane 1 held at 1
       (``ring_link.sv:142``, partition 2)
     - not settled; lane 1's entry is marked valid on lane 0's writes too,
       and the next beat or the clear may always reach it first in the
       bench's events
   * - top
     - ``limit_valid`` of partition 0's extrapolator held at 1
     - as in the partition
   * - top
     - the cancel unit's own-pair term held at 1 (``cancel_unit.sv:103``)
     - it cancels an entry that is already empty
   * - top
     - ``events[13]`` held at 0
     - 8,192 events are needed; ``make bench-event-count`` catches it,
       outside sign-off's bench
   * - top
     - ``data_phase`` never reset
     - the next address phase writes it before it is read

Release run
-----------

``make signoff`` from a clean checkout of ``1d34102``, with the lock
beside it (8 threads, 98 min 24 s, exit status 0;
``runs/2026-12-26-release-1.4-signoff.txt``):

* It rebuilt the 1.2 levels to the final DEFs of the 1.2 release run
  (82415a41 partition, e1d804f6 top) and the 1.3 ECO to its final DEF and
  netlist (87ac0e2b, 157bef0e) by SHA-256, and both derivative levels to
  the working build's final DEFs (24ee1010 partition, c51170cf top).
* SIGNOFF PASS for ``iso_partition`` (29 checks), ``kasama_gmt`` (31),
  ``kasama_gmt-eco`` (32), ``iso_partition_l2`` (29) and ``kasama_gmt_l2``
  (31), with the locked limits.
* Every project check of both designs passed, and it wrote the hand-offs
  ``build/handoff``, ``build/handoff-1.3`` and ``build/handoff_l2``
  (26 files).
