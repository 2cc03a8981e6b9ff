Floorplan
=========

The channel partition is a square block of 197.1 x 197.1 um, placed four times at the top
in the same orientation (R0). Its memories sit on its edges with their pins facing the
logic that uses them, and all its ports are on the south edge. The top is an L of
627.588 x 426.06 um whose southeast quarter is cut away for the acquisition-memory
controller. This page gives the sizes and how you derive them, and the trial placements
that confirmed them. The settings live in ``flow/dipper_channel.cfg.tcl`` and
``flow/dipper_siel.cfg.tcl``.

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
``fakeram_256x64``       8       Two columns of two on each side, raised 16.224 um above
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

M1 and M2 carry the rails. M5 straps (0.12 um on a 2.16 um pitch) and M6 straps (0.288 um
on a 5.4 um pitch) cover the whole core, and the M6 straps are the supply pins where the top
joins the partition. Each memory gets M5 straps of its own (0.12 um on a 2.7 um pitch) down
to its M4 supply pins.

Most of the partition's drop lies in the M1 and M2 rails. With the M5 straps on a 5.4 um
pitch, the rails beside the banks were fed from one end over up to 5 um, and the static drop
was 0.80% against the partition's 0.5% share. The M5 straps stay 0.12 um wide, because with
wider ones the grid generator gives the memories' M4-M5 vias an M4 pad as high as the
memories' 0.096 um supply pins, which the kit's rule M4.W.3 forbids (``runs/closure.rst``).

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

Partition views
---------------

The top reads the partition as a black box through views written from the placed partition
(``make channel-views``, into ``build/dipper_channel/views/``).

=================================  ============================================================
File                               Contents
=================================  ============================================================
``dipper_channel.lef``             abstract with the signal pins on M5 at the south edge, the
                                   supply pins on the M6 straps and M1 to M6 blocked throughout
``dipper_channel_slow.lib``        timing model at SS, 0.63 V, 100 C
``dipper_channel_typical.lib``     timing model at TT
``dipper_channel_fast.lib``        timing model at FF
=================================  ============================================================

Each timing model is written in a session that holds its corner alone, because a session
with several corners gives every model the slow clock-to-output. The constraints are read
without ``set_driving_cell``, because a model counts the driving cell into every arc. The
models are written in mode ``layout``, so that the scan arcs are in them.

The views are placement estimates, and each file says so on its first line. The partition
has no clock tree yet, so its models have no clock latency, a clock pin of about 2 pF, and a
minimum pulse width of about 1.8 ns at the slow corner. Setup times at the pins are up to
270 ps for the configuration link and 430 ps for ``scan_en``. The slow model's minimum
period of 730 ps is the partition's own -16 ps. You must write the views again once the
partition has its tree and routes.

Top outline
-----------

The top places three partitions in a row on its north arm, chan0 to chan2 from west to
east, and chan3 in its west arm below chan0. The top logic fills the rest of the west arm,
west of chan3. All four partitions face south, so the north arm's pins look into a corridor
above chan3 and a strip above the notch, and chan3's pins look into a strip along the south
edge.

The sizes follow from the partition, the channels and three strips, as below. A partition
stands on a 0.432 um grid in x, the least multiple of the site (0.054 um) and of the M5
track pitch (0.048 um), so that its M5 pins fall on the top's tracks. In y it stands on the
0.27 um row grid.

============================================  ===========================================
Quantity                                      Value (um)
============================================  ===========================================
Partition width w                             197.1
Core margin m                                 1.08
Pitch of the north row, w + 12 on the grid    209.088 (484 x 0.432)
Channel between north partitions              11.988
West channel for the register port            10, so chan0 stands at 11.232
Die width W = 11.232 + 2 x 209.088 + w + m    627.588
Bottom strip s below chan3                    18.9
Corridor c between chan3 and the north row    11.88 (north row at 227.88)
Die height H = 227.88 + w + m                 426.06
Notch, W/2 x H/2                              313.794 x 213.03
Strip above the notch, (s + c - m) / 2        14.85
chan3, 2.16 um or more west of the notch      114.48
Top logic area west of chan3                  112.3 x 225.7 (25,350 um2)
============================================  ===========================================

The register port brings 85 pins to the north edge west of chan0. At two M5 tracks
(0.096 um) apiece they need 8.2 um, which sets the west channel. The bottom strip sets the
height of the notch and with it the strip above the notch. That strip carries chan1's and
chan2's edge streams and configuration links (two times 86 wires) and chan0's record
stream (67 wires) westward, against 309 M4 and 232 M6 tracks, and holds their record gates
and register slices. The corridor carries the same wires on to the top logic.

The top logic needs the area of its own cells from synthesis (5,679 um2 in 38,578 cells)
with 30% for scan, the clock tree and repair, plus the eight register files (2,247 um2),
at 60% utilization:

.. math::

   A_{top} = \frac{1.3 \times 5679 + 2247}{0.60} = 16050 \ \mathrm{um}^2

The west arm offers 25,350 um2 beside chan3, so the top logic fits there, and the corridor
and strips take the stream slices, record gates and buffers of the far partitions.

Placement of the blocks
-----------------------

=============================  ===================  ======  ========================================
Instance                       Lower left (um)      Orient  Reason
=============================  ===================  ======  ========================================
``u_chan0``                    11.232, 227.88       R0      north row, west
``u_chan1``                    220.32, 227.88       R0      north row, over the notch
``u_chan2``                    429.408, 227.88      R0      north row, over the notch
``u_chan3``                    114.48, 18.9         R0      west arm, below chan0 and chan1
Register files, west column    8.964, 47.52 up      MY      pins face east into a 15.12 um channel
Register files, east column    32.444, 47.52 up     MY      pins face east into the top logic
=============================  ===================  ======  ========================================

The flow finds the partitions by their master and places them by instance name. The
register files stand in two columns of four, 33.6 um apart, near the middle of the west arm. The columns start at x = 8.964 um, so that no M5 strap pair straddles the end of
the rows beside them. A row that ends under a strap pair loses the pair's vias. In y they
start on a multiple of 2.16 um, on both the row grid and M4's track grid, because the
router reaches the files' M4 pins only on tracks. The M5 to M6 vias of the files' memory
grids have at most two rows of cuts: where a core M6 strap crosses the edge of a memory
grid, a taller array stood 2 nm out of the strap (sign-off's M6.AUX.3). M5 is kept off a strip
from 0.1 um inside to 0.25 um outside each column's pin edge, so that the router reaches the
files' M4 pins on M4. A via from M5 onto a pin put its M4 pad 16 nm from the file's M4
obstruction, which broke the end-of-line spacing.

The outline is a polygon die, so the rows, the grid and the placement all keep out of the
notch. Note that the router reads the notch as an obstruction and marks every pin on a notch
edge. The sign-off checker reads the die's bounding box and does not mark them, which was
seen on a small routed test case.

Top ports
---------

Signal pins are on M5 along horizontal edges and on M4 along vertical ones. The notch
edges' pins are spread evenly by the floorplan script, each touching the edge, because the
pin placer keeps its regions to the outer edges.

===================================  =====================  ====================================
Ports                                Edge, stretch (um)     Reason
===================================  =====================  ====================================
``rec0_*``                           notch north, 314-334   west end of the notch, runs west
                                                            along the corridor to chan0
``rec1_*``, ``rec2_*``               notch north, below     straight up to each partition's
                                     chan1 and chan2        record pins
``rec3_*``                           notch west, 1-18       into the strip below chan3
``edge_*``                           west, 30-194           beside the output logic
``reg_*``                            north, 1-10            west end, down the west channel
``clk``                              north, 210-218         between chan0 and chan1
``rst_n``, ``scan_en``               west, 10-20            near the reset synchronizer, and at
                                                            the root of the scan enable tree in
                                                            the top logic
``scan_in``/``scan_out[3:0]``        west, 212-226          chan0's chain pins, 100 um east
``scan_in``/``scan_out[7:4]``        north, 419-427         chan1's chain pins, via the channel
                                                            between chan1 and chan2
``scan_in``/``scan_out[11:8]``,      east, 215-226          chan2's chain pins and the end of
``[19]``                                                    top chain 19, along the notch strip
``scan_in``/``scan_out[15:12]``      south, 207-220         right below chan3's chain pins
``scan_in``/``scan_out[16]``         west, 196-206          near the register port's flops
``scan_in``/``scan_out[17]``         south, 20-104          below the top logic
``scan_in``/``scan_out[18]``         south, 229-304         below chan3, east of its chain pins
===================================  =====================  ====================================

No scan port is on a notch edge, because the memory controller abuts both.

Top power grid
--------------

=========  ==============================================  ===========  ======================
Layer      Use                                             Width (um)   Pitch a supply (um)
=========  ==============================================  ===========  ======================
M1, M2     rails                                           0.018        row
M5         straps over the top logic, as in the partition  0.12         5.4
M6         straps over the top logic, as in the partition  0.288        5.4
M7         straps over the whole top, down to every        0.544        5.4
           partition's M6 supply pins
M8         straps, power only                              1.92         8
M9         straps, power only, supply pins under bumps     1.6          40
=========  ==============================================  ===========  ======================

The M9 straps of each supply lie on a 40 um pitch, the pitch of that supply's bumps. The M8
straps lie on an 8 um pitch, a fifth of the bump pitch, so that each bump row of either
supply lies on an M8 strap of its own supply. M8 at the kit's maximum width of 2 um would meet
that rule exactly, so it is drawn at 1.92 um, with 2.08 um between the supplies' straps. V6
cuts stand on a 0.078 um pitch and V8 cuts on 0.114 um, because the default arrays break
the kit's via spacing. Each register file gets M5 straps of its own down to its M4 supply pins.

Sign-off's drop analysis feeds each partition's whole current into its M6 supply pins at the
partition's centre line. With M7 every 10.8 um and M8 every 40 um, that current ran far along
the thin M7 straps and the partitions' M6 pins, and the top dropped 5.20% with the partitions'
82.5 mW each. M8 carries power only, so dense M8 costs no signal track, and M7 was 3% used.
The grid above gave 2.00% on the routed top of 783af04 (``runs/closure.rst``).

Top scan
--------

The top's own 8,170 scan flops form four chains on ports 16 to 19. The chains are stitched
once the cells are legalized, because global placement leaves some cells inside a
partition's outline. The flops are cut west to east into strips of equal count, except
that the flops of the strip below chan3 go to the westmost chain, which reaches them along
the south edge. A link between that strip and the corridor would run round chan3, about
400 um, and the scan input's setup is timed at 714 ps in mode ``func`` too, since the scan
flop has a setup check on SI that no condition turns off.

Each chain is a loop that is cut next to its ports. A strip over twice as wide as it is
tall is walked along its length, east along one half and back along the other. Each link
longer than 40 um gets a buffer beside its driver (16 in the last run), so that the repair
of the long wire does not string the driver's own loads behind its buffers.

The four first stages of the clock-domain synchronizers stay plain flops and in no chain,
and so do the four flops of the reset synchronizers, which have asynchronous resets. The 89
flops of ``reg_clk`` are spliced into chain 16 where its loop passes nearest to them,
between two lockup latches (``scan_lockup_16_1`` and ``_2``, DLLx1). Each latch is clocked
by the flop before it and open while that clock is low. Both ports of chain 16 therefore
stay on ``clk``.

Top clock tree
--------------

The tree builder builds the top's tree from ``clk`` with BUFx8 to BUFx16f buffers and counts
each partition's clock pin as a sink with the insertion delay of its view. The flow then
shapes the tree around the port registers, because every port budget counts from the mean
clock arrival of the top's own registers, and sign-off holds the registers on port paths
within 35.7 ps (5% of the period) of that mean at each corner.

=================================  ==========================================================
Part of the tree                   How it is built
=================================  ==========================================================
Register files                     Each file's ``rclk`` and ``wclk`` hang on a copy of the
                                   leaf buffer that they would join, because their 25 fF pins
                                   took a shared leaf to 122 ps of slew.
Output stream's two clock gates    Each gate's clock input moves up the tree to the net whose
                                   arrival brings the gate's registers nearest the mean, fed
                                   by a copy of that net's driver placed at the gate.
Late leaves                        A leaf whose port registers lie more than 20 ps behind the
                                   mean after the tree moves up the tree in the same way.
Single port registers              A port register more than 10 ps from the mean moves to a
                                   leaf within 30 um that lies nearer it, after the tree and
                                   again on the routed wires (25 ps there).
Port registers left late by        Registers more than 20 ps behind the mean on the extracted
routing                            wires get a leaf of their own in the electrical ECO: a
                                   copy of a buffer higher up their branch, placed among them
                                   and fed from that buffer's input net.
=================================  ==========================================================

The last rule exists because routing left the output stream's four control registers
(``out_valid``, ``out_control``, ``in_ready``, ``skid_valid``) 35.5 ps behind the mean at the
slow corner, on a leaf that no nearer leaf could replace. ``make port-skew`` reports the
spread by interface at SS, TT and FF and fails above 25 ps unless ``signoff/pending`` lists the
miss. The run record ``runs/final_closure.rst`` gives the figures.

Every rule above measures "the mean" as the mean of the port registers alone, while the
constraints and sign-off count from the mean of all the top's own registers, which lies later
(539 ps against 511 ps at SS on the final layout). The rules therefore centred the port
registers on the wrong point: against the level's mean they lie 5 to 40 ps early, and sign-off's
clocks check fails at SS (42.2 ps against 35.7 ps). Aiming the same rules at the level's mean
is the open fix (``runs/final_closure.rst``, Sign-off's port skew).

Trial placement of the top
--------------------------

``make top-place`` runs the top from its floorplan to detailed placement in under a minute,
after the partition's views and the top's synthesis. ``make flow-ci-top`` runs the
partition, its views, the top, both floorplan checks and both early sign-off runs, which
took 7 minutes from an empty build folder.

The top is placed in mode ``func``. Its scan enable must reach the partitions' views, which
need it 430 ps before the clock, and it switches only at the 10 ns shift clock. Placing in
mode ``layout`` made the scan enable's single-cycle paths the worst by 460 ps and steered
placement for nothing. Shift paths are reported on their own.

The results are at the slow corner with ideal clocks, placement wire estimates, 5% OCV,
20 ps setup uncertainty and the partitions timed by their slow views.

==============================================  ================
Result                                          Value
==============================================  ================
Cells placed, without taps                      42,915
Taps                                            5,117
Top cell area, with taps                        6,823 um2
Utilization of rows and register files          22.9%
Scan flops, in four chains                      8,170 (2,042 to 2,043 a chain)
Worst setup slack, func                         -3.6 ps
Total negative setup slack, func                -18.1 ps
Worst hold slack, func                          +8.1 ps
Worst setup slack, shift                        +379 ps
Least clk period, func                          718 ps
==============================================  ================

Every failing path lies in the merge's release loop (``compare_time`` to ``spare``), which
has about 600 ps of logic and short wires, as its 675 ps at synthesis foretold. Timing
repair, which this trial does not run, is expected to close it by sizing.

Four placement decisions came from the failing paths of earlier runs.

* The placer's wire estimate runs straight through a partition, so it put chan3's
  configuration link pipes in the corridor north of chan3, about 200 um from chan3's pins,
  and missed by 110 ps. The 18 cells of those pipes are now fixed in the strip below
  chan3, beside its link pins.
* The top's chains first ended at the far end of their strips, up to 500 um from their
  ports, and missed the 30% port budget by 37 ps. Each loop is now cut next to its ports.
* Chain links between the strip below chan3 and the corridor missed by up to 230 ps, and a
  long link's repair slowed its driver's own path by 33 ps. The strip's flops now go to the
  westmost chain, and long links get a buffer at their driver.
* Stitched on global placement's places, some chains ran through cells that legalization
  then moved far, which missed by up to 490 ps. The chains are now stitched on legal places.

The result moves with small changes. With chan3's link pipes fixed 5 um further west or
east, the worst setup slack came out at -211 ps and -35 ps. The first is chan2's record
gate, whose next state and ready depend in the same cycle on ``start``, the channel mask
and the discard count from the configuration unit at the west. The placer then spreads the
gate's control logic over the 500 um between them. Registering those three signals inside
each record gate would keep that logic beside its port, at the cost of one cycle on
``start`` that every gate shares. The second is chan1's ``scan_out[7]``, about 300 um of
top wire to the north edge, against the 30% port budget.

The trial leaves out the clock tree, timing repair, routing, hold at the fast corner and IR
drop. Routing may find the edge stream tight where it crosses both register file columns on
M5 to M7, since the files block M1 to M4.
