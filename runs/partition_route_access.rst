Partition: memory pin access
============================

The partition's first routes showed three faults around the memories, each in one run of
``make channel-route``. Each fix was carried into the next run, and the third run routed
with no violation.

Global routing capacity on M6
-----------------------------

With the kit's 25% capacity cut on every layer, the first global route ended with eight
gcell edges one track over the cut capacity, all on M6. They lay along the west pin edge of
the east banks (x = 147.1 um) and of lane 1's coefficient memory (x = 81.5 um).

::

    violation type: Horizontal congestion
        srcs: net:_014106_ net:_014112_ net:_014118_ net:_014347_ net:_014348_ net:_014361_ net:_055877_
        comment: capacity:6 usage:7 congestion:1
        bbox = (147.0600, 54.1500) - (147.6300, 54.7200) on Layer -

Easing M4 to 10% changed nothing, which showed that M4 was not the layer at fault. Easing M6
to 10% routed without overflow, at 22% of M6 in use. After repair, the incremental route
still reports one edge one track over the cut capacity, with its tracks free.

Pins off the M4 grid
--------------------

The first detailed route stopped at once, because none of the 2,627 memory pins had an
access point. The memories' pins are 24 nm high on M4, whose tracks start at 0.012 um with
a pitch of 0.048 um. The floorplan placed the banks at y = 16.2 um, which puts every bank
pin half a track off the grid, and the coefficient memories at 149.22 um, 0.036 um off.
Letting the router move tracks to the pins (its own option) did not help. The banks now
start at 16.224 um and the coefficient memories at 149.184 um, so that every pin centre
lies on an M4 track.

Stacked banks
-------------

The next route left four M4 spacing markers where the two banks of each column abut
(y = 58.224 um), one a column.

::

    violation type: Metal Spacing
        srcs: net:_019768_ inst:u_store.g_bank\[0\].u_bank.u_macro
        bbox = (17.7760, 58.2240) - (17.8000, 58.2720) on Layer M4

The lowest pins of the upper bank stood 0.048 um from the lower bank's M4 obstruction,
which counts as wide metal and needs 0.072 um. A gap of one track moved the markers to the
two obstructions themselves. The banks of a column now stand two M4 tracks
(0.096 um) apart, and the route is clean.

==========================  ==================  ==================  ==================
Figure                      First run           Pins on tracks      Banks 0.096 um apart
==========================  ==================  ==================  ==================
Global route overflow       8 edges (M6)        0                   0
Pins without access         2627                0                   0
Router violations           not routed          4 (M4 spacing)      0
==========================  ==================  ==================  ==================

The changed values are ``port_band``, ``bank_height`` (now the stacking pitch) and
``coef_y`` in ``flow/dipper_channel.cfg.tcl``. The description of the memory places in
``doc/floorplan.rst`` still gives the rounded 16.2 um.
