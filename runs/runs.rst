Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, the SRAMs' 10% derate and the specification's uncertainty. Before
the clock tree, clocks are ideal and wires are estimated from placement. Behind it, hold is
the worst at any corner, and the last row's figures are sign-off's. Figures that rest on
the SRAMs' typical-only Liberty are estimates.

===========================  ===========  ==============  ========  =========  ========  ==========  ===========  ====================
Run                          Commit       Stage reached   WNS (ps)  TNS (ps)   Hold      Overflow    DRC          Area
===========================  ===========  ==============  ========  =========  ========  ==========  ===========  ====================
partition first placement    5d6da5f      detail place    -16.0     -268       +5.7 ps   not run     n/a          59.3% of 197.1 um
                                                                                                                  square
top first placement          57dd214      detail place    -3.6      -18.1      +8.1 ps   not run     n/a          62% of the L's free
                                                                                                                  area
partition global route       work tree    global route    +14.1     0          +8.0 ps   8 edges     n/a          61.9%
                                                                                         (M6)
partition memory pins        work tree    detail route,   +12.4     0          +8.1 ps   0           2627 pins    62.0%
                                          stopped                                                    unreached
partition stacked banks      work tree    detail route    +13.6     0          +8.1 ps   0           4 (M4        62.0%
                                                                                                     spacing)
partition first route        d15620e      GDS             +18.7     0          +7.1 ps   0           0            62%
top on routed partition      f06e4b2      detail place    -6.9      -45.7      +7.5 ps   not run     n/a          62% of the L's free
views                                                                                                             area
partition whole sign-off     557eb6b      GDS             +18.7     0          +7.1 ps   0           0            62%
top first route              783af04      GDS             +4.9      0          +7.9 ps   0 (13       0 (536 at    62% of the L's free
                                                                                         edges at    the notch)   area
                                                                                         full use)
top first whole sign-off     f4d50ff      GDS             +12.3     0          +7.8 ps   0           0            sign-off's figures
top second whole sign-off    783af04      GDS             +12.3     0          +7.7 ps   0           36 (GDS      sign-off's figures
                                                                                                     merge)
partition third whole        66afebf      GDS             +19.8     0          +6.1 ps   0           0 in 80 of   61.6%
sign-off                                                                                             400 windows
top third whole sign-off,    a46e8ef      GDS             sign-off  0          sign-off  0           11,434       sign-off's figures
stopped after drc                                         passed               passed                (M4.W.3, in
                                                                                                     partitions)
partition final whole        f2e2b07      GDS             +15.4     0          +6.9 ps   0           0            62.3%
sign-off
top closure                  f2e2b07      GDS             +12.2     0          +7.8 ps   0           0 (536 at    flow's figures
                                                                                                     the notch)
top fourth whole sign-off,   f2e2b07      GDS             +15.8     0          +7.4 ps   0           0 outside    sign-off's figures
stopped before the clock                                                                             stock rules
audit
partition whole sign-off on  313fbec      GDS             +15.4     0          +6.9 ps   0           0 in 80 of   62.3%; SIGNOFF PASS
the final layout                                                                                     400 windows
top whole sign-off on the    313fbec      GDS             +13.5     0          +7.0 ps   0           0 in 542 of  sign-off's figures;
final layout                                                                                         2,709        clocks fails: port
                                                                                                     windows      skew 42.2 ps at SS
top rebuilt with port        521a08c      GDS             +11.6     0          +4.3 ps   0           536 at the   SLVT 26.2%; port
registers on the level's                                                                             notch only   skew 19.3 ps SS,
mean (flow figures)                                                                                               12.5 TT, 9.8 FF
top sign-off slack and       521a08c      GDS             +19.7     0          +3.7 ps   not run     not run      sign-off's figures;
electrical only                                                                                                   stopped before the
                                                                                                                  clock audit
partition whole sign-off in  8c97f31      GDS             +15.4     0          +6.9 ps   0           0 in 80 of   SIGNOFF PASS
make signoff, clean clone                                                                            400 windows
top whole sign-off in make   8c97f31      GDS             +19.7     0          +3.7 ps   0           0 in 542 of  sign-off's figures;
signoff, clean clone                                                                                 2,709        25 pass; port audit
                                                                                                     windows      timed out at 180
                                                                                                                  min: clocks, sdc,
                                                                                                                  constrained,
                                                                                                                  exceptions not
                                                                                                                  judged
partition whole sign-off in  2fc046b      GDS             +15.4     0          +6.9 ps   0           0 in 80 of   SIGNOFF PASS, 28
make signoff, clean clone                                                                            400 windows  checks
top whole sign-off in make   2fc046b      GDS             +19.7     0          +3.7 ps   0           0 in 542 of  SIGNOFF PASS, 29
signoff, clean clone                                                                                 2,709        checks; port skew
                                                                                                     windows      18.4 ps SS, 11.7
                                                                                                                  TT, 10.7 FF
release 1.1 ECO, partition   b18b761      GDS             +15.4     0          +6.9 ps   0           0 in 80 of   62.5%; SIGNOFF PASS,
whole sign-off in make                                                                               400 windows  frozen: 720 added
signoff, clean clone
release 1.1 ECO, top whole   b18b761      GDS             +6.9      0          +3.7 ps   0           0 in 542 of  sign-off's figures;
sign-off in make signoff,                                                                            2,709        SIGNOFF PASS,
clean clone                                                                                          windows      frozen: 505 added
release 1.2 ECO, top flow    9102d99      GDS             +2.3      0          +4.3 ps   0           0 (536 at    flow's figures;
figures, make signoff,                                                                               the notch)   52,900 cells,
clean clone                                                                                                       SLVT 25.9%
release 1.2, partition       9102d99      GDS             +15.4     0          +6.9 ps   0           0 in 80 of   SIGNOFF PASS, 29
whole sign-off in make                                                                               400 windows  checks
signoff, clean clone
release 1.2 ECO, top whole   9102d99      GDS             +7.0      0          +3.7 ps   0           0 in 542 of  sign-off's figures;
sign-off in make signoff,                                                                            2,709        SIGNOFF PASS, 30
clean clone                                                                                          windows      checks, frozen: 16
                                                                                                                  added
===========================  ===========  ==============  ========  =========  ========  ==========  ===========  ====================

Records
-------

* ``lanes.rst``: the first synthesis at one, two and three lanes, and the choice of three.
* ``partition_first_placement.rst``: the partition's trial placement with scan flops.
* ``top_first_placement.rst``: the top's first placement on the partition's views.
* ``partition_route_access.rst``: the partition's first routes, the M6 capacity cut and the
  memory places that the router needs.
* ``partition_first_route.rst``: the partition routed to GDS, with sign-off's timing.
* ``partition_signoff.rst``: the first whole sign-off run on the routed partition, with its
  power and IR drop.
* ``top_first_route.rst``: the top routed to GDS, its first whole sign-off run and the fixes
  it called for, flat timing and the netlist simulations.
* ``top_signoff.rst``: the second whole sign-off run of the top, with the partitions' own
  power, and the GDS merge faults that it found.
* ``closure.rst``: the supply grids, the clock tree fixes, the SLVT share and the ECO stages that
  close both levels, and the later whole runs.
* ``release_1_1.rst``: the layout revision and spare cells as an ECO on release 1.0, with the
  patch, the rebuild of release 1.0, both levels' sign-off and a before-and-after table.
* ``release_1_2.rst``: ``STATUS`` bit 6 and layout revision 2 as an ECO on release 1.1's routed
  top, with the checks of the change and its ``make signoff`` run.
* ``notch_check.rst``: the router's notch markers tried again with OpenROAD's checker, on a
  small L-shaped layout and on release 1.2's top, and OpenROAD's checker on the whole partition
  against the kit's KLayout deck.
* ``final_closure.rst``: the reproducible GDS, the port registers' clock leaf, flat timing
  against sign-off's reference, the router's notch markers, the top's equivalence proof, and
  both levels' whole runs on the final layout, with sign-off's port skew.
