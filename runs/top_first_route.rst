Top: first routed layout and first whole sign-off run
=====================================================

This run takes ``dipper_siel`` from its placement on the routed partition's views through the
clock tree, repair, global and detailed routing, the ECO stage, fill and GDS, and then runs
every sign-off check on it. You repeat the layout with ``make top-final`` and the sign-off
run with

::

    signoff run signoff/dipper_siel.toml -j 6 --out build/signoff/top-full

The layout figures below come from commit 783af04. The first whole sign-off run was made on
the layout of commit f4d50ff, before the ECO stage and the via fix, and gave SIGNOFF FAIL
with 21 checks passed. The fixes that it called for are described below. A second whole run
on the fixed layout is recorded in ``top_signoff.rst`` once it has finished.

.. image:: dipper_siel_routed.png
   :width: 640
   :alt: routed top with its four partitions and the register file columns in the west arm

What the first routes needed
----------------------------

The top's two-corner sessions read the standard cells and memories at each corner but not the
partition's views. Every path into or out of the partitions went untimed there, and the tree
builder balanced the partitions' clock pins as plain registers, so flat timing showed the top's
registers about 200 ps ahead of the partitions' flops. With each corner's view read, the tree
puts the partitions' clock pins about 260 ps ahead of the top's registers, the insertion delay
of the partition's slow view (commit bff5c65).

Detailed routing then stopped with DRT-0073: none of the 1,680 pins of the eight register files
had an access point. The columns started on the 270 nm row grid, and the files' M4 pins fell
between M4's 48 nm tracks. The columns now start on a multiple of 2.16 um (commit d963aa5).

The router reads the notch of the L-shaped die as an obstruction, so each of the 268 pins on a
notch edge gets a short and an end-of-line marker against it. The finish stage counts these
536 markers apart as ``notch_port_markers`` (commit 8f2a82a). Sign-off's routing check,
which reads the die's outline, passes.

Stages
------

========================  ==============================================================
Stage                     Result (slow corner setup, worst hold at either corner)
========================  ==============================================================
Clock tree                463 buffers on ``clk``, latency 322 to 582 ps with the
                          partitions' insertion delay counted, 20 on ``reg_clk`` (195 to
                          197 ps); after the tree -67.2 ps setup and -122.5 ps hold
Repair after the tree     -1.1 ps setup, +5.5 ps hold (fast), 3,062 hold buffers, SLVT cells
                          barred
Global route              13 gcell edges over the adjusted capacity, all with free tracks;
                          -21.5 ps before repair, +4.4 ps and +8.2 ps after
Detailed route            +4.9 ps setup, +7.9 ps hold, 0 markers besides the 536 at the
                          notch
ECO (mode layout)         35 scan enable pins over the slew limit before, none after; one
                          buffer added and three nets routed again
Final                     +4.9 ps setup, +7.9 ps hold, 51,079 cells, 27.9% SLVT, 0 antenna
                          violations, 0 unrouted nets
========================  ==============================================================

First whole sign-off run
------------------------

::

    FAIL  ir           0 of 2 items passed, 1892 s
            fail drop/VDD: 3.7979 % (at most 2.5), 26.6 mV at clkbuf_leaf_5_clk (6.21, 101.25)
            fail drop/VSS: 2.775 % (at most 2.5), 19.4 mV at clkbuf_leaf_68_clk (27.54, 112.32)
    FAIL  electrical   11 of 13 items passed, 1999 s
            fail slew/func/SS: 35 pins over; worst rebuffer199/A 0.3369 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 2000 s
    FAIL  drc          3 of 4 items passed, 6364 s
            fail rule/M6.AUX.3: 8 of 'M6 may not bend' at (10.10, 115.52) in dipper_siel ...
    ERROR clocks       0 of 1 items passed, 5707 s
            error run: openroad had not finished after 60 minutes
    FAIL  levels       0 of 1 items passed, 0 s
            fail dipper_channel: no run of its own has judged this GDS
    SIGNOFF FAIL dipper_siel (not signed off): 21 passed; failed: ir, drc, clocks, electrical,
    sdc, constrained, exceptions, levels, record; not applicable: frozen, antenna, rebuilt, faults

The checks that passed include rtl and equiv (the routed netlist against the RTL and the
synthesis netlist, with scan_en held low), bench, coverage, mutants, gatesim, crossings,
placement, macros, grid, routing, lvs, power, parasitics, slack and corners. The run gave
48.96 mW at the typical corner on the sustained workload, setup slack +12.3 ps and hold
slack +7.8 ps.

============  ====================================================================  ==========
Check         Cause and fix                                                         Commit
============  ====================================================================  ==========
ir            The feed points lay 11 um from the nearest M8 crossing of their       be4d3f7
              rail, so each bump's current first ran along a thin M9 strap. With
              each pad on a same-rail M8/M9 crossing, ``--only ir`` read VDD 3.16%
              (22.1 mV at the same buffer) and VSS within 2.5%. VDD stays open.
electrical    Modes func and shift hold scan_en constant, so no repair before       4b90b79
              routing saw the scan enable tree. The ECO stage repairs it in mode
              layout.
drc           A three-row M5 to M6 via array of a register file's memory grid       783af04
              stood 2 nm out of a core M6 strap that crosses the grid's edge. The
              memory grids' vias now have at most two rows.
clocks, sdc,  The constraint audit times each of the 689 ports and had not          f3f05ed
constrained,  finished after its hour (594 ports done). The top sets patience = 3.
exceptions
levels        The partition's own whole run lives under build/signoff, which was    (run)
              empty on this machine. It is run again with ``--record``.
record        No row for the top in ``runs/signoff.csv`` yet; the next run uses     (run)
              ``--record``.
============  ====================================================================  ==========

The deck ran on 542 of the die's 2,709 windows and left 238,338 markers in the 17 rules that
stock blocks break too, which it does not judge.

IR drop at the top
------------------

With the bumps on the crossings, the drop is under 6 mV over the partitions and the north
arm, and rises to 22 mV toward the west edge of the west arm, beside the register file
columns. The nearest VDD M9 strap there is 31 um from the edge, the first VSS strap 11 um,
and the eight register files draw 32 mW of the top's own power there. A denser grid (M7 on a
5.4 um pitch and pairs of 2 um M8 and M9 straps) was built in a trial but not yet judged by
sign-off, because the same trial took in the partition's new grid and moved the top's
timing (see the README's open items). ``dipper_siel:ir`` stays in ``signoff/pending``.

Flat timing
-----------

``make flat-timing`` reads both levels' final netlists and parasitics, the partition's once
for each copy with ``read_spef -path``, and runs each mode at the slow and fast corners.
On the layout of commit 783af04:

======  ======  ===========  ==========  ==========================================
Mode    Corner  Setup (ps)   Hold (ps)   Nets without parasitics
======  ======  ===========  ==========  ==========================================
func    SS      +4.9         +20.4       0
func    FF      +164.5       +7.2        0
shift   SS      +420.1       +20.4       0
shift   FF      +574.2       +7.2        0
======  ======  ===========  ==========  ==========================================

Inside each partition copy, flat timing gives the partition's own figures (+16.6 ps setup,
+7.2 ps hold), and at the top the top's own (+4.9 ps, +7.9 ps), so no path across the
boundary is worse than either level alone. The check ``scripts/check_flat.py`` passed.

Netlist simulations
-------------------

On both levels' routed netlists (``make netlist-ci``), the scan shift simulation flushed a
pattern through the partition's four chains (4,653 and 4,654 flops) and the top's twenty
(the top's own four of 2,048 and 2,049, one with two lockup latches), and the four-state
reset simulation found no unknown control output at either level. The bad cases (a swapped
chain link, a broken chain, an unreset link reply) were refused.
