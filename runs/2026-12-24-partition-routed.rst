Partition routed to GDS
=======================

The partition was taken from its netlist through clock tree, timing repair
at both corners, global and detailed routing, antenna repair, fill, GDS
and hand-off views, on the RTL before the need-mask streams (4,717 scan
flip-flops). The whole chain takes about 50 s at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - Setup WNS
     - TNS
     - Hold WNS
   * - placed, first run
     - 60.9%
     - +0.297
     - 0
     - +0.168
   * - placed, before port buffers
     - 59.98%
     - +0.074
     - 0
     - +0.168
   * - placed, final flow
     - 60.5%
     - +0.089
     - 0
     - +0.168
   * - clock tree and repair
     - 62% with tree and hold cells
     - -0.003 (estimated wires)
     - -0.003
     - +0.102
   * - routed, extracted
     - 62%
     - +0.016
     - 0
     - +0.107

Utilization came down by wider tap spacing (28 um between taps in rows
that share a well, end taps at row ends), a shorter scan order (chains
walk 8 columns, 64,000 um of chain wire against 113,000) and an area
recovery pass after repair. Sign-off's electrical check then asked for a
buffer at every port that switches. Those 936 buffers add about half a
point, so the partition ends at 60.5% against the specification's 60%.

The tree has 306 buffers on 238 clock gates. Insertion is 2.53 ns at the
slow corner, 1.39 ns typical and 0.92 ns fast, and the skew is 130 ps at
the sinks (401 ps as the timer reports it with 5% derate). The
specification's first estimate of 1.2 ns inside a partition was low, but
the total stays within 7.0 ns. Hold repair added 36 cells, 0.04% of cell
area. Global routing ended with no overflow, and detailed routing with no
router violation.

Sign-off, ``--only slack,electrical,clocks,placement,routing,antenna`` on
the routed partition: placement, slack (setup 0.194 ns, hold 0.103 ns),
electrical, routing and clocks pass. Antenna fails:

.. code-block:: text

   14 nets break an antenna rule: cfg_addr[2] on met4 at input369/A (ratio 3052.88,
   at most 2773.88), cfg_addr[3] ... (3281.61), cfg_wdata[10] ... (3867.17) and 11 more

Setup repair had moved these port buffers up to 380 um from their pins,
which leaves a long met4 run into the buffer's gate. A diode at every met4
input barely changed the ratios. The next run holds the port buffers at
their pins after legalization. Both misses stand in ``signoff/pending``.

Not run: drc, lvs, power, IR drop and the whole sign-off run of the
partition.
