Release 1.6
===========

Release 1.6 of Kasama-GMT is commit ``d441613``. It decides once,
on the fabric side of the AHB-Lite bridge, which transfers a core reset
ends, in both designs, with both tops laid out again. The released block
(``kasama_gmt``, L = 5) and the derivative (``kasama_gmt_l2``, L = 2) keep
their function but for the bridge's answer after a core reset. Ports,
pins, outlines, the partitions' layouts and the register map are
unchanged.

Contents
--------

* The core reset flag: a register on ``hclk`` that every core reset sets
  at once, whether ``hclk`` runs or not, and that only the fabric side
  clears, once the reset is over, its synchronizer shows the flag and its
  request is low. While the fabric side sees the flag it passes no access
  on and ends the one in flight with ERROR; the core side takes requests
  only once its own synchronizer shows the flag cleared. A write answered
  ERROR after a core reset therefore changes no register, a write answered
  OKAY has landed, and a read answered OKAY carries its register's value.
  In 1.5 the core side set its up flag on its own, so with ``hclk``
  stopped over a short core reset, or slower than about 45 MHz, a write
  could land while the bus got ERROR, and a read behind it could get the
  refused write's answer (run record
  ``runs/2026-12-26-bridge-reset-flag.rst``).
* The answer after a core reset (interface, AHB-Lite transfers and
  Resets): a transfer in flight gets its second ERROR cycle by the fifth
  rising edge of ``hclk`` after ``rst_n`` falls, as before, or after
  ``hclk`` starts again where it stood still; ERROR is possible up to the
  later of the third ``hclk`` edge at or after the edge from which the
  core takes beats and the sixth after the fall (after the restart), which
  is the fourth after the core takes beats at 50 MHz; with ``hclk``
  stopped during the reset, the first transfer after it starts again ends
  with ERROR.
* The bench's ``hclk`` can stop and run at 40 MHz. The run ``ahb`` (and so
  sign-off's bench) sweeps a write's first edge across the edge from which
  the core takes beats with ``hclk`` stopped, and a core reset across the
  cycle before the address phase at 40 and 50 MHz, with the read-back and
  reads behind the write checked against the answers. The 1.5 bridge fails
  it in both designs, with and without a crossing model.
* The crossing model (``tb/crossing_split.sv``, run ``crossing``) lets each
  of the bridge's synchronizers take a change one edge late and the flag
  stay set one edge longer.
* The top's ECO stage judges slew and load on sign-off's extraction too,
  takes a region's delay cell out where the routed skew across levels
  reads over 0.75 ns behind it, and routes again the nets around holes in
  met3 to met5 that the kit's DRC deck forbids
  (``scripts/find_holes.py``).

Targets
-------

.. list-table:: Both designs, layouts of d441613 (release run)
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
     - 22,915 and 19,905 (111,454 in all)
     - 10,121 and 11,192
   * - Setup at sign-off, partition and top (ns)
     - met
     - +0.207, +0.327
     - +0.202, +0.348
   * - Hold at sign-off, partition and top (ns)
     - met
     - +0.098, +0.058
     - +0.104, +0.061
   * - Flat timing: setup, hold at ff and at ss (ns)
     - met
     - +0.109, +0.045, +0.325
     - +0.202, +0.056, +0.387
   * - Clock insertion from the corner pin (ns)
     - at most 7.0
     - 6.533
     - 6.405
   * - Skew in a partition, across levels (ns)
     - 0.5, 0.8
     - 0.205, 0.564
     - 0.255, 0.566
   * - Tap spread (ps)
     - 150
     - 11
     - 50
   * - Hold buffers, % of all cell area (of the top's own)
     - under 2%
     - 0.544 (1.750)
     - 0.182 (0.569)
   * - Spare distance at the routed top (um)
     - at most 300
     - 271.4
     - 241.6
   * - Static IR drop, partition and top
     - 1% and 2%
     - 0.080%, 0.484%
     - 0.047%, 0.481%
   * - Power, top (mW, sign-off's estimate)
     - \-
     - 227.78
     - 190.02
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
     - 43,792 (pending)
     - 19,678 (pending)

Both tops keep their outlines (6.937 mm2 and 5.899 mm2) and pins, and the
partitions keep their layouts of 1.2 and 1.4 (DEFs 82415a41 and 24ee1010
by SHA-256). The tops' final DEFs are ac83d354 and 1ce4d1c1. Every project
check of both designs passed in the release run: floorplan, spares on
the routed levels (the released top's spare distance now met, so its
pending row is gone), the routed checks, equivalence of both netlists
with the RTL, scan shift, four-state reset, clock targets, flat timing,
the antenna check, and the bench with the read-once check and the
crossing model on both designs' sources (22 and 24 runs).

Open items
----------

1. The first global route overflows by 43,792 tracks at the released top
   and 19,678 at the derivative's. Both route in detail with no
   violation.
2. ``ahb_trans[0]`` is unconstrained in both tops, since the bridge does
   not read it.
3. The core reset flag's asynchronous set is listed to sign-off as a
   crossing of scheme other, taken on its reason alone: the flag holds
   itself, so it is neither a synchronizer nor a reset chain. The
   project's crossing run models its release and its synchronizers.
4. With ``hclk`` stopped during a core reset, the first transfer after it
   starts again ends with ERROR, however long ago the reset ended.
5. The released top's own hold buffers take 1.750% of its cell area,
   0.544% of the design's (2.214% and 0.651% in 1.5).
6. Flat hold at the fast corner is +0.045 ns and +0.056 ns, on muon input
   ports into the partitions' input registers (+0.078 and +0.090 ns in
   1.5); the released design's flat setup of +0.109 ns is a scan output
   port's budget in the functional mode.
7. The crossing model and the read-once check reach into the design, so
   they run in the project's bench only (``make bench-read-once``).
8. The flat-timing report gives, through each partition's pins, the first
   path of its per-partition report, which is a reset path and not the
   worst one; the integration notes take those figures from the path
   reports. The check's verdict reads the worst slack of each session and
   is not affected.
9. The mutant survivors of 1.3 and 1.4 stand as their notes list them,
   without new tests. Coverage misses the port gate's unreachable branch,
   and at L = 2 the need decoder's tail branch.

Release run
-----------

``make signoff`` from a clean checkout of ``d441613``, with the lock beside
it (8 threads, 114 min 35 s, exit status 0;
``runs/2026-12-26-release-1.6-signoff.txt``):

* It rebuilt every level of both designs to the working build's final
  DEFs and netlists by SHA-256: 82415a41 and ac83d354 (netlist c4c4bb6e)
  at L = 5, 24ee1010 and 1ce4d1c1 (netlist 44b2bbda) at L = 2.
* SIGNOFF PASS for ``iso_partition`` (29 checks), ``kasama_gmt`` (31),
  ``iso_partition_l2`` (29) and ``kasama_gmt_l2`` (31), with the locked
  limits.
* Every project check of both designs passed, with nothing listed as
  pending among the spares checks, and it wrote the hand-offs
  ``build/handoff`` and ``build/handoff_l2``.

Before it, the working build of the release commit gave SIGNOFF PASS for
both partitions and passed 30 of each top's 31 checks, all but the figure
record, which ``--record`` renewed on the same layouts.
