First synthesis and the choice of LANES
=======================================

The partition was synthesized at each accepted lane count with the project's synthesis script
(slow corner, LVT first, registers kept as written, clock gates kept, 714 ps), before scan and
before placement. ``LANES`` is the count whose partition comes nearest 60,000 cells.

=====  ==============  =========  ===============  ===========================================
LANES  Cells           Registers  Cell area (um2)  Note
=====  ==============  =========  ===============  ===========================================
1      31,060          9,921      12,161
2      44,425          13,236     15,762           planned value
3      65,413          18,615     20,534           formatter at 64 entries, chosen
=====  ==============  =========  ===============  ===========================================

Three lanes come nearest 60,000 (5,413 over, against 15,575 under at two lanes), so
``LANES`` is 3. The macro count is then 4 x (8 + 3) + 8 = 52.

At three lanes up to 49 edges of a channel are in flight between dispatch and the formatter
(30 in the lanes' loops, two windows in each lane's input buffer, two more in each lane's
dispatch registers, five in the window fetch and two at the output), so the formatter has 64
entries there and 32 at one or two lanes. With 32 entries the partition's sustained workload
reached 83.7% of replay at three lanes.

Each lane alone synthesized to about 11,500 cells (3,427 um2). The top's own logic, with the
partitions as black boxes, synthesized to 38,700 cells at two lanes, over the estimate of
25,000, because the merge compares each shown record against every other channel's shown
records and bounds on 44-bit times.
