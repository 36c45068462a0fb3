Design review
=============

The plan was reviewed twice by reviewers who had only the requirements and
the plan. Each finding below was worked through a concrete case, and each
one that held changed the plan before the RTL was written. The last column
names the bench run and the test in it, or the flow run, for each case. It
says covered where that test runs the failing case itself.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With events 16 cycles apart, the next event's first muon replaced
       the read slot, the lane origins and the cancel flags while the last
       event's sweep still ran. A window at row 24 lost local word 12.
     - serious
     - Event contexts: every per-event item has a register for each stage
       in which it lives (specification, event contexts).
     - Covered by bench runs ``workload`` (events 16 cycles apart, each
       with its own map and muons), ``spacing`` (17 cycles apart) and
       ``edges`` (a window at row 24 in the last lane, then another event
       16 cycles later).
   * - R2
     - A cancelled muon was only sorted last, so with few muons the
       duplicate reached the output.
     - serious
     - A cancelled muon becomes an empty, all-zero entry before the local
       sort.
     - Covered by bench run ``cancel`` (one muon seen twice across 0/1 and
       across the 3/0 wrap, among empty entries).
   * - R3
     - Choosing the slot by the count of complete maps paired events with
       the wrong map when the two streams arrive in 16/17-cycle gaps, and
       a calorimeter outage left every later event on a stale map.
     - serious
     - Superseded by the fix of the second review's case 1: pairing by the
       cycle distance between map and muons, with a start time and a
       complete bit in each slot record.
     - Covered by bench runs ``spacing`` (both streams in 16/17-cycle
       patterns of different phase) and ``outage`` (a calorimeter outage
       and a map without ``calo_first``).
   * - R4
     - After a fabric reset alone, a new request could complete on the
       acknowledge of the old transfer and return old data.
     - serious
     - Each side acts on the other side's line only after seeing it low.
       The copies of the other side's line reset to 1.
     - Covered by bench run ``ahb``, test of a fabric reset in each
       ``hclk`` cycle of a partition read and write, with an access at the
       first address phase that the fabric side takes after it, and by
       ``resets``, test of both resets in each ``clk`` cycle of a read and
       a write.
   * - R5
     - With merge stage B at the east end, cuts of the south band carried
       up to 1,410 nets against about 750 tracks.
     - serious
     - Stage B stands beside stage A(2/3), so no cut carries two 512-bit
       bundles. The band width follows the congestion map.
     - Global route of the top, with its congestion map in the run record.
   * - R6
     - The ring wrap from partition 3 to partition 0 had a 20 um strip
       west of partition 0 with 64 tracks for 66 nets.
     - serious
     - The partition row starts at x = 50 um.
     - Covered by the floorplan check in CI (50 um west of partition 0).
       The routing of the wrap nets rests on the top's global route.
   * - R7
     - Sign-off's utilization counts the partitions as macros, which gives
       about 65% at the top for any outline within 7 mm2.
     - serious
     - The project's floorplan check measures the specification's
       definitions (partition: cells and taps over the core; top: top cells
       and SRAMs over the core less partitions and channels).
     - Covered by the floorplan check in CI, which measures both
       definitions on the placed levels.
   * - R8
     - A half-cycle SRAM read rested on the 25 C typical view. The PDK's
       only 100 C view of a like macro is 2 to 4 ns too slow for it.
     - serious
     - The first fix (capture at the next falling edge) failed the second
       review (case 2). The read keeps half a cycle, as the requirements
       state, with a rising-edge capture beside the macro. Its slack is
       reported apart and marked as an estimate on the typical view.
     - SRAM read paths in each timing report, an estimate on the typical
       view. Covered in simulation by every model-driven bench run, since
       the kit's model makes ``dout1`` unknown after the rising edge.
   * - R9
     - The latency was miscounted by one cycle.
     - minor
     - Recounted register by register: 30 cycles (specification,
       partition pipeline).
     - Covered by bench run ``workload``, which checks that every event
       has the same latency and that it is the specification's 31 cycles
       (``latency_cycles``).
   * - R10
     - The SRAM stack overran its region by 2.5 um.
     - minor
     - The floorplan gives exact row positions.
     - Covered by the floorplan check in CI (three SRAM rows, every macro
       inside the die and none overlapping).
   * - R11
     - The SRAM read port's pins are not all on the read edge.
     - minor
     - The scheduler's per-bank address registers are placed by the
       placer near each macro's own pins.
     - Timing of the placed and routed top. The scheduler's paths are
       still open in ``signoff/pending``.
   * - R12
     - About 650 pins on the partition's 530 um north edge exceed the
       slots of one layer.
     - minor
     - North and south partition pins use met2 and met4 at one-track
       spacing.
     - Covered by the floorplan check in CI (pin layers of each edge).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Pairing by event numbers counted since reset depends on where in the
       traffic the reset ended. With maps at cycles 0, 17, 34 and 51 and
       muons 42 cycles later, a reset ending at cycle 36 needs a delay of
       3 events and one ending at 45 needs 2, so one setting pairs some
       events with another crossing's map and marks them valid.
     - serious
     - ``RING_DELAY`` is a number of core cycles. Each slot records the
       cycle of its first beat, and an event pairs with the map that
       started 0 to 7 cycles before its delay.
     - Covered by bench run ``resets``, test of traffic with resets (good
       maps after the power-up reset and after a core reset from which the
       maps lead the events by one more, with one delay setting), and by
       ``outage``.
   * - S2
     - The macro drives ``dout1`` after the falling edge and stops at the
       next rising edge. A capture at the following falling edge takes
       data that is gone, which Liberty's falling-edge arc and a model
       that holds ``dout1`` both hide.
     - serious
     - The read-side register captures at the rising edge at the end of
       the low phase, beside the macro. The broadcast register follows, so
       the latency is unchanged.
     - Covered by every model-driven bench run (the kit's macro model
       makes ``dout1`` unknown after the rising edge).
   * - S3
     - Loaded in cycle 4, the lane's capture register was replaced by the
       next event in cycle 20 while slots 11 to 13 were still captured.
     - serious
     - The lane loads its capture context at broadcast slot 0 (cycle 10)
       and the later fields go on in the sum and isolation stage registers.
     - Covered by bench runs ``workload`` (events 16 cycles apart) and
       ``edges`` (windows at row 24 in the last lane).
   * - S4
     - With the output delay referenced to the corner pin, a balanced tree
       of about 3.5 ns leaves too little of the 4.4 ns budget's cycle for
       the output path.
     - none as stated
     - Port budgets count from the mean clock arrival at the port registers,
       as sign-off measures them, so insertion does not use up the budget.
       The output register stands in the east strip beside its pins, and
       sign-off's port-register check holds its clock near the mean.
     - Sign-off timing, port budgets and clocks.
   * - S5
     - Nothing defined skew between the four muon ports. With port 3 one
       cycle late, its mask missed the sweep and its list missed stage A.
     - serious
     - The four bursts may end up to 2 cycles apart. The sweep starts when
       the fourth mask arrives, or two cycles after the first, and the
       partitions take all later timing from broadcast slot 0.
     - Covered by bench runs ``spacing`` (fixed skews of 1 and 2 cycles)
       and ``random`` (skews of 0 to 2 cycles and silent ports).
   * - S6
     - No partition port carried the lap bits, a word half overwritten
       could carry the old lap with new sums, and lanes that read before
       the overwrite kept map-valid.
     - serious
     - The scheduler decides the map-good bit from the writer's own state
       and sends it with broadcast slot 13, and every lane applies it to
       the event. The lap bits are gone.
     - Covered by bench run ``overwrite`` (the writer in the active slot
       in cycles 4 and 19, and just outside in cycle 20).

Review of the rank merge
------------------------

The merge of two stages of whole words gave way to a rank stage and a
chain of half words (latency 31). The change was reviewed in the same way,
from the requirements, the plan and the changed pages and RTL. A model of
the rank against the full 16-bit key matched the top eight in 200,000
random cases with ties, empties and extreme ranks, and the cycle trace,
the hold of ``sort_data`` through the two placement cycles and the output
word held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - With port 3 silent and ports 0 to 2 ending at cycles e, e+1 and e+2,
       the event goes out at e+33, 31 cycles after the last beat, not 33 as
       the pages said. Without skew a silent port's event goes out 33
       cycles after its last muon, two over the limit (32 before the
       change).
     - minor
     - The pages give 33 cycles from the end of the first burst. A silent
       port stays a link fault that ``PORT_MISSES`` counts, outside the
       limit, and the README lists it.
     - Covered by bench run ``random``, whose silent-port events go out
       33 cycles after the first burst.
   * - M2
     - The pages placed each slice under its own partition, but slice 0
       stands under partition 1 and the place selects in the rank stage.
     - minor
     - The pages and the flow's comments say where the placer puts them.
       No cut overflows because of it.
     - Top global route, with the cut counts in the run record.
   * - M3
     - The south band's last hot gcells (up to 416%) lie inside the rank
       stage, where up to 280 key nets feed 15 comparators each.
     - minor
     - None yet. The band's excess fell to about 2% of the top's, and the
       rank stage is the first place to pad if the routed top needs it.
     - Top route and the run record of the merge.
   * - M4
     - The rank stage's worst path from ``sort_data`` to the place selects
       leaves 0.21 ns of the partition's 7.0 ns output budget after the
       tree, and the latency has no cycle left to give.
     - minor
     - The routed top's timing must hold these endpoints.
     - Timing of the routed top and flat timing.

Release 1.1: port enable
------------------------

The plan of release 1.1, the ``PORT_ENABLE`` register built as a
functional ECO on the routed top of 1.0, was reviewed once with only the
requirements, the interface and specification pages and the plan at
hand, hunting faults at mode changes and limits. E1 to E5 are the
findings that shaped the request before the plan was written. P1 to P5
come from the review of the plan. Each serious finding names the bench
test or the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The port gates and the scheduler took the enable at different
       times. With ports 0 to 2 ending in cycle -2 and port 3 in cycle 0,
       a write clearing bit 3 in cycle -2 left port 3's burst gated in
       while the scheduler stopped waiting for it: a late stream, a second
       sweep and a ``PORT_MISSES`` count for a disabled port. A per-burst
       rule broke events for writes in 11 of the 16 cycles.
     - serious
     - One switch point for the gates, the wait and the counter, in a gap
       between events, with the wait three cycles behind the gates
       (interface and specification, port enable).
     - Bench run ``switch``: a write in each of the 16 cycles of an event
       with port 3 two cycles late, disabling and enabling it, and the same
       with port 1 two cycles early. Events 16 cycles apart then break the
       spacing rule once at each disabling switch, as the interface page
       now states, and those two events are left unjudged.
   * - E2
     - Disabling the port that finishes last moves cycle 0 two cycles
       earlier. A map at the late edge of the pairing window then misses
       for every event, and ``out_valid`` moves against the crossing.
     - serious
     - The interface page states the shift and the good-map condition for
       any set of enabled ports.
     - Bench run ``ports``: maps at both edges of the pairing window with
       port 3 disabled and enabled.
   * - E3
     - "Equivalent to 1.0 with the register at 0xF" could not hold, since
       1.0 answers 0x018 with ERROR and its bench checks that.
     - minor
     - The unmapped-address case moves to 0x01C in the test patch. The
       check against 1.0 passes only at the points that ``eco/points.txt``
       lists and explains.
     - ``make equiv-eco-diff``, and ``make equiv-eco-diff-fault``, which
       sees it fail on a deliberately wrong patch.
   * - E4
     - The frozen table and the ECO's goals failed or were circular: swept
       gates are removed cells, a resized cell moves, and "the patch's own
       count" is no fixed bound.
     - serious
     - Swept cells and new flip-flops under ``except`` with the reason, no
       resized cell, and fixed goals: 0 moved, 0 resized, 63 removed and
       358 added at most.
     - Sign-off's ``frozen`` and ``goals`` checks of the ECO's
       configuration.
   * - E5
     - Importing whole register cones missed the port gate, which has no
       register behind it, and would have copied the hundreds of gates that
       the sweep start feeds.
     - serious
     - Only the logic that differs between matched nets comes in, with the
       partitions' ``mu_valid`` pins as match points, and the changed
       points are the ``arrived`` registers' inputs, not the sweep start.
     - The ECO's run record (cells and nets added, removed and rerouted).
   * - P1
     - The quiet run watched only the open ports. A port being enabled
       whose burst of the same event began before the others ended (5
       beats in cycles -6 to -2 against one beat in cycle 0) was closed at
       the switch, its burst dropped, while the wait already counted it:
       a sweep in cycle 7, a ``PORT_MISSES`` count and a 33-cycle event,
       for writes in 6 of the 16 cycles.
     - serious
     - Each port keeps its own quiet run on its raw link, and the switch
       waits for every port enabled in the old or the new value.
     - Bench runs ``switch`` (port 3 enabled in each of the 16 cycles) and
       ``ports`` (each port enabled across a run of beats, two idle cycles
       and a burst, where the switch waits for four idle cycles).
   * - P2
     - "Unless ``RING_DELAY`` is written with the shift" was false where
       the delay less the lead falls under 14: the map is then incomplete
       in cycle 5.
     - minor
     - The interface page states the condition of 14.
     - Bench run ``ports``, with ``RING_DELAY`` written again after the
       switch.
   * - P3
     - The register table still described ``PORT_MISSES`` as counting
       events without all four streams.
     - minor
     - It now counts events without the streams of all enabled ports.
     - Bench run ``ports``, which reads ``PORT_MISSES`` with ports
       disabled.
   * - P4
     - The scan inputs of the flip-flops after each new one in its chain
       differ from 1.0, and bits 31:4 of the read data do not.
     - minor
     - The equivalence against 1.0 holds ``scan_en`` at 0 and lists the
       read data bit by bit. The scan shift simulation covers the chains
       at their new lengths. Since release 1.1 a second run leaves
       ``scan_en`` and ``test_mode`` free, compares the scan outputs, and
       lists the 11 changed scan inputs in ``eco/points_shift.txt``.
     - ``make equiv-eco-diff``, ``make equiv-eco-diff-shift`` (seen to
       fail on two swapped scan inputs, ``make
       equiv-eco-diff-shift-fault``) and ``make scan-eco``.
   * - P5
     - The plan held no bench patch, so the mutants of the new logic would
       survive.
     - minor
     - The test patch in ``eco/`` adds the port-enable runs.
     - Sign-off's bench, coverage and mutant checks of the ECO's
       configuration.

Release 1.2: spare cells in the next base
-----------------------------------------

The plan of release 1.2, which folds the port enable into the RTL and
lays out both levels again with groups of spare cells, was reviewed once
with only the requirements, the specification and interface pages and
the flow at hand, hunting faults in the spares' reach, their clocks and
their scan wiring. S1 to S5 are its findings, each fixed in the plan
before the flow was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The write channel had no group. It holds the write-side registers of
       eight banks from x = 220 to 2410 um, one SRAM height from both the
       broadcast band and the read channel, so none of its cells but those
       at the west end lay within 300 um of a group.
     - serious
     - The write channel is a region of its own, with the groups that its
       cells need.
     - The floorplan check's largest distance from a logic cell to a
       group, on the placed and the routed top.
   * - S2
     - The channels between partitions had no spares. The nets that cross
       the 860 um partition row (the merge's reset, the port enables) keep
       their repeaters in the 29.84 um channels, and a metal-only fix of
       such a net would have found spare buffers some 870 um apart.
     - serious
     - A group of gates, buffers, a delay cell and diodes at mid-height in
       each channel.
     - The floorplan check, and the metal-only trial's net across the
       partition row.
   * - S3
     - Spare flip-flops could stand on the wrong clock branches, and the
       fabric clock had none. The top's tree assigns sinks by position, so
       a flip-flop in the west margin or a channel would be a lone sink
       over 400 um from its leaf, as the 1.1 ECO's were (insertion 7.019 ns
       and skew across levels 0.985 ns before they were moved). None of the
       bridge's ``hclk`` flip-flops had a spare on its clock.
     - serious
     - Flip-flops only where a leaf tree of their region reaches them, none
       in the west margin or the channels, and an ``hclk`` flip-flop on
       chain 20 in each group of the north strip.
     - Clock targets, and the floorplan check (every spare flip-flop on a
       chain of its clock).
   * - S4
     - Nothing showed that the spares suffice, and the ECO stage could not
       make a metal-only fix. The fix on record added 142 gates, 37
       flip-flops and 148 buffers, while a minimum group had one buffer for
       seven gates, and the stage removes fillers, creates cells, repairs
       by adding cells and places fill, each of which changes the base
       layers.
     - serious
     - A mix sized from the 1.1 figures with six buffers in each top group,
       and a metal-only mode of the ECO stage.
     - The metal-only trial on a copy of the routed top: sign-off's
       ``frozen`` (base layers), ``equiv`` and ``slack``, and its GDS XOR
       with changes on the metal and via layers only.
   * - S5
     - The spares rule contradicted the scan wiring. "Every spare input
       tied and every output open" fails on every correct group, since a
       spare flip-flop takes its scan data from the chain, its scan enable
       from ``scan_en`` and its clock from the tree, and its output drives
       the next scan data.
     - serious
     - The rule is stated pin by pin (specification, spare cells).
     - The floorplan check's pin rules, seen to fail on a layout with one
       spare input moved onto a functional net.

Release 1.3: word status in metal
---------------------------------

The plan of release 1.3, which puts the status of each word into bit 63
of its places as a metal-only change of the routed 1.2 top, was reviewed
once with the requirements, the interface and specification pages, the
RTL and the record of the metal-only trial at hand, hunting faults in
ordinary operation, at the limits and at mode changes. T1 to T4 are its
findings, each fixed in the plan before the work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - The model's new bits would have failed the 1.2 bench. Written into
       every case's expected words, which continuous integration
       regenerates and compares, they would fail the 1.2 bench, which
       compares all 512 bits, on the 1.2 RTL, and with it the bench check
       of the base.
     - serious
     - The 1.2 cases stay byte-identical, and the model writes the status
       into files of its own (``status.hex``) that only the patched bench
       reads.
     - The model's check that every case regenerates identically, and the
       1.2 top's bench in the release run.
   * - T2
     - The equivalence point list could not pass. Every used spare
       flip-flop keeps its 1.2 name and gets a new next state, which the
       comparison reports as unexpected, and place 7 keeps its driver, so
       its output never differs and would be reported as missing.
     - serious
     - The list names the output ports of bit 63 in places 0 to 6 and each
       used spare flip-flop, and the comparison with ``scan_en`` free a
       list of its own.
     - The equivalence against 1.2 in both modes, and its run on a netlist
       with two scan inputs swapped.
   * - T3
     - Status per event failed where words and events differ. With ports 0
       to 2 ending in cycle 0 and port 3 in cycle 3 at 16-cycle spacing,
       the late stream's sweep cuts the first before slot 13, the next
       event's sweep cuts the late one, and the event gives no word while
       ``PORT_MISSES`` counts two.
     - serious
     - The status is per word (per sweep), suspect where a sweep starts
       less than 16 cycles after the one before or is followed by one
       within 16. The interface page says that a late burst can remove or
       add a word, and the model predicts words by sweeps.
     - The bench run ``late_burst``, which compares the status of every
       word, with words removed and added.
   * - T4
     - The interface page had two spacing rules. With port 0 last in cycle
       0 and port 1 in cycle -2 in one event, and port 1 last in cycle 14
       and port 0 in cycle 12 in the next, each port finishes 16 cycles
       after its own previous burst while the cycle 0s are 14 apart, and
       the sweep clears store entries that the next event has just
       written.
     - serious
     - The page states the cycle-0 rule alone, and the random runs vary
       the skew under it.
     - The bench run ``random_skew``, and no suspect bit in any run within
       the interface.

Release 1.4: the two-lane derivative
------------------------------------

The plan of release 1.4, a derivative of the block at L = 2 hardened in an
outline of its own beside the released L = 5 design, was reviewed once
with the requirements, the locked limits of both derivative levels, the
specification and interface pages, the RTL, the README and the ECO build
at hand, hunting faults in ordinary operation, at the limits and mode
changes, and against the budgets. Only the validation of the two limits
files was run, and they match the requirements at L = 2. U1 to U4 are its
findings, each fixed in the plan before the work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - U1
     - The south band was too low for the output pins. ``out_valid`` and
       ``out_data`` are 513 pins on the east edge, which on met3 need at
       least 350 um of edge (the released top places them from y = 10 to
       420 um). A band of 200 um leaves about 115 vertical tracks east of
       partition 3 for some 250 output nets and the 68 nets of the ring
       wrap.
     - serious
     - The first cut keeps the band at 352 um, which gives about 2460 x
       2340 um (5.76 mm2, aspect 1.05) and about 52% at the top before any
       band grows (specification, two-lane derivative).
     - The derivative's first global route and the floorplan check's
       utilization at the top (first pass of the derivative): the band
       keeps 352.24 um, the top places at 43.9%, and the global route's
       hottest gcells (356%) still sit at the output registers and pins
       at the east end of the band, a cluster of logic that the band's
       height does not move. Open.
   * - U2
     - The plan stated no overflow as a result. The derivative keeps the
       west strip, the calorimeter pins, the broadcast band and the
       partitions' x positions, so the L = 5 map's hot spots at the
       calorimeter entry (up to 500%) and at the broadcast band's mouths
       come back. The south band's half-word bundle, ring wrap and output
       registers do not shrink with L, and the plan described the
       two-stage merge that the rank merge replaced.
     - serious
     - No overflow is a goal that the first global route must show. The
       band heights come from the derivative's own map, starting at those
       hot spots, and the merge is described as released.
     - The first global route's overflow and its congestion map (first
       pass of the derivative): 49,858 tracks with the released band
       heights, the L = 5 hot spots back as the review said; 2,329 tracks
       with the bands that the map asked for, at 6.937 mm2. Open, in the
       pending list with the clusters that the map names.
   * - U3
     - Sharing the source could break the released L = 5 design. The ECO
       build applies every patch in ``eco/`` to a copy of ``rtl/`` and
       ``tb/``. Folding the status function into ``rtl/`` would keep the
       1.2 netlists but stop the 1.3 patch from applying, a derivative
       patch in ``eco/`` would be swept into the ECO, a read-once check
       written into the bench file would break the 1.3 bench patch, and
       the top's floorplan script names ``iso_partition``, the band
       heights and the output pin range.
     - serious
     - The derivative builds from a copy of ``rtl/`` with the 1.3 patch
       applied, and its own settings stay out of ``eco/``. The read-once
       check stands in a checker of its own, bound to the bench. The shared scripts take
       the derivative's values without changing those of L = 5.
     - The release run, which rebuilds the 1.2 levels' final DEFs and the
       1.3 ECO's final DEF and netlist by SHA-256, and the 1.3 bench on the
       ECO's netlist. ``make signoff`` of ``48e8648`` from a clean checkout,
       with the shared scripts of the derivative, rebuilt 82415a41
       (partition), e1d804f6 (top), 87ac0e2b (ECO DEF) and 157bef0e (ECO
       netlist), and ``kasama_gmt-eco`` with the renewed bench patch, its
       gatesim on the ECO's netlist included, gave SIGNOFF PASS with 32
       checks.
   * - U4
     - The earliest next burst is cycle 13, not 15. Bursts are 1 to L
       beats and the four bursts of an event may end up to 2 cycles apart,
       with a skew that may change between events. A port that ends in
       cycle 0 and ends its next burst 2 cycles early does so 14 cycles
       later, so at L = 2 its next first beat is in cycle 13. There the
       need decoder's first mask of the next event meets its last shift,
       in the ``g_no_tail`` branch that no L = 5 build uses.
     - serious
     - The plan and the pages state bursts of 1 to 2 beats and cycle 13
       (specification and interface, two-lane derivative).
     - A bench run at L = 2 with one port's two-beat bursts 14 cycles
       apart, and one with bursts of one beat: ``early_burst`` (24 bursts
       14 cycles after the port's last, 16 of them two beats from cycle
       13) and ``short_bursts`` (every mix of one- and two-beat bursts)
       pass in sign-off's bench of both derivative levels.

Release 1.4: closure at the 55% outline
---------------------------------------

The closure plan of release 1.4, which sizes the derivative's top by its
55% target instead of by its congestion map, was reviewed once with the
plan's derivative section, the requirements, the specification, the first
pass's record, sign-off excerpts and pictures, the pending list, the
floorplan, region and pin scripts, the floorplan check and the locked
limits at hand. Nothing was run but arithmetic. V1 and V2 are its
findings, each fixed in the plan before the work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - The south band could not give up height. At 5.76 mm2 with the other
       bands at their released heights the south band is at most 298.5
       um, whose east edge has 439 met3 tracks and about 70 free met5
       tracks, fewer than the 513 output pins. The rest would climb the 40
       um strip east of partition 3, about 129 vertical tracks, which
       already carries partition 3's 68 ring-wrap nets.
     - serious
     - The south band keeps 352 um where the output pins are, and the
       outline comes from the released heights of the other bands.
     - The floorplan log of the closed top: ``pins: 85 of 513 output pins
       above the south band (352.24 um), beside partition 3``, as at the
       first pass. Its first global route leaves 80 tracks of vertical
       overflow in the strip east of partition 3 (83 at the released
       heights) and about 550 in the south band east of x = 1850 um. The
       floorplan check's pin and utilization items pass. Partitions 0 to 2
       stand 190 um lower, in the south band's west part, so the band
       keeps its 352.24 um only under partition 3, where the pins are
       (``runs/2026-12-26-derivative-closure.rst``).
   * - V2
     - A goal at exactly 55% left no room for closure. 55% at the freeze's
       cells and SRAMs gives a die 2339.2 to 2341.5 um high, 0.24 um over
       the band budget, and some 1,700 um2 more cells, about 50 scan
       flip-flops, would take the top over the target.
     - serious
     - The goal is a die of at most 5,900,000 um2, about 53.3% at the
       freeze's cells, and a band grows only with room taken from another.
     - The floorplan check on the placed top: 52.8% of the core less the
       partitions and channels, within 52% to 55%, and 5.899 mm2 against
       5.9. Sign-off's goal on ``die_area_um2`` on the closed layout:
       5,898,932 um2 against at most 5,900,000 (``kasama_gmt_l2`` sign-off,
       see the release note). The read channel gave 20 um to the write
       channel, which its map allowed.
