Partition layout misses
=======================

The whole sign-off run of the routed partition left three layout items
open: 9 npc.2 markers, 6 antenna nets and a utilization of 60.5%. The
first two are closed. Utilization stays open, and its cause is now
measured.

npc.2
-----

Each of the 9 markers lies where an ``and2_0`` abuts a decap or a
``buf_1`` with the edge that is west in its own drawing. All 9 cells are
flipped in their rows, so that edge faces east:

.. code-block:: text

   marker (193.12, 61.30)   _33771_        and2_0   x 190.90-193.20  FN
                            FILLER_22_420  decap_3  x 193.20-194.58  N
   marker (568.48, 80.17)   _21203_        and2_0   x 566.26-568.56  S
                            input499       buf_1    x 568.56-569.94  S

The poly contact layer of ``and2_0`` reaches its west edge only between
y = 0.975 and 1.345 um, and steps back by 0.16 um above that. A
neighbour whose layer reaches the same edge higher up, as most decaps and
``buf_1`` do, closes a notch of 0.16 um, and npc.2 asks for 0.27 um.
Abutting every cell of the kit against every other, in both orientations,
finds no other pair but those with ``conb_1``, which the flow already
pads. ``and2_0`` is now barred in every stage, and placement first
replaces the netlist's 38 cells by ``and2_1``, which has the same
footprint. The drc check then finds no npc.2 marker.

Antennas
--------

The 6 nets that sign-off failed each carried a diode that the router had
placed, and the router's own check gave them a fraction of sign-off's
ratio (825 against 3080 on met4 for ``net1231``). The kit's LEF
gives the diode's pin a gate area of 0.4347 um2 besides its diffusion, so
that every diode counted as a gate and diluted the ratio of its net.
Sign-off's cell view has no gate area on that pin. ``scripts/cell_views.py``
now writes a run-time copy of the kit's LEF without it, and the layout
reads that copy. Repair then sees the nets as sign-off does and adds the
diodes they need, and the antenna check finds no net over its ratio.

Utilization
-----------

Cells and taps fill 296,399 of the core's 489,875 um2 (60.5%) after
detailed placement. Two groups of cells account for the miss:

- The 944 port buffers that sign-off's electrical check asks for take
  3,324 um2. Without them the same flow ends at 59.8%. They are the
  smallest buffers of the kit already.
- Synthesis keeps 131 flip-flops whose data input is tied to a constant,
  so that the RTL check can pair every register by name: the upper
  partial sums of each lane's window and inner trees (100), bits 31:16 of
  the read data (16), bit 63 of each sorted word (5), the diagonal of the
  sorter's compare matrix (5) and bit 1 of each lane's store-in-map flags
  (5), which is tied high. They take 3,572 um2.

Tried, and not kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Utilization
     - Why it was not kept
   * - other repair settings, densities of 0.66 and 0.72, timed placement
     - 60.4% to 60.7%
     - within the spread of one placement to the next
   * - the 110 constant flip-flops that drive no port removed in placement
     - 59.97%
     - 30 cells then had two or three inputs on one constant net, and 6 full
       adders among them broke ct.2; equivalence, RTL, structure and gate
       simulation passed
   * - synthesis without keeping constant and equal registers
     - about 59.3%
     - also merges 19 equal registers, among them the ring outputs of both
       edges, and ties 21 outputs to a constant

The miss closes where the constant bits are left out of the RTL registers,
so that synthesis simplifies the logic behind them as well.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - npc.2 markers
     - 9
     - 0
   * - antenna nets
     - 6 (worst 3080 against 2952)
     - 0
   * - utilization after detailed placement
     - 60.5% (296,329 um2)
     - 60.5% (296,399 um2)
   * - setup WNS, routed, flow
     - +0.051
     - +0.045
   * - hold WNS, routed, flow
     - +0.110
     - +0.098
   * - setup and hold slack, sign-off
     - not run on this layout
     - +0.233 and +0.100
   * - cells without fill, decap and taps, routed
     - 27,277 (13 diodes)
     - 27,409 (15 diodes)

On the new layout ``--only drc``, ``antenna``, ``slack,electrical``,
``equiv,structure,placement`` and ``lvs`` pass, and the flow's own router
and antenna checks find nothing. The timing views are written one corner
a session, each with that corner's Liberty alone, and without the port
drivers: an input port's slew is 0 in the fast view's session, against
0.129 ns with the drivers. The bar on ``and2_0`` and the cell view hold for
the top's stages too, but the top was not rerun.

The GDS had been left out of date whenever the final stage ran again,
because make did not read the new date of ``final.def``, which the final
stage writes beside its database. Those files now have an empty recipe,
and so does the abstract beside the slow view.
