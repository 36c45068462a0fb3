Trace of the review items of release 1.2
========================================

This record answers the review items of release 1.2 from the reports of
the release runs, without changing a layout. The 1.2 figures come from the
release run of ``360b791`` and the 1.1 figures from that of ``dd3d51d``.
The timing sessions below read the final netlists and parasitics of both
runs read-only, with 4 threads, and their scripts and reports stand in the
trace folder of the build. No layout stage was run again.

Mutant survivors
----------------

The release run left 11 survivors, 4 in the partition and 7 at the top,
and the release note names 2 of them (``events[13]`` and
``data_phase``). The full table, with each survivor's reason and the
test that would catch it, is kept for the release note. Each survivor
passed all twelve runs of its level's bench. The check keeps the log of
the last run only, and for every survivor that run is ``+test=ahb``. Each
proof was cut off: at the top the proof stopped at its 20 s CPU limit and
left an empty log. For the partition, the proof found a difference at the
partition's own ports in frames 1 to 16 for all four survivors.

The four partition survivors (a constant bit in the need decoder's row
compare, and the lost resets of ``cfg_ready``, ``port_bc_valid`` and
``need_valid``) change the partition's pins only in ways that the top
never shows. The bridge, the scheduler and the partitions leave reset on
the same edge, and extra need-mask bits only add SRAM reads. A bench of
the partition alone would catch them, but sign-off does not count an
extra bench at a release. At the top, six survivors change only loads
and gating that no output uses: ``read_taken[6]``, ``read_loaded[10]``,
``limit_valid`` of ``u_part0``, the own-valid term of the cancel pairs,
a sum capture's enable, and ``data_phase``. Only ``events[13]`` can be
caught at the chip's ports.

Event counter past bit 13
-------------------------

The bench run ``event_count`` plays one block of 1,024 events eight
times. Each event is one beat on every port, 16 cycles apart, with no
map, and every output is compared with the reference. After each pass
the run reads ``EVENTS`` and ``MAP_MISSES``, expecting 1,024 times the
pass count, and at the end it checks that a write clears ``EVENTS``. It
sends 8,192 events in 131,901 cycles (1.17 ms).

.. list-table:: Wall time of ``+test=event_count``
   :header-rows: 1

   * - Build
     - Wall time
     - Result
   * - ``scripts/run_bench.sh event_count`` (kit SRAM model, which logs every access: 29 MB)
     - 19.4 s
     - BENCH PASS
   * - Bench built with sign-off's Verilator options and quiet SRAM model
     - 16.5 s
     - BENCH PASS
   * - Four-state simulator (``--four-state``, 4 threads)
     - 2.2 s
     - BENCH PASS
   * - Quiet build, ``events[13]`` stuck at 0 by hand in ``rtl/top_regs.sv``
     - 15.5 s
     - BENCH FAIL: ``read 0x014 gave 0x00000000, expected 0x00002000``

The hand mutation was the check's failing case. The same mutated build
passed ``+test=ahb``, as in sign-off, and the RTL was then restored.

The twelve runs of the top took 18.9 s together in the release run, so
``event_count`` would bring the bench to about 35 s of the 40 s that
sign-off allows. Sign-off also limits a bench to twelve runs, and the
top already has twelve, so the run would have to join an existing entry
(for example ``+test=hot,event_count``). It would then be repeated for
every survivor in the mutants check and for every start in the gate-level
runs, and the 1.3 bench of 22.8 s would pass the limit. The run therefore
stands in the bench outside sign-off's list, and continuous integration
and ``make signoff`` run it on its own (``make bench-event-count``).
Sign-off's mutants check does not run it, so ``events[13]`` stays a
survivor there.

Hold buffers of the partition
-----------------------------

Hold buffers grew from 10 cells (38.8 um2, 0.013%) to 136 cells (554.3
um2, 0.184%). The placed partition has the same worst hold slack in both runs
(+0.168 ns). The difference starts with the clock tree.

::

    1.1  6_cts.log    [INFO RSZ-0046] Found 7 endpoints with hold violations.
    1.2  6_cts.log    [INFO RSZ-0046] Found 144 endpoints with hold violations.
    1.2  6_cts.log        0 | ... |   0.021 | u_need.mask_accumulated\[161\]$_DFF_PN0_/RESET_B
    1.1  7_route.log  [INFO RSZ-0032] Inserted 3 hold buffers.
    1.2  7_route.log  [INFO RSZ-0032] Inserted 63 hold buffers.

The 1.2 tree has 447 buffers for 4,593 sinks, against 408 for 4,586 in
1.1, and was built on a different placement: the spare groups were
placed and locked, and 3,394 cells were set back to their synthesized
size. The padded pins were traced through the final netlist to their
registers (175 pins behind 125 chains). All of them are transfers
between the lanes' gated clocks (``arrival_fields`` to
``capture_fields``, ``arrival_limit`` to ``capture_limit``,
``capture_fields`` to ``entry_fields``, each at D and at the scan input
SCD) or input port registers. No spare flip-flop and no register of
``u_sort`` is among them, so the sort clock gate and ``sort_valid``,
which now take their clock one level nearer the root, are not what the
repair padded. On the final wires at the fast corner, the skew of these
register pairs (capture minus launch) grew by about 0.03 ns. That takes
them from 0.12 to 0.15 ns of slack, above the repair's 0.1 ns margin, to
0.08 to 0.12 ns without their buffers:

.. list-table:: Padded pins of 1.2 on the final wires, fast corner, mean per group (ns)
   :header-rows: 1

   * - Endpoint group
     - Pins
     - Skew 1.1
     - Skew 1.2
     - Slack 1.1
     - Slack 1.2 less its buffers
   * - ``entry_fields`` D
     - 60
     - 0.087
     - 0.117
     - 0.133
     - 0.103
   * - ``capture_limit`` D
     - 37
     - 0.094
     - 0.123
     - 0.123
     - 0.083
   * - ``capture_limit`` SCD
     - 30
     - 0.089
     - 0.130
     - 0.146
     - 0.097
   * - ``entry_fields`` SCD
     - 27
     - 0.090
     - 0.111
     - 0.152
     - 0.120
   * - ``u_ring.port_data`` D
     - 7
     - 0.094
     - 0.124
     - 0.151
     - 0.122
   * - ``u_input.port_fields`` D
     - 4
     - 0.095
     - 0.125
     - 0.154
     - 0.127

The 11 input port registers were padded in the route stage, not at the
tree. Since 1.2 the route stage reads the constraints on the global
routes, so the input budgets count from a register nearer the true mean
arrival. In a session on the final 1.2 partition, reading the
constraints after the parasitics moved the reference register from
``g_lane[1]`` to ``u_regs.g_phi[59]``, and the worst input hold slack at
the slow corner went from +0.390 to +0.293 ns. The inputs' 0.2 ns minimum
budget thus lost about 0.1 ns. The other 53 route-stage pins are
``entry_fields``, as at the tree.

Flat setup path
---------------

The flat worst path of 1.1, ``u_part2/u_extrapolator.product_piece[42]``
at +0.163 ns, is at +0.786 ns in 1.2. The new worst path, into
``limit_full[12]``, had +0.278 ns in 1.1 from the same start point.

.. list-table:: ``product_low[4]`` to ``limit_full[12]``, ``u_part3``, slow corner, flat (ns)
   :header-rows: 1

   * - Item
     - 1.1
     - 1.2
   * - Start flip-flop
     - sdfxtp_2
     - sdfxtp_1
   * - Launch clock arrival
     - 6.306
     - 6.320
   * - Data path (and2, six full adders, six gates)
     - 7.888
     - 8.026
   * - Capture arrival, clock reconvergence pessimism
     - 14.600, 0.562
     - 14.600, 0.532
   * - Setup time
     - 0.439
     - 0.447
   * - Slack
     - +0.278
     - +0.089

The cells and sizes along the path are the same, except the start
flip-flop. In 1.1 the route stage's setup repair sized
``product_low[4]`` up to sdfxtp_2 (``7_route.def``). In 1.2 the same
repair, now working against the sorted words' output budget 0.25 ns
tighter (worst ``sort_data[46]`` at -0.130 ns on the global routes), left
the flip-flop at its synthesized sdfxtp_1. Its log does not say why. The
weaker driver slows the Q slew from 0.091 to
0.140 ns and the and2 by 33 ps. Wire loads on the adder chain add 106 ps,
and the launch and capture branches part one level nearer the root,
which takes 30 ps off the pessimism credit. Together these account for
the 189 ps that the path lost. The path is the same in all four
partitions at +0.089 ns.

Input budgets at the top
------------------------

The top sets no budgets of its own at the partition's inputs. It times
them through the partition's Liberty views, which ``flow/views.tcl``
writes with the constraints read before the parasitics, the order that
the route stage had in 1.1. A session on the final 1.2 partition wrote
the slow view both ways. The reference register differed as above, but
the two Liberty files were identical, byte for byte, because the view's
arcs do not use the port budgets. The top's timing of the partition's
inputs therefore does not share the issue. The constraints are still read
before the wires in ``cts_partition.tcl`` (ahead of the placement
estimate) and in the top's ``cts_top.tcl`` and ``route_top.tcl``, for the
top's own port budgets. Both sign-off's timing and the hand-off
constraints read the constraints after the extracted parasitics.

The top's global-route-stage overflow of 49,201 tracks is left as listed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Partition hold buffers (cells, share of area)
     - 10, 0.013%
     - 136, 0.184%
   * - Endpoints below the 0.1 ns hold margin at the tree
     - 7
     - 144
   * - Hold buffers added in the route stage
     - 3
     - 63
   * - Flat setup worst path
     - +0.163 (``product_piece[42]``)
     - +0.089 (``limit_full[12]``)
   * - ``limit_full[12]`` from ``product_low[4]``
     - +0.278
     - +0.089
   * - Top survivors caught at the chip's ports by a new run
     - none
     - ``events[13]`` by ``event_count``, outside sign-off's bench

Not checked
-----------

The layouts were not rebuilt. Without that, no run shows how much of the
extra skew comes from the spares' locked groups and how much from the
area recovery's placement, and the trace rests on the final wires rather
than the tree stage's estimates. The hold figures above subtract the
buffers' own delay and leave out the change in load that removing them
would bring. The survivors' reasons were read from the RTL and none was
proved. Only ``events[13]`` was tried against a new run. The view
comparison was made at the slow corner only. ``event_count`` is not part of
sign-off's bench, so its time within the mutants and gate-level checks is an
estimate.
