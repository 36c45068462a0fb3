Release 1.6: one decision for a transfer that meets a core reset
================================================================

Fault
-----

In the bridge of release 1.5 the fabric side learned of a core reset only
by sampling the core side's up flag on ``hclk``, and the core side set
that flag again on its own, once it had seen the request low. With
``hclk`` stopped over a short core reset, or slower than about 45 MHz,
the fabric side could still see the core up at the edges of a write's
address and data phases and raise the request, while the core side had
already left reset and set the flag. The core side then took the request
and did the write, and the fabric side, seeing the flag's fall one edge
later, dropped the request and answered ERROR. The core side's acknowledge
for that write could then complete the next transfer, so a read right
behind it got the refused write's answer word.

Test
----

``test_unseen_core_reset`` in ``tb/kasama_tb.sv`` runs in the bench run
``ahb``, which sign-off's bench runs, and in the project's run
``crossing``. The bench's ``hclk`` can now stop low at the end of a cycle
and start again with a rising edge, and run at 40 MHz. Each trial writes
0x3CBFABBF to ``BONUS`` of partition 2 or to ``RING_DELAY``:

* With ``hclk`` stopped while the master presents the write's address
  phase, a core reset of 2, 3 or 6 ``clk`` cycles, and the first rising
  edge after the restart from 24 ns before to 24 ns after the edge E from
  which the core takes beats, in steps of 1 ns (147 trials).
* With ``hclk`` running at 40 MHz and at 50 MHz, a core reset of 2 or 3
  cycles falling in each nanosecond of the cycle before the address phase
  (90 trials).
* Every other trial puts three reads right behind the write: ``ID``,
  ``QUIET_THRESHOLD`` of partition 3 (reset value 0x1FF) and ``ID``.

A write answered ERROR must leave its register at the reset value once
the core answers again, and one answered OKAY must have landed; with
``hclk`` stopped, a write whose first edge comes before E must get ERROR.
A read answered OKAY must carry its register's value, and an ERROR must
come by the edge that the interface page allows.

Crossing model
--------------

``tb/crossing_split.sv``, bound in by ``scripts/run_bench.sh`` only and
turned on only by the run ``crossing``, now lets each of the bridge's
four synchronizers take a change one edge late, by a seeded random draw
at each edge where it takes one, and lets the core reset flag stay set
for one more ``hclk`` edge where it would clear at the first edge after
the reset ends. The shadow bridge of 1.5 modelled a core reset's fall
reaching several ``hclk`` registers at different edges; in the new bridge
only the flag takes the reset, and only the synchronizers' first stages
sample the flag, so the model covers that case. The run ``crossing`` puts
a core reset of minimum length into every ``clk`` cycle of a partition
read and write at four phases of ``hclk`` and then runs the sweep above;
it fails if no change was taken late. Its timing checks allow one edge
more per synchronizer on the way. A first version of the model could hold
a first stage late over several edges in a row, which the circuit cannot
do, and so showed a write landing after the reset; it was mended to take
the input at the edge after a late one before any run below.

Before and after
----------------

``scripts/run_bench.sh ahb crossing`` on both designs' sources. The 1.5
bridge ran with the 1.5 crossing model (which split each fall at the
first ``hclk`` edge after it), since the new model names the new
registers; "without the model" is the bench as sign-off runs it.

.. list-table::
   :header-rows: 1

   * - Bridge
     - Run
     - L = 5
     - L = 2
   * - 1.5
     - ``ahb``, with the 1.5 model
     - FAIL, 116 errors: 80 writes answered ERROR that landed, 32 reads
       behind them answered OKAY with the refused write's word (0), 4
       writes answered OKAY with their first edge before E
     - FAIL, the same 116
   * - 1.5
     - ``crossing``, with the 1.5 model
     - FAIL, 103 errors of the same three kinds
     - FAIL, the same 103
   * - 1.5
     - ``ahb`` without a model
     - FAIL, 167 errors: 115 writes answered ERROR that landed, 52 reads
       behind them answered OKAY with the refused write's word
     - not run
   * - 1.6
     - ``ahb`` (sign-off's bench as well)
     - PASS: 237 writes, all ERROR and none landed; reads behind 234 OKAY
       with their values, 117 ERROR
     - PASS, the same figures
   * - 1.6
     - ``crossing``
     - PASS: 4,087 changes taken late; 237 writes, all ERROR; reads
       behind 180 OKAY, 171 ERROR
     - PASS, the same figures

With ``hclk`` running at 50 MHz no write of the sweep landed after ERROR
on the old bridge, as the fault predicts; the misses come from the
stopped ``hclk`` and from 40 MHz.

Mend
----

The bridge has a core reset flag, a register on ``hclk`` that the core
reset sets at once (asynchronously) and holds, and that only the fabric
side clears. The fabric side reads it through a synchronizer without a
reset, the core side through one that the core reset sets. While the
fabric side sees the flag it passes no access on, ends the one that it
has passed on with ERROR and drops the request; it clears the flag once
the reset is over and the request is low, and passes accesses on again
only once its synchronizer shows the flag cleared. The core side's up
flag is set once its synchronizer shows the flag cleared, and it takes
requests only with that flag set. A request that the fabric side ended
for a core reset fell before the flag was cleared, so the core side can
only take a request raised after that, whatever the reset's length and
phase, whether ``hclk`` runs, and at whichever edge a synchronizer takes
a change. The outcome of each transfer is decided once, on the fabric
side.

The other crossings were read for the same pattern, a decision about one
transfer taken on both sides from views that can differ: the request and
acknowledge (each side acts on the other's line only after it has seen it
low, and each transfer's answer is taken once, on the fabric side), the
held address, direction and write data (taken by the core side only on
the synchronized request), the held answer words (taken by the fabric
side only on the synchronized acknowledge), the fabric reset (it ends the
transfer with no answer at all, and a write in it may still take effect,
as the interface page says) and the reset synchronizers. None takes a
decision on both sides, and none was changed. Both designs share the
bridge.

Answer after a core reset
-------------------------

Measured in the bench (zero delay) and stated on the interface page,
sections "AHB-Lite transfers" and "Resets":

* A transfer in flight ends with the two-cycle ERROR, its second cycle by
  the fifth rising ``hclk`` edge after ``rst_n`` falls, as in 1.5; where
  ``hclk`` stood still, by the fifth after it starts again.
* The fabric side clears the flag at the first ``hclk`` edge at which the
  reset is over, its synchronizer shows the flag and its request is low,
  and answers ERROR up to the second edge after that. Counted from the
  reset: up to the later of the third ``hclk`` edge at or after E and the
  sixth after the fall (after the restart where ``hclk`` was stopped). The
  sweep's latest ERROR came at the fifth edge from E (eighth in the run
  ``crossing``, whose checks allow three more).
* With ``hclk`` stopped during a core reset, every write of the sweep got
  ERROR, also where its first edge came after E: the fabric side learns of
  the reset only once ``hclk`` runs again. The other allowed outcome, OKAY
  with the write landed, does not occur there.
* The core side takes requests from the fourth ``clk`` edge after the
  clearing edge, before the fabric side passes one on.

Layouts
-------

Both tops were laid out again from synthesis (``make final-top`` and
``make l2-final-top``); the partitions kept their layouts (DEFs 82415a41
and 24ee1010). Sign-off of the first layouts (commit ``a31e094``) failed
three checks and the project's clock targets one:

* ``crossings``, both tops: the path from the bridge's core reset stage
  (``clk``) to the flag (``hclk``) had no entry. A synchronizer entry with
  one stage and a reset entry were tried and refused (a synchronizer needs
  two stages; a reset chain's first stage must feed one flip-flop only,
  and the flag also feeds its own hold term and the core side's
  synchronizer). The entry is of scheme other, with its reason.
* ``electrical``, released top: ``rebuffer1152/Y`` (an inverter into an
  antenna buffer and seven diodes) at 211.9 fF against 209.7 at the slow
  corner, which the ECO stage's check on the router's extraction had
  passed. The stage now counts slew and load misses on sign-off's
  extraction as well; it found 10 pins there and repaired them.
* ``drc``, derivative top: ``m4.7``, a 0.151 um2 hole at (1841.46, 391.87)
  um where a repair buffer's net jogged in met4 beside its own via pad. The
  kit's technology LEF gives the router the smallest enclosed area of met1
  and met2 alone. ``scripts/find_holes.py`` reads the DEF, merges each
  routing layer and lists holes under the deck's areas with their nets; on
  that DEF it found this hole and its net, and none on the new layouts. The
  ECO stage runs it and routes such nets again, with another seed a round.
* Clock targets, derivative: skew across levels 0.884 ns against 0.8. The
  latest registers were the south region's (spare flip-flops and the
  merge's word flags, 6.418 ns), 0.3 ns later than the tree step's
  placement estimate, behind two delay cells that the tree step had put in
  to balance the region to one estimated later; the region's feed (958 um)
  had given up its double width in congestion. The ECO stage now reads the
  skew across levels on sign-off's extraction (the latest top register
  against the earliest tap plus the partition's earliest latency) and takes
  out the delay cell nearest the feed of the region that holds the latest
  register while it reads over 0.75 ns. On the derivative it read 0.904 ns,
  took out one cell and read 0.586 ns; the clock targets then measured
  0.566 ns and an insertion of 6.405 ns (6.739 ns before). On the released
  top it read 0.656 ns and changed nothing.

With these rounds (commit ``2e5fc44``) the whole sign-off of each top
passed 30 of its 31 checks, all but the figure record, which ``--record``
renewed on the same layouts; the partitions' whole runs gave SIGNOFF PASS.
Figures of the working build:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kasama_gmt``
     - ``kasama_gmt_l2``
   * - Final DEF (SHA-256)
     - ac83d354
     - 1ce4d1c1
   * - Setup, hold at sign-off (ns)
     - +0.327, +0.058
     - +0.348, +0.061
   * - Flat setup; flat hold at ff and ss (ns)
     - +0.109; +0.045, +0.325
     - +0.202; +0.056, +0.387
   * - Insertion; skew in a partition, across levels (ns); taps (ps)
     - 6.533; 0.205, 0.564; 11
     - 6.405; 0.255, 0.566; 50
   * - Hold buffers, % of all (top's own)
     - 0.544 (1.750)
     - 0.182 (0.569)
   * - Spare distance (um)
     - 271.4
     - 241.6
   * - First global route (tracks over capacity)
     - 43,792
     - 19,678

The released design's worst flat setup path is a partition's scan output
into ``scan_out[10]`` under the functional mode's 1 ns budget of the scan
ports; the worst path inside a partition is at +0.206 ns as before. The
worst flat hold paths of both designs run from muon input ports into the
partitions' input registers.
