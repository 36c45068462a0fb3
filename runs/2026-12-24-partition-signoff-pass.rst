Partition signed off
====================

The routed partition passes its whole sign-off run, on the layout of
commit ``865e34f`` (``signoff run signoff/iso_partition.toml -j 4
--record``, 16 minutes). The npc.2 markers and antenna nets of the first
whole run are closed (`partition layout misses
<2026-12-24-partition-layout-misses.rst>`_), and the run wrote its figures
to ``runs/signoff.csv``, which the command generates.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          9 of 9 items passed
   PASS  drc          3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv
   SIGNOFF PASS iso_partition: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (sign-off, slow corner)
     - +0.103 ns
   * - Hold slack (sign-off, fast corner)
     - +0.098 ns
   * - Cell area
     - 299,910 um2 of a 489,875 um2 core
   * - Power
     - 19.8 mW
   * - Timed endpoints
     - 22,746, with 4 timing exceptions

The project's own floorplan check still lists the partition's utilization
(60.5% against 60%) in ``signoff/pending``: sign-off does not judge that
target, and the run does not change it. The mutant check passes its bar,
and its notes name three survivors at this level: a constant in the need
decoder's row compare, and ``cfg_ready`` and ``port_bc_valid`` without a
reset.
