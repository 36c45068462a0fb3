Release 1.5: the core reset at the bridge's fabric side
=======================================================

Fault
-----

In the bridge of releases 1.0 to 1.4 the core-up synchronizer on ``hclk``
was cleared by the bridge's core reset stage, which asserts with ``rst_n``
at any moment against ``hclk``. Its output fed the next state of
``ahb_resp``, ``ahb_readyout``, ``request``, ``data_phase`` and
``ahb_rdata``, directly and through the early-error term, and only
``hresetn`` resets those. One asynchronous edge could therefore reach some
of them in time and others not. With the fall seen by ``ahb_resp`` and not
by ``request`` in the waiting state, the bus got a correct ERROR but the
bridge went idle with ``request`` high. The core reset had cleared the
core side's arming flag and set its copy of the request, which it then
kept seeing high, so it never armed again, and the next transfer waited
for an acknowledge that never came. Zero-delay simulation cannot show this,
because every register there sees the same value at the same edge.

Crossing model
--------------

``tb/crossing_split.sv`` is bound into the bench by
``scripts/run_bench.sh`` only, since sign-off's bench must not reach into
the design. A shadow copy of the bridge takes the same inputs and is kept
equal to the design at every ``hclk`` edge. When the bridge's core reset
falls with the fabric side out of reset, the shadow's core reset is held
off and its core clock stopped until just after the first ``hclk`` edge,
so its registers take the values that the values from before the reset
give. Each ``hclk`` register of the bridge that then differs from the
shadow keeps its own value or takes the shadow's, chosen by a seeded
random draw. The bench run ``crossing`` puts a core reset of minimum
length into every ``clk`` cycle of a partition read and write, at four
phases of ``hclk``, and fails unless the model split at least one reset.

Before and after, L = 5 (``scripts/run_bench.sh crossing ahb resets``):

.. list-table::
   :header-rows: 1

   * - Bridge
     - ``crossing``
     - ``ahb``
     - ``resets``
   * - Releases 1.0 to 1.4
     - FAIL, ``read 0x928: no answer after 400 cycles`` after the draw
       gave ``request`` its value from before the reset and ``ahb_resp``
       its new one
     - FAIL, the same stall in ``core reset in a read, clk cycle 6``
     - PASS
   * - Release 1.5
     - PASS, 154 resets split, 74 transfers ended with ERROR and 78
       answered before the reset
     - PASS
     - PASS

The derivative's sources pass the same three runs. Without the model
(sign-off's bench) the old bridge passes every run.

Mend
----

The synchronizer is now cleared by the fabric reset alone, so its first
stage is the only register on ``hclk`` that samples the core reset's
assertion. Its stages reset to 1, so a fabric reset alone leaves the core
seen as up, as before. The core side's arming flag and its up flag are
one register, ``core_up``: the core reset clears it and the core side sets
it once it has seen the request low. A request that the reset cut off thus
keeps the flag low until the fabric side has seen the fall, ended its
transfer with ERROR and dropped the request, however short the reset.
The fall needs no minimum length against the slowest ``hclk``.

The answer moves by the synchronizer's two stages. The second ERROR cycle
begins by the fifth rising edge of ``hclk`` after ``rst_n`` falls (the
second before), a transfer that the core side had finished may still end
with OKAY in a cycle that begins by the third, and the core side sets its
flag two ``clk`` edges after the edge from which the core takes beats, so
an address phase up to the fourth ``hclk`` edge after that edge can get
ERROR (the third before). The bench's checks of these figures
follow; with the fourth edge narrowed back to the third the runs still
pass, since the bench's phases do not reach the added edge.

The other crossings were read for the same pattern: the request and the
acknowledge each reach the other side through a synchronizer of the
receiving clock whose output alone is read there, the held address,
direction and write data and the held answer words have no reset, and the
raw resets reach only their reset synchronizers. None needed a change. The
sign-off crossing entry of the flag is now a synchronizer entry, and the
shift constraints lose their bound from ``rst_n`` to ``hclk``, a path that
no longer exists.
