Release 1.3
===========

Release 1.3 of Kasama-GMT is commit ``cc9642f``. It keeps the base layers
of release 1.2 and changes only the contact-to-metal, metal and via
masks of the top: bit 63 of places 0 to 6 of each output word now carries
the status of the word (interface page, output word), made from the spare
cells of 1.2 and wiring alone. The partition is that of 1.2, file for file.

Readout can now tell the words that the interface page calls possibly
wrong from good ones, and see at which event a port switch took effect:

.. list-table::
   :header-rows: 1

   * - Place
     - Bit 63
   * - 0 to 3
     - the port's bit of the ``PORT_ENABLE`` value that the word's event used
   * - 4
     - suspect: the word's sweep started less than 16 cycles after the one
       before, or the next started less than 16 cycles after it
   * - 5
     - map miss (``map_valid`` 0, counted in ``MAP_MISSES``)
   * - 6
     - port miss (counted in ``PORT_MISSES``)
   * - 7
     - 0, reserved

Contents
--------

* The RTL change as a patch of the 1.2 RTL (``eco/rtl.patch``) and the
  bench change as a patch of the 1.2 bench (``eco/tb.patch``). The RTL of
  record stays that of 1.2, since its base layers are the masks, and the
  patches fold into ``rtl/`` and ``tb/`` at the next base.
* The interface page with the cycle-0 spacing rule alone, the word that a
  late burst removes or adds, and the status bits; the specification's
  section on the word status, with the sizing of the change against the
  spares.
* The model's prediction of words by the scheduler's sweeps past the
  out-of-interface cases, a ``status.hex`` for every case, and five new
  cases: ``random_skew`` (skew changing between events under the cycle-0
  rule), ``disable_latest``, ``silent_port``, ``late_burst`` and
  ``reset_between``. The bench run ``switch`` gains a switch that the
  32-cycle limit forces. The 1.2 cases are unchanged byte for byte.
* The metal-only ECO of the routed 1.2 top (``make final-eco``), its point
  lists, the sign-off configuration ``kasama_gmt-eco`` and the checks
  that go with it, and the 1.3 hand-off folder (``build/handoff-1.3``).
* The bench run ``event_count`` (8,192 events), which continuous
  integration and ``make signoff`` run on their own.
* The metal-only trial of 1.2 has left main; its record stays in
  ``runs/2026-12-25-metal-only-trial.rst``, and the layer check's fault
  input moved to ``tests/layers/``.

Release 1.2 builds from commit ``360b791``, and the release run of 1.3
rebuilds its levels from synthesis before the ECO. Release 1.1 builds from
``dd3d51d`` and release 1.0 from ``2c38f92``.

Sign-off
--------

The release run, ``make signoff`` from a clean checkout of ``cc9642f`` (8
threads, 74 minutes, exit status 0), rebuilt both levels of 1.2 from
synthesis to the final DEFs of the release run of 1.2 by SHA-256, laid
out the ECO on them, wrote both hand-off folders and gave SIGNOFF PASS
for ``iso_partition`` (29 checks), ``kasama_gmt`` (31) and
``kasama_gmt-eco`` (32, the record check among them), with the locked
limits (``runs/2026-12-25-release-1.3-signoff.txt``). The ECO's final DEF
and netlist have the same SHA-256 as the working build of ``ac12b22``,
whose sign-off with ``--record`` the configuration's record holds. For
``kasama_gmt-eco`` it covers DRC, LVS, antennas, timing in both modes at three
corners, IR, the bench and gate-level simulation on the final netlist,
``equiv`` against the patched RTL, ``rtl``, ``frozen`` with the base
layers kept, and the goals (0 cells added, removed, resized or moved,
1,498 nets rerouted against a bound of 5,300). Every project check
passed: the checks of both 1.2 levels and the bench's event-count run,
and for the ECO the point list, the GDS layer check on the whole die and
its fault run on the 1.1 XOR, the equivalence
against 1.2 in both modes at its 40 listed points and its swapped-scan
fault run, equivalence with the patched RTL, scan shift through 21 chains,
the four-state reset check, clock targets, flat timing and the spares
check with its fault run.

.. list-table:: Top of 1.3 against 1.2
   :header-rows: 1

   * - Figure
     - 1.2, release run of 360b791
     - 1.3, release run of cc9642f
   * - Setup, slow corner (ns)
     - +0.275
     - +0.266
   * - Hold, fast corner (ns)
     - +0.116
     - +0.115
   * - Flat setup, ss; flat hold, ff and ss (ns)
     - +0.089; +0.074, +0.295
     - +0.061; +0.078, +0.310
   * - Clock insertion, skew in a partition and across levels (ns)
     - 6.449, 0.201, 0.455
     - 6.449, 0.201, 0.439
   * - Power at the sustained workload (mW)
     - 226.9
     - 227.0
   * - Static IR drop
     - 0.481%
     - 0.481%
   * - Mutants caught, all and control
     - 90%, 80%
     - 90%, 80%, the same survivors


Layers
------

The GDS XOR of the 1.3 top against the 1.2 top differs on 10 of 54
layer and datatype pairs: mcon (67/44), met1 to met5 (68/20 to 72/20) and
via to via4 (68/44 to 71/44). Every cell, filler, pin and the outline stay
as they were, as sign-off's ``frozen`` shows with ``base_layers``.

Spares
------

The ECO uses 183 of the top's 1,591 spares: 33 flip-flops, 62 gates and
88 buffers, 159 of them in the south band, 16 in the broadcast band and 9
in the channels between the partitions. It uses no delay cell and no
diode. Every region keeps at least a quarter of each kind, 1,408 spares
in all (specification, word status). The partition's spares are untouched.

Open items
----------

* The top's global-route stage overflows by 49,201 tracks, as in 1.2. A
  metal-only release cannot change it.
* One input, ``ahb_trans[0]``, is unconstrained at the top, since the
  bridge does not read it.
* Branch coverage at the top of 1.2 is 99.7%: the else of the port gate's
  timeout count cannot be reached.
* From 1.0: every SRAM delay rests on the kit's typical-only view,
  derated by 10%.
* A suspect word's data is not predicted. The bench compares its status
  bits only, and the interface page says that such a word may be wrong.
* The map-miss bit of a word whose next sweep starts 14 or 15 cycles later
  follows that sweep's pairing, like the word's ``map_valid`` and
  ``MAP_MISSES``. Such a word is suspect.
* The ECO's worst flat setup path is the reset recovery of one of its
  spare flip-flops, +0.061 ns against +0.089 ns at 1.2, since that reset
  net now also carries two spares.
* The stage's electrical check keeps 10% in hand on the slew, but
  sign-off read one rerouted net of 1.2 8% above the stage; that net is
  buffered by name (``eco/limit_nets.txt``), and a later layout of the ECO
  could lengthen another.
* Continuous integration runs the layer check on the ECO's window (the
  changed area and a 20 um margin) and ``make signoff`` on the whole die;
  the window misses shapes of rerouted neighbours beyond the margin.
* From 1.1, unchanged in function and now marked: disabling the port
  whose bursts end last while events come every 16 cycles breaks the
  spacing once, and the event after a silent port's event must come 18
  cycles after its first burst ends. The words of both cases carry the
  suspect bit.
* The trace of the 1.2 review items (``runs/2026-12-25-release-1.2-trace.rst``):
  the partition's hold buffers grew from 10 to 136 with the new tree's
  skew of about 30 ps more on transfers between the lanes' gated clocks;
  the flat path into ``limit_full[12]`` lost 189 ps from a start
  flip-flop that the route stage left at its synthesized size; the top's
  view of the partition's inputs does not share the partition's reference
  register issue. None of this was changed in 1.3.

Mutant survivors
----------------

Sign-off's mutants check passes at both levels and in ``kasama_gmt-eco``.
The survivors of the release run of 1.2 are all listed here, each with the
reason read from the RTL (none proved) and the test tried; every survivor
passed all twelve runs of its level's bench.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why it survives
     - Test tried
   * - partition 4
     - ``need_decoder.sv``, row 19's compare reads 15 as -1
     - row 19 is asked for by more row codes; the extra SRAM reads show
       only at the SRAM pins
     - the twelve runs; a check of ``need_mask`` needs a bench of the
       partition alone, which sign-off does not count at a release
   * - partition 8
     - ``part_regs.sv``, ``cfg_ready`` loses its reset
     - the bridge's core side leaves reset on the same edge, and its first
       request comes two edges later
     - the twelve runs
   * - partition 10
     - ``iso_partition.sv``, ``port_bc_valid`` loses its reset
     - the scheduler's ``bc_valid`` is held low by its own reset, released
       on the same edge
     - the twelve runs
   * - partition 106
     - ``need_decoder.sv``, ``need_valid`` loses its reset
     - its source registers are in reset, and the scheduler that reads it
       is in reset too
     - the twelve runs
   * - top 0, top 108
     - ``read_scheduler.sv``, ``read_taken[6]`` or ``read_loaded[10]``
       stuck at 1
     - clock-gate enables; the SRAM model holds its data, so the extra
       loads give the same words
     - the twelve runs
   * - top 5
     - ``extrapolator.sv`` in ``u_part0``, ``limit_valid`` stuck at 1
     - extra loads into a lane that its own beat overwrites
     - the twelve runs
   * - top 27
     - ``cancel_unit.sv`` in ``u_part0``, lane 0's own-valid term stuck at 1
     - the term is redundant with the lane's own gating
     - the twelve runs
   * - top 100
     - ``iso_lane.sv`` in ``u_part3``, a sum capture's enable stuck at 1
     - between sweeps the register reloads the value it holds
     - the twelve runs
   * - top 103
     - ``top_regs.sv``, ``events[13]`` stuck at 0
     - no run of sign-off's bench sends 8,192 events
     - ``event_count`` catches it (``EVENTS`` read as 0x0 for 0x2000, 16
       s); it runs outside sign-off's bench, whose 40 s it would pass in
       the 1.3 configuration, so the survivor stays there
   * - top 104
     - ``ahb_bridge.sv``, ``data_phase`` loses its reset
     - the next address phase writes it before it is read: an equivalent
       mutant that the 20 s proof did not settle
     - the twelve runs

Six of the top's survivors change only loads and gating that no output
uses, and the four of the partition show only at its own pins.
