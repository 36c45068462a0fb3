RTL freeze
==========

The RTL is frozen at commit ``4f0fa5a``, the last commit that changed
``rtl/``. From here on an RTL change needs a reason from a report, a review
or a failing test, and a run record of its own.

At the freeze the testbench's twelve runs pass on the RTL of both levels
(``scripts/run_bench.sh``), sign-off's coverage check gives 100% of lines
and branches at both levels, and the mutant check passes its bar at both
levels, with every survivor of two draws answered in the mutant record
(``2026-12-24-mutants.rst``), but for ``events[13]``, which needs 8,192
events. The partition is signed off on this RTL, and the top's whole
sign-off run reads it in every check (equivalence, rtl and gate-level
simulation pass).

The last RTL changes and their reasons:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Record
   * - Merge by rank and a chain of half words (latency 31)
     - the top's global route overflowed on 12.5% of the die, most of it
       inside the two merge stages
     - `merge by rank <2026-12-24-merge-rank.rst>`_
   * - The partition-field assertion checks only when the lists are ranked
     - a four-state run from a random start fired it before the first reset
     - `merge by rank <2026-12-24-merge-rank.rst>`_

Known reasons that may still call for a change: the core reset reaches
the whole die from one synchronizer, and the read scheduler's paths to the
far banks and the ring-delay register's paths into the scheduler miss
setup on the routed top (``signoff/pending``).
