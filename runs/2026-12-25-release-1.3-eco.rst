Release 1.3: word status as a metal-only ECO
============================================

Release 1.3 puts the status of each output word into bit 63 of places 0 to
6 (interface page, output word), made from the spare cells of the routed
1.2 top and wiring alone. The RTL change stands in ``eco/rtl.patch`` and
the bench change in ``eco/tb.patch``. ``make final-eco`` copies the routed
1.2 levels by content, stops unless their final DEFs have the SHA-256 of
the release run of 1.2, synthesizes the patched RTL with the spare kinds
alone, takes the patch's cones, maps them onto spares and lays them out
with the metal-only stage. Figures below come from that target in the
working build of the 1.2 levels (the same final DEFs as the release run of
``360b791``), 8 threads.

How the change came to fit
--------------------------

The first form of the change kept its state beside the scheduler, where
its inputs are, and sent the seven status bits down to the output
flip-flops. Its 20 flip-flops and 55 gates (16 ``mux2``, 14 ``inv``, 11
``nand2``, 10 ``nor2``) needed more ``nand2``, ``nor2`` and ``mux2`` than
the broadcast band's groups hold within reach (one of each a group), so
the mapping spread the cones over 1,000 um of the band, and small gates
drove 500 um of wire: setup missed by 8.3 ns on a map-miss cone.

The change was then redesigned where its state is held. The scheduler
gives nine signals of its own state, each a register or a small cone
beside its registers, and the merge registers them in the south band,
which has 46 spare flip-flops and takes the rest of the state: two stages
between the sweep start and the output (specification, word status). The
map miss is taken from ``bc_map_good`` three cycles after the sweep is
done rather than from a cone of the broadcast registers. The bench passed
on each form before it was laid out.

The mapper gained what the spares' mix asks for:

* every other hold multiplexer is built from the group's ``a21o`` and
  ``o21a``, and an inverter folds into the ``nand2`` or ``nor2`` before it
  where that gives an AND or OR with one input on the group's tie net,
* an inverter can take a group's ``xor2``, and the inverter of a routed
  signal gives way to a routed inverted copy only where that copy's driver
  is of size 2 or more,
* hold gates stand within 300 um of their flip-flop, the merge's new
  registers in the south band in groups given per stage, and the output
  flip-flops within 700 um of the output buffers,
* each spare drives its net through a buffer once the net is longer than
  its kind allows at the slow corner, a routed cell takes new loads within
  300 um only, and the small gates' nets take their buffers before the
  nets across the partition row take their repeaters,
* new flip-flops take their reset from the nearest routed register on the
  same reset, at most two on one net of the reset tree.

Output ports are changed points of their own: the patch moves the input of
the output buffer that drives the port.

The stage's own electrical check found no net over a limit, but sign-off
read one routed net of 1.2, a ``buf_2`` into 600 um of wire along the
south band that the router had lengthened beside the ECO's wires, at
199.8 fF against 198.7. Sign-off's extraction reads that net 8% above the
stage's (0.198 against 0.183 pF of wire). The stage now checks slew with
10% in hand and buffers each net over a limit, or listed in
``eco/limit_nets.txt``, with the nearest free spare buffer beside its
driver. The list names that net, and ``spare_south_8_buf4_1`` now drives
it.

The bench
---------

The bench patch compares the status bits of every word of every run with
the model's ``status.hex`` (case runs) or with the bench's own sweep
reference (``ports``, ``switch``, ``ahb``, ``resets``, ``event_count``),
the whole word where the word is not suspect, and each word's cycle. The
twelve entries of the 1.3 configuration pass on the patched RTL in 22 s
(Verilator), and ``event_count`` in 18 s. With the bench patch alone on the
1.2 RTL, whose bit 63 is always 0, every run fails, with 2 to 7 suspect-bit
errors in the runs that make the suspect cases:

.. list-table:: Bench patch on the 1.2 RTL, errors per run
   :header-rows: 1

   * - Run
     - Errors
     - Status errors
     - Of them on the suspect bit
   * - ``disable_latest``
     - 28
     - 15
     - 2
   * - ``silent_port``
     - 14
     - 10
     - 6
   * - ``late_burst``
     - 15
     - 11
     - 7
   * - ``switch`` (with the switch that the limit forces)
     - 712
     - 387
     - 62
   * - ``reset_between``
     - 24
     - 12
     - 0
   * - ``random_skew``
     - 240
     - 120
     - 0

``random_skew`` and the 1.2 cases show no suspect bit on the patched RTL,
as the interface page asks of runs within it.

Result
------

.. code-block:: text

   spare_map: 97 cells to map: a21o 12, flop 33, inv 17, mux2 9, nand2 6, nor2 8, o21a 12
   spare_map: 95 cells on spares, 87 repeaters, 7 changed points
   eco: limit round 1 finds 1 nets over the slew or load limit or listed
   eco: 0 router violations, 0 antenna nets
   eco: every one of 256891 cells in its place, as recorded
   check: spares used: ok: 183 spares used by the ECO
   check: spares left: ok: 1408 of 1591 spares free

.. list-table:: Spares used by region (``make check-spares-eco``)
   :header-rows: 1

   * - Region
     - Flip-flops
     - Gates
     - Buffers
   * - broadcast band
     - 0
     - 14 (5 ``nand2``, 4 ``nor2``, 3 ``inv``, ``o21a``, ``xor2``)
     - 16
   * - channels
     - 0
     - 2 (``nand2``, ``nor2``)
     - 7
   * - south band
     - 33
     - 46 (12 ``a21o``, 11 ``o21a``, 9 ``mux2``, 6 ``inv``, 5 ``xor2``,
       3 ``nor2``)
     - 65

.. list-table:: Routed top of 1.2 and the ECO
   :header-rows: 1

   * - Figure
     - 1.2 (release run)
     - 1.3 ECO
   * - Setup, slow corner (ns)
     - +0.275
     - +0.266
   * - Hold, fast corner (ns)
     - +0.116
     - +0.115
   * - Flat setup across both levels, ss (ns)
     - +0.089 (``limit_full[12]`` in partition 3)
     - +0.061 (recovery at ``spare_south_7_ff_0/RESET_B``)
   * - Flat hold, ff and ss (ns)
     - +0.074, +0.295
     - +0.078, +0.310
   * - Clock insertion, skew in a partition and across levels (ns)
     - 6.449, 0.201, 0.455
     - 6.449, 0.201, 0.439
   * - Hold buffers at the top
     - 0.87%
     - 0.87%
   * - Cells added, removed, resized, moved
     - the start
     - 0, 0, 0, 0
   * - Nets touched by the stage, rerouted in all
     - the start
     - 265, 1,498

The slack figures of both columns are sign-off's ``slack`` check. The ECO's
worst flat setup path is the reset recovery of one of its spare
flip-flops, whose reset net now carries two of them.

``frozen`` kept ``base_layers``, ``placement``, ``clock_tree``,
``outline``, ``pins`` and ``pin_order``. The GDS XOR against the 1.2 top
differs on mcon, met1 to met5 and via to via4 only (10 of 54 layers), and
the layer check fails on the XOR of release 1.1 at its 13 base layers. The
equivalence against 1.2 differs at exactly the 40 listed points (the
seven output ports and 33 spare flip-flops), with ``scan_en`` held at 0
and free, and fails at exactly the two registers whose scan inputs its
fault run swaps.

.. figure:: pictures/top_eco.png

   The spares that the ECO wired (red) and the wires of their nets
   (``make pictures-eco``).

   The picture counts every routed cell of 1.2 whose pins are on other
   nets after the ECO, which gives 191: the 183 spares, the 7 output
   buffers whose inputs moved to the changed points, and the one load of
   the listed net (``max_length21921``), which ``spare_south_8_buf4_1``
   now drives. Its 281 nets are all the nets with a pin on one of those
   cells.
   They include 221 of the 265 nets that the stage touched, and 60 that it
   did not touch (the clock leaves, scan-enable branches and scan data
   nets of the spare flip-flops, the 7 output ports and the output of
   ``max_length21921``). The other 44 nets that the stage touched are 37
   tie nets that the spares left and the 7 nets that fed the output
   buffers before the ECO.

Run time
--------

``make final-eco`` takes about 1.5 minutes from synthesis to GDS: the
two syntheses 40 s each, the patch and mapping 35 s, the metal-only stage
20 s, the final stage 15 s and the GDS 10 s. The whole-die XOR takes 5
minutes and the window XOR that continuous integration runs 3 minutes.

Release run
-----------

``make signoff`` in a clean clone of ``cc9642f``, the release commit (73
minutes 48 seconds, 8 threads, exit status 0), rebuilt the 1.2 levels to
their release DEFs, laid out the ECO to the same final DEF and netlist as
above, by SHA-256, and gave SIGNOFF PASS for ``iso_partition``,
``kasama_gmt`` and ``kasama_gmt-eco`` and every project check
(``runs/2026-12-25-release-1.3-signoff.txt``), so every figure of this
record is the release run's too.

Not checked
-----------

The bench checks the status bits in RTL simulation and, through
sign-off's gate-level check, on the final netlist. No figure here comes
from silicon. The limit list holds the one net that sign-off found; a net
that the router lengthens in a later layout of this ECO would need the
same treatment.
