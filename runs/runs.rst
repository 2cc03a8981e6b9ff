Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, the SRAMs' 10% derate and the specification's uncertainty. Before
the clock tree, clocks are ideal and wires are estimated from placement. Figures that rest on
the SRAMs' typical-only Liberty are estimates.

===========================  ==========  =============  ========  =========  ========  ========  ===  =================
Run                          Commit      Stage reached  WNS (ps)  TNS (ps)   Hold      Overflow  DRC  Area
===========================  ==========  =============  ========  =========  ========  ========  ===  =================
partition first placement    5d6da5f     detail place   -16.0     -268       +5.7 ps   not run   n/a  59.3% of 197.1 um
                                                                                                      square
top first placement          57dd214     detail place   -3.6      -18.1      +8.1 ps   not run   n/a  62% of the L's free
                                                                                                      area
===========================  ==========  =============  ========  =========  ========  ========  ===  =================

Records
-------

* ``lanes.rst``: the first synthesis at one, two and three lanes, and the choice of three.
* ``partition_first_placement.rst``: the partition's trial placement with scan flops.
* ``top_first_placement.rst``: the top's first placement on the partition's views.
