Release 1.5: flat timing and clock targets on sign-off's extraction
===================================================================

Up to release 1.4 the final parasitics of the released top, of its 1.3 ECO
and of every partition came from the router's own extraction, and only the
derivative's top took the open extractor that sign-off runs. Flat timing,
the clock targets and the partitions' timing views read those files. The
derivative's first pass had shown the router's extraction reading its
worst top path 0.39 ns more kindly than sign-off's, so the claim that flat
timing meets every target rested on the kinder reading.

Change
------

``flow/finish.tcl`` now writes every level's final SPEF, partitions
included, in both designs, with the open extractor (``flow/extract.tcl``),
in a session of its own for each corner: maximum RC for slow, nominal for
typical and minimum for fast. The partitions' timing views are written
from those, one corner a session as before. The top's ECO stage repairs
setup on the open extraction in both designs, before and after its slew,
load and antenna repairs, where before only the derivative's did.

Before and after
----------------

Each figure is from ``make clock-targets flat-timing`` (each mode and
corner in a session of its own). The layouts of 1.4 were rebuilt from a
clean checkout of ``d786460`` to their release DEFs by SHA-256 (1.2 top
e1d804f6, 1.3 ECO 87ac0e2b, derivative top c51170cf, partitions 82415a41
and 24ee1010), and extracted again by the open extractor from those DEFs.
The layouts of 1.5 were extracted again by the router for the comparison.
Setup is the worst over both modes at the slow corner, hold at each
corner.

.. list-table:: Flat timing and clock targets in ns, on each extraction
   :header-rows: 1

   * - Layout and extraction
     - Flat setup
     - Flat hold, ff
     - Flat hold, ss
     - Insertion
     - Skew in a partition
     - Skew across levels
     - Tap spread (ps)
     - Hold buffers, % of the top's and of all cell area
   * - 1.2 top (e1d804f6), router, as released
     - +0.089
     - +0.074
     - +0.295
     - 6.449
     - 0.201
     - 0.455
     - 6
     - 0.874, 0.347
   * - 1.2 top, open
     - +0.206
     - +0.090
     - +0.393
     - 6.336
     - 0.205
     - 0.391
     - 13
     - 0.874, 0.347
   * - 1.3 ECO (87ac0e2b), router, as released
     - +0.061
     - +0.078
     - +0.310
     - 6.449
     - 0.201
     - 0.439
     - 6
     - 0.874, 0.347
   * - 1.3 ECO, open
     - +0.206
     - +0.098
     - +0.421
     - 6.342
     - 0.205
     - 0.396
     - 13
     - 0.874, 0.347
   * - 1.5 top (51fbb2fc), router
     - +0.089
     - +0.079
     - +0.338
     - 6.412
     - 0.201
     - 0.509
     - 7
     - 2.214, 0.651
   * - 1.5 top, open, as released
     - +0.206
     - +0.078
     - +0.326
     - 6.433
     - 0.205
     - 0.548
     - 8
     - 2.214, 0.651
   * - 1.4 derivative (c51170cf), top open and partition router, as released
     - +0.127
     - +0.078
     - +0.340
     - 6.359
     - 0.253
     - 0.753
     - 59
     - 1.249, 0.404
   * - 1.4 derivative, open
     - +0.202
     - +0.078
     - +0.340
     - 6.359
     - 0.255
     - 0.728
     - 60
     - 1.249, 0.404
   * - 1.5 derivative (227dc52b), router
     - +0.127
     - +0.102
     - +0.320
     - 6.831
     - 0.253
     - 0.681
     - 62
     - 1.690, 0.547
   * - 1.5 derivative, open, as released
     - +0.202
     - +0.090
     - +0.306
     - 6.817
     - 0.255
     - 0.785
     - 67
     - 1.690, 0.547

The worst flat path of every layout lies inside a partition, at the
extrapolator's limit register, and the router's extraction of the
partition reads it 0.117 ns (L = 5) and 0.075 ns (L = 2) worse than
sign-off's extractor does. On sign-off's extraction the old layouts
therefore read better, not worse, and so do the new ones. No figure misses
on either extraction, so no repair at a cause was needed. On the new
layouts the derivative's clock insertion (6.817 ns) and skew across levels
(0.785 ns) stand within 0.19 and 0.015 ns of their bounds. Its insertion
is 0.46 ns above 1.4's on the same outline. The top's regions are balanced
to the latest of them, and the root of the north-east region (50
registers) came out farther from the tree, on a feed of 1,987 um against
1,865, so the regions took 24 delay cells where 1.4's took 15.

Hold buffers at the top
-----------------------

The new released top holds 1,129 hold buffers, 2.214% of the top's own
cell area (0.651% of the design's, against 0.874% and 0.347% in 1.2).
245 of the buffers' loads are the scan inputs of the merge's half-word
registers, each behind its output-word register in the chain. The chain
stitcher keeps a register that feeds only one other register's data pin
next to it, as a synchronizer's stages must be, and the merge's output
word feeds its half word that way; the two words sit behind different
clock gates, whose branches arrive apart, so every such link needs hold
delay in shift mode.

Two trials changed the chain order and were not kept:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers at the top
     - Result
   * - Each clock gate's registers walked as one group in every column,
       the pairing rule unchanged
     - 1,337 (L = 5)
     - the merge's links stayed, since the pairing rule kept them; dropped
   * - The same, with a pair kept together only behind one clock gate
     - 897 (L = 5), 802 (L = 2)
     - the derivative's insertion rose to 7.266 ns and its level skew to
       0.875 ns, over both bounds, and the released top's ECO stage met a
       clock feed buffer with a via4 antenna ratio of 6.01 against 6.00,
       which its antenna repair cannot buffer; dropped

The released top keeps the first layout. The design's hold buffers stay
under 2% of its cell area; the top's own share over 2% is listed as open.
