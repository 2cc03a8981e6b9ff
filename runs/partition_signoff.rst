Partition: first whole sign-off run
===================================

This is the first run of every sign-off check on the routed ``dipper_channel`` of
``partition_first_route.rst``, rebuilt unchanged from commit 557eb6b (the stages gave the same
results as before). You repeat it with

::

    make channel-final channel-views
    signoff run signoff/dipper_channel.toml -j 6 --out build/signoff/channel-full

It took 26 minutes on six cores. The verdict was SIGNOFF FAIL, with 27 checks passed, two
failed (``ir`` and ``record``) and five not applicable (``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults``).

::

    FAIL  ir           0 of 2 items passed, 1360 s
    drop/VDD  0.79557 % (at most 0.5), 5.57 mV at u_format.g_entry[10].u_alloc_gate.u_icg (52.056, 15.39)
    drop/VSS  0.79471 % (at most 0.5), 5.56 mV at clkbuf_leaf_95_clk (52.326, 92.34)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dipper_channel (not signed off): 27 passed; failed: ir, record

Power
-----

Power is taken on the sustained workload at the typical corner, with each memory's power
given only by the specification's figure (the memories' Liberty is read without power tables,
from the copies that ``scripts/macro_list.tcl`` writes into the build folder).

=======================  ==========
Figure                   TT
=======================  ==========
total                    82.51 mW
memories                 61.10 mW
sequential               10.37 mW
clock network            6.96 mW
combinational            4.08 mW
leakage                  0.22 mW
=======================  ==========

The memories' 61.10 mW is the specification's 5 mW for each of the eight record banks and
7 mW for each of the three coefficient memories, to within the workload's activity, so no
Liberty table adds to them (R12, R13).

IR drop
-------

The static drop is 0.80% on VDD and 0.79% on VSS, against the partition's 0.5% share of the
3% budget. The worst points lie about 52 um from the west edge, near the south edge and in the
middle of the block, where the formatter's clock gates and the clock tree's leaves sit
between the banks. The analysis feeds the grid over its M6 pin shapes, as the top does. The
grid has not been changed yet, so the row ``dipper_channel:ir`` in ``signoff/pending`` keeps
the figure. A denser M5 and M6 strap pitch over the logic between the banks is the first
change to try.

The ``record`` check failed because ``runs/signoff.csv`` had no row for the partition yet. A
run with ``--record`` writes it.

Not run
-------

The deck ran on 80 of the die's 400 windows and left 37,844 markers in the 12 rules that stock
blocks break too. The top had no routed layout, so no whole run was made at the top.
