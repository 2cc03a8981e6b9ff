Release 1.1: the layout revision as an ECO on release 1.0
=========================================================

Release 1.1 adds the layout revision to ``INFO`` bits 11:8 and spare cell clusters at both
levels. It is an ECO on the routed databases of release 1.0 (commit b7762d3), not a new
implementation: ports, pins, outline, every 1.0 cell and the clock tree stay where they were.

Rebuilding release 1.0
----------------------

``make release-1.0`` takes the files of b7762d3 from git into ``build/release-1.0/src``, builds
both levels there with that commit's own Makefile and checks the result against
``flow/release_1_0.sha256``. The first build on this machine gave the recorded bytes:

::

    a38060506b19...  build/dipper_channel/final.gds
    01bbd99f2d9f...  build/dipper_siel/final.def
    ced86088c795...  build/dipper_siel/final.gds

Each level's ECO starts from that build's ``8_eco_timing.odb``, the database before fill, and
sign-off's ``frozen`` check compares with the DEF written beside it.

The patch
---------

The ECO is two stages a level, ``eco/change.tcl`` and ``eco/timing.tcl``, and the finish stage
of the flow (fill, final checks). The change stage removes fill (none is in the start), applies
the level's functional patch, adds the spare clusters, legalizes with every 1.0 cell LOCKED,
takes the wires off the nets whose pins changed and routes them again incrementally. The timing
round repairs setup to the constraints alone and hold misses alone, with every 1.0 cell and
every spare held (``dont_touch``), and without the port-register clock moves of the 1.0 flow.

The top's patch (``eco/revision_patch.tcl``) is written on the fan-in cones of
``u_config.cmd_rdata[11:8]``. INFO's bits 11:8 read 0 in 1.0, so each register's new next
state is its old one ORed with the revision bit on an accepted read of address 0x0001. The
decode reads the QN outputs of ``u_reg_bridge.cmd_valid``, ``cmd_write`` and ``cmd_addr[15:0]``.

==========================  ==============================================================
Level                       Cells and nets
==========================  ==============================================================
top, patch                  19 cells: 5 AND4, NOR2 and AND2 for the INFO read decode, 4
                            AO21 (one OR into each register's D), 8 tie cells
                            (``u_revision.g_bit[b].u_tie_high`` and ``u_tie_low``); 14 new
                            nets; the D pins of ``u_config.cmd_rdata[11:8]`` move to the new
                            nets
top, spares                 16 clusters of 30 cells, 480 cells (0.92% of 52,398)
top, timing round           6 buffers on the QN nets of five command registers, and three
                            decode cells moved from LVT to RVT, for two setup ends (below)
top, total                  505 cells added, 0 removed, 0 resized, 0 moved; 164 nets
                            rerouted (sign-off's ``frozen``)
partition, spares           24 clusters of 30 cells, 720 cells (0.90% of 79,907)
partition, timing round     nothing to repair
partition, total            720 cells added, 0 removed, 0 resized, 0 moved; 133 nets
                            rerouted (sign-off's ``frozen``)
==========================  ==============================================================

Each cluster holds 4 NAND2x1, 4 NOR2x1, 3 INVx1, 1 INVx2, 2 BUFx2, 2 BUFx4, 2 XOR2x1, 2
AOI22x1, 2 OAI22x1 and 2 AO22x1, all LVT, with their inputs on four tie-low cells, and two
plain DFFHQNx1 flops with their data tied. The kit has no 2:1 multiplexer cell, so the AO22x1
with an inverter of the cluster on its select stands in for it. Each spare flop takes its
clock from the nearest ungated leaf buffer that drives no port register, and the flops are
listed in ``scan_exclude`` at both levels, so the floorplan check counts them as plain flops kept
out of the chains (48 in the partition, 16 at the top beside its 20 synchronizer first stages).

The change stage left the top at -11.9 ps of setup at SS. The worst paths ran from
``u_reg_bridge.cmd_addr[9]`` and ``cmd_addr[6]`` to ``u_config.waiting[3]`` and
``u_config.cmd_rdata[2]``: the decode's inputs put about 2 fF of pin and some wire on each
command register's QN net, and those nets already fed the top's register decode through 1.0's
hold buffers. The timing round buffered those QN nets (6 buffers, ``rebuffer28584`` to
``rebuffer28589``; ``cmd_addr[9]`` now drives one BUFx6f, which drives its old loads and the
decode) and moved three decode cells to RVT, which left +1.8 ps at SS in the flow's own
reading.

Runs that went wrong on the way
-------------------------------

The first ``make signoff`` attempts on clean clones stopped on the ECO's inputs, and each was
restarted from a fresh clone after the fix:

* on 6ac0de6 the scan shift runs looked for the chain lists in the ECO's build folder, where
  no stitch had run (8d10715 reads release 1.0's lists, which the ECO keeps);
* the top's RTL reset run stopped on the revision's tie cells, which the simulator's RTL runs
  had no model for (3c7feb4);
* on 3c7feb4 the partition's change stage ran before the macro list existed (83bfaeb);
* on 83bfaeb the partition's whole run failed ``size``, ``equiv`` and ``gatesim``, because a
  clean build of the ECO layout no longer synthesized and ``files.synth`` was missing
  (b18b761 builds each level's synthesis netlist with its layout).

The first whole run of the partition on the ECO layout, in the working tree, gave ``frozen``
the start database, which sign-off's OpenROAD can't read (schema 0.139 against 0.129), and
passed every other check. The ``[frozen]`` tables now name the DEF that the stage writes beside
its database. A first ECO timing round in the partition padded 787 ends that met hold with 580
buffers, and the round now repairs misses alone (``eco_round_hold_margin``). A first count of
spares rounded up to 5 clusters a site (1.13%); the count now rounds to the nearest.

Before and after
----------------

Release 1.0's figures come from ``make signoff`` on a clean clone of 2fc046b (its layout). Release
1.1's come from ``make signoff`` on a clean clone of b18b761, whose rebuild gave the same bytes as
the working tree's build, on which the own checks were also run first.

===================================  ==============================  ==============================
Figure                               Release 1.0                     Release 1.1 (ECO)
===================================  ==============================  ==============================
partition setup, sign-off SS         +15.4 ps                        +15.4 ps
partition hold, sign-off FF          +6.9 ps                         +6.9 ps
partition setup / hold, flow         +13.4 / +7.4 ps                 +13.4 / +7.3 ps
top setup, sign-off SS               +19.7 ps                        +6.9 ps (``cmd_addr[1]`` to
                                                                     ``cmd_rdata[2]``)
top hold, sign-off FF                +3.7 ps (scan hop into a        +3.7 ps
                                     ``g_channel[1]`` record-slice
                                     register)                       (``g_channel[1].u_rec_gate``
                                                                     FIFO to ``beat_data[22]``)
top setup / hold, flow               +11.6 / +4.3 ps                 +1.8 / +4.3 ps
flat timing, func SS setup / FF      +11.6 / +4.3 ps                 +1.8 / +4.3 ps
hold
flat timing, shift SS setup          +434.5 ps                       +434.4 ps
port-register skew, own, SS / TT /   19.3 / 12.5 / 9.8 ps            19.4 / 12.6 / 9.8 ps
FF (aim 25 ps)
port skew by interface at SS         record -19.3 to +8.1, edge      record -19.4 to +8.0, edge
                                     -13.6 to +11.9, register -2.8   -13.7 to +11.9, register -2.7
                                     to +4.0 ps                      to +3.9 ps
SLVT share                           15.4% partition, 26.2% top      15.3% partition, 25.9% top
partition utilization                62.3%                           62.5%
channels between partitions          11.988 and 11.88 um             11.988 and 11.88 um
placed cells                         79,907 partition, 52,379 top    80,627 partition, 52,884 top
scan shift, four-state reset         all chains, all runs pass       all chains, all runs pass
window fetch / Newton pass latency   5 / 10 cycles (bounds 5 / 10)   unit tests in ``make signoff``
bench throughput                     100% at both levels             100% at both levels
partition IR drop, power             0.31%, 83.9 mW                  0.31%, 84.0 mW
equivalence tool, top                EQUIVALENT, 19 s                EQUIVALENT, 18 s (working tree)
===================================  ==============================  ==============================

The top's sign-off setup slack fell from +19.7 to +6.9 ps. Its worst paths run from the command
address registers to ``u_config.cmd_rdata[2]`` and ``[0]``, through the QN nets that the patch's
decode now also loads, behind the buffers of the timing round. It meets the constraints with
no margin held back, as the ECO's repair was told to. Hold at FF is unchanged at +3.7 ps.

Sign-off and own checks
-----------------------

``make signoff`` ran on a clean clone of b18b761 from 16:58 on 2026-12-24, at eight threads for
the flow and ``-j 14`` for sign-off, and passed all 18 steps in 263 minutes 18 seconds:

====================  ========  ==============================================================
Step                  Time      Result
====================  ========  ==============================================================
release-1.0           6:59      PASS: b7762d3 rebuilt, the three recorded sums match
channel-final         1:15      PASS: partition ECO, GDS ``9a5da43e...``, synthesis netlist
channel-netlist       0:01      PASS
channel-views         0:23      PASS
top-final             1:42      PASS: top ECO, DEF ``edf5fc0d...``, GDS ``c583e9b8...``
top-netlist           0:01      PASS
signoff-channel       20:47     SIGNOFF PASS dipper_channel: 29 passed (setup +15.4 ps, hold
                                +6.9 ps, IR 0.31%, 84.0 mW; ``frozen`` 720 added, 133 nets)
signoff-top           210:24    SIGNOFF PASS dipper_siel: 30 passed (setup +6.9 ps SS, hold
                                +3.7 ps FF, shift +440.9 ps, port skew 18.4 ps, IR 2.04%,
                                385.2 mW, DRC 0, coverage 99.5% / 99.3%, mutants 90% and
                                100% of control; ``frozen`` 505 added, 164 nets)
netlist-ci            0:49      PASS: scan shift through all 20 top and 4 partition chains,
                                four-state reset, bad cases refused
flat-timing           1:05      PASS: func SS +1.8 ps, FF hold +4.3 ps; shift SS +434.4 ps
check-flow            0:01      PASS: SLVT 15.3% and 25.9%; 536 notch markers on their row
floorplan-final       1:48      PASS: partition 62.5%, channels 11.988 and 11.88 um
port-skew             0:08      PASS: 19.4 ps SS, 12.6 TT, 9.8 FF (aim 25)
unit-tests            0:01      PASS: Newton pass 10 cycles, window fetch 5, contended 5
equivalence-channel   5:46      PASS: EQUIVALENT in 345 s
equivalence-top       0:18      PASS: EQUIVALENT in 17 s, against the new RTL
handoff               1:02      PASS
check-views           10:47     PASS: views against the flow within 0.5 ps at SS and FF
====================  ========  ==============================================================

The top's ``equiv`` check proved the ECO netlist equal to the new RTL's synthesis and ``rtl``
to the new RTL (6 of 6 items each), and ``gatesim`` ran the bench, which reads ``INFO`` whole,
on the ECO netlist. Its ``record`` item wrote the figures to ``runs/signoff.csv``.

What failed or went unchecked
-----------------------------

* The top's ``signoff run --release`` has not been run on release 1.1. The partition's, on
  15308dd in the same clone's build, gave SIGNOFF PASS with 30 checks, the record compared, in
  18 minutes 36 seconds.
* The DRC decks checked a sample of windows, as in release 1.0.
* The top's setup margin at sign-off fell to +6.9 ps, on the decode's loads (above).
* The spare cells are not exercised: no test wires a spare in, and the metal-only change of a
  revision bit has not been tried on the layout.
* The register port's spare flops take ``clk``, not ``reg_clk`` (``doc/integration.rst``).
