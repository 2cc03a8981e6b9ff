Partition: first routed layout
==============================

This run takes ``dipper_channel`` from its placement through the clock tree, repair, global
and detailed routing, fill and GDS, with the memory places of ``partition_route_access.rst``.
You repeat it with ``make channel-final``, and the timing groups of sign-off with

::

    signoff run signoff/dipper_channel.toml --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics -j 8 --out build/signoff/channel-timing

All eight groups passed. So did ``placement``, ``macros``, ``grid`` and ``routing``, run
the same way into ``build/signoff/channel-layout``, and ``drc`` and ``lvs`` into
``build/signoff/channel-decks``. The deck ran on 80 of the die's 400 windows and left
37,844 markers in the 12 rules that stock blocks break too. ``antenna`` does not apply to
the kit. A second run of ``make channel-final`` from the floorplan wrote the same
``final.def`` byte for byte. The picture is ``build/dipper_channel/dipper_channel_routed.png``.

Clock tree
----------

The memories' clock pins are taken off the clock before the tree is built and hung on the
nearest ungated leaf of the register tree afterwards, 8 to 54 um away. The tree is built of
LVT buffers (BUFx8 to BUFx16f) priced on M5, with a 25 ps skew bound.

The tree has 879 buffers and a latency of 264 to 276 ps on estimated wires, and the clock
gates sit 120 ps up the tree from the registers.

::

    cts: g_lane\[1\].u_lane.u_coef.u_macro clock on clknet_leaf_113_clk, 53.6 um from clkbuf_leaf_113_clk
    cts: u_store.g_bank\[6\].u_bank.u_macro clock on clknet_leaf_170_clk, 9.0 um from clkbuf_leaf_170_clk
    flow: tree slow setup -83.2 ps tns -11648.4 ps hold -47.7 ps tns -2653.9 ps
    flow: repaired slow setup 3.4 ps tns 0.0 ps hold 17.7 ps tns 0.0 ps
    flow: repaired fast setup 151.1 ps tns 0.0 ps hold 7.8 ps tns 0.0 ps

Right after the tree the slow corner missed setup by 83 ps, mostly at the clock gates'
enables, which the early gate clock leaves short of time. Repair at both
corners closed it, and added 4,574 hold buffers, mostly in front of the memories' inputs,
which need 50 ps of hold. Repair on the global routes added 1,906 more to keep the 8 ps
hold margin.

Results
-------

Timing from sign-off, on its own extraction, in both modes.

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
func setup slack       +18.7 ps    +177.5 ps   +226.1 ps
func hold slack        +20.5 ps    +13.1 ps    +7.1 ps
shift setup slack      +5.656 ns   +5.749 ns   +5.798 ns
shift hold slack       +20.5 ps    +13.1 ps    +7.1 ps
mean clock arrival     241 ps      181 ps      147 ps
=====================  ==========  ==========  ==========

::

    figures: period_ns=0.714 setup_slack_ns=0.018688 hold_slack_ns=0.007053 timed_endpoints=77782 exceptions=2 excepted_endpoints=0

Sign-off gives a clock skew of 49 ps, a port skew of 7 ps and a clock slew of 47 ps. The
worst setup path now runs from the lane 2 coefficient read register through the multiply
into ``u_mac.value_low``. The first-estimate divider paths follow at +19.5 ps into the
divider's own registers. Into the coefficient memories' addresses they meet by 22 to 38 ps
on the flow's extraction, although each address pin carries hold buffers, such as a BUFx2
of 27 ps on lane 0's ``addr_in[0]``. No RTL change is needed for them.

=============================  ==================  ==================
Figure                         Placed              Routed
=============================  ==================  ==================
cells (without taps and fill)  69,045              77,764
utilization                    59.4%               62%
slow setup slack (flow)        -37.4 ps            +16.6 ps
worst hold slack (flow)        +4.6 ps (SS)        +7.2 ps (FF)
global route overflow          not run             0
router violations              not run             0
antenna violations             not run             0
=============================  ==================  ==================

The placed figures are those of ``report_place.tcl``, with ideal clocks and placement
estimates, at the slow corner alone. The routed ones come from the router's extraction of
the detailed routes, with both corners loaded in one session, and lie within 2 ps of
sign-off's. In the placements after the memories moved onto the M4 grid, the lane path
missed by 37 ps in place of the 16 ps of ``partition_first_placement.rst``. The cause was
not traced, and the tree and repair closed it.

Open points
-----------

* The incremental global route after repair leaves one gcell edge one track over the cut
  capacity, with its tracks free. Detailed routing was clean.
* The repairs rebuilt about 1,070 cones of logic after placement. The equivalence script
  proved the routed netlist (``final.odb``) equal to the RTL in 316 s on 4 threads, but CI
  proves only the placed one.
* The memories' timing rests on their typical views with a 10% derate.
* Power, IR drop and the function groups were not run on this layout, and DRC saw a fifth
  of the die.
* The views for the top now come from ``final.odb``, with the tree and extracted wires. The
  top was placed on the views of the placed partition.
