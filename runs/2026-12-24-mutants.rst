Mutants on both levels
======================

``make check-part`` and ``make check-top`` ran sign-off's lock, design,
bench and mutant checks on the RTL with the need-mask streams. Both pass:
the bench passes all eleven runs on the RTL, and the mutant draws meet both
bars. The partition's mutants took 138 s and the top's 388 s.

The first top run, before the ``hot`` case and the check of ``ahb_rdata``
after a fabric reset, caught 24 of 30 mutants over all modules, under the
bar of 26:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 395 s
        fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
        note: survivor 2 (all): rtl/ahb_bridge.sv:97: u_ahb_bridge.ahb_rdata is never reset
        note: survivor 21 (all): rtl/iso_lane.sv:138: bit 8 of '~b' stuck at 1 in 'a & ~b', in the logic of u_part3.g_lane[2].u_lane.quiet

No case had an inner sum above 255 or a window sum near 512, so the top
bits of the isolation compares were never exercised, and no run looked at
``ahb_rdata`` outside a read. The ``hot`` case (window sums 492 to 775,
inner sums up to 279, limits on both sides of bits 8 and 9, different in
each partition) and the check that ``ahb_rdata`` is 0 after a fabric reset
catch both. The interface page now states that value.

Survivors of the passing runs, and why each one is left:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Reason
   * - top
     - ``read_taken[6]`` stuck at 1 (read-side register of bank 6 loads
       every cycle)
     - a clock-gate enable for power; the extra loads hold words that no
       lane takes
   * - top
     - ``limit_valid`` stuck at 1 in the extrapolator
     - the limit is rewritten every cycle with the same product; not
       proved equivalent within the time allowed
   * - top
     - own valid and quality term stuck at 1 in the cancel pairs
     - cancels an entry that is already empty
   * - top
     - bit 9 of the equality term of ``iso_limit`` in lane 3 of
       partition 2
     - open: the ``hot`` case exercises bit 9 in other lanes; a directed
       event for each lane is the next test
   * - top
     - ``!beat_first`` stuck at 1 in the map writer's beat counter
     - open: needs a ``calo_first`` on two consecutive beats
   * - top
     - a capture enable of lane 4 of partition 3 stuck at 1 for rows
       inside the map
     - open: the stored sum is rewritten by later slots with the same
       word in most cases
   * - top
     - bit 13 of ``EVENTS`` stuck at 0
     - a long counter: 8,192 events are beyond a short run
   * - top, partition
     - resets lost on ``data_phase``, ``cfg_ready``, ``port_bc_valid``
       and ``need_valid``
     - each register is loaded from a reset source on the first clock
       edge inside the reset, which lasts at least 2 cycles
   * - top
     - ``read_loaded[10]`` stuck at 1
     - a clock-gate enable for power, as for bank 6
   * - partition
     - a bit of the row bound constant in the need decoder, row 19
     - open: needs a window whose lowest row lies just below the map
   * - partition
     - a bit of the eta difference in one cancel pair
     - open: needs a duplicate pair at that eta distance in that pair
