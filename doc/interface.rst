Kasama-GMT interface
====================

Kasama-GMT takes one calorimeter map and up to twenty muons per event and
returns the best eight muons, each marked isolated or not. This page gives
everything that can be seen at the ports and registers of the top level
(``kasama_gmt``) and of the hardened partition (``iso_partition``). The
number of isolation lanes in each partition is ``L = 5``. Widths that depend
on it are written with ``L``. The two-lane derivative of release 1.4
(``kasama_gmt_l2``) differs only where the last section says.

Cycle numbers on this page count periods of ``clk``. A port or register
value "in cycle n" is the value that it holds from rising edge n to rising
edge n+1. Cycle 0 of an event is the cycle in which the last beat of the
event is on the muon port that finishes last.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south-west corner
     - core clock, 112.5 MHz (8.889 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - south-west corner
     - core reset, active low
   * - ``calo_valid``
     - in
     - 1
     - clk
     - west
     - a calorimeter beat is on ``calo_data``
   * - ``calo_first``
     - in
     - 1
     - clk
     - west
     - the beat is beat 0 of a map
   * - ``calo_data``
     - in
     - 320
     - clk
     - west
     - 64 sums of 5 bits
   * - ``mu0_valid`` .. ``mu3_valid``
     - in
     - 1 each
     - clk
     - south
     - a muon beat is on the port
   * - ``mu0_data`` .. ``mu3_data``
     - in
     - 64 each
     - clk
     - south
     - one muon word; port p feeds partition p, placed west to east
   * - ``out_valid``
     - out
     - 1
     - clk
     - east
     - high for one cycle per output word
   * - ``out_data``
     - out
     - 512
     - clk
     - east
     - eight output words, place 0 (best) in bits 63:0, and the word's status
       in bit 63 of places 0 to 6
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 50 MHz, asynchronous to ``clk``. It may stop between
       transfers while ``clk`` runs on. After a core reset that falls while
       it stands, a transfer whose address phase comes by its sixth rising
       edge can end with ERROR (section "Resets").
   * - ``hresetn``
     - in
     - 1
     - async
     - north
     - fabric reset, active low
   * - ``ahb_sel``
     - in
     - 1
     - hclk
     - north
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - hclk
     - north
     - HADDR, byte address
   * - ``ahb_trans``
     - in
     - 2
     - hclk
     - north
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - hclk
     - north
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - hclk
     - north
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - hclk
     - north
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - hclk
     - north
     - HREADY of the bus
   * - ``ahb_rdata``
     - out
     - 32
     - hclk
     - north
     - HRDATA
   * - ``ahb_readyout``
     - out
     - 1
     - hclk
     - north
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - hclk
     - north
     - HRESP (1 is ERROR)
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - bypasses the reset synchronizers and stages
   * - ``scan_in``
     - in
     - 21
     - clk, hclk
     - north
     - chains 0 to 15 run through partitions 0 to 3 (four each), 16 to 19
       are the top's ``clk`` chains, 20 is the ``hclk`` chain. From release
       1.2, with the spare flip-flops, the top's chains 16 to 19 hold 914,
       972, 969 and 938 flip-flops and chain 20 holds 92; each partition's
       chains 0 to 3 hold 1155, 1150, 1147 and 1141
   * - ``scan_out``
     - out
     - 21
     - clk, hclk
     - north
     - chain outputs, numbered as ``scan_in``

Partition ports
---------------

Every partition port is driven by, or drives, a register next to it. The
top ties ``part_id`` to the instance number (``u_part0`` to ``u_part3``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north
     - core clock, and the core reset from the partition's own reset stage
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - north
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - the partition's four chains
   * - ``part_id``
     - in
     - 2
     - north
     - partition number, static
   * - ``bc_valid``
     - in
     - 1
     - north
     - a broadcast slot is on the bus
   * - ``bc_slot``
     - in
     - 4
     - north
     - local word number ``k`` of the slot, 0 to 13
   * - ``bc_map_good``
     - in
     - 1
     - north
     - map-good bit of the event, valid with slot 13
   * - ``bc_data``
     - in
     - 384
     - north
     - bank ``b`` in bits ``32b+31:32b``
   * - ``need_valid``
     - out
     - 1
     - north
     - high for one cycle per event, with slot 0 of the mask
   * - ``need_mask``
     - out
     - 12
     - north
     - bit ``b`` is set in cycle ``4+k`` if a lane needs local word ``k``
       of bank ``b``, and is 0 outside those 14 cycles
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1
     - north
     - configuration access, one-cycle request
   * - ``cfg_addr``
     - in
     - 10
     - north
     - word address (AHB-Lite ``ahb_addr[11:2]``)
   * - ``cfg_wdata``
     - in
     - 32
     - north
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - north
     - read data, valid with ``cfg_ready``
   * - ``cfg_ready``
     - out
     - 1
     - north
     - the access addressed to this partition is done
   * - ``mu_valid``, ``mu_data``
     - in
     - 1, 64
     - south
     - muon port of this partition
   * - ``sort_valid``
     - out
     - 1
     - south
     - high for one cycle per event
   * - ``sort_data``
     - out
     - 64*L
     - south
     - the partition's L output words in rank order, best in bits 63:0
   * - ``ring_up_out_valid``, ``ring_up_out_first``, ``ring_up_out_data``
     - out
     - 1, 1, 32
     - east
     - summary of each own muon, to partition p+1
   * - ``ring_up_in_valid``, ``ring_up_in_first``, ``ring_up_in_data``
     - in
     - 1, 1, 32
     - east
     - summaries of partition p+1
   * - ``ring_dn_out_valid``, ``ring_dn_out_first``, ``ring_dn_out_data``
     - out
     - 1, 1, 32
     - west
     - summary of each own muon, to partition p-1
   * - ``ring_dn_in_valid``, ``ring_dn_in_first``, ``ring_dn_in_data``
     - in
     - 1, 1, 32
     - west
     - summaries of partition p-1

Partition numbers on the ring count modulo 4, so partition 3's ``ring_up``
ports connect to partition 0's ``ring_dn`` ports.

Calorimeter map
---------------

A map has 28 eta rows (``r``, 0 to 27) and 36 phi columns (``c``, 0 to 35)
of 5-bit transverse-energy sums. Sum ``i = 36*r + c`` travels in beat
``i / 64`` at bits ``5*(i % 64)+4 : 5*(i % 64)``. A map is 16 beats, and
beat 15 carries 48 sums (its bits 319:240 are not read). ``calo_first`` is
high with beat 0 only. Beats of one map are normally consecutive, and maps
start at least 16 cycles apart.

Beats are counted from ``calo_first``, which is read only with
``calo_valid`` high. A beat with ``calo_valid`` high and
``calo_first`` low is beat ``n+1`` of the open map. The map is closed after
beat 15. The following are calorimeter framing errors. Each counts once in
``CALO_ERRORS``.

* A beat with ``calo_first`` high while a map is open. The open map is
  abandoned (its slot stays incomplete), and the beat starts a new map.
* A beat with ``calo_first`` low while no map is open. The beat is dropped,
  so a map whose ``calo_first`` is missing counts 16.

Muon input
----------

Each muon port carries a burst of 1 to L consecutive beats per event, one
muon word per beat. Empty places in the burst are words with quality 0. The
first beat with ``muN_valid`` high after a cycle with it low starts a burst,
which ends after beat L-1 or at the first cycle with ``muN_valid`` low. A
valid beat that follows beat L-1 without a low cycle between is dropped and
counted in the partition's ``DROPPED_BEATS``. Beat ``j`` of the burst is
muon ``j`` of the partition and goes to lane ``j``.

The four bursts of one event may end up to 2 cycles apart, and the skew
between the ports may change from one event to the next. Cycle 0 of an
event is the cycle of the last beat of the enabled port that finishes
last, and an event's cycle 0 must come at least 16 cycles after the cycle 0
of the event before it. This is the only spacing rule. A rule that counts
from each port's own previous burst is not enough: with port 0 last in one
event and port 1 last in the next, each port can finish 16 cycles after its
own previous burst while the two cycle 0s are only 14 apart.

A burst that ends more than 2 cycles after the first burst of its event is
outside this interface, and ``PORT_MISSES`` counts the event. The late
burst's need mask comes after the scheduler has started the event's sweep
without it, so it starts a second sweep, which can cut the first one short.
A sweep that is cut gives no output word, so the event can give no word at
all, or one more word than there are events can come. The next event may be
wrong as well, and later events are not affected. The status bits of each
word (see the output word) mark the words that may be wrong.

A port with no burst for an event gives L empty entries for it, and cycle 0
of that event is then the second cycle after the end of the first burst.
This is a link fault, which ``PORT_MISSES`` reports. The event then goes out
33 cycles after the end of the first burst, 31 to 33 cycles after the last
beat of the other ports, so over the latency limit when they end together.
The limit holds for events in which every port sends its burst. Because
such an event's cycle 0 lies two cycles after the end of the first burst,
the next event must come at least 18 cycles after that end, or both may be
wrong. After a core reset a burst can start in the first cycle in which
beats are taken.

.. list-table:: Muon word (input)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 8:0
     - ``pt``
     - transverse momentum, 0.5 GeV units
   * - 17:9
     - ``eta``
     - signed, 16 units per calorimeter row; row ``(eta + 224) / 16``
   * - 27:18
     - ``phi``
     - 0 to 575, 16 units per calorimeter column
   * - 28
     - ``charge_sign``
     - 1 for negative charge
   * - 29
     - ``charge_valid``
     - the charge is measured
   * - 33:30
     - ``quality``
     - 0 means no muon
   * - 63:34
     - track-finder address
     - not read; the output word has no room for it and readout takes it
       from the track finder

A ``phi`` of 576 or more is reduced by 576 on arrival. Every later use of
``phi`` (the ring summary, the extrapolation and the output word) takes the
reduced value.

Port enable
-----------

``PORT_ENABLE`` takes a track-finder sector group out of service, whose
link either falls silent or sends beats that must not be used. The beats
of a port whose bit is clear are dropped at the top, whatever the link
sends, and never reach its partition. They set no need mask, take no lane,
cancel nothing in either neighbour and reach neither the neighbours' ring
links nor the merge, and the partition's L entries of every event are
empty. The scheduler does not wait for the port's need-mask stream, and
``PORT_MISSES`` does not count its absence. An event in which every
enabled port sends its burst goes out 31 cycles after its last beat on
the enabled ports, whatever the bank conflicts.

Cycle 0 of an event counts from the enabled port that finishes last. All
cycle numbers of this page, the pairing window and the good-map condition
of the next sections among them, then count from that cycle 0. Disabling
the port whose bursts end last therefore moves cycle 0 earlier by that
port's lead over the next enabled port, up to the 2 cycles of port skew,
and the pairing window and ``out_valid`` move with it. Enabling the port
moves them back. With any set of ports enabled, the map is good if its
beat 0 lies in the window ``-(RING_DELAY + 7) <= t <= -RING_DELAY``
counted from that cycle 0, is complete in cycle 5 and no new map starts in
its slot in cycles 4 to 19.

The spacing rule of the muon input counts from this cycle 0: an event's
cycle 0 must come at least 16 cycles after the one before it, each counted
from the ports enabled for it. The first event after a switch that disables the
latest port comes earlier by that port's lead, so with events 16 cycles
apart it comes only 14 cycles after the last event before the switch. Both
events may then be wrong, and later events are not affected. To keep every
event, disable the latest port where the events leave a gap of at least
its lead. Enabling it moves cycle 0 later and only widens the spacing. A map that pairs at the late edge of the
window (``t = -RING_DELAY``) misses after the latest port is disabled, and
one at the early edge misses after it is enabled again. Writing
``RING_DELAY`` smaller by the lead keeps such a map only if the new value
is still 14 or more, since the map must be complete in cycle 5.

The port gates, the scheduler's wait and ``PORT_MISSES`` take a new value
together, at one switch point between two events, so that every event
uses one value on every port. A write that the core side takes in cycle
``W`` (the register reads the new value from cycle ``W+1``) switches at
the end of the first cycle ``t`` after ``W`` in which no port that is
enabled in the old or the new value has had a beat on its link in cycles
``t-3`` to ``t``, or at the end of cycle ``W+32`` if
no such cycle comes first. The ports use the new value from cycle
``t+1``. The bursts of one event leave at most one cycle without a beat
among them, and two events on the ports are at least 9 cycles apart, so
the switch lies between two events: every event whose first beat comes
after cycle ``t`` uses the new value, and every earlier event the old
one. With events 16 cycles apart a switch comes within 12 cycles of the
write. The limit of 32 cycles is reached only if an enabled link sends
beats without a gap of four cycles, which is outside this interface, and
the event at the switch may then be wrong. Such a switch is taken beat by
beat: a beat in cycle ``t`` or earlier uses the old value, and a later one
the new value, so a burst that the switch cuts reaches its partition only
in part (a port being disabled) or not at all (a port being enabled). The
scheduler waits with the value that the port gates held three cycles
earlier, and an output word reports that value (see the output word).

* With no event in flight, the switch comes in the first cycle after the
  write, or once the last beat is four cycles old.
* With all four bits clear, no beat is taken and no event starts:
  ``out_valid`` stays low, the scheduler reads nothing, and
  ``MAP_MISSES``, ``PORT_MISSES`` and ``EVENTS`` do not count. Maps are
  still stored, and ``CALO_ERRORS`` still counts.
* The links of the ports being enabled or disabled count too, so the
  switch never cuts a burst. Only at the limit of 32 cycles can a link be
  in the middle of a burst. A port enabled then takes beats only after a
  cycle in which its link has none, so that burst is dropped whole, and a
  link that sends without a pause is never taken.
* A port enabled while its bursts still end up to 2 cycles after those of
  the other ports moves cycle 0 of the following events as described above.
* Of several writes before a switch, the last one is taken. The limit of
  32 cycles counts from the write that made the register differ from the
  value in use. A later write of another value does not restart it, and a
  write of the value in use stops it.
* A core reset sets ``PORT_ENABLE`` to 0xF and enables every port at once,
  so software writes it again with the rest of the configuration. A write
  in a transfer that a fabric reset drops may or may not take effect, as
  for any register.

Extrapolation
-------------

Each muon is moved to the calorimeter surface with two tables of the
partition (see the register map).

* ``aeta_bin = min(|eta| / 32, 7)``
* ``pt_bin = 0`` for ``pt < 4``, else ``floor(log2(pt)) - 1``
  (``pt`` 4 to 7 gives 1, 256 to 511 gives 7)
* ``deflection = PHI_TABLE[8*aeta_bin + pt_bin]`` (signed 8 bits), used with
  the sign ``+1`` if ``charge_sign`` is 0 and ``-1`` if it is 1, and as 0 if
  ``charge_valid`` is 0
* ``phi_calo = (phi + sign*deflection) mod 576``
* ``offset = ETA_TABLE[aeta_bin]`` (signed 8 bits)
* ``eta_calo = eta + offset`` for ``eta >= 0`` and ``eta - offset`` for
  ``eta < 0``, then clamped to -224 to 223

The window centre is row ``rc = (eta_calo + 224) / 16`` and column
``cc = phi_calo / 16``.

Isolation
---------

The window is rows ``rc-2`` to ``rc+2`` and columns ``cc-2`` to ``cc+2``
modulo 36. Rows outside 0 to 27 count as sums of 0.

* ``S``: the sum of the 25 window sums (10 bits)
* ``Q``: the sum of the 9 sums of rows ``rc-1`` to ``rc+1`` and columns
  ``cc-1`` to ``cc+1`` (9 bits)
* ``iso_abs = (S <= ABS_THRESHOLD)``
* ``iso_rel = (16*S <= pt * REL_WEIGHT)``
* ``quiet = (Q <= QUIET_THRESHOLD)``
* ``rank = pt + (iso_abs and iso_rel ? BONUS_ISO : 0) + (quiet ? BONUS_QUIET : 0)``
  (10 bits, it cannot overflow)

If the event's map is not good (see ring delay), ``S`` and ``Q`` are taken
as 0 for the output word, ``iso_abs``, ``iso_rel``, ``quiet`` and
``map_valid`` are 0, and the rank is ``pt``. The thresholds and bonuses are
those in force at the event's first beat on the partition's port.

Duplicate cancel
----------------

Each partition compares each of its muons ``a`` with each muon ``b`` of
its two phi neighbours (partitions ``p-1`` and ``p+1`` modulo 4) in the
same event. Both must have a quality above 0. They are duplicates if
``|eta_a - eta_b| <= 8`` and their phi distance, ``min(d, 576 - d)`` with
``d = |phi_a - phi_b|``, is at most 8. Muon ``a`` is cancelled if some
duplicate ``b`` has a greater ``{quality, pt}`` (compared as one 13-bit
number), or an equal one and comes from a lower-numbered partition. So of
two equal duplicates the one in the higher partition is cancelled, also
between partitions 3 and 0, and of equal copies in all four partitions the
one in partition 0 survives. Each comparison uses the other muon as
received, even if that muon is itself cancelled. The fields compared are
those of the input words, before extrapolation. A cancelled muon leaves
an empty entry.

Output word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 33:0
     - muon fields as received (``phi`` reduced)
   * - 34
     - ``iso_abs``
   * - 35
     - ``iso_rel``
   * - 36
     - ``quiet``
   * - 37
     - ``map_valid``
   * - 47:38
     - window sum ``S``
   * - 49:48
     - partition
   * - 52:50
     - lane (beat number in the burst)
   * - 62:53
     - ``rank``
   * - 63
     - status bit of the place, see below

An entry is empty, and bits 62:0 are 0, if its muon has quality 0, is
cancelled or was not received. Bit 63 of an empty entry carries status
like that of any other entry. Entries are ordered by the sort key
``{1, rank, 3 - partition, 7 - lane}`` for a non-empty entry and 0 for an
empty one, greatest first, so ties in rank go to the lower partition and
then to the lower lane. The partition's ``sort_data`` holds its L entries in
that order. ``out_data`` holds the eight greatest entries of all 4L.

From release 1.3, bit 63 of places 0 to 6 gives the status of the word,
that is of the scheduler's sweep that made it. The partition's
``sort_data`` keeps bit 63 at 0.

.. list-table:: Status bits (bit 63 of each place)
   :header-rows: 1

   * - Place
     - Name
     - Value
   * - 0 to 3
     - enable
     - bit ``p`` of the ``PORT_ENABLE`` value that the word's event used,
       in place ``p``
   * - 4
     - suspect
     - the word may be wrong: its sweep started less than 16 cycles after
       the previous sweep, or the next sweep started less than 16 cycles
       after it
   * - 5
     - map miss
     - the word's map was not good: its entries carry ``map_valid`` 0 and
       ``MAP_MISSES`` counts it
   * - 6
     - port miss
     - the word's sweep started on a port miss: an enabled port's need
       mask did not come, and ``PORT_MISSES`` counts it
   * - 7
     - reserved
     - 0

The scheduler starts one sweep per event, in cycle 5, and reads the map's
14 slots in cycles 5 to 18. Each sweep that reads all 14 slots gives one
word, 26 cycles after it started. A sweep started less than 14 cycles
after the one before it cuts that one short, and the sweep that is cut
gives no word. Within this interface the sweeps come at least 16 cycles
apart, so every word is the word of one event and no word has the suspect
bit set. The suspect bit marks every word that the rules of this page call
possibly wrong, since each of those cases brings two sweeps closer than
16 cycles:

* a latest port disabled while the events come 16 cycles apart (cycle 0
  moves earlier by the port's lead),
* an event whose next event comes less than 18 cycles after the end of
  its first burst while one of its ports is silent,
* a late burst, whose need mask starts a second sweep within 16 cycles of
  the first,
* a switch that the limit of 32 cycles forces while a link sends without a
  pause, when it moves cycle 0 of an event.

Map miss and port miss are the conditions that ``MAP_MISSES`` and
``PORT_MISSES`` count, for this word alone. The enable value is the one
that the scheduler waited with when the sweep started, which is the value
of the port gates three cycles earlier. For an event within this interface
it is the value that every beat of the event used. A core reset clears the
status, and the first sweep after it has no previous sweep.

Ring delay and map pairing
--------------------------

The twelve SRAMs hold 16 map slots. Each map that starts with
``calo_first`` goes into the next slot in turn (slot 0 first after a core
reset), and the slot records the cycle of its beat 0. A map is complete
from the fourth cycle after its beat 15.

An event is paired with the map whose beat 0 was in a cycle ``t`` with
``-(RING_DELAY + 7) <= t <= -RING_DELAY``, counted in the event's own cycle
numbers. The event's map is good if such a map exists, is complete in cycle
5, and no new map starts in its slot (``calo_first`` on the port) in
cycles 4 to 19. Otherwise the event
goes out with ``map_valid`` at 0, and ``MAP_MISSES`` counts it. A map is
complete in cycle 5 only if ``RING_DELAY`` is at least 14 when its beats
are consecutive. A slot keeps its map for 16 maps. On a stream of maps
every 16 cycles the next map in the slot starts 256 cycles after the
paired one, so the paired map is good only if ``t >= -236``. Every map in
the pairing window is then good with ``RING_DELAY`` up to 229, and only a
map at the late edge (``t = -RING_DELAY``) up to 236. A larger value loses
the map of every event. With maps every 17 cycles the bound is
``t >= -252`` and the two values are 245 and 252.

Timing of an event
------------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - -L+1 to 0
     - muon beats on the ports (the latest port)
   * - 4 to 17
     - slot ``k`` of the need mask on every partition's ``need_mask`` in
       cycle ``4+k``, ``need_valid`` with slot 0
   * - 5
     - the scheduler pairs the map and starts the sweep
   * - 6 to 19
     - slot ``k`` is read in cycle ``6+k``
   * - 9 to 22
     - slot ``k`` on the broadcast ports, ``bc_slot = k``
   * - 28
     - ``sort_valid`` and ``sort_data`` at every partition's port
   * - 31
     - ``out_valid`` and ``out_data``

The latency from cycle 0 to ``out_valid`` is 31 cycles for every event,
whatever the maps and muons hold. With events 16 cycles apart one event goes
out every 16 cycles. ``out_data`` (with its status bits) and ``sort_data``
keep their values between events. ``need_mask`` is 0 outside the 14 cycles of a stream. All
three are 0 after a core reset.

Register map
------------

Only 32-bit transfers (``ahb_size`` 2) to word-aligned addresses are taken.
Bits that a register does not define read as 0 and are ignored on write.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4B470005
     - bits 7:0 are L
   * - 0x004
     - ``RING_DELAY``
     - RW
     - 0
     - bits 8:0, the ring delay in core cycles
   * - 0x008
     - ``MAP_MISSES``
     - RO, write clears
     - 0
     - bits 15:0, events without a good map, saturating
   * - 0x00C
     - ``CALO_ERRORS``
     - RO, write clears
     - 0
     - bits 15:0, calorimeter framing errors, saturating
   * - 0x010
     - ``PORT_MISSES``
     - RO, write clears
     - 0
     - bits 15:0, events that started without the mask streams of all enabled
       ports, saturating
   * - 0x014
     - ``EVENTS``
     - RO, write clears
     - 0
     - bits 15:0, events sent out, wrapping
   * - 0x018
     - ``PORT_ENABLE``
     - RW
     - 0xF
     - bits 3:0, bit ``p`` takes muon port ``p`` and its partition into
       service (from release 1.1)

Partition ``p`` (0 to 3) has its registers at ``0x200 * (p + 1)`` plus the
offsets below. Writes to ``0xA00`` plus an offset reach all four
partitions. Reads there, and every access to 0x01C to 0x1FF and to 0xC00
to 0xFFF, end with ERROR.

.. list-table:: Partition registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000 to 0x0FC
     - ``PHI_TABLE[0..63]``
     - RW
     - 0
     - bits 7:0, signed phi deflection
   * - 0x100 to 0x11C
     - ``ETA_TABLE[0..7]``
     - RW
     - 0
     - bits 7:0, signed eta offset
   * - 0x120
     - ``ABS_THRESHOLD``
     - RW
     - 0x3FF
     - bits 9:0
   * - 0x124
     - ``REL_WEIGHT``
     - RW
     - 0xFF
     - bits 7:0, sixteenths
   * - 0x128
     - ``QUIET_THRESHOLD``
     - RW
     - 0x1FF
     - bits 8:0
   * - 0x12C
     - ``BONUS``
     - RW
     - 0
     - bits 7:0 ``BONUS_ISO``, bits 15:8 ``BONUS_QUIET``
   * - 0x130
     - ``DROPPED_BEATS``
     - RO, write clears
     - 0
     - bits 15:0, dropped muon beats, saturating

Offsets 0x134 to 0x1FC end with ERROR. A write to ``ID`` ends with ERROR.

AHB-Lite transfers
------------------

An address phase is taken when ``ahb_sel``, ``ahb_ready`` and
``ahb_trans[1]`` are high at a rising edge of ``hclk``. IDLE and BUSY
transfers get a zero-wait OKAY. A taken transfer is answered as follows.

* ``ahb_size`` other than 2, ``ahb_addr[1:0]`` not 0, a read of the write
  alias, a write to ``ID``, or a core in reset: a two-cycle ERROR at once
  (``ahb_readyout`` low with ``ahb_resp`` high, then both high), and
  ``ahb_rdata`` keeps its value. No register changes.
* Otherwise the bridge passes the access to the core clock and holds
  ``ahb_readyout`` low until the core side answers. A register access then
  gets one cycle of OKAY with the read data. An unmapped address (see the
  register map) is answered by the core side too, with the two-cycle ERROR
  in place of the OKAY, and ``ahb_rdata`` may change in its first ERROR
  cycle. No register changes.

The request and its acknowledge form a four-phase handshake, with a
two-flip-flop synchronizer each way. The core side raises the acknowledge
at most 6 ``clk`` cycles after the request rises and drops it at most 3
``clk`` cycles after the request falls, and the fabric side acts on either
change by the third rising edge of ``hclk`` after it. On an idle bus the
answer therefore begins less than 3 ``hclk`` cycles plus 6 ``clk`` cycles
after the address phase of a read, and one ``hclk`` cycle later for a
write. That is at most 5 wait cycles for a read and 6 for a write with
``hclk`` at 50 MHz or at 40 MHz. A transfer right behind another waits
first for the handshake of the one before to return to 0, so its answer
begins less than 5 ``hclk`` cycles plus 9 ``clk`` cycles after its address
phase, which is at most 8 wait cycles at 50 MHz and at 40 MHz. A bus
timeout must allow this longest wait.

The write data is taken in the data phase. Transfers are done one at a
time and in order. ``ahb_rdata`` is 0 after a fabric reset and changes only
in the first cycle of the answer to a transfer that the core side answered,
so it is valid in the OKAY cycle of a read.

A core reset (``rst_n`` low) ends a transfer in flight with the two-cycle
ERROR. This holds in every phase of a read or a write: while the bridge
takes the write data, while the transfer waits for the core side, and
after the core side has done the access but before its answer has reached
the bus. Every core reset sets a flag on the fabric side at once, whether
``hclk`` runs or not, and the fabric side sees the flag through a
two-stage synchronizer on ``hclk``. While it sees the flag it ends the
transfer that it has passed on, and answers every new address phase with
the two-cycle ERROR at once. So ``ahb_readyout`` is high again, for the
second ERROR cycle, by the fifth rising edge of ``hclk`` after ``rst_n``
falls, or, where ``hclk`` stood still when ``rst_n`` fell, by the fifth
rising edge after it starts again. A transfer whose address phase comes
after ``rst_n`` falls, before the fabric side has seen the flag, ends the
same way, by the later of that edge and the third rising edge after its
address phase. Such a transfer does not count as answered, so
``ahb_rdata`` keeps the value that it had before the transfer. Only a
transfer whose access the core side had finished before ``rst_n`` fell can
end with its OKAY and read data instead, in a cycle that begins by the
third rising edge of ``hclk`` after ``rst_n`` falls. A core reset
therefore never stalls the bus, however short it is and wherever it falls
against ``hclk``.

The fabric side alone decides which transfers a core reset ends, and the
core side takes no access that the fabric side ends with ERROR. The
fabric side clears the flag once the core reset is over, once it has
seen the flag and when it has no access passed on; the core side takes
accesses only once it has seen the flag cleared through a synchronizer of
its own, and the fabric side passes accesses on only once its own
synchronizer shows the flag cleared. So a write answered ERROR after a
core reset changes no register, a write answered OKAY has taken effect,
and a read answered OKAY carries the value of the register that it reads.
The reset clears every register that a write can reach, so a write whose
access the core side had done before ``rst_n`` fell is undone by the
reset whatever its answer.

Accesses that meet
------------------

* A register write and an event that reads the register: thresholds,
  bonuses and both tables take effect for the events whose first beat on
  the partition port comes at least 2 cycles after the write ends on the
  core side. An event already in the partition keeps the ``ABS_THRESHOLD``,
  ``REL_WEIGHT``, ``QUIET_THRESHOLD`` and ``BONUS`` values sampled at its
  first beat. The tables are read for each muon from its own beat, in cycle
  ``a+1`` of beat ``a``, so a table write that lands between two beats of a
  burst reaches the later muons of that event only. The bus cannot tell the
  core-side cycle, so to the bus the order of a write and an event in
  flight is free.
* The scheduler pairs with a copy of ``RING_DELAY`` that is registered
  beside it, so a new value pairs an event only if the register already
  holds it in the event's cycle 2, three cycles before the pairing in
  cycle 5. The OKAY of the write comes later than that on the bus, so
  every event whose first beat comes after the OKAY pairs with the new
  value. An event that is already arriving when the write is made may pair
  with either value, so the order of the two is free. To change the delay
  without such an event, write it while no muons arrive.
* A counter that is written in the cycle in which it counts reads 0 after
  the write (the clear wins).
* A ``PORT_ENABLE`` write and the events on the ports: an event uses the
  old or the new value by the switch point above. The bus cannot tell the
  core-side cycle, so the order of the write and an event in flight is
  free. Every event whose first beat comes 32 or more cycles of ``clk``
  after the write's OKAY uses the new value.
* The SRAM write port and the read port never meet on one address of a
  good map: if the writer starts a map in the slot that is being read, the
  event's map is not good.
* A write alias access and a read of one partition cannot meet, since the
  bridge does one transfer at a time.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First edge that takes input
     - Clears
   * - ``rst_n``
     - 2 ``clk`` cycles
     - the fourth rising edge of ``clk`` at which ``rst_n`` is high
     - every register on ``clk``, at the top and in the partitions, SRAM
       slot records, counters, tables and ``RING_DELAY``; not the SRAM
       contents
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - the third rising edge of ``hclk`` at which ``hresetn`` is high
     - the fabric side of the bridge only

Both resets assert asynchronously. ``rst_n`` is released through a
two-stage synchronizer and then through one registered stage in each
region that it clears: the map writer, the read scheduler, the bridge's
core side, the top's registers, the merge and each partition. Every region
leaves reset on the same edge, so the core takes beats from the fourth
rising edge of ``clk`` at which ``rst_n`` is high. The bridge's core side
takes requests once the fabric side has cleared its core reset flag, as
the last paragraphs of this section give.
``hresetn`` is released through a two-stage synchronizer on ``hclk``.
Before the edge given in the table a domain takes nothing: in
a core reset ``out_valid`` is low and every calorimeter and muon beat is
dropped, and in a fabric reset no address phase is taken.

The minimum low times follow from what each reset must clear. Every
register that a reset clears has an asynchronous reset and is cleared as
soon as the reset arrives, and the release path keeps the core regions in
reset for three more ``clk`` edges after ``rst_n`` rises (the fabric side
for two ``hclk`` edges). Registers without a reset hold data that a
cleared valid bit qualifies, or the partition number. The bridge's
handshake needs no clock edge either. The core reset clears the
acknowledge and sets the core reset flag at once, and the flag stays set
until the fabric side has seen it through its synchronizer, ended the
transfer that the reset cut off and cleared it. The fabric reset clears
the request. The block itself therefore needs no more than
the pulse width of its cells. The minimum is set by the logic outside it
that takes the same reset on the same clock, such as the bus master and
the receiver of ``out_data``, which must see the reset low at a rising
edge with setup and hold met. 2 cycles give such an edge in any phase. A
pulse that no edge sees clears ``ahb_readyout``, ``ahb_rdata`` and
``out_data`` here while the master and the receiver go on, so that a
transfer in flight can end with OKAY and data 0.

A core reset alone ends any transfer in flight with ERROR, as described
under AHB-Lite transfers. The fabric side clears the core reset flag at
the first rising edge of ``hclk`` at which three things hold: the core
reset has ended (it ends at the edge of ``clk`` before the edge from which
the core takes beats), the fabric side's synchronizer shows the flag, and
the fabric side has no access passed on (it drops the one that the reset
ended at the edge at which it begins the ERROR). An address phase up to
the second rising edge of ``hclk`` after that edge gets ERROR, and a later
one is passed on to the core side, which by then has seen the flag
cleared and answers it as on an idle bus. Counted from the reset, an
address phase can get ERROR up to the later of the third rising edge of
``hclk`` at or after the edge from which the core takes beats and the
sixth rising edge after ``rst_n`` falls (where ``hclk`` stood still when
``rst_n`` fell, the sixth after it starts again). With ``hclk`` running at
50 MHz and a reset of at least 2 ``clk`` cycles that is the fourth rising
edge of ``hclk`` at or after the edge from which the core takes beats, at
the latest. If ``hclk`` was stopped when a core reset fell, a transfer
whose address phase comes by the sixth rising edge of ``hclk`` after it
starts again can therefore end with ERROR, however long ago the reset
ended, and one at the first edge always does. The bridge's core side
takes requests from the fourth rising edge of ``clk`` after the clearing
edge. The fabric side's copy of the flag follows the flag while the
fabric side is itself in reset, so after both resets the same rule holds:
ERROR up to the second rising edge of ``hclk`` after the clearing edge.

Each edge in this section and under AHB-Lite transfers assumes that every
synchronizer takes a change at the first rising edge of its clock after
it. Where a change meets an edge, a synchronizer can take it one edge
later, and the core reset flag can stay set one edge longer after the
reset ends; each such delay moves the answer by one edge of the clock
concerned, so the end of the window in which ERROR is possible after a
core reset can come up to three ``hclk`` edges later.

A fabric reset alone drops the transfer in flight. A write in that
transfer may still take effect on the core side. After either reset alone
the next transfer is answered correctly: each side acts on the other
side's handshake line only after it has seen that line low.

When ``test_mode`` is high both synchronizers and the region stages are
bypassed, so each domain takes input from the first rising edge of its
clock at which its reset is high, and ``scan_en`` opens every clock gate.

Two-lane derivative
-------------------

Release 1.4 adds ``kasama_gmt_l2``, the same block with ``L = 2`` lanes
in each partition (``iso_partition_l2``). An event carries at most eight
muons, and every one that is not cancelled reaches ``out_data``. Every
rule of this page holds for the derivative with ``L = 2``. What you see
differently:

.. list-table::
   :header-rows: 1

   * - Item
     - ``kasama_gmt``
     - ``kasama_gmt_l2``
   * - Burst on a muon port
     - 1 to 5 beats, to lanes 0 to 4
     - 1 to 2 beats, to lanes 0 and 1. A third valid beat in a row is
       dropped and counted in ``DROPPED_BEATS``
   * - Earliest first beat of a port's next burst, with events 16 cycles
       apart
     - cycle 10
     - cycle 13
   * - Partition's ``sort_data``
     - 320 bits, 5 entries
     - 128 bits, 2 entries
   * - ``out_data``
     - the best 8 of 20 entries
     - all 8 entries, best first, with empty entries (no muon, or a
       cancelled one) last
   * - ``ID``
     - 0x4B470005
     - 0x4B470002
   * - Scan chain lengths
     - as given for ``scan_in``
     - shorter, in step with the flip-flops

The earliest next burst follows from the spacing rule of the muon input.
A port whose burst ends in cycle 0 of one event may end its next burst 2
cycles early, in cycle 14, and a two-beat burst then starts in cycle 13.

The ports and their edges, the register map with its addresses and reset
values, the output word with its status bits of release 1.3, the
latency of 31 cycles, the throughput of one event every 16 cycles, the
clocks, the resets and the modes stay as they are. In the derivative the
status bits are part of the RTL, and they mean what the output word
section gives.
