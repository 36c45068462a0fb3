First whole sign-off run of the partition
=========================================

``signoff run signoff/iso_partition.toml`` ran whole on the routed
partition of commit bf853ce (need-mask streams, 4,717 scan
flip-flops), in 9 minutes at 6 cores. It passed 24 checks, coverage,
gatesim, equivalence, crossings, LVS, power and IR drop among them, and
failed three:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 19 s
           fail unread_input: 71 unread inputs not listed under [[allow]] what = "unread_input": ...
   OPEN  antenna      0 of 1 items passed, 48 s
           fail nets: 14 nets break an antenna rule: cfg_addr[2] on met4 at input369/A (ratio 3052.88, at most 2773.88) ...
   FAIL  drc          3 of 4 items passed, 416 s
           fail rule/npc.2: 3 of 'npc.2 : min. npc spacing, ...' at (288.80, 306.16) in iso_partition ...
   ERROR record       0 of 1 items passed, 0 s
   figures: power_mw=19.799 setup_slack_ns=0.19433 hold_slack_ns=0.10619

The unread inputs are the map words' bits 31:30, the muon word's
track-finder address, the upper half of the configuration write data and
``test_mode``. Each group now stands under ``[[allow]]`` with its reason,
and ``--only structure`` passes.

The antenna misses were input buffers that placement had pulled up to
300 um from their pins on the north edge, so that a long met4 wire ran
into the buffer's gate. ``flow/port_buffers.tcl`` now moves each input
buffer back beside its pin before each legalization. ``--only
drc,antenna,slack`` on the new layout: slack passes, antenna misses fell
from 14 nets to 6 (worst ratio 3080 against 2952, now on internal nets),
and npc.2 rose from 3 markers to 9, since the cells moved. The npc.2
markers lie between abutting cells of neighbouring rows (``and2_0``,
``and3_1`` and small decap cells near the first three) and are not yet
traced to one cell pair. A try with ``fill_4`` and ``fill_8`` in place of
the small decap cells failed at once, because those two have no layout in
the kit's GDS.

The record row was not written, since the run is not clean yet. Not run
whole: the top.
