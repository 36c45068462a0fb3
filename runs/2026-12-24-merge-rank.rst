Merge by rank
=============

The top's global route overflowed on 12.5% of the die, and the south band
east of x = 1650 um asked for 139% of its horizontal tracks, 61% of it for
nets inside merge stages A(2/3) and B (`top global route
<2026-12-24-top-global-route.rst>`_). Floorplan changes had run out, so the
merge itself was changed. All runs below are ``make groute-top`` on the
same floorplan, at 8 threads.

Cause
-----

Two merge stages of whole words form every place from up to 16 entries,
bit by bit, and carry 512 bits from A(0/1) to B. The partitions' words
enter entry by entry along their south edges, so each stage is a crossbar
of entries to places that the placer packs into a few hundred microns of
the band.

Change
------

The merge now ranks all 20 entries in one stage (``merge_rank``): each pair
of entries from two lists is compared once, and an entry's place is its
index plus the entries of the other lists that beat it. The place selects
are registered. The partitions hold ``sort_data`` until their next event,
so the next two cycles read the words from the ports again, and each
partition's ``merge_place`` ORs its selected half words into a 256-bit
bundle that runs from west to east. A low-half register keeps the first
half at the east end, and the output register takes both halves. This
costs one cycle, so the latency is 31 cycles, the specification's limit.
The keys drop the partition and lane fields, which only break ties
between lists (11 bits in place of 16). Synthesis keeps ``merge_rank`` and
``merge_place`` as modules, so that the layout can find their cells.

The bench passes every run on the new merge (``scripts/run_bench.sh``,
latency 31, 16 cycles an event), with an assertion that every muon of a
list carries that list's partition, and another that no place takes two
entries. The first assertion was seen to fail on a copy of the RTL whose
fifth lane writes a wrong partition into its word (``workload`` stops at
``merge_sort.sv:58``); it checks only in the cycle in which the lists are
ranked, since before the first reset a random start can leave the ports
with words that no event wrote.

Fences
------

Fences that held each slice under its own partition, and the output
registers at the east end, routed far worse. A region keeps every other
cell out of its box, so the rank stage and the repair buffers of the band
went into the channels and the broadcast band, and their nets crossed the
partition row (1,537 nets across its edge against 645 tracks). Left free,
the placer puts the slices in order from west to east anyway, partition 0's
and 1's under the middle of partition 1, 2's and 3's under their own
partitions, and the rank stage between them.

.. list-table::
   :header-rows: 1

   * - Run
     - Top cells
     - Overflow (tracks)
     - Gcell edges short
     - Die above 100%
     - Worst place
     - Setup WNS
   * - two merge stages (before)
     - 20,387
     - 121,914
     - 7,493
     - 12.5%
     - 344% at (1794, 400)
     - +0.438
   * - rank merge, whole words in the chain
     - 18,810
     - 135,298
     - 12,534
     - 13.9%
     - 543% at (1794, 483)
     - not read
   * - the same, slices fenced under their partitions
     - 18,810
     - 317,775
     - 83,536
     - 40.4%
     - 2249% at (2387, 359)
     - not read
   * - half words, slices, selects and output registers fenced
     - about 17,000
     - 191,218
     - 44,052
     - 27.9%
     - 658% at (2387, 359)
     - -0.593
   * - half words, no fences
     - about 17,000
     - 78,533
     - 7,168
     - 8.5%
     - 179% at (1256, 1918)
     - +0.500
   * - the same, 11-bit keys (flow as it stands)
     - 16,464
     - 66,386
     - 4,833
     - 6.3%
     - 178% at (1201, 1973)
     - +0.718

Overflow is the router's count at its last round, and setup is at the slow
corner with ideal clocks after detailed placement. Cell counts are from
synthesis. The partitions did not change, so the design has
4 x 23,255 + 16,464 = 109,484 cells.

What is left
------------

The south band is no longer the worst place. The rank stage forms a block
of about 4,200 cells at 25 to 40% density in the middle of the band, and
the rest of the overflow lies in the broadcast band, at the calorimeter
entry on the west edge and in the channels between SRAM columns, where the
tightest gcells are now. The top still overflows, which signoff/pending
lists.
