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
