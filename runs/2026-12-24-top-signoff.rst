First whole sign-off run of the top
===================================

``signoff run signoff/kasama_gmt.toml -j 6`` ran whole on the routed top of
the flow with the repair margin of 0.3 ns (the layout saved as
``build/snapshot/final6``, 0 router violations), in 21 minutes. It fails,
as a first run of a routed top may, and every miss now has a cause.

.. code-block:: text

   PASS  bench 16, routing 6, macros 11, corners 12, placement 4, coverage 3, clocks 16,
         constrained 19, sdc 21, lvs 11, mutants 2, drc 3, goals 2, lock, size, design, grid, exceptions
   FAIL  antenna      12 nets break an antenna rule: net12540 on met5 at
                      u_read_scheduler.read_select_n[1]$_DFF_PP1_/D (ratio 14615.25, at most 3486.68) ...
   ERROR power, ir, gatesim, equiv, rtl, structure, crossings:
                      final.v:60572: Cannot add cell `\clock_branch_east' because a signal with the
                      same name was already created
   FAIL  parasitics   6 of 36003 loaded nets have no or partial parasitics: clock_branch_east, ...
   FAIL  slack        setup/func/ss_100C_1v60 -2.4474 ns, u_read_scheduler.arrived[1] to read_address[78];
                      recovery/func/ss_100C_1v60 -1.0057 ns, u_core_reset.second_stage to
                      u_ahb_bridge.u_core_up_sync.first_stage; recovery/shift -1.7005 ns from rst_n
   FAIL  electrical   slew 373 pins over (worst antbuf24683/A 3.765 ns), capacitance 68 pins over
                      (worst u_merge_sort.out_data[157] 482 fF), 134 ports meet logic with no buffer
   FAIL  levels       the partition's report changed since: rtl/merge_sort.sv
   ERROR record       runs/signoff.csv has no row for kasama_gmt
   SIGNOFF FAIL kasama_gmt (not signed off): 18 passed

Causes and fixes
----------------

- The H-tree's buffers and their output nets had the same names, which a
  Verilog netlist cannot hold, so every check that reads the netlist
  stopped and the extraction lost those six nets. The nets now carry an
  ``_out`` suffix.
- The router's own antenna cure put buffers on long met5 wires
  (``antbuf*``), whose input slew reached 3.8 ns, and left 12 nets over
  the ratio. The route now leaves antennas to diode repair, in up to two
  rounds after the detailed route.
- The top's ports met logic directly. The top now buffers its ports as
  the partition does, with the input buffers beside their pins.
- The partition's sign-off report named ``rtl/merge_sort.sv``, which the
  partition's bench reads, and that file changed after the run (an
  assertion only), so the partition's run was repeated.
- Setup: the read scheduler's paths to the read addresses of the far
  banks (-2.45 ns) and the core reset's recovery into the AHB-Lite
  bridge's core-side synchronizer (-1.01 ns) stay open. The scheduler's
  paths moved between runs with the placement (-0.44 ns in another run of
  the same floorplan), so they come from long wires between the
  scheduler and the banks rather than from logic depth.

Not run: the record row of the top, which needs a passing layout.

Second run
----------

The same command ran whole again, with ``--record``, on the routed top of
commit ``85a7b8d`` (saved as ``build/snapshot/final9``), in 23 minutes.
The netlist now reads in every check, and 25 checks pass, DRC and LVS of
the merged GDS among them, with the partition's own run (``levels``) and
the IR drop.

.. code-block:: text

   PASS  equiv, rtl, gatesim, power, ir, parasitics, lvs, drc, levels, mutants, coverage, bench ...
   FAIL  structure    1 unread input not listed: ahb_trans[0]
   FAIL  crossings    116 crossings with no [[crossing]] entry
   FAIL  antenna      98 nets break an antenna rule: net10583 on met5 at rebuffer2596/A (ratio 10905.65, at most 2956.40) ...
   FAIL  slack        setup/func -1.3823 ns (ring_delay into the scheduler), output_setup/func -1.4629 ns
                      (out_data[124]), recovery/func -0.65831 ns (core reset into the bridge's core-up
                      synchroniser), hold/func -0.017788 ns (one scan path), recovery/shift -2.2272 ns (rst_n)
   FAIL  electrical   slew 342 pins over (worst 5.437 ns), capacitance 64 pins over (worst 637 fF)
   N/A   record       15 figures were written to runs/signoff.csv
   SIGNOFF FAIL kasama_gmt (not signed off): 25 passed

The unread AHB-Lite input and the crossings were gaps in the
configuration: ``signoff/kasama_gmt.toml`` now allows ``ahb_trans[0]``
with its reason and lists the bridge's synchronisers, resets and held data
as crossings, and ``--only structure,crossings`` on the same layout passes
both. Antennas, slack and the electrical limits stay open in
``signoff/pending``, each with its figure. They come from long wires and
the reset's reach across the die. With the router's own antenna cure
(first run) the top had 12 antenna nets and 373 slew misses, and with
diode repair alone (this run) 98 and 342, so neither is the fix. The next
steps are a reset distribution that does not cross the die in one cycle,
and output and configuration paths kept short by placement.
