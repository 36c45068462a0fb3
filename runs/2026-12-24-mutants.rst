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

Coverage and survivors after the merge by rank
----------------------------------------------

Sign-off's bench, coverage and mutant checks ran on both levels once the
merge had become the rank and placement stages, with a latency of 31
cycles:

.. code-block:: text

   signoff run signoff/kasama_gmt.toml --only bench,coverage,mutants -j 4 --out ...
   signoff run signoff/iso_partition.toml --only bench,coverage,mutants -j 4 --out ...

Coverage was over the bar at both levels before any change. The one
branch that no run reached was the test-mode bypass of the reset
synchronizer. Nine mutants survived at the top and five in the partition,
and both levels stayed above the bars:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 111 s
        branches: 99.691 % (at least 90), 323 of 324 covered; not rtl/reset_sync.sv:25 (cond_then)
   PASS  mutants      2 of 2 items passed, 893 s
        all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
        control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Three of the survivors had no test that reached them. The others are
answered in the table at the end.

* No event had ``ABS_THRESHOLD`` below 512 and a relative limit of 768 or
  more with bit 8 equal and the bits below it smaller, which is where a
  stuck bit 9 in the lane's choice of the lower limit shows. The compares
  were only ever met by random window sums.
* No map was broken off at its last beat. A ``calo_first`` while the beat
  count stands at 15 is the only case in which ``beat_next`` and
  ``beat_first`` meet, and the mutant then marks the abandoned slot
  complete.
* No duplicate pair stood at 9 or -8 units in eta between lane 2 of a
  partition and lane 0 of its upper neighbour, so a stuck bit of that
  pair's eta difference never changed a cancel.

These tests were added:

* ``hot`` gains 270 events after its 40 random ones, and the new case
  ``limits`` has 273 with ``ABS_THRESHOLD`` and ``QUIET_THRESHOLD`` set to
  the bitwise complements of those of ``hot``. Each event places two
  muons of each partition on disjoint windows of a map whose sums are
  chosen so that ``S`` and ``Q`` take exact values. Every lane of every
  partition then sees ``S`` at each threshold bit flipped and at one above
  and below that value, ``Q`` likewise, ``S`` against the relative limit,
  and ``S`` between ``ABS_THRESHOLD`` and the relative limit, where the rank
  shows which one the lane took. No event has more than eight muons, so
  every entry reaches the output word.
* ``limits`` also holds 164 events in which the five entries of one
  partition and three of the others fill the output word. Their ranks
  differ in one bit, by one more or less, or not at all, or they differ
  from a common value in random bits up to each bit. A window of sums 31
  gives the rank pT and an empty window adds both bonuses, so that the
  ranks reach 642 and bit 9 of the sorts' compares is met.
* ``cancel`` gains 164 events of duplicate pairs. Every own lane meets
  every lane of both neighbours at +8, +9, -8 and -9 units in eta and in
  phi, with the low bits of the neighbour's coordinate and their complement.
  The weaker muon of each pair has the lower quality and the higher pT, so
  it ranks above all stronger ones, and a wrong cancel in either direction
  changes the output word. The generator checks that the model cancels
  exactly the muons each event was built to cancel.
* ``outage`` gains a map broken off after 15 beats, paired with an event
  that must miss it.
* ``edges`` gains an event with eta -256, the one value whose ``|eta| / 32``
  is clamped to bin 7, with phi set so that bin 6 would give another
  column.
* ``resets`` gains a core reset with ``test_mode`` high, after which the map
  and the muon beats of the first cycle with ``rst_n`` high must be taken.
  It fails (14 framing errors, no event) when ``test_mode`` is left low.
* ``check_reset_values`` reads all 72 table entries of every partition,
  where it read eleven of them.

The second stimulus in one run showed a race in the bench: ``start_stim``
kept the previous stimulus's base cycle for one edge, and the checker
reported a missed output. The base is now cleared first.

The events for eta -256, the reads of every table entry and the sort
events came from a second draw of mutants at both levels (``--seed 2``),
run once the first tests were in. In the partition's draw an eta bin
constant and the lost reset of ``PHI_TABLE`` entry 43 survived, and in the
top's a bit of the fifth word of partition 2 in the placement stage and a
bit of a rank compare of the local sort of partition 3. The table at the
end lists the second draw's survivors too.

.. list-table:: Sign-off figures before and after
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - RTL simulation
   * - top, before
     - 100% (875 of 875)
     - 99.69% (323 of 324)
     - 26 of 30
     - 15 of 20
     - 10.4 s
   * - top, after
     - 100% (875 of 875)
     - 100% (324 of 324)
     - 27 of 30
     - 16 of 20
     - 12.1 s
   * - partition, before
     - 100% (478 of 478)
     - 100% (167 of 167)
     - 26 of 30
     - 19 of 20
     - 8.4 s
   * - partition, after
     - 100% (478 of 478)
     - 100% (167 of 167)
     - 27 of 30
     - 19 of 20
     - 11.9 s
   * - top, second draw, after the first tests
     -
     -
     - 28 of 30
     - 15 of 20
     -
   * - top, second draw, after
     -
     -
     - 30 of 30
     - 15 of 20
     -
   * - partition, second draw, after the first tests
     -
     -
     - 28 of 30
     - 16 of 20
     -
   * - partition, second draw, after
     -
     -
     - 30 of 30
     - 16 of 20
     -

The bench now has twelve runs, the most that sign-off takes, and stays
well inside the 40-second budget of the design files. The simulation
times vary by a few seconds with the load of the machine.

.. list-table:: Survivors and their answers
   :header-rows: 1

   * - Draw
     - Mutant
     - Why it survived
     - Answer
   * - top
     - bit 9 of ``a ^ b`` stuck at 0 in ``iso_limit`` of lane 3 of
       partition 2 (``iso_lane.sv:139``)
     - no event met the bit pattern above
     - caught by ``limits``
   * - top
     - ``!beat_first`` stuck at 1 in ``beat_next`` (``map_writer.sv:111``)
     - no map broke off at its last beat
     - caught by ``outage``
   * - partition
     - bit 2 of the neighbour's ``eta_low`` stuck at 1 in the pair of own
       lane 2 and lane 0 of partition p+1 (``cancel_unit.sv:87``)
     - no pair at 9 or -8 units in that lane pair
     - caught by ``cancel``
   * - top
     - ``read_taken[6]`` stuck at 1 (``read_scheduler.sv:250``)
     - the read-side and broadcast registers of bank 6 load every cycle
     - equivalent at the ports: a lane takes a bank's word only in a slot
       in which that bank was read, and both registers then hold the word
       that they hold without the mutant
   * - top
     - ``read_loaded[10]`` stuck at 1
     - the broadcast register of bank 10 copies the read-side register
       every cycle
     - equivalent at the ports: the read-side register changes only after
       a read, one edge before the normal load
   * - top
     - ``limit_valid`` stuck at 1 in the extrapolator of partition 0
     - the limit is written every cycle into lane n after a burst of n
       beats, and into no lane after a full burst
     - equivalent inside the interface: lane n has no muon in that event,
       and the next burst writes each lane's own limit after the extra
       writes have stopped. Only bursts closer than the interface allows
       would show it
   * - top
     - own valid and quality term stuck at 1 in the cancel pairs of lane 0
       of partition 0 (``cancel_unit.sv:103``)
     - it cancels an entry that is already empty
     - equivalent: the lane's capture takes ``arrival_full`` and the
       quality as well
   * - top
     - ``bc_valid & origin_store_in_map`` stuck at 1 in a capture enable of
       lane 4 of partition 3 (``iso_lane.sv:316``)
     - the extra captures happen only between sweeps
     - equivalent at the top: between sweeps the scheduler holds
       ``bc_slot`` at 14 (0 after a core reset), so a store captures only
       after its window sum is registered, and slot 0 clears or reloads it
       before the next sum
   * - top
     - ``events[13]`` stuck at 0 (``top_regs.sv:45``)
     - 8,192 events are needed
     - left: at about 6,700 cycles a second a run of 8,192 events takes
       about 20 s, half the budget, and the bench has no run left
   * - top
     - ``data_phase`` never reset (``ahb_bridge.sv:97``)
     - a stale 1 after a fabric reset only loads ``held_wdata``
     - equivalent: the flag is read only in the cycle after an address
       phase, which sets it, and the next write's data cycle loads
       ``held_wdata`` again before the request reaches the core
   * - partition
     - bit 4 of the row bound of row 19 inverted in the need decoder
       (``need_decoder.sv:79``), so that the bound becomes -1
     - it adds reads of row 19 for windows whose first row code is -1 to 14
     - equivalent at the top's ports: no lane takes a word that it does
       not need, and an extra read never meets a write of a good map. The
       earlier reason, a window just below the map, was wrong
   * - partition
     - ``cfg_ready``, ``port_bc_valid`` and ``need_valid`` never reset
     - each is loaded at the first clock edge inside the reset from a
       register that the reset clears
     - equivalent for resets of the specified 2 cycles or more; the units
       that read them are held in the same reset
   * - partition, second
     - bit 0 of the constant 7 inverted in ``eta_bin`` (``extrapolator.sv:92``)
     - no muon with eta -256 met tables whose bins 6 and 7 give different
       windows
     - caught by ``edges``
   * - partition, second
     - ``PHI_TABLE`` entry 43 never reset (``part_regs.sv:95``)
     - the reset values were read for eleven of the 72 entries only
     - caught by ``resets``
   * - top, second
     - bit 37 of the fifth word of partition 2 inverted in the placement
       stage (``merge_place.sv:19``)
     - no event put the fifth entry of partition 2 among the eight
     - caught by ``limits``
   * - top, second
     - bit 2 of ``~(a ^ b)`` stuck at 1 in a rank compare of the local sort
       of partition 3 (``local_sort.sv:44``)
     - no two lanes of partition 3 had ranks that part at bit 2 with the
       lower bits the other way, with both in the output word
     - caught by ``limits``
   * - top, second
     - ``core_up_seen`` stuck at 1 in the logic of ``ahb_rdata``
       (``ahb_bridge.sv:117``)
     - ``ahb_rdata`` takes the core's read data in the ERROR cycle of a
       transfer that a core reset ends after the core side's acknowledge
     - open: the interface page does not say whether such a transfer
       counts as answered by the core side, so no check was added
   * - top, second
     - ``limit_lane == lane`` stuck at 1 for lane 4 of partition 0
       (``extrapolator.sv:206``)
     - lane 4 takes every limit
     - equivalent inside the interface: the last limit before slot 0 of a
       full burst is lane 4's own, lane 4 is empty after a shorter burst,
       and the next burst's first limit comes after slot 0
   * - top, second
     - the clear at slot 0 stuck off for store 1 of lane 1 of partition 0
       (``iso_lane.sv:327``)
     - store 1 is loaded in every sweep
     - equivalent: the first four window rows lie in rows -2 to 28, so
       the row of group 1 is always inside the map and is captured
   * - both, second
     - capture enables with ``bc_valid`` or ``origin_store_in_map`` stuck
       at 1 (``iso_lane.sv:316``), and lost resets of
       ``request_valid``, ``ring_dn_out_first`` and ``stage_valid``
     - as for the capture enable and the lost resets of the first draw
     - equivalent, for the same reasons

The bench was not run on the netlists (``gatesim``), and neither level had
a whole sign-off run. The four-state runs of ``scripts/run_bench.sh
--four-state`` fail on the assertion at ``merge_sort.sv:40`` while the
power-up sequence is between its two reset pulses, also on the bench
before these changes. A random start with the synchronized reset already
low gives the first pulse no edge, so the design runs a few cycles unreset.
