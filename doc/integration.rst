Integration notes
=================

Kasama-GMT is delivered as one top level with four copies of the hardened
partition ``iso_partition`` inside it. You place the top as one macro of
2460 x 2844.74 um. Its clock pin ``clk`` and the reset ``rst_n`` sit at
the south-west corner, next to the chip's clock generator.

Partition port budgets
----------------------

Every partition port has a register next to it, so the budgets are mostly
wire. The budgets count from the mean clock arrival at the registers, as
the top's own do. Of the 8.639 ns that are left of a cycle after the setup
uncertainty, the partition keeps 2.6 ns inside and gives the rest to the
top's register and wire, or to the ring wire and the neighbour's register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (max)
     - Inside
     - Reason
   * - ``bc_*``, ``cfg_*``, ``part_id``, ``mu_*`` in, ``need_*``,
       ``cfg_rdata``, ``cfg_ready`` out
     - 6.0 ns
     - 2.6 ns
     - top register and wire outside; for ``mu_*`` the top's 3.6 ns input
       budget and the wire from the south edge fit in 6.0 ns
   * - ``ring_*``
     - 6.0 ns
     - 2.6 ns
     - 3.4 ns remain for the ring wire between two partitions, the wrap
       included
   * - ``sort_*`` out
     - 7.0 ns
     - 1.6 ns
     - the merge's rank stage compares the keys before its register
   * - ``rst_n``
     - 3.0 ns
     - 5.6 ns
     - no port register, and the reset tree inside needs the time
   * - ``scan_in``, ``scan_out``
     - 6.0 ns (8.0 ns in shift)
     -
     -

Minimum input delays are 0.2 ns and minimum output delays 0 ns. The same
figures stand in the partition's constraints and in its sign-off
configuration. Sign-off does not compare the two levels' budgets, so flat
timing across both levels is the check that they add up.

Hand-off views
--------------

``make views-part`` writes the partition's abstract and one timing view for
each corner, each in a session of its own with one corner loaded and from
constraints without the slow library's driving cells. The views come from
the routed partition, with its clock tree, so the top sees the partition's
own insertion (2.53 ns at the slow corner, 0.92 ns at the fast corner).
