Floorplan
=========

The channel partition is a square block of 197.1 x 197.1 um, placed four times at the top
in the same orientation (R0). Its memories sit on its edges with their pins facing the
logic that uses them, and all its ports are on the south edge. The top is an L of about
641 x 430 um, with the memory controller in the southeast notch. This page gives the sizes
and how you derive them. The settings live in ``flow/dipper_channel.cfg.tcl``.

Partition outline
-----------------

The outline follows from the expected placed area, not the synthesized one. Scan flops,
hold buffers at the memory inputs, the clock tree, repair and taps add about 30% to the
synthesized cell area, and the core is sized for 63% utilization once they are in:

.. math::

   A_{core} = \frac{1.3 \, A_{cells} + A_{memories}}{0.63}

The first synthesis at three lanes gives the figures below. Three lanes was chosen because
its cell count comes nearest 60,000 (one lane gives 31,051 cells, two lanes 44,415).

==============================================  ================
Quantity                                        Value
==============================================  ================
Cells, first synthesis (``LANES`` = 3)          65,402
Registers                                       18,615
Standard cell area                              10,478 um2
Memories: 8 x 256x64, 3 x 64x256                10,286 um2
Core area from the formula                      37,948 um2
Core (square)                                   194.94 x 194.94 um
Die, with a 1.08 um margin on each side         197.1 x 197.1 um
==============================================  ================

The core stands 1.08 um inside the die so that no rail or memory strap reaches the edge.
Only the M6 straps then become supply pins.

Memories and channels
---------------------

Every memory has its pins on its left edge on M4. It is placed R0 where the logic lies to
its west and MY where the logic lies to its east, so the pins always face inward.

=======================  ======  =====================================================
Memory                   Count   Place
=======================  ======  =====================================================
``fakeram_256x64``       8       Two columns of two on each side, raised 16.2 um above
                                 the south edge. The west columns are MY and the east
                                 columns R0. A 15.12 um channel separates the outer and
                                 inner columns on each side.
``fakeram7_64x256``      3       Along the north edge, one a lane: lane 0 in the west
                                 corner (MY), lane 1 in the middle (R0), lane 2 in the
                                 east corner (R0).
=======================  ======  =====================================================

The record store banks sit in the south half, close to the window fetch and the ports.
The lanes fill the north half between their coefficient memories. Each 64x256 brings 521
pins out on one 46.8 um edge, so a 20 um soft placement blockage in front of that edge
keeps the global placer out of its routing channel. Rows are cut 1.08 um around every
memory. The 15.12 um bank channels leave rows of about 13 um, which still get taps.

Ports
-----

All 164 signal ports are on the south edge, on M5, grouped by where they go at the top.

=====================================  ================  =============================
Ports                                  Position (um)     Reason
=====================================  ================  =============================
``edge_*``, ``cfg_*``                  10 to 92          toward the merge at the west
``clk``, ``rst_n``, ``scan_*``         92 to 105         middle of the edge
``rec_*``                              105 to 187        toward the notch
=====================================  ================  =============================

Power grid
----------

M1 and M2 carry the rails. M5 straps (0.12 um on a 5.4 um pitch) and M6 straps (0.288 um on
a 5.4 um pitch) cover the whole core, and the M6 straps are the supply pins where the top
joins the partition. Each memory gets M5 straps of its own down to its M4 supply pins.

Trial placement
---------------

The outline was confirmed by a placement with scan flops (``make channel-place``), at the
slow corner with ideal clocks and estimated wires. No clock tree or timing repair had been
run, and the memory figures rest on typical-only Liberty, so the slack is an estimate.

==============================================  ================
Result                                          Value
==============================================  ================
Utilization (cells, taps and memories)          59.3%
Scan flops, in four chains                      18,615 (4,653 to 4,654 a chain)
Worst setup slack                               -16 ps
Total negative setup slack                      -268 ps
Worst hold slack                                +5.7 ps
==============================================  ================

Utilization reads a few points below 63% at this stage, because the tree and repair are
not in yet. ``make check-floorplan`` holds a placed database to a band of 58% to 66%.

Top outline
-----------

The top places three partitions in a row on its north arm and the fourth in its west arm
beside the top logic, with channels of at most 12 um between partitions. With partitions
of width w (197.1 um):

* The width is about 3w + 50 um, which is 641 um: three partitions, two channels and the
  margins.
* The height is about 2w + 35 um, which is 430 um: the north arm and the west arm, each a
  partition high, with a channel and margins.
* The notch is half the width and half the height, about 320 x 215 um.
* The west arm keeps about 0.5w (111 um) beside chan3 for the top logic.

The top logic needs about 15,200 um2 at 63% utilization (5,623 um2 of cells from the first
synthesis, times 1.3, plus 2,247 um2 for the eight 128x64 register files). The strip beside
chan3 offers about 111 x 215 um (23,900 um2), so it fits with room for the stream slices
that the far partitions need.
