First hand-off of both levels
=============================

``make handoff`` now writes the hand-off of both levels into one folder,
``build/handoff/``, with a manifest of sizes and SHA-256 sums. Until now the
rule copied the top's final files beside its views, with the functional
SDC alone and as the flow had written it, with the test pins free, and it
had never run whole. It ran on the build of
the layout of commit ``85a7b8d`` (both levels), in a checkout of
``6804242`` with this change:

.. code-block:: text

   make handoff TOOL_THREADS=4 -o build/flow/iso_partition/layout/final.odb -o build/flow/kasama_gmt/layout/final.odb \
        -o build/flow/iso_partition/layout/final.gds -o build/flow/kasama_gmt/layout/final.gds

The four ``-o`` options keep both levels' routed databases and GDS as they
were checked. Without them make would synthesize both levels again, since
the RTL changed in ``6804242`` and ``flow/flow.mk`` is part of each
synthesis stamp, lay out again every level whose netlist changed, and
merge the GDS again, since the merge script is newer in the checkout than
in the build. The run took 62 s. It wrote the partition's and the top's
timing views and abstracts, the four constraint files with their read-back
sessions, the tap arrivals at two corners and flat timing in four
sessions. Two more calls, of 2 s each, wrote again only the pin map and
the budgets file, whose script and header had changed.

.. code-block:: text

   check_abstract: VPWR has 188 shapes on met5
   check_abstract: blockages on li1, met1, met2, met3, met4, met5, nwell, pwell
   check_abstract: of 1229 signal pins, 660 give a gate area, 572 a diffusion area and 1228 a metal area
   handoff: build/handoff/kasama_gmt.func.sdc reads back alone
   taps: slow corner, taps from 5.454 to 5.478 ns late, spread 0.024 ns
   handoff: flat timing misses its targets, as the excerpt shows
   handoff: 26 files in build/handoff, listed in build/handoff/MANIFEST

What it wrote
-------------

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``kasama_gmt.gds``
     - 140,493,580
   * - ``kasama_gmt.v``
     - 16,637,746
   * - ``kasama_gmt.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - 115,475,139, 109,060,483, 102,498,973
   * - ``kasama_gmt.lef``
     - 536,062
   * - ``kasama_gmt.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - 2,523,747, 2,910,410, 3,005,530
   * - ``kasama_gmt.func.sdc``, ``.shift.sdc``
     - 558,319, 557,684
   * - ``iso_partition.lef``
     - 390,194
   * - ``iso_partition.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - 2,313,851, 2,658,959, 2,678,931
   * - ``iso_partition.v``
     - 5,494,495
   * - ``iso_partition.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - 60,289,438, 58,860,090, 56,486,528
   * - ``iso_partition.func.sdc``, ``.shift.sdc``
     - 452,659, 452,660
   * - ``iso_partition.budgets.txt``
     - 3,321
   * - ``kasama_gmt.pins.txt``
     - 2,494
   * - ``cts_top.tcl``
     - 11,221
   * - ``kasama_gmt.tap_arrivals.txt``
     - 1,360
   * - ``kasama_gmt.flat_timing.txt``
     - 1,660

That is 653 MB in 26 files, with ``MANIFEST`` beside them.

Constraints
-----------

Each level's constraints of each mode are read in a session on the routed
database with both sign-off corners' parasitics, with the tree counted
and the test pins held as sign-off holds them, and written back as plain
commands. Each port budget then names its reference register
(``u_map_writer.queue_address[34]`` for ``clk`` and
``u_ahb_bridge.held_address[7]`` for ``hclk`` at the top,
``u_sort.sort_data[262]`` in the partition). A second, fresh session reads
the hand-off netlist and the written file, and fails on a ``source``, a
helper call, an environment switch, a missing clock or any warning. The
check failed as it should on the project's own constraints file and on a
file that names a port and a pin that do not exist:

.. code-block:: text

   handoff: line 15 calls the flow's info exists
   handoff: line 35 sources a file
   handoff: line 36 calls the flow's at_mean_arrival
   handoff: [WARNING STA-0366] port 'nothing_here' not found.
   handoff: [WARNING STA-0363] pin 'nothing/A' not found.

The written files also time as the project's constraints do. Each was read
alone into a session on its level's routed database with both corners'
parasitics, and so was the project's file, with these results:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Worst setup, ns
     - Setup TNS, ns
     - Worst hold, ns
   * - ``iso_partition`` func
     - +0.024 and +0.024
     - 0 and 0
     - +0.099 and +0.099
   * - ``iso_partition`` shift
     - +29.504 and +29.504
     - 0 and 0
     - +0.099 and +0.099
   * - ``kasama_gmt`` func
     - -2.113 and -2.113
     - -37.422 and -37.422
     - +0.029 and +0.029
   * - ``kasama_gmt`` shift
     - -2.260 and -2.260
     - -98.102 and -98.102
     - +0.029 and +0.029

Each cell gives the project's constraints first and the hand-off file
second. A first try read the hand-off file on top of the project's
constraints in one session, and hold fell to -2.4 ns in the partition,
since the written input delays are added to those already there. The
integration notes therefore say to read a hand-off file alone.

Tap arrivals
------------

``flow/tap_report.tcl`` reads the routed top and one corner's parasitics a
session. The report that the tree stage writes was taken on placement
parasitics and late arrivals at the slow corner.

.. list-table::
   :header-rows: 1

   * - Taps ``u_part0/clk`` to ``u_part3/clk``, ns
     - At the tree, placement parasitics
     - Routed, extracted parasitics
   * - Slow corner, late
     - 4.819 to 4.821
     - 5.454 to 5.478
   * - Fast corner, early
     - 1.770 to 1.771
     - 1.811 to 1.821
   * - Spread, slow and fast
     - 2 ps and 1 ps
     - 24 ps and 10 ps

The taps come 0.65 ns later on the routed wires at the slow corner, and
all four move together. Midway between early and late, the slow taps lie
at 5.195 to 5.217 ns, within 1 ps of the tap figures that ``make
clock-targets`` takes flat across both levels on the same layout.

Flat timing
-----------

The rule runs ``make flat-timing`` again and keeps the summary table, the
misses and the verdict. The figures equal those of the earlier run on the
same layout (setup -1.912 ns in func and -2.260 ns in shift at the slow
corner, hold -0.045 ns at the fast corner). A miss leaves the excerpt in
place, but a session that measured nothing stops the hand-off. With flat
timing pointed at a folder without layouts, the rule stopped as it should:

.. code-block:: text

   targets: MISS kasama_gmt.func.slow: not measured, the session wrote no figures (... cannot read build/scratch/noflow/views/...)
   handoff: flat timing did not measure every session, see build/scratch/negtargets/kasama_gmt.flat-timing.txt

Power, IR drop and abstracts
----------------------------

The integration notes need each level's share of the IR-drop limit, and
the build held no sign-off run, so ``signoff run --only power,ir -j 4`` ran
on each level, with ``--out build/signoff/iso_partition`` and then
``--out build/signoff/kasama_gmt`` (7 and 8 minutes). Both pass.

.. code-block:: text

   drop/VGND  0.40133 % (at most 1), 7.22 mV at g_lane[3].u_lane.inner_partial[8]$_DFF_P_ (564.65, 859.52)
   drop/VPWR  0.015167 % (at most 1), 0.273 mV at g_lane[2].u_lane.rank_quiet[9]$_DFF_P_ (563.27, 258.4)
   drop/VGND  0.47272 % (at most 2), 8.51 mV at u_bank4.u_sram (979.96, 2118.49)
   drop/VPWR  0.50833 % (at most 2), 9.15 mV at u_bank4.u_sram (979.96, 2118.49)

The top's run notes that the power of the SRAMs and of the partitions is
only what their Liberty views and the 5 mW a macro give, so its power
(145.6 mW) and drop are estimates.

``scripts/check_abstract.py`` holds each abstract to its supply pins,
blockages on every routing layer of the level, and the layout's ports.
Both pass. The top's has ``VPWR`` and ``VGND`` on met5 at all 188 feed
shapes, and the partition's has them on met4 (14 and 16 shapes). Both
block li1 to their top layer. The check failed as it should on a copy of
the partition's abstract without its ``VPWR`` pin, checked for met5 too
(no pin ``VPWR``, no blockage on met5, one port of the layout without a
pin). The antenna figures are only counted. The layout tool already gives
a gate area on every input pin that logic reads (660 of 661 at the top,
all but the unread ``ahb_trans[0]``, and 506 of 577 in the partition).

Not run, and open
-----------------

- The hand-off comes from the layout of ``85a7b8d``, which predates the
  registered reset stages of ``6804242``. It will be written again from the
  next layout of both levels.
- ``make handoff`` from a clean checkout was only traced (``make -n`` in a
  copy of the tree without a build): it synthesizes and lays out both
  levels, merges both GDS, writes the partition's views and then the
  hand-off. The layout flow was not run here.
- The layout tool warns that the top's timing model leaves out the path
  exceptions that name an end (``-to``), which are the bounded crossings
  between ``clk`` and ``hclk``, so the model may be too tight there.
- Flat timing still misses setup (-1.912 ns at ``out_data[124]``, and
  -2.260 ns on ``rst_n`` recovery in shift mode) and hold (-0.045 ns at
  ``out_data[293]``), as ``signoff/pending`` lists.
- The timing views still leave ``scan_en`` and ``test_mode`` free, as the
  layout flow does, and ``make help`` still calls the target the hand-off
  of the routed top.
