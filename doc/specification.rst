Kasama-GMT specification
========================

Kasama-GMT is the calorimeter-isolated muon sorter of the Level-1 global
muon trigger. Per event it stores one calorimeter map, extrapolates each of
up to 20 muons to the calorimeter, sums the 5x5 window of transverse energy
around it, marks it isolated or not, removes duplicates between
neighbouring sectors and sends out the best eight. Six chips run in time
multiplex, so an event arrives at most every 16 cycles of the 112.5 MHz core
clock.

The block is one top level (``kasama_gmt``) with twelve SRAMs and four
copies of one hardened partition (``iso_partition``, instances ``u_part0``
to ``u_part3``). Each partition holds L = 5 isolation lanes. The ports,
formats, register map and the outcome of every event are given in the
interface page. This page gives the structure and its timing. The
two-lane derivative of release 1.4 has a section of its own near the end.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``map_writer``
     - top
     - Cuts calorimeter beats into map words, queues them per bank, writes
       SRAM port 0, keeps the 16 slot records
   * - ``sram_bank``
     - top
     - Wrapper of one ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``read_scheduler``
     - top
     - Collects the four need-mask streams, pairs the map, runs the 14-slot
       sweep, holds the read-side and broadcast registers
   * - ``merge_sort``
     - top
     - Best eight of 4L sorted entries: rank stage, placement of half words
       in two cycles, low-half and output registers
   * - ``merge_rank``
     - top
     - Output place of every entry, from one comparison of each pair of
       entries of two lists
   * - ``merge_place``
     - top
     - One partition's half words ORed into the 256-bit bundle
   * - ``ahb_bridge``
     - top
     - AHB-Lite slave on ``hclk``, four-phase handshake to ``clk``,
       register access on ``clk``
   * - ``top_regs``
     - top
     - ``RING_DELAY``, ``PORT_ENABLE``, counters, ``ID``
   * - ``port_gate``
     - top
     - Gates each muon port's valid with its enable and finds the switch
       point of a new ``PORT_ENABLE`` (from release 1.1)
   * - ``muon_input``
     - partition
     - Port register, burst framing, lane dispatch, threshold sampling
   * - ``extrapolator``
     - partition
     - Table lookup and window origin, one muon per cycle
   * - ``ring_link``
     - partition
     - Sends each own summary to both neighbours, stores theirs
   * - ``cancel_unit``
     - partition
     - Compares own muons with the neighbours' and gives the cancel flags
   * - ``iso_lane``
     - partition
     - Window capture and alignment, 25-input adder tree, inner 3x3 sum,
       isolation tests, rank
   * - ``local_sort``
     - partition
     - Orders the L entries, with cancelled and empty entries as 0
   * - ``part_regs``
     - partition
     - Tables, thresholds and bonuses on the configuration bus

SRAMs, clock gates and synchronizers stand behind the wrappers
``sram_bank``, ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp``), ``sync_2ff``
and ``reset_sync``.

Map storage
-----------

A map word holds six phi-adjacent sums of one row. Word ``(r, w)`` with row
``r`` (0 to 27) and phi word ``w`` (0 to 5) holds columns ``6w`` to
``6w+5``, sum ``k`` in bits ``5k+4:5k``. Bits 31:30 are written as 0. The
word goes to bank ``3*(r % 4) + (w % 3)`` at local word
``2*(r / 4) + (w / 3)``, so each bank holds 14 words of a map. The SRAM
address is ``{slot, local}``, and 16 slots fill the 256 words.

Word ``g = 6r + w`` is made of sums ``6g`` to ``6g+5``, so a beat of 64
sums completes 10 or 11 words and a word can straddle two beats. The writer
keeps the first part of a straddling word until the next beat. Two words of
one bank in a beat are always ``(r, w)`` and ``(r, w+3)``, so a bank gets
at most two words in a beat and at most one in the next. A queue of two
words per bank absorbs that at one write per cycle.

.. list-table:: Writer timing, beat in cycle t
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - beat on the port
   * - t+1
     - beat in the port register, words cut and queued
   * - t+2
     - first queued word on SRAM port 0, written by the macro after the
       falling edge of t+3
   * - t+3
     - second word of the bank, if any
   * - t+4
     - after beat 15: the slot record is complete

The write port and the read port never touch one address while the map is
good, so the macro's same-address read and write never matters.

Pairing and slot records
------------------------

Each slot record has the cycle of its beat 0 (12 bits of a free-running
cycle counter), a valid bit and a complete bit. ``calo_first`` writes the
record of slot ``C % 16`` (``C`` counts maps since the core reset) with the
current time, clears complete and sets valid. The record becomes complete
once beat 15 has been written. A record more than 2,048 cycles old is
cleared, so the 12-bit time can never match an old map after it wraps.

The scheduler pairs in cycle 5 of an event. The writer stamps a record
when beat 0 is in its port register, one cycle after the beat was on the
port. A slot therefore matches if its record is valid and
``(now - time - RING_DELAY - 4) mod 4096`` lies in 0 to 7, which is the
interface's window ``-(RING_DELAY + 7) <= t <= -RING_DELAY``. The
comparisons against the window are prepared a cycle ahead. Two
complete maps cannot both match, since their starts are at least 16 cycles
apart. The map is good if a complete slot matches, and it stays good unless ``calo_first``
starts a map in the active slot in cycles 4 to 19. Cycle 4 counts because
that beat reaches the slot record only after the pairing, and cycle 19
is the cycle of the last read. Cycle numbers here are those of the beats
on the port, and the writer records its slot times in the same terms. The scheduler sends the map-good bit with
broadcast slot 13, and every lane applies it to the whole event. Because
the decision is taken at the top from the writer's own state, a word that
the writer replaces during a read is never trusted.

The pairing works in cycles, not in event numbers. An event number counted
from a reset depends on where in the traffic the reset ended, while the
cycle distance between a map and its muons is fixed by the links.

Read sweep and broadcast
------------------------

Every event takes the same 14 slots. In slot ``k`` each bank ``b`` whose
bit ``b`` is set in slot ``k`` of some partition's need-mask stream reads
local word ``k`` of the active slot (``csb1`` low), and the other banks
idle. The masks travel as streams of 12 bits a cycle because the
scheduler needs the bits of local word ``k`` only when it issues slot
``k``, and a whole mask of 168 bits from each partition would put 672 nets
across the broadcast band. The SRAM takes the
address at a rising edge and drives ``dout1`` after the next falling edge,
and the macro's model sets ``dout1`` unknown shortly after the following
rising edge. The read-side register therefore captures ``dout1`` at that
rising edge, at the end of the low phase, which gives each read half a
cycle. The register sits beside the macro's read edge. The broadcast
register follows it and drives all four partitions in the next cycle. Both
are clock-gated per bank and load only after a read of their bank.

The scheduler opens a collection window with the first ``need_valid`` of
an event. It starts the sweep in the cycle in which slot 0 of the fourth
stream arrives, or two cycles after the first, whichever is earlier. A
stream whose slot 0 arrives after the sweep has started opens a new window,
which gives a sweep of its own and a second ``PORT_MISSES`` count. A new
sweep restarts the slot count, so a sweep that another one starts within
its 14 slots never issues slot 13, its partitions never end the event and
it gives no word. A late stream therefore removes a word when its sweep
cuts the first, and adds one when it comes 14 cycles or more after it. A port without a burst delays its event, which then goes out 33
cycles after the end of the first burst, and so 31 to 33 cycles after the
last beat of the other ports. That is a link fault, which ``PORT_MISSES``
reports, and the latency limit of 31 applies to events in which every port
sends its burst.

The scheduler writes slot ``k`` of each stream into entry ``k`` mod 3 of a
three-entry store, and reads and clears that entry as it issues slot
``k``. A stream starts one to three cycles before the sweep, so three
entries are enough. A late stream shares the store with the sweep in
progress, so both sweeps can read extra words. The store is empty again
after the late sweep. Partition
timing is taken from broadcast slot 0, not from the muon ports, so the
partitions need no common timing of their own.

Port enable
-----------

``PORT_ENABLE`` came in with release 1.1 as a functional ECO on the routed
top of 1.0, and is part of the RTL from release 1.2. It stays in the top: ``top_regs`` holds the register,
``port_gate`` in the south band gates the four muon valids on their way
from the pins to the partitions, and the scheduler stops waiting for a
disabled port. The partition is not touched. A disabled partition gets no
beat, so it sends no stream and gives empty entries at broadcast slot 0,
as for a port without a burst.

``port_gate`` keeps the value in use (``active``), and for each port an
open flag and the length of the quiet run on its link (0 to 3), and the
age of a new value (0 to 31). A port's valid passes only while its flag is
set. The register's value becomes the one in use in each cycle that ends
a run of four cycles without a beat on the link of every port enabled in
either value, and in the cycle in which a new value turns 31 cycles old.
The links of ports that are being enabled count, because such a port's
burst can start up to six cycles before the other ports' bursts of the
same event end, and a switch inside it would drop the burst while the
scheduler waited for its stream. A port's flag follows its enable
but is set only after a cycle without a beat on its link, so a burst
already on the link is dropped whole. The beats come from the pins
without a register, so the quiet run sees the beat of its own cycle, and
a switch can never fall between the first beat of an event and the rest.

The scheduler takes the value in use three cycles late and counts a
disabled port as arrived in its collection window, so the sweep starts
without the port's stream and ``port_miss`` does not count it. The
counter's logic is unchanged. The delay keeps the wait in step with the
gates. Let the gates switch in cycle ``s`` (the first cycle with the new
value), so that no port enabled in either value has a beat in cycles
``s-4`` to ``s-1``.
The wait changes in cycle ``s+3`` and shows in the collection window from
cycle ``s+4``.

* The last event before the switch has its last beat in cycle ``s-5`` at
  the latest. Its window closes with the sweep in its cycle 5, which is
  ``s`` at the latest, or with a missing port two cycles after the first
  stream, in cycle 7 after the end of the first burst, ``s+2`` at the
  latest. Both come before ``s+3``, so that event waits with the old
  value.
* The first event after the switch has its first beat in cycle ``s`` at
  the earliest, and its first stream comes 4 cycles after the end of its
  first burst, in cycle ``s+4`` at the earliest, when the window already
  holds the new value.

In the layout of 1.1 the port gates stand in the south band, below the
partitions, and the scheduler's late copy in the broadcast band. The
enables and the value in use cross the partition row in the channel
between partitions 1 and 2, with repeaters there, since no top-level wire
may run more than 700 um between repeaters. Each new register takes a
leaf of the existing tree near it and joins the scan chain of that leaf's
region.

The pairing follows the enabled ports, since the scheduler starts the sweep
in cycle 5 of the latest enabled stream. Disabling the latest port thus
moves the sweep, the pairing window and ``out_valid`` earlier by its lead,
as the interface page states.

Partition pipeline
------------------

Muon beat ``a`` of a burst is in cycle ``a`` on the port. Each cycle below
is the one in which the register holds the result. The steps before
the sweep run once for every muon. The steps from the capture on run once
for every event, counted from the event's cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - a+1
     - port register; reduced ``phi``; table indices
   * - a+2
     - table entries and the muon's fields
   * - a+3
     - window origin in the lane's arrival register; the shared need
       decoder ORs the muon's mask into the partition's mask
   * - 4 to 17
     - slot ``k`` of the burst's mask on ``need_mask`` in cycle ``4+k``,
       ``need_valid`` with slot 0
   * - 10 to 23
     - slot ``k`` in the broadcast port register in cycle ``10+k``
   * - 11 to 24
     - lane capture registers hold the words of slot ``k`` from cycle
       ``11+k``; at slot 0 the lane also loads its event context
   * - 25
     - window aligned, five row sums and the inner partial sums
   * - 26
     - window sum ``S`` and inner sum ``Q``
   * - 27
     - isolation bits and rank
   * - 28
     - local sort in the ``sort_data`` port register
   * - 29
     - rank stage, output place of every entry in the place-select register
   * - 30
     - low halves (bits 31:0) of the places in the low-half register
   * - 31
     - high halves (bits 63:32) and the low-half register in the output
       register

This is 31 cycles from the last muon to ``out_valid``, the limit. At the burst end the need decoder sends slot 0, keeps slots 1
to 15-L in its accumulation register, which shifts one slot a cycle, and
moves slots 16-L to 13 into a tail register of L-2 slots. The tail is
needed because the port's next burst can end 14 cycles later and OR its
first mask 15-L cycles after this burst end. Inside the partition the map-good bit and the end of the
event are timed from slot 13, so ``sort_valid`` comes 18 cycles after
slot 0.

A configuration access is answered 2 cycles after ``cfg_valid``.
``cfg_rdata`` is 0 except in the ready cycle of a read. A partition answers
an unmapped offset of its own region (reads give 0, writes are ignored),
although the top never sends one, and does not answer a read of the alias.

Event contexts
--------------

Events can be 16 cycles apart while one event spends 31 cycles in the
pipeline, so every item that lives longer than an event interval has one
register for each stage in which it is alive.

.. list-table::
   :header-rows: 1

   * - Item
     - Written
     - Last read
     - Held in
   * - Muon fields and window origin
     - a+3
     - cycle 10 (slot 0)
     - lane arrival register
   * - Thresholds and bonuses
     - first beat (a+2)
     - cycle 10
     - partition arrival context
   * - Neighbour summaries
     - a+4 of the neighbour's beat
     - cycle 9
     - ``ring_link`` buffers, cleared at slot 0
   * - Cancel flags
     - every cycle, two cycles after their inputs
     - cycle 10
     - ``cancel_unit`` pair and flag registers
   * - Origin, fields, thresholds, cancel flags
     - cycle 10 (slot 0)
     - cycle 23 (origin), 27 (the rest)
     - lane capture context, then the sum and isolation stage registers
   * - Map-good bit
     - cycle 22 (slot 13)
     - cycle 27
     - lane stage registers
   * - Need-mask slot ``k``
     - cycles 2+k to 4+k
     - cycle 5+k
     - scheduler's slot store, entry ``k`` mod 3
   * - Slot, map-good
     - cycle 5
     - cycle 19
     - scheduler's active register
   * - Burst mask, slots 16-L to 13
     - a+3
     - a+17
     - need decoder's tail register

The next event's first beat on a port can come in cycle 11 (L = 6 with
events 16 cycles apart), or in cycle 9 on a port that ends its bursts two
cycles early. Its thresholds are then held from cycle 11 and its fields
from cycle 12, while the current event copies both at the end of cycle 10.
The arrival registers are marked
empty when slot 0 takes them, so a port without a burst gives empty
entries. The capture context is written again at the next event's slot 0,
in cycle 26 at the earliest, after the last read of the origin in cycle 23.
The stage registers carry the rest to the sort.

Window capture
--------------

A lane's window covers rows ``rc-2`` to ``rc+2`` and the two phi words
``wa = ((cc-2) mod 36) / 6`` and ``wb = (wa + 1) mod 6``. The need mask
holds all ten words of the rows inside the map, even where the window lies
in one word. Word ``(r, w)`` arrives in slot ``2*(r/4) + (w/3)`` from bank
``3*(r%4) + (w%3)``. Of the twelve sums that a row gives, the window takes
the five starting at offset ``((cc-2) mod 36) mod 6`` of word ``wa``. Since
``wb`` differs from ``wa`` by one word modulo 6, the phi wrap needs no
special case. The inner sum takes window columns 1 to 3 of rows 1 to 3.

The lane does not keep whole words. It keeps the 25 window sums, in four
stores indexed by row modulo 4 and a fifth for the last row, and takes
each sum from the slot and bank where its word arrives, already shifted
into its column. Every store is cleared at slot 0, so rows outside the map
stay 0. Each sum position has its own clock gate.

The arrival register holds the window codes before the clamp and the wrap
(the row from ``eta_calo`` and the column from ``phi_calo - 32``), and the
lanes and the need decoder decode them after the register. This keeps the
table path of cycle a+2 short. The lane's origin context reloads from the
arrival register in every cycle from cycle 25 up to slot 0, so it holds
the event's origin at slot 0, and the fields and limits are loaded at slot
0 itself.

The product ``pt * REL_WEIGHT / 16`` is formed once per partition in a
three-stage pipeline and written into the lane with its fields. It is
saturated to 10 bits. The largest ``S`` is 775, so ``S <= limit`` gives
exactly ``16*S <= pt * REL_WEIGHT``.

Sort and merge
--------------

Each entry's key is ``{1, rank, 3 - partition, 7 - lane}`` (16 bits) and
0 for an empty entry, so non-empty keys are all different. The local sort
places each entry by counting the entries that beat it, which takes one
comparison level and one multiplexer, in place of a network of L levels.

The merge ranks all 4L entries at once. Each pair of entries from two
different lists is compared once, on ``{1, rank}`` alone (11 bits), and
equal values go to the lower partition. This is the order of the full key,
because every word of a list carries its own partition, so the partition
and lane fields can only break ties between lists. An entry's output place
is its index in its own list plus the number of entries of the other three
lists that beat it, and the place-select register holds, for each entry,
which of the eight places it takes. The partitions hold ``sort_data`` until
their next event, so the two following cycles read the words from their
ports again. Each partition's ``merge_place`` ORs its selected half words
into a 256-bit bundle that runs from partition 0 to partition 3 under the
partitions, the low halves in the first cycle and the high halves in the
second. The low-half register at the east end keeps the first half, and
the output register takes both. The south band thus carries one 256-bit
bundle and each partition's own words, where two merge stages of whole
words carried 512 bits between stages and an entry-by-place crossbar of
1,024 inputs. The price is one cycle of latency, which reaches the limit
of 31.

Word status
-----------

From release 1.3 bit 63 of places 0 to 6 of ``out_data`` carries the
status of the word's sweep, as the interface page defines it. Release 1.3
made the change in metal alone, from the spare cells of 1.2, so it is
written to need few cells in few places. From release 1.5 it is part of
the RTL of record and is synthesized and placed with the rest; the
release note of 1.3 gives the ECO's mapping onto the spares.

The scheduler gives five signals of its own state, each a register or a
small cone of registers beside it: the sweep start, whether a sweep started
in the 15 cycles before (``sweep_valid`` or ``taken_valid``), the ports
that it waits for, the port miss and the cycle after slot 13 is issued
(``sweep_done``). ``bc_map_good`` is the sixth. The merge registers all of
them in the south band, so that only these nine wires cross the partition
row, each into a flip-flop with a whole cycle for the crossing. The rest
is in the merge, one cycle behind the scheduler:

.. list-table::
   :header-rows: 1

   * - Stage
     - Loads
     - Holds
   * - events
     - every cycle
     - the nine scheduler signals, one cycle late
   * - start
     - at each sweep start
     - enables, port miss and closeness of the sweep, until it is done
   * - word
     - when a sweep is done (start + 15)
     - the start stage, and the suspect bit; the map's good bit is added
       three cycles later, when the partitions take it with slot 13
   * - output
     - with the output word (start + 25)
     - the word stage, until the next word

A sweep can start 14 cycles after the one before and still make a word,
while its word is loaded 25 cycles after its start, so one stage cannot
hold the status from start to output. The word stage is loaded at least 14
cycles apart and read 10 cycles after it is loaded, and the start stage is
read on the same edge at which the next start can overwrite it. A sweep
that starts within 15 cycles of the one that is done makes that word
suspect too. A flag set when a sweep is done and cleared by the next start
limits this to the first start after it. The output flip-flops run on the
free clock and hold their value with a multiplexer, because the output
register's gated clock cannot reach a spare cell without changing the
clock tree.

Where a sweep starts 14 or 15 cycles after the one before, that start
reloads the map's good bit before the partitions take it for the earlier
sweep. The earlier word's map miss, like its entries' ``map_valid`` and
``MAP_MISSES``, then follows the later sweep's pairing. Such a word is
suspect.

Floorplan
---------

The floorplan follows the data. Calorimeter beats enter from the west into
the map writer, the SRAMs stand in three rows of four in the north, the
broadcast band below them feeds the partitions' north edges, the muons come
up from the south edge into the partitions, and the sorted lists go down
into the merge of the south band and out on the east edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - South band
     - y 0 to 352.24
     - the merge's rank stage and place selects in the middle, the
       ``merge_place`` slices of partitions 0 and 1 under partition 1 and
       those of 2 and 3 under their own, the low-half and output registers
       at the east end, the ring wrap
   * - Partitions
     - 570 x 860 each, x from 50.60 with 29.84 um channels
     - ``u_part0`` to ``u_part3``, west to east, all R0
   * - Broadcast band
     - 210 high, above the partitions
     - scheduler, broadcast registers of each SRAM column low in the band
       under the column
   * - SRAM rows
     - y from 1422.24 (mirrored), 1919.74 (upright), 2387.24 (mirrored);
       x from 220 to 2410, with 90 um channels between the columns
     - bank ``b`` in column ``b / 3`` and row ``b % 3``
   * - Write and read channels
     - 100 and 70 high
     - write-side registers, read-side registers of rows 2 and 3, each in a
       20 um strip along its macro's read edge
   * - North strip
     - 35 high
     - AHB-Lite bridge, AHB-Lite and test pins

The die is 2460 x 2819.74 um (6.937 mm2, aspect 1.15), under the die-area
goal of 6.95 mm2, which is the outline that the top's 55% utilization
gives with the cell areas at RTL freeze. The north strip gave up 25 um for
it, since it holds only the bridge's 167 registers. The partition size
comes from its cell area at the specification's 60%. Its first netlist
placed at 65% in the plan's 530 x 790 um, so the partition took the width
of the east strip and part of the height that the outline allows. The
band heights follow the top's congestion map: the merge fills the
south band, so it took 40 um each from the broadcast band and the read
channel. The SRAM columns stand 90 um apart and end 50 um from the east edge: with
40 um channels, the channel between columns 1 and 2, which carries the
bridge's and the scheduler's wires down to the broadcast band, overflowed
most at global route and kept the detailed route from closing, while the
east strip held almost no logic. The output pins stand on the east edge from y = 10 to 420 um,
ordered by bit and then by place. The banks stand
west to east in the order of each partition's broadcast pins, so bank
``b``'s 32 broadcast bits run beside its need bits. Partition pins on the
north and south edges alternate met2 and met4, and the ring outputs face
the neighbour's inputs across the channel. The wrap from partition 3 to
partition 0 runs in the south band and up the 50 um margin west of
partition 0.

Spare cells
~~~~~~~~~~~

From release 1.2 both levels carry groups of spare cells in their base
layers, so that a later fix can be made in metal and vias alone. Such a
fix may add no cell and change no fill, so every cell that it can need
must already stand near the logic it changes: gates for the function,
flip-flops for a new register, buffers as repeaters, a delay cell for
hold, diodes for the antenna rule and a tie cell for constants. The one
fix on record, release 1.1, added 142 gates, 37 flip-flops and 148
buffers (104 repeaters and slew or load buffers, 44 from timing repair),
so buffers run out first, and each group holds several.

.. list-table::
   :header-rows: 1

   * - Group
     - Where
     - Cells (sky130_fd_sc_hd)
   * - Top, full
     - south band, broadcast band, write channel, read channel, north strip
     - nand2_1, nor2_1, inv_2, mux2_1, xor2_1, a21o_1, o21a_1, four buf_4,
       two buf_8, dlygate4sd3_1, two diode_2, conb_1 and two sdfrtp_1
       (19 cells)
   * - Top, plain
     - west margin, and at mid-height in each channel between partitions
     - the same without the flip-flops (17 cells)
   * - Partition
     - the five lanes, and the cancel and sort
     - the seven gates, two buf_4, one buf_8, the delay cell, two diodes,
       the tie cell and one sdfrtp_1 (15 cells)

The groups are planned on the repaired placement, before detailed
placement and the clock tree. Each region's cells, the pins whose
buffers the detailed placement adds, and at the top every point of a 50 um
grid outside the macros, where later repairs can put repeaters, get the
fewest groups that bring every one of them within 240 um (Manhattan,
centre to centre) of a group at the top and 280 um in the partition, and
at least one group for every 600 logic cells at the top. The plan keeps room for the later repairs
under the limit of 300 um, and the groups stay 20 um from the SRAMs and
15 um from the fenced read-side and broadcast boxes, which need the space
for their own repeaters and diodes. In the partition the first group of
each lane and of the cancel and sort starts where its unit's registers
are densest, and more groups are added until the spread reaches every
cell. Every group that a net across the partition row can need stands in
the channels, since a repeater there is the only way to break such a net
within 700 um. Flip-flops stand only where a leaf tree of their own region
reaches them, so the west margin and the channels have none. In the north
strip the first flip-flop of each group is clocked by ``hclk`` and stitched
into chain 20, since the bridge's fabric side cannot use a ``clk``
flip-flop.

Each cell is named ``spare_<region>_<group>_<kind>`` (for example
``spare_south_3_buf4_1`` or ``spare_lane2_0_ff_0``), with the regions
``south``, ``broadcast``, ``write``, ``read``, ``north``, ``west`` and
``channel`` at the top and ``lane0`` to ``lane4`` and ``sort`` in the
partition. The pins are wired as follows:

* The inputs of the gates, buffers and delay cell are on the group's tie
  low net ``spare_<region>_<group>_lo``, and their outputs are open.
* The tie cell drives ``spare_<region>_<group>_lo`` and
  ``spare_<region>_<group>_hi``, which reach only pins of the same group.
* The diodes are on no net.
* A flip-flop has ``D`` on the group's low net, ``RESET_B`` on its high
  net (reset inactive), ``CLK`` on its region's leaf tree, and ``SCE`` on
  the branch of the ``scan_en`` tree of the scan flip-flop before it in
  its chain. It joins the chain after the nearest scan flip-flop of its
  clock, so its ``SCD`` comes from the chain and its ``Q`` drives only the
  next scan data input (and any antenna diode that the router puts on that
  net).

The gates and their tie nets are held against the repairs. The flip-flops
stay free, so that the tree builder takes their clock pins as sinks of
their region's tree and the scan shift tests them with the rest. The
floorplan check measures the groups, their mix, the largest distance from
a logic cell to a group and every spare pin on the placed and the routed
layout of each level. The cell counts of the mission's estimate are the
synthesized counts and leave the spares out.

Clock tree
----------

The clock enters at the south-west corner and runs up the west margin to
the H-tree root in the middle of the broadcast band. The first branches
run west and east along the band on met4 and met5 and reach the four
partition clock pins (middle of each north edge) at equal depth. A
separate buffer beside the root feeds one leaf tree for each region of the
top's registers: the south band, the broadcast band west and east of the
root, and the SRAM rows and north strip in four columns. Each region's
root stands at the middle of its registers, so that no clock gate or leaf
tree reaches across the die. Delay cells ahead of the earlier regions'
roots balance the regions to the latest, which is the south band with the
merge's gated trees, and the top is then balanced to the partitions'
registers.

The insertion budget at the slow corner is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ns)
   * - Corner pin to the H-tree root
     - 1.9
   * - Root to the partition taps
     - 0.5
   * - Tap to a partition's registers
     - 2.9
   * - Root to the top's registers, balanced to the partitions'
     - 3.5
   * - Reserve for routing and extraction
     - 1.2
   * - Limit
     - 7.0

A top register's path runs through the buffer beside the root, the
region's feed (one stage, or two beyond 1,200 um), the region's tree, and
for gated registers the gate and its own tree. The partitions' part comes
from the routed partition, which measures 2.46 to 2.87 ns from its pin.

Long wires
----------

No top-level signal wire runs more than 700 um between repeaters. A
sky130 buf_8 at the slow corner gives a 0.5 ns edge into about 200 fF.
A 700 um wire on met4 has about 140 fF (0.2 fF/um with its neighbours)
and 110 ohm (0.047 ohm/sq at 0.3 um), whose own RC of some 15 ps is small
against the driver, so the edge stays under 0.5 ns with a margin for the
loads. met5 has less resistance and a similar capacitance. The limit also
keeps the metal into one gate small for the antenna rule, since a net of
millimetres on met5 broke it at the gate at its end.

Power
-----

A partition has met1 rails and met4 straps, with its power pins on met4.
The top has met4 and met5 straps, and met5 crosses the partitions' and the
SRAMs' met4 pins. The top is fed at both ends of each met5 strap, as a
chip ring would feed it. The static drop of 3% is shared as 1% inside a
partition and 2% at the top, with 5 mW for each SRAM.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``, south-west corner
     - 8.889 ns
     - core, H-tree
   * - ``hclk``
     - ``hclk``, north edge
     - 20 ns
     - fabric side of the AHB-Lite bridge
   * - scan shift
     - both ports
     - 40 ns
     - mode ``shift``

There are two modes. In ``func`` both clocks run and ``scan_en`` is low.
In ``shift`` ``scan_en`` and ``test_mode`` are high and both clocks shift
at 25 MHz. ``test_mode`` bypasses the reset synchronizers and the reset
stages, and ``scan_en`` opens every clock gate through its test enable.

The core reset leaves its synchronizer, which is clocked from the root of
the H-tree, and is taken again by one register (``reset_stage``) for each
region that it clears: the map writer, the read scheduler, the bridge's
core side, the top's registers, the merge and each partition's ``rst_n``
pin. Each stage stands beside the logic of its region, so no reset net has
to cross the die in one cycle. A stage asserts with the synchronizer and
releases one cycle after it, so every region leaves reset on the same
edge. The interface page gives the release edge and the minimum length of
each reset.

The bridge crosses with one request line from ``hclk`` to ``clk`` and one
acknowledge line back, each through a two-stage synchronizer. The address,
write data and direction are held while the request is high, and the read
data and status while the acknowledge is high, so each is taken as a held
word behind its synchronizer. The core side's copy of the request and the
fabric side's copy of the acknowledge reset to 1. A side therefore acts on
the other's line only after it has seen that line low, which closes the
case of a new request that completes on an old acknowledge.

Which transfers a core reset ends is decided once, on the fabric side, by
the core reset flag. It is a register on ``hclk`` that the core reset sets
at once, whether ``hclk`` runs or not, and holds while it lasts, and that
only the fabric side clears. Two synchronizers carry it: one on ``hclk``
for the fabric side, which has no reset, so that it follows the flag while
the fabric side is in reset, and one on ``clk`` for the core side, which
the core reset sets. While the fabric side sees the flag it passes no
access on, ends the one that it has passed on with ERROR and drops its
request. It clears the flag once the core reset is over and its request is
low, and passes accesses on again only once its synchronizer shows the
flag cleared. The core side takes a request only once its own
synchronizer has shown the flag cleared. A request that the fabric side
ended for a core reset therefore fell before the flag was cleared, and
the core side can take only a request raised after that, however short
the reset, wherever it falls against ``hclk``, and at whichever edge each
synchronizer takes a change. No register on ``hclk`` but the flag itself
is reached by the core reset, and only the synchronizers' first stages
sample the flag.

Scan has four chains in each partition and five at the top (four on
``clk`` and one on ``hclk``). No chain mixes clocks, and no chain ends on
the first stage of a synchronizer. Every register captures on the rising
edge.

Two-lane derivative (release 1.4)
---------------------------------

Release 1.4 adds a derivative of the block with L = 2 isolation lanes in
each partition, so an event carries at most eight muons. It is hardened in
an outline of its own, beside the L = 5 design. Every other section of this page holds for the derivative with L = 2,
except where this section says otherwise.

Names
~~~~~

The derivative carries its own cell names in every view, so that both
designs can stand in one library.

.. list-table::
   :header-rows: 1

   * - Item
     - L = 5 (released)
     - Derivative
   * - Levels and sign-off configurations
     - ``iso_partition``, ``kasama_gmt``, ``kasama_gmt-eco``
     - ``iso_partition_l2``, ``kasama_gmt_l2``
   * - Locked limits
     - ``iso_partition.limits.toml``, ``kasama_gmt.limits.toml``
     - ``iso_partition_l2.limits.toml``, ``kasama_gmt_l2.limits.toml``
   * - Cell names in the netlist, LEF, GDS, Liberty and DEF
     - ``iso_partition``, ``kasama_gmt``
     - ``iso_partition_l2``, ``kasama_gmt_l2``
   * - Other modules
     - ``iso_lane``, ``merge_rank`` and the rest
     - the same names with ``_l2`` (``iso_lane_l2``, ``merge_rank_l2``)
   * - Instances, clocks, modes and ports
     - ``u_part0`` to ``u_part3``, ``clk``, ``hclk``, ``func``, ``shift``,
       the ports of the interface page
     - the same

Sources
~~~~~~~

The derivative's RTL is a copy of the RTL of record.
``scripts/derive_sources.py`` copies ``rtl/`` and ``tb/``, sets ``LANES``
to 2 in the design's and the bench's packages and gives every module the
suffix ``_l2``. The layout scripts that both designs share (the
partition's cell name in the top's floorplan, the band heights and the
output pin range) take the derivative's values from the environment, and
the L = 5 design keeps its own.

Function
~~~~~~~~

The derivative has the same units, memories, pairing, port enable and word
status as the L = 5 design. What L = 2 changes:

* Each muon port sends a burst of 1 to 2 beats an event, to lanes 0 and
  1. A third valid beat in a row is dropped and counted in
  ``DROPPED_BEATS``.
* The bursts of one event may end up to 2 cycles apart, and the skew may
  change between events. A port that ends in cycle 0 can therefore end its
  next burst 2 cycles early, 14 cycles later, and a two-beat burst then
  starts in cycle 13. Its first window origin reaches the need decoder in
  cycle 16, 13 cycles after the origin of the last beat before it, which
  is the cycle of the accumulation register's last shift (slot 13 is on
  ``need_mask`` in cycle 17). At L = 2 the tail register would hold
  L - 2 = 0 slots, so the decoder is built in its ``g_no_tail`` branch,
  which keeps slots 1 to 13 in the accumulation register and which no
  L = 5 build contains. The first mask of the next burst is ORed into the
  slots that the last shift empties.
* ``sort_data`` is 128 bits a partition, its two entries in rank order.
  The rank merge of L = 5 (rank stage, place selects and ``merge_place``
  slices) takes the 8 entries of the four partitions and puts all 8 into
  ``out_data``, best first. A cancelled muon is an empty entry with key 0,
  so it sorts last, as at L = 5.
* ``ID`` reads 0x4B470002 (bits 7:0 are L), so that software can tell the
  two designs apart.

The ports, the register map, the output word with its status bits, the
clocks, the resets and the modes stay as they are. The derivative keeps
the pipeline of L = 5 cycle for cycle from cycle 0, so the latency stays
31 cycles and the throughput one event every 16 cycles. The next event's
first beat comes in cycle 13 at the earliest, later than the cycle 9 for
which the event contexts are built, so the contexts hold as they are.

The model and the case generator take L (``--lanes``). The derivative
has cases of its own in ``tests/cases_l2``, and the cases of L = 5 stay
byte-identical. The bench runs at L = 2 every run of the 1.3 bench, with
the status bits compared on every word and the suspect-case runs
included, so no run is dropped. Where a run placed muons in lanes 2 to 4
or sent bursts of five beats, its L = 2 case folds those muons into the
two lanes or spreads them over more events. Two runs are new.
``short_bursts`` sends events 16 cycles apart with every mix of one- and
two-beat bursts. ``early_burst`` ends one port's bursts 14 cycles apart,
so that its next two-beat burst starts in cycle 13 and the first mask of
the next event meets the last shift of the one before, in the decoder's
``g_no_tail`` branch. Sign-off's bench, mutant and coverage checks run in
the derivative's configurations. You run the bench at L = 2 with
``scripts/run_bench.sh --sources build/l2/src``.

The read-once check (``tb/read_once_check.sv``) is bound into every map
SRAM. In each cycle it compares ``csb1`` and ``addr1`` with the sweeps
that the model writes to each case's ``need.hex``, so the scheduler must
read each needed word of the event's lanes once and no other. It runs at
both L (``make bench-read-once``), and it fails on
the need decoder's row-19 mutant. It cannot see a read-side or broadcast
clock gate's enable held at 1, since such a register then loads data that
nobody takes and no SRAM pin changes. Because it reaches into the design,
sign-off's bench, which must not, leaves it out.

Scan keeps four chains in each partition and five at the top (four on
``clk`` and one on ``hclk``), on the same ports ``scan_in[20:0]`` and
``scan_out[20:0]`` and with the same numbering, so a tester sees the same
pins. The chains are shorter, in step with the flip-flops.

Sizes and floorplan
~~~~~~~~~~~~~~~~~~~

The derivative is planned at about 10,000 cells a partition and 24,000 at
the top, 64,000 in all, spare cells apart. The L = 5 partition placed
297,683 um2 for 22,915 synthesized cells, about 13 um2 a cell, so 10,000
cells at 60% need a core of about 570 x 380 um.

The twelve SRAMs (480 x 397.5 um each) stay in three rows of four with the
column and channel spacing of L = 5, so the die keeps the width of the SRAM
array, 2460 um, and the derivative is shorter. The first cut:

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um, first cut)
     - Contents and reason
   * - South band
     - y 0 to 352.24, as at L = 5
     - the rank stage and place selects, the ``merge_place`` slices, the
       256-bit half-word bundle, the low-half and output registers and the
       ring wrap. The bundle, the wrap and the registers do not shrink with
       L, and the 513 output pins need 350 um of the east edge (met3, y 10
       to 420), so a lower band would leave too few tracks east of
       partition 3 for the output nets and the wrap
   * - Partitions
     - 570 x about 380 each, at the x positions of L = 5 (from 50.60 with
       29.84 um channels)
     - ``u_part0`` to ``u_part3``, all R0. The north edge keeps its width
       for the same broadcast, need-mask and configuration pins
   * - Broadcast band
     - 210 high, as at L = 5
     - scheduler and broadcast registers
   * - SRAM rows, write and read channels, north strip
     - as at L = 5, about 480 um lower
     - as at L = 5

That is about 2460 x 2340 um (5.76 mm2, aspect 1.05). The SRAMs take 2.29
mm2 of it, so with about 0.25 mm2 of top cells the top's utilization comes
out near 52%, below the 55% target before any band grows. The global-route
congestion map of the L = 5 top has its hot spots at the calorimeter entry
and at the broadcast band's mouths over partitions 0 and 1, and the derivative
keeps those regions and the partitions' x positions, so these hot spots
come back unless they get room. A band grows only where the derivative's
own global-route map shows overflow, starting there, and the SRAM array or
the bands shrink toward 55% where the map allows. The first global route
must show no overflow. Where it does, its map gives the band that needs
room.

Measured sizes and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at its first full pass: the sources are
those that ``scripts/derive_sources.py`` makes from the RTL of record and
the patches of release 1.3, and the figures below come from that pass's
synthesis and layout. Cell counts leave out fill, decap and tap cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``iso_partition_l2``
     - ``kasama_gmt_l2``
   * - Planned cells
     - about 10,000
     - about 24,000
   * - Cells after synthesis
     - 10,121 (116,443 um2)
     - 11,371 standard cells, with the 12 SRAMs and 4 partitions
   * - Cells after layout, spares included
     - 12,316
     - 26,854
   * - Placed cells and taps (um2)
     - 146,971
     - 279,498, and 2,289,600 of SRAMs
   * - Scan flip-flops (chains)
     - 2,814 (706, 719, 693, 696)
     - 3,845 (chains 16 to 19: 928, 939, 975, 928; chain 20: 93)
   * - Outline (um)
     - 570 x 435.2
     - 2460 x 2819.94
   * - Die area (mm2) and aspect
     - 0.2481, 1.31
     - 6.937, 1.15
   * - Utilization when placed
     - 59.3% (57% to 60%)
     - 43.9% (replaced, see the outline at 55%)

The partition matches the plan. At 60% its cells and taps need 244,952
um2 of core, which at the 570 um that its north pins need is 430 um of
height. The outline takes 160 rows (435.2 um), so the partition is 0.2481
mm2, and this is its die-area goal.

The top has half the planned cells. The rank merge compares every pair of
entries, so it shrinks with the square of their number (6,462 cells at
L = 5, 657 at L = 2), and the ``merge_place`` slices shrink with L (3,514
to 1,514 cells), while the map storage, the scheduler, the bridge and the
registers (9,748 to 9,216 cells with the macros) keep their size. The
planned size of the top is therefore about 11,400 cells after synthesis,
and about 52,000 in all with the four partitions. Layout adds the port
and repair buffers, the long wires' repeaters, the hold buffers and the
spares, which give 26,854 cells at the top.

At the freeze the top's outline was 2460 x 2819.94 um (6.937 mm2) at
43.9%, with bands grown until its global route fell to 2,329 tracks over
capacity. That outline is replaced by the one below.

Outline at 55%
~~~~~~~~~~~~~~

The utilization targets size both outlines, and congestion is treated at
its cause. The partition keeps its freeze outline, whose die-area goal is
248,100 um2. The top's goal is 5,900,000 um2: exactly 55% at the freeze's
cells, taps and SRAMs (279,498 and 2,289,600 um2) would be a die of about
5.76 mm2 with no room for the cells that closure adds, so the goal keeps
a reserve, as the released top keeps at 53.8%.

The width stays 2460 um. Partitions 0 to 2 stand 190 um lower than
partition 3, in the south band's west part, which at the released heights
held 1.2% of its area in cells. The broadcast band, whose 390 broadcast
nets and configuration bus cross from partition 0 to partition 3, is then
363 um high over partitions 0 to 2 and 173 um over partition 3. Partition
3 keeps the full south band of 352.24 um beside the 513 output pins on
met3 (y 10 to 420 um, 85 of them beside partition 3). The floorplan check
takes this as one row with the last partition raised.

.. list-table:: Top bands of the derivative
   :header-rows: 1

   * - Region
     - Height (um)
     - Set by
   * - South band
     - 352.24 under partition 3, 162.52 under partitions 0 to 2
     - the output pins at the east end; the merge chain and the ring wrap
       in the west part
   * - Partitions
     - 435.2
     - the partition's area at 60%
   * - Broadcast band
     - 173 over partition 3, 363 over partitions 0 to 2
     - the broadcast bus over partitions 0 to 2
   * - SRAM rows
     - 3 x 397.5
     - the macros
   * - Write channel
     - 160
     - the writer's outputs to eight banks and its cut logic (100 at L = 5)
   * - Read channel
     - 50
     - the read-side registers of rows 2 and 3 (70 at L = 5, where its map
       showed no overflow)
   * - North strip
     - 35
     - as at L = 5

The die is 2460 x 2397.94 um (5.899 mm2, aspect 1.03), and the top places
at 52.8%. Its first global route overflows by 17,195 tracks, against
52,515 at the released heights; the rest stays at the map writer, the
broadcast band over partition 3, the scheduler and the channels, and the
layout routes with no violation (``signoff/pending`` lists it).

Clock, power, spares and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The H-tree is scripted for the derivative's outline in the same way as at
L = 5. Its root stands in the middle of the broadcast band, and its taps
at the middle of each partition's north edge. It must meet the same
limits: insertion at most 7.0 ns from the corner pin, skew at most
0.5 ns in a partition and 0.8 ns across levels, and the four taps within
150 ps of one another. The power grid is that of L = 5, and the 3% static
drop is shared in the same way, 1% in a partition and 2% at the top, with
5 mW for each SRAM. The spare groups are planned as in release 1.2 (spare
cells), in the derivative's regions, which in the partition are
``lane0``, ``lane1`` and ``sort``. At the top the plan also takes points
along the middle of every strip between two macros, or between a macro and
the die edge, that its grids miss, such as the 40 um strip east of
partition 3 and the 35 um north strip. Full scan and clock gating are as
at L = 5.

References
----------

The bank interleave follows the tiled image memories of J. Le Roux and
D. Boucher, "Une architecture pyramidale à base de processeurs
programmables pour le traitement des images" (Introduction, points 2 to 4,
and the section "Mémoire Double Accès Aléatoire et Vidéo"), where each
memory holds one square of the image and a processor reads its
neighbours' memories for a window across a tile edge. The merge gathers
the partitions' results towards one node, as the condensing levels of the
pyramid do in the same paper
(Introduction) and in F. Devos, A. Mérigot and B. Zavidovique,
"Intégration d'un processeur cellulaire pour une architecture pyramidale
de traitement d'image", Revue de Physique Appliquée 20 (1), 1985
(section 2, "Architectures spécifiques", and section 3.1, where each
processor talks to its father and its neighbours), where a tree of
processors gathers the results of the image towards one node. The merge
does it in one rank stage and a chain along the south band rather than in
levels of a tree, because the band's wiring, not the logic depth, bounds
it.
