Release hand-off from a clean checkout
======================================

``make signoff`` ran in a fresh clone of commit ``2c38f92`` with a build
folder of its own, so that nothing of the working builds reached it. The
commit holds the same design as ``dab41e9``. The run removed both levels'
layouts, synthesized both levels, laid out the partition and then the top
with its ECO stage, wrote the hand-off folder, signed off both levels and
ran the project's checks. It took 44 min 37 s and exited 0, with the layout
stages at 8 threads.

.. code-block:: text

   flow: the top's route stage left violations 0 antennas 13
   eco: after bridges: 0 router violations, 0 antenna nets
   flow: the top routes clean
   pin_table: 1601 pin shapes in 35 rows, die 2460.00 x 2819.74 um
   taps: slow corner, taps from 3.368 to 3.389 ns late, spread 0.021 ns
   taps: fast corner, taps from 1.201 to 1.207 ns late, spread 0.006 ns
   targets: kasama_gmt flat timing: PASS
   handoff: 26 files in build/handoff, listed in build/handoff/MANIFEST
   SIGNOFF PASS iso_partition: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS kasama_gmt: 30 passed; not applicable: lock, frozen, rebuilt, faults
   targets: kasama_gmt clock targets: PASS

The hand-off folder was complete 10 minutes after the start. The
partition's sign-off took 8 minutes and the top's 26, most of it in DRC of
the merged GDS (1,550 s).

What the folder holds
---------------------

The manifest names the commit without ``-dirty``, so the folder comes
from the committed tree. Sizes are in bytes, from ``MANIFEST``, beside
those of the first hand-off (`hand-off <2026-12-24-handoff.rst>`_, layouts
of ``85a7b8d``).

.. list-table::
   :header-rows: 1

   * - File
     - ``85a7b8d``
     - ``2c38f92``
   * - ``kasama_gmt.gds``
     - 140,493,580
     - 140,198,486
   * - ``kasama_gmt.v``
     - 16,637,746
     - 16,203,746
   * - ``kasama_gmt.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - 115,475,139, 109,060,483, 102,498,973
     - 113,556,952, 107,504,199, 101,043,880
   * - ``kasama_gmt.lef``
     - 536,062
     - 535,726
   * - ``kasama_gmt.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - 2,523,747, 2,910,410, 3,005,530
     - 2,608,880, 3,002,045, 3,113,434
   * - ``kasama_gmt.func.sdc``, ``.shift.sdc``
     - 558,319, 557,684
     - 594,703, 594,386
   * - ``iso_partition.lef``
     - 390,194
     - 408,771
   * - ``iso_partition.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - 2,313,851, 2,658,959, 2,678,931
     - 2,280,056, 2,599,510, 2,626,952
   * - ``iso_partition.v``
     - 5,494,495
     - 5,561,439
   * - ``iso_partition.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - 60,289,438, 58,860,090, 56,486,528
     - 60,296,481, 58,942,954, 56,588,042
   * - ``iso_partition.func.sdc``, ``.shift.sdc``
     - 452,659, 452,660
     - 509,499, 509,500
   * - ``iso_partition.budgets.txt``
     - 3,321
     - 3,321
   * - ``kasama_gmt.pins.txt``
     - 2,494
     - 2,494
   * - ``cts_top.tcl``
     - 11,221
     - 15,615
   * - ``kasama_gmt.tap_arrivals.txt``
     - 1,360
     - 1,360
   * - ``kasama_gmt.flat_timing.txt``
     - 1,660
     - 1,512
   * - All 26 files
     - 684,355,534
     - 679,303,943

The budgets file is the same byte for byte. Nothing that ``make handoff``
lists is missing.

Checks on the folder
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Top abstract (``scripts/check_abstract.py``)
     - passes: ``VPWR`` 188 and ``VGND`` 184 shapes on met5, blockages on
       li1 to met5, 1,229 signal pins of which 660 give a gate area, 574 a
       diffusion area and 1,228 a metal area
   * - Partition abstract (``scripts/check_abstract.py``)
     - passes: ``VPWR`` 14 and ``VGND`` 16 shapes on met4, blockages on li1
       to met4, 1,016 signal pins of which 506 give a gate area, 844 a
       diffusion area and 945 a metal area
   * - Partition antenna figures against its layout
       (``scripts/check_abstract_antenna.py``)
     - PASS, 0 pins disagree. 506 inputs carry a gate area (405 of them a
       diffusion area too), all 439 outputs a diffusion area, and 71
       inputs that nothing reads carry neither
   * - Constraints read back alone into a fresh session with the hand-off
       netlist
     - all four pass: 2 clocks, 661 inputs and 568 outputs at the top, 1
       clock, 577 inputs and 439 outputs in the partition
   * - Tap arrivals, slow and fast corner
     - taps 3.368 to 3.389 ns late (spread 21 ps), 1.201 to 1.207 ns late
       (6 ps)
   * - Flat timing across both levels, four sessions
     - PASS: setup +0.163 ns (func, slow), hold +0.051 ns (fast), every
       session measured

The top's ``VGND`` has 46 feed places on each edge where ``VPWR`` has 47.
The die is 25 um lower than that of ``85a7b8d``, so the last ``VGND`` strap
at y = 2830.44 um no longer fits.

Two sessions were run afterwards on the release run's routed databases and
parasitics, at 4 threads and with their outputs outside its build. The
first measured the clock arrivals at the registers that the hand-off files
name as budget references, for the integration notes. The second read each
level's hand-off file alone, and then the project's file alone, with both
sign-off corners' parasitics:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Worst setup, ns
     - Setup TNS, ns
     - Worst hold, ns
   * - ``iso_partition`` func
     - -0.028 and -0.028
     - -0.052 and -0.052
     - +0.107 and +0.107
   * - ``iso_partition`` shift
     - +29.722 and +29.722
     - 0 and 0
     - +0.107 and +0.107
   * - ``kasama_gmt`` func
     - +0.236 and +0.236
     - 0 and 0
     - +0.036 and +0.036
   * - ``kasama_gmt`` shift
     - +4.673 and +4.673
     - 0 and 0
     - +0.036 and +0.036

Each cell gives the project's constraints first and the hand-off file
second, and every pair agrees. The budget references are
``u_read_scheduler.g_bank[10].broadcast_word[12]`` (``clk``) and
``u_ahb_bridge.held_wdata[24]`` (``hclk``) at the top, and
``g_lane[1].u_lane.g_store[3].g_column[2].value[1]`` in the partition.

The partition's functional miss is at its sorted-word outputs:

.. code-block:: text

   sort_data[56] (output)    required 4.349   arrival 4.378   slack -0.028 (VIOLATED)
   sort_data[46] (output)    required 4.349   arrival 4.366   slack -0.017 (VIOLATED)
   sort_data[35] (output)    required 4.349   arrival 4.356   slack -0.007 (VIOLATED)

The launching register's clock arrives at 2.895 ns (late) and the
reference register's at 2.573 ns (early), and the output budget is 7.0 ns.
Sign-off, on its own extraction, passes these outputs, the worst at
+0.123 ns (``sort_data[35]``), and flat timing, which times these ports
against the merge's own registers, passes them. An integrator who times the partition alone with its
hand-off file on the flow's parasitics will therefore see these three
outputs miss by up to 28 ps.

Sign-off and the project's checks
---------------------------------

Both levels were signed off on the layouts that the folder holds, and the
project's checks ran on the same files, all passing: the routed levels'
checks, equivalence, scan shift and the four-state reset of each level,
clock targets and flat timing. The lines below come from the sign-off
reports (partition first) and the checks' logs and reports:

.. code-block:: text

   figures: synth_cells=22915 cell_area_um2=2.9631e+05 power_mw=18.82 setup_slack_ns=0.12329 hold_slack_ns=0.10663
   figures: synth_cells=19605 die_area_um2=6.9366e+06 power_mw=221.09 setup_slack_ns=0.10926 hold_slack_ns=0.089559
   drop/VGND  0.078556 % (at most 1), 1.41 mV at input276 (541.65, 859.52)
   drop/VPWR  0.018444 % (at most 1), 0.332 mV at g_lane[4].u_lane.entry_sum[9]$_DFF_P_ (561.89, 247.52)
   drop/VGND  0.45033 % (at most 2), 8.11 mV at u_bank4.u_sram (1029.96, 2118.49)
   drop/VPWR  0.47989 % (at most 2), 8.64 mV at u_bank4.u_sram (1029.96, 2118.49)
   nets       0 nets break an antenna rule
   check_routed: kasama_gmt unconstrained endpoints: 1 open, listed in signoff/pending
   check_routed: kasama_gmt: pass
   equivalence: PASS
   SCAN PASS
   RESET PASS
   session                insertion  partition skew   level skew  tap spread  worst slew
   kasama_gmt.func.slow   6.474      0.214 (u_part3)  0.471       0.020       clk 0.660, hclk 0.312
   cells       hold buffers  their area (um2)  cell area (um2)  share (%)
   kasama_gmt  1064          5373.9            336725.5         1.596
   all         1104          5529.1            1538713.2        0.359

.. list-table::
   :header-rows: 1

   * - Figure
     - Hand-off of ``85a7b8d``
     - Release run of ``2c38f92``
   * - Die
     - 2460 x 2844.74 um
     - 2460 x 2819.74 um
   * - Taps, slow corner, late
     - 5.454 to 5.478 ns
     - 3.368 to 3.389 ns
   * - Clock insertion, slow corner
     - 8.447 ns (limit 7.0)
     - 6.474 ns
   * - Flat setup, func at the slow corner
     - -1.912 ns at ``out_data[124]``
     - +0.163 ns
   * - Flat hold, fast corner
     - -0.045 ns at ``out_data[293]``
     - +0.051 ns
   * - Static drop, partition
     - 0.015% ``VPWR``, 0.401% ``VGND``
     - 0.018% ``VPWR``, 0.079% ``VGND``
   * - Static drop, top
     - 0.508% ``VPWR``, 0.473% ``VGND``
     - 0.480% ``VPWR``, 0.450% ``VGND``
   * - Longest scan chain
     - 1,192 flip-flops
     - 1,153 flip-flops

The partition's worst ground point is still at its north edge near the
north-east corner, now at an input buffer (1.41 mV at ``input276``,
541.65, 859.52 um) where it was at a lane register (7.22 mV at 564.65,
859.52 um). The partition's flow has been that of ``0c1912f`` since the
diodes beside the north-edge inputs and the registers of only the live
constant bits (``e8995e6``), and the layout built here gives the cell area
and sign-off slacks of its record (`partition utilization
<2026-12-24-partition-utilization.rst>`_). No earlier record gives the
drop of this layout, and the cause of the lower drop was not looked into.

Not run, and open
-----------------

- Sign-off found no locked limits to compare in the clean checkout, so its
  lock check did not apply at either level. The runs of `top closure,
  second round <2026-12-24-top-closure-2.rst>`_ in the working build did
  compare them.
- ``make signoff`` does not run the top's global-route stage
  (``make groute-top``), so the overflow that ``signoff/pending`` lists for
  that stage was not measured again here. The route stage's detailed route
  ended with no violation, and the ECO stage with no violation and no
  antenna net.
- ``make signoff`` runs sign-off without ``--record``, so ``runs/signoff.csv``
  still holds the working build's figures. The pictures and
  ``runs/2026-12-24-tap-arrivals.txt`` were not drawn again from this run.
- The partition's functional outputs ``sort_data[56]``, ``[46]`` and
  ``[35]`` miss by up to 28 ps in a session of their own on the flow's
  parasitics, with the project's file and the hand-off file alike (above).
- The layout tool warns that the top's timing model leaves out the path
  exceptions with ``-through`` or ``-to``, so the model may be
  too tight on the bounded crossings. The partition's timing views give no
  timing arc on 21 outputs that tie cells hold at 0 (``cfg_rdata[31]`` and
  20 more), so no path passes them.
- The unconstrained input ``ahb_trans[0]``, which the bridge does not read,
  stays open in ``signoff/pending``.

Second run, with the locked limits
----------------------------------

Sign-off compares each level's limits with the locked ones only where it
finds them beside the checkout, which the first clean clone did not have,
so ``lock`` was not applicable there. ``make signoff`` ran again from a
second clean clone of ``2c38f92`` that stood where sign-off finds them
(42 minutes, exit status 0):

.. code-block:: text

   SIGNOFF PASS iso_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS kasama_gmt: 31 passed; not applicable: frozen, rebuilt, faults
   check_routed: kasama_gmt: pass
   targets: kasama_gmt clock targets: PASS
   targets: kasama_gmt flat timing: PASS

Its hand-off folder is the same file for file: the two manifests have the
same sizes and SHA-256 sums for all 26 files, and the sign-off figures of
both levels are the same as in the first run and in ``runs/signoff.csv``.
