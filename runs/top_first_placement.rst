Top: first placement
====================

The first placement of ``dipper_siel`` puts the four partitions, as the abstract and timing
views of the placed partition, into the L-shaped outline that ``doc/floorplan.rst`` derives
(627.588 x 426.06 um, notch 313.794 x 213.03 um). The top's own netlist comes from a
synthesis that keeps the partition as a black box: 38,578 cells, 5,679 um2, plus eight
128x64 register files. Run with ``make flow-ci-top`` at commit 57dd214.

Earlier trials of the same floorplan decided four changes, each read off the failing paths:

* The placer's wire estimate ran chan3's configuration-link pipeline straight through the
  partition, so those registers are anchored in the strip below chan3.
* Scan chains are cut beside their ports, the strip below chan3 goes into the westmost chain,
  and chain links over 40 um get a buffer at their driver.
* Chains are stitched on legal positions, since global placement leaves a few cells inside
  partition outlines.
* The ``reg_clk`` flops sit in chain 16 between two lockup latches. At the head of the chain
  the path from ``scan_in[16]`` missed by 2.3 ns in shift mode.

================================  ==================================
Figure                            Value
================================  ==================================
placed cells (top's own)          42,915
utilization of the free area      62%
SLVT cells                        28.1% (limit 28%)
worst setup, func                 -3.6 ps (the merge's release loop)
total negative setup, func        -18.1 ps
worst hold, func                  +8.1 ps
worst setup, shift                +378.5 ps
scan                              4 chains of 2,042 or 2,043 flops
================================  ==================================

The top is placed in mode ``func``, not in the layout mode with ``scan_en`` free, because each
partition view asks for ``scan_en`` about 430 ps ahead of the clock (its own enable tree), and
the layout mode's single-cycle ``scan_en`` paths missed by about 460 ps. Shift mode is timed
separately and meets.

The result moves with small changes. Moving chan3's anchored pipeline by 5 um gave -211 ps
and -35 ps. The -211 ps path runs from the configuration unit at the far west (``start``, the
channel mask and the discard count) into chan2's record gate, whose state and ready use them
in the same cycle. Registering the three inside each record gate removes that path. The
-35 ps path is chan1's ``scan_out[7]``, about 300 um of wire against the 30% port budget.

SLVT stands at 28.1% of the top's cells, just over the specification's 28%, in this run.

Not run: clock tree, timing repair, routing, IR, fast-corner hold and equivalence of the top
(three trials of equivalence ended without an answer). The partition views carry no clock
tree, so their clock pin load and latency are estimates. The picture is
``dipper_siel_placed.png``.

Placement on the routed partition's views
-----------------------------------------

With the views written from the routed partition (commit f06e4b2, record gates registering
their start command), the same flow gave -6.9 ps of worst setup and -45.7 ps in total, all in
the merge's release loop, from a deskewed bound register into the shown records. Hold is
+7.5 ps and SLVT 29.7% of the top's cells. A fresh clone reproduced these figures exactly.

