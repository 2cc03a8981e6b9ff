Partition: first placement
==========================

The first placement of ``dipper_channel`` at three lanes, with every flop swapped to its scan
twin and stitched into four chains, confirms the outline before RTL freeze. Synthesis gave
65,402 cells and 10,478 um2 of cell area. The outline formula (1.3 x 10,478 + 10,286) / 0.63
gives a die of 197.1 x 197.1 um, against the 155 um that the plan expected at two lanes.

Run with ``make flow-ci`` at commit 5d6da5f.

================================  ==========================
Figure                            Value
================================  ==========================
placed cells                      69,215
utilization                       59.3%
SLVT cells                        10.5%
scan chains                       4 of 4,653 or 4,654 flops
worst setup slack                 -16.0 ps (730 ps period)
total negative setup slack        -268 ps
worst hold slack                  +5.7 ps
================================  ==========================

The worst path runs from the lane's first-estimate divider (``u_estimate.split_remainder``)
through the selection of the phase that enters stage 1 into the coefficient SRAM's address
pins, which need 50 ps of setup. The lane lets a window enter its loop in the cycle in which its
estimate completes, so the last quotient bits and the slot multiplexer share the stage with the
SRAM address. The next paths are the lane's reciprocal into the multiplier of stage 8. The miss
is 2.2% of the period, inside the 5% that the trial allows, and is to be mended before the
clock tree by registering the estimate before the multiplexer, which costs the one cycle that
the lane gained from it.

Not run: clock tree, timing and hold repair, routing, power and IR. Hold at the SRAM inputs is
unrepaired. The picture is ``dipper_channel_placed.png``.
