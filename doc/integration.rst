Integration guide
=================

Dipper-SIEL is delivered as one hardened top, ``dipper_siel``, an L-shaped block of
627.588 x 426.06 um that contains four copies of the hardened channel partition
``dipper_channel`` (197.1 x 197.1 um) and eight register files. This guide gives what the chip
around it must provide and what the block assumes: the hand-off views, clocks, resets, scan,
ports, power, memories and the layout revision.

Release 1.1 is an ECO on the routed layout of release 1.0 (commit b7762d3, partition GDS sha256
a3806050..., top DEF 01bbd99f..., top GDS ced86088...), which ``make release-1.0`` rebuilds.
Ports, pins, outline, every release 1.0 cell and the clock tree stand where they were; the ECO
added the layout revision's patch at the top and spare clusters at both levels. Release 1.1's
partition GDS is 9a5da43e..., its top DEF edf5fc0d... and its top GDS c583e9b8...
(``runs/release_1_1.rst``). Release 1.2 is an ECO on release 1.1's top, which adds the
core reset flag in ``STATUS`` bit 6 and raises the layout revision to 2. Its partition is
release 1.1's. Every figure below names the run of release 1.0 or 1.1 that made it, and these
runs are used throughout.

=========================  ========================================================================
Run                        What was run
=========================  ========================================================================
hand-off run               ``make handoff check-views`` on commit 82380e8 (clean tree), from the
                           final databases
final-layout checks        ``make port-skew``, ``make flat-timing``, ``make netlist-ci``,
                           ``make equivalence-top`` and ``make equivalence-channel`` on the final
                           databases (``runs/final_closure.rst``)
partition's whole run      the partition's whole sign-off run on 313fbec, on the final layout
                           rebuilt from synthesis (``runs/final_closure.rst``)
top's whole run            the top's whole sign-off run on 313fbec, after the partition's
                           (``runs/final_closure.rst``)
=========================  ========================================================================

Placement and neighbours
------------------------

The acquisition-memory controller fills the notch cut from the southeast corner, a quarter of
the bounding box (313.794 x 213.03 um), and abuts the block on the notch's two edges. Record
streams 0 to 2 enter on the notch's north edge and record stream 3 on its west edge. The edge
stream leaves on the west edge, the register port sits at the west end of the north edge, and
``clk`` enters on the north edge between chan0 and chan1. No scan port is on a notch edge.

Hand-off views
--------------

``make handoff`` writes one folder for each level, ``build/handoff/dipper_siel`` and
``build/handoff/dipper_channel``, from the final databases alone. The target has no hand step,
so you run it again after any change to the layout. With ``make -j2 handoff`` the layout
sessions run two at a time at two threads each (``HANDOFF_THREADS``).

===========================  ==================================================================
File                         Contents and how it is made
===========================  ==================================================================
``NAME.gds``                 copy of ``build/NAME/final.gds``. The top's GDS holds the
                             partitions' GDS and the standard cells, as sign-off reads it.
                             The memories are empty cells (see Memories).
``NAME.lef``                 abstract. The partition's is the one the top was built on. The
                             top's is written by ``write_abstract_lef -bloat_occupied_layers``
                             from its final database, so every used layer is blocked except
                             at the pins.
``NAME_slow.lib``,           timing models at SS (0.63 V, 100 C), TT and FF, each written by
``NAME_typical.lib``,        ``flow/block_views.tcl`` in a session that holds its own corner
``NAME_fast.lib``            alone. The top's session reads the partition's model of the same
                             corner.
``NAME.v``                   final netlist without taps, fill and decaps
                             (``flow/write_netlist.tcl``). The copy is refused if any remain.
``NAME.spef``                extracted wires of the final layout. ASAP7 has one extraction rule
                             set, so this one file serves all three corners.
``NAME_func.sdc``,           constraints of each mode as the timer holds them behind the clock
``NAME_shift.sdc``           tree (``flow/handoff_sdc.tcl``, then ``scripts/clean_sdc.tcl``)
``manifest.tsv``             size and sha256 of every other file, with the commit, whether the
                             work tree was clean, the run, and the checksums of the databases
                             that the files come from
===========================  ==================================================================

The timing models are written in mode ``layout`` (``func`` with ``scan_en`` free), so the scan
arcs are in them, and from constraints without ``set_driving_cell``. A model written with a
driving cell counts that cell into every arc and hides hold at the next level. The models
carry the clock insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
of ``clk`` and ``reg_clk``.

The constraints are written by ``write_sdc`` from a session that read the project's SDC on the
extracted wires with both corners loaded, as the finish stage does. You can read them without
this repository. They source no helper, name no file, and give every port delay with the
clock pin of the register nearest the mean clock arrival (``-reference_pin``), which the
project's constraints compute at run time. Every clock is propagated. Times are in ps and
capacitances in fF, and the driving cell names no library, so the file reads at any corner.
``scripts/clean_sdc.tcl`` refuses to write a file that fails any of these points.
``make test-handoff-checks`` shows it refusing ``tests/cases/handoff_bad/written.sdc``, and the
netlist copy refusing a netlist that still holds a tap.

Read-back check
~~~~~~~~~~~~~~~

``make check-views`` checks both folders against their manifests, then times the top in
OpenROAD from the views alone (the top's netlist, SPEF and ``func`` constraints with the
partition's model), one corner a session, and compares the worst slacks with the finish
stage's figures for the same corner in ``build/dipper_siel/9_finish.log``. It fails when a
figure differs by more than 5 ps, when a file or figure is missing or can't be parsed, or when
a net with loads lacks wires. When a flat timing summary of the same wires exists
(``make flat-timing``), the top's own endpoints are compared with it too, and a summary older
than the top's SPEF fails the check. ``make test-check-views`` shows the check refusing
a 20 ps higher setup uncertainty and a manifest from another run
(``tests/cases/views_bad``).

========  ======  ==========  ===========  ==========  =====================  ==========
Corner    Check   Views (ps)  Flow (ps)    Difference  Flat, top's own (ps)   Difference
========  ======  ==========  ===========  ==========  =====================  ==========
SS        setup   +12.0       +11.7        +0.3        +11.7                  +0.3
SS        hold    +20.6       +20.6        0.0         +20.6                  0.0
FF        setup   +154.0      +153.5       +0.5        +153.9                 +0.1
FF        hold    +7.5        +7.5         0.0         +7.5                   0.0
========  ======  ==========  ===========  ==========  =====================  ==========

These figures are from the hand-off run. The views agree with the flow within 0.5 ps, and the
top's own endpoints agree with flat timing within 0.3 ps. The flat session, like the views'
constraints, counts the port budgets from a register nearest the mean clock arrival of the
top's own registers (``flow/flat_timing.tcl``), because the partitions' registers lie deeper in
the tree and would move the reference later.

The partition's own constraints, read once on its extracted wires in the hand-off run, give
the finish stage's slow setup (+13.4 ps) and both holds (+21.7 and +7.4 ps), but a fast setup
of +219.3 ps against +188.2 ps in the finish stage's log. The finish stage reads the
constraints twice, before and after extraction, and the cause of the difference was not looked
into. The read-back check does not time the partition alone.

Clocks
------

=========  ============================  ==========================  ======================
Clock      Period                        Uncertainty setup / hold    Port
=========  ============================  ==========================  ======================
clk        714 ps (1.40 GHz)             20 ps / 8 ps                ``clk``, north edge
reg_clk    10 ns (100 MHz)               300 ps / 8 ps               ``reg_clk``, north edge
=========  ============================  ==========================  ======================

``reg_clk`` is asynchronous to ``clk``. In mode ``shift`` both clocks have a 10 ns period.

The timing models give the insertion delay from each clock port to the block's sinks at an
input transition of 0 ps, rising edge (hand-off run, ``dipper_siel_slow.lib``,
``dipper_siel_typical.lib`` and ``dipper_siel_fast.lib``):

=========  ==========================  ==========================  ==========================
Clock      SS min / max (ps)           TT min / max (ps)           FF min / max (ps)
=========  ==========================  ==========================  ==========================
clk        454 / 587                   352 / 442                   294 / 359
reg_clk    146 / 167                   114 / 130                   96 / 109
=========  ==========================  ==========================  ==========================

A chip clock tree that reads the models' clock tree paths balances against these figures. Your
own registers that talk to the block's ports must see the clock edge when the block's port
registers do, because every port budget counts from the clock pin of the register nearest the
mean clock arrival of the top's own registers. The partitions' registers do not count towards
that mean. The read-back check prints that register's arrival after the clock port (hand-off
run):

=========  ===================================================================  ================  ================
Clock      Reference register                                                   SS early / late   FF early / late
=========  ===================================================================  ================  ================
clk        ``g_channel[2].u_edge_slice.g_stage[0].u_slice.out_payload[5]``      501.9 / 577.1 ps  311.2 / 356.8 ps
reg_clk    ``u_reg_port.hold_wdata[7]``                                         168.6 / 194.4 ps  104.6 / 120.5 ps
=========  ===================================================================  ================  ================

Any lateness of your neighbouring registers' clock beyond that arrival comes out of the port
budgets below. ``make port-skew`` on the final layout (521a08c) reads each register's arrival
midway between early and late and gives these offsets from the mean over all the top's own
registers of its clock:

=========  =======  =========  ==================  ==================  ==================
Interface  Clock    Registers  SS (ps)             TT (ps)             FF (ps)
=========  =======  =========  ==================  ==================  ==================
record     clk      268        -19.3 to +8.1       -12.5 to +7.4       -8.4 to +7.3
edge       clk      264        -13.6 to +11.9      -10.7 to +8.7       -9.8 to +6.6
register   reg_clk  86         -2.8 to +4.0        -2.2 to +2.9        -1.8 to +2.3
=========  =======  =========  ==================  ==================  ==================

The layout before 521a08c had the ``clk`` port registers 12 to 40 ps early at SS, and sign-off's
clocks check failed on them (42.2 ps against its window of 35.7 ps, whole run on 313fbec). On
the final layout sign-off's clocks check passes in the top's whole run inside ``make signoff``
on 2fc046b: its worst ``clk`` port register lies 18.4 ps from the mean at SS
(``g_channel[2].u_rec_gate.beat_data[7]``), 11.7 ps at TT and 10.7 ps at FF, and the worst
``reg_clk`` one 4.3, 3.0 and 2.3 ps. The block's port timing is met at every corner in that
run: the budgets count from the reference, and the port registers are timed as they lie.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are asynchronous and active low. Each goes
to a reset synchronizer of its own clock, so both clocks must run while a reset is asserted.
The core reset then acts synchronously and is pipelined to the partitions. ``reg_ack`` is low
from the third rising edge of ``reg_clk`` after ``reg_rst_n`` falls, and ``rec*_tready`` and
``edge_tvalid`` are low from the fourth rising edge of ``clk`` after ``rst_n`` falls, until
the reset has ended. The constraints bound each reset's wire to its synchronizer to 714 ps and
check no hold on it, so you only need to deliver a clean level.

``make netlist-ci`` starts both routed netlists of the final layout from an unknown state
with both resets asserted. Every stream and register-port output was known in every sample
after the allowed delay, and after release ``STATUS`` read 0x1e, with all four channels
reporting their reset done. That layout had no ``STATUS`` bit 6. In release 1.2 the reset
sets it, and ``STATUS`` reads 0x5e at that point.

The two resets need no order. A register request made while the core is in reset is held until
the core has left reset and all four partitions have reported, and a register-port reset
leaves the core's streams running. A core reset clears the coefficient staging, ``LEVEL``,
``DESKEW`` and ``CONTROL`` but not the register side, and a request held across it is carried
out on the cleared state. ``STATUS`` bit 6, which every core reset sets and a write of 1 clears,
shows you that this may have happened. After power-up and after every core reset, software
must:

1. Wait until ``STATUS`` bits 4:1 read 1, which shows that all four channels have reported
   their reset done. Register requests before that are held, not refused. Then write
   ``STATUS`` = 0x40 to clear bit 6.
2. Load all 64 phases of every lane's coefficients (``COEF_DATA0`` to ``COEF_DATA7``, then
   ``COEF_WRITE``), once after power-up, with broadcast writes if every channel uses the same
   set. The coefficients survive later resets. Load coefficients before ``CONTROL``, or once
   ``CHAN_STATUS`` bit 0 reads 0 and the set end of the channel's last enabled record has left
   the edge stream.
3. Write each channel's ``LEVEL`` and each ``DESKEW``.
4. Read ``STATUS``. If bit 6 reads 1, a core reset came after the clear. Clear bit 6 again,
   repeat every ``LEVEL`` and ``DESKEW`` write made since the last clear, and load again every
   coefficient word whose staging or ``COEF_WRITE`` the reset met. Words that a completed
   ``COEF_WRITE`` wrote before the reset are kept. If you can't tell which words the reset met,
   load again every word staged since the last clear. Then read ``STATUS`` again, and go on
   once bit 6 reads 0.
5. Write ``CONTROL`` with the channels in use and, after a core reset in mid-acquisition, the
   number of record ends each channel must drop so that all of them resume at the same record.
6. Read ``STATUS`` again and act on bits 6 and 0 as the table below gives.

=====  =====  =========================================================================
Bit 6  Bit 0  Meaning and action
=====  =====  =========================================================================
0      1      The block runs on the values loaded. Bring-up is complete.
1      0      A core reset came after the block started. Bring the block up again from
              the clear in step 1. The coefficients are kept, so you can leave out
              step 2.
1      1      The ``CONTROL`` write was carried out after a core reset, on cleared
              ``LEVEL`` and ``DESKEW`` (enable 0, delay 0). Clear bit 6, write each
              ``DESKEW`` and then each ``LEVEL`` again, and read ``STATUS`` again as in
              step 6. Every coefficient load came before the read of step 4, so the
              reset met none of them. Do not write ``CONTROL`` again, because it would
              be refused and set bit 5.
0      0      The block is stopped and no reset shows. This happens when a clear of
              bit 6 in the row above met a core reset, which carried the clear out after
              it. Bring the block up again from the clear in step 1.
=====  =====  =========================================================================

After the writes of the third row, the new delays apply from the next record set that the
merge opens, and the new levels from the record starts that :doc:`interface`, section Requests
that meet, gives. A record that takes the cleared ``LEVEL`` has enable 0 and gives no edge
records, so a set of such records holds only its set end. Note that a set that the merge opened
before the ``DESKEW`` write was acknowledged keeps delay 0, and any of its records that take the
new level can carry edges.

Software that needs to know of a later core reset while the block runs reads bit 6.

Scan
----

The block has 20 scan chains. In shift mode ``scan_en`` is held at 1 and both clocks run at
100 MHz from one tester clock. ``scan_en`` is also the test enable of every clock gate, so
every scan register shifts. Each scan flop (``SDFH*``) drives the chain from its inverted
output, so a chain with an odd number of flops inverts. Chains 4C to 4C+3 pass through
partition C, and chains 16 to 19 through the top's own logic.

==========  =======================  =====================  ==========  ===========================
Chains      Scan registers a chain   Inverting              Ports on    Stretch (um)
==========  =======================  =====================  ==========  ===========================
0 to 3      4,653, 4,654, 4,654,     chain 0                west        y 225.1 to 225.8 (M4)
            4,654 (chan0)
4 to 7      same, chan1              chain 4                north       x 419.4 to 420.1 (M5)
8 to 11     same, chan2              chain 8                east        y 225.1 to 225.8 (M4)
12 to 15    same, chan3              chain 12               south       x 206.6 to 219.4 (M5)
16          2,048 and two lockup     no                     west        y 196 (M4)
            latches
17          2,049                    yes                    south       x 20.1 to 43.1 (M5)
18          2,048                    no                     south       x 229.5 to 238.4 (M5)
19          2,049                    yes                    east        y 215.1 (M4)
==========  =======================  =====================  ==========  ===========================

The longest chain has 4,654 flops, so a full load takes 4,654 shift cycles. The counts come
from the flow's chain lists of the final layout (``build/NAME/scan_chains.txt``), and the
inversion follows from them. ``make netlist-ci`` traced every chain through both routed
netlists of the final layout, found all 18,615 scan flops of the partition and all 8,194 of
the top in the chains, and shifted every chain with these lengths and polarities in the
simulator.

The 89 flops of ``reg_clk`` sit in chain 16 between two lockup latches (DLLx1),
``scan_lockup_16_1`` and ``scan_lockup_16_2``, at places 48 and 138 of the flow's list of
chain 16. Each latch is clocked by the flop before it and is open while that clock is low, so
both ports of chain 16 stay on ``clk``. Note that ``clk`` and ``reg_clk`` must therefore come
from the same shift clock. The first stages of the four clock-domain synchronizers, the
four flops of the reset synchronizers and the ``STATUS`` bit 6 flag
(``u_config.core_reset_seen``, a plain flop beside ``u_config``) are in no chain.

Ports
-----

Signal pins are on M5 along horizontal edges and on M4 along vertical ones (hand-off run,
``dipper_siel.lef``). Every budget is the external delay on each side of the port against the
clock named, counted from the reference register above, with a minimum of 0 ps. Inputs are
driven by ``BUFx4_ASAP7_75t_L`` and outputs carry 5 fF.

=====================================  =============  ==============  ======  ==========  ==========  =========
Ports                                  Edge           Stretch (um)    Layer   Clock       ``func``    ``shift``
=====================================  =============  ==============  ======  ==========  ==========  =========
``rec0_*`` (67)                        notch north    x 314.8-333.8   M5      clk         250 ps      3,000 ps
``rec1_*`` (67)                        notch north    x 336.8-403.4   M5      clk         250 ps      3,000 ps
``rec2_*`` (67)                        notch north    x 534.4-613.6   M5      clk         250 ps      3,000 ps
``rec3_*`` (67)                        notch west     y 1.0-16.9      M4      clk         250 ps      3,000 ps
``edge_*`` (291)                       west           y 83.8-122.8    M4      clk         360 ps      3,000 ps
``reg_*`` (83)                         north          x 2.2-10.2      M5      reg_clk     5,000 ps    3,000 ps
``reg_clk``, ``reg_rst_n``             north          x 2.1-7.1       M5      clock,      n/a         n/a
                                                                              reset
``clk``                                north          x 210.3         M5      clock       n/a         n/a
``rst_n``                              west           y 20            M4      reset       n/a         n/a
``scan_en``                            west           y 20            M4      clk         214.2 ps    3,000 ps
``scan_in``, ``scan_out``              see Scan                               clk         214.2 ps    3,000 ps
=====================================  =============  ==============  ======  ==========  ==========  =========

The record and edge budgets are short because the memory controller abuts the block. Scan
ports take 30% of the period in both modes. The register port's crossings between ``reg_clk``
and ``clk`` are bounded to 714 ps inside the block, and their hold checks are dropped.

The partition has all 164 signal pins on its south edge on M5 (``edge_*`` and ``cfg_*`` from
77 to 92 um, ``clk``, ``rst_n`` and ``scan_*`` from 92 to 105 um, ``rec_*`` from 125 to
132 um, hand-off run, ``dipper_channel.lef``) and its supply pins on its M6 straps.

Power
-----

The top routes signals on M1 to M7, and M8 and M9 carry power only. The partition routes on M1
to M6 and is fed through its M6 straps, which the top's M7 straps reach over its whole area.

=========  ================================================  ===========  =================
Layer      Use                                               Width (um)   Pitch a rail (um)
=========  ================================================  ===========  =================
M1, M2     rails                                             0.018        row
M5         straps (2.16 um pitch inside the partition)       0.12         5.4
M6         straps, the partition's supply pins               0.288        5.4
M7         straps over the whole top, down to the            0.544        5.4
           partitions' M6 pins
M8         straps, power only                                1.92         8
M9         straps, power only, the top's supply pins         1.6          40
=========  ================================================  ===========  =================

The block assumes VDD and VSS bumps on a 40 um pitch for each rail, each on a crossing of its
rail's M9 and M8 straps, with the VSS bumps offset from the VDD bumps by 20 um in x and in y.
The IR analysis takes a 16 um pad on each bump and feeds the M9 strap at 4 um steps along the
pad (``scripts/bump_sources.py`` writes these feed points into ``signoff/dipper_siel.toml``).
A coarser bump pitch, a smaller pad or bumps away from the strap crossings must be checked again
with the top's IR analysis.

The static drop limit of 3% a rail is shared as 0.5% inside each partition and 2.5% at the top,
because the top carries every partition's current from the bumps. The partition's whole run
on 313fbec reads 0.29% on VDD and 0.31% on VSS. At the top, the top's whole run on 313fbec
(``runs/final_closure.rst``) reads 2.03% on VDD and 1.92% on VSS. The IR analysis uses 5 mW for each 256x64
SRAM, 7 mW for each 64x256 SRAM and 4 mW for each 128x64 register file at full rate.
Sign-off reads a copy of each memory's Liberty without the kit's placeholder power tables, so
these figures stand alone.

Memories
--------

==========================  =====================  ==============================================
Memory                      Count                  Place
==========================  =====================  ==============================================
``fakeram_256x64``          8 in each partition    record store banks
``fakeram7_64x256``         3 in each partition    coefficient memories, one a lane
``fakeregfile_128x64``      8 at the top           result queue, two columns in the west arm
==========================  =====================  ==============================================

The kit gives the memories a typical Liberty only. Every timing analysis, the views included,
therefore derates their cell delays by 10% (0.90 early, 1.10 late) in place of the 5% that the
rest of the design takes, and figures that rest on them are estimates. The kit has no layout
for these shapes either, so both GDS files hold them as empty cells. You must merge the
memories' own layout into the chip's GDS.

The memory release withdraws the single-port 256x128 SRAM. ``scripts/macro_list.tcl`` builds
the project's list of memories from the platform and checks netlists against it:

::

    tclsh scripts/macro_list.tcl build build/macros       # make macros
    tclsh scripts/macro_list.tcl check build/macros/macros.tsv NETLIST...   # make check-macros

``build`` leaves out ``fakeram_256x128``, writes ``macros.tsv`` and a copy of each memory's
Liberty without power tables, and stops when ``FLOW_HOME`` is unset, when no memory LEF is
found, when a shape has no Liberty, when a LEF does not define the memory it is filed under, or
when power groups remain in a copy. ``check`` refuses a netlist that instances the withdrawn
shape or any memory not on the list, a netlist that it can't read, and a list without
memories. ``make test-macro-list`` shows it refusing ``tests/cases/withdrawn_macro.v``.

Layout revision
---------------

``INFO`` bits 11:8 read the layout revision, and :doc:`interface` gives its value in each
release. Instance ``u_revision`` at the top drives it, and each bit b has a pair of tie cells
of its own, placed next to each other.

======================================  ========================  =====================
Instance                                Cell                      Drives bit b when
======================================  ========================  =====================
``u_revision.g_bit[b].u_tie_high``      ``TIEHIx1_ASAP7_75t_L``   the bit is 1
``u_revision.g_bit[b].u_tie_low``       ``TIELOx1_ASAP7_75t_L``   the bit is 0
======================================  ========================  =====================

Both cells of every pair carry ``dont_touch`` through synthesis and layout, so the cell that
drives nothing stays in the netlist and in the layout. To move bit b to the other value in a
metal-only change, you do the following.

1. Disconnect the bit's net from the output of the tie cell that drives it now.
2. Connect the net to the output of the other cell of the same pair.
3. Leave the base layers as they are. The rewiring uses metal and vias only.

``INFO`` then reads the new revision. Release 1.2 goes from 1 to 2 in this way, moving bit 0 to
its tie-low cell and bit 1 to its tie-high cell. The top testbench compares the whole of ``INFO``
with the revision it expects (``LAYOUT_REVISION`` in ``tb/dipper_siel_tb.sv``), so you raise
that value in the same change.

Spare cells
-----------

Release 1.1 is an ECO on the routed layout of release 1.0 (commit b7762d3), and it added
clusters of spare cells at both levels for later metal-only fixes. Each cluster of 30 cells
holds 4 NAND2x1, 4 NOR2x1, 3 INVx1, 1 INVx2, 2 BUFx2, 2 BUFx4, 2 XOR2x1, 2 AOI22x1, 2 OAI22x1
and 2 AO22x1, all LVT, with their inputs on four tie-low cells and their outputs open, and two
plain DFFHQNx1 flops whose data is tied low. The kit has no 2:1 multiplexer cell, so you build
one from an AO22x1 and an inverter of the cluster on the select. Each spare flop is clocked
from the nearest ungated leaf buffer that drives no port register, so its clock pin is timed,
and no spare flop is on a scan chain. Every spare cell carries ``dont_touch``. To use a spare,
disconnect its inputs from their tie net and wire it in, with metal and vias only.

The clusters lie beside the logic that they serve, four of them side by side at each site in
the partition and two at the top. The places are the clusters' cell extents in the final DEF
of the ECO (``make spare-pictures`` draws them, ``runs/dipper_channel_spares.png`` and
``runs/dipper_siel_spares.png``).

=========  ============================  ==================================  ===========================================
Level      Clusters                      Place (um)                          Spare flops' clock leaves
=========  ============================  ==================================  ===========================================
partition  ``spare_lane0_0`` to ``_3``   x 30.5 to 47.2, y 116.9 to 122.3    ``clknet_leaf_30_clk``, ``69``, ``70``
partition  ``spare_lane1_0`` to ``_3``   x 87.8 to 105.1, y 118.3 to 122.8   ``clknet_leaf_35_clk``
partition  ``spare_lane2_0`` to ``_3``   x 147.8 to 165.3, y 120.4 to 126.4  ``clknet_leaf_37_clk``, ``38``, ``166``
partition  ``spare_fetch_0`` to ``_3``   x 95.7 to 114.0, y 85.0 to 88.6     ``clknet_leaf_135_clk``, ``202``
partition  ``spare_detect_0`` to ``_3``  x 121.2 to 138.3, y 18.6 to 24.0    ``clknet_leaf_23_clk``, ``133``
partition  ``spare_format_0`` to ``_3``  x 65.0 to 80.2, y 31.9 to 34.6      ``clknet_leaf_78_clk``, ``175``, ``177``
top        ``spare_merge_0``, ``_1``     x 77.9 to 87.0, y 153.4 to 158.0    ``clknet_leaf_141_clk``
top        ``spare_queue_0``, ``_1``     x 25.9 to 32.2, y 120.2 to 127.4    ``clknet_leaf_21_clk``
top        ``spare_deskew_0``, ``_1``    x 89.9 to 99.1, y 173.1 to 176.0    ``clknet_leaf_93_clk``, ``94``
top        ``spare_reg_port_0``, ``_1``  x 5.8 to 11.0, y 246.2 to 255.4     ``clknet_leaf_15_clk``
top        ``spare_slice0_0``, ``_1``    x 247.3 to 255.8, y 222.2 to 225.7  ``clknet_leaf_166_clk``
top        ``spare_slice1_0``, ``_1``    x 377.6 to 387.3, y 221.4 to 224.6  ``clknet_leaf_9_clk``
top        ``spare_slice2_0``, ``_1``    x 558.1 to 567.5, y 221.4 to 223.8  ``clknet_leaf_11_clk``
top        ``spare_slice3_0``, ``_1``    x 244.1 to 252.0, y 10.5 to 14.0    ``clknet_leaf_108_clk`` and its late branch
=========  ============================  ==================================  ===========================================

The register port's clusters take ``clk`` like the others, from a leaf 34 to 38 um away. A fix
in the register port's ``reg_clk`` logic that needs a flop must rewire a spare flop's clock pin
as well. The partition holds 720 spare cells (0.90% of its 79,907 cells) and the top 480 (0.92%
of 52,398), as release 1.1's change stage counted them.

Release 1.2 uses none of these spares. The register port's clusters lie about 100 um from
``u_config``, whose read data register ``cmd_rdata[6]`` had 71 ps of setup slack at the slow
corner in the flow's timing, too little for the detour. The ECO of release 1.2 therefore adds
its 12 cells (the flag's plain DFFHQNx1, its decode and the OR into ``cmd_rdata[6]``) in free
sites beside ``u_config``, with every release 1.1 cell locked, in the way that release 1.1
added its patch. Only its move of the layout revision is metal-only.

Known limits
------------

* Release 1.1 is signed off on its ECO layout, in the whole runs inside ``make signoff`` on a
  clean clone of b18b761 (``runs/release_1_1.rst``): the partition with SIGNOFF PASS, 29
  checks, +15.4 ps of setup and +6.9 ps of hold slack; the top with SIGNOFF PASS, 30 checks,
  +6.9 ps of setup, +3.7 ps of hold and 2.04% IR drop. Both margins at the top are small: setup
  on the command address registers' paths that the revision patch loads, hold at FF in the
  ``g_channel[1]`` record gate. Release 1.0 was signed off with +19.7 and +3.7 ps
  (``runs/final_closure.rst``). The figures of the sections above come from release 1.0's runs
  where they name them, and the ECO moved the own checks' timing figures by at most 0.1 ps but the
  top's setup (``runs/release_1_1.rst``, Before and after).
* The DRC decks check a sample of windows, 80 of the partition's 400 in its whole run on
  313fbec, and 542 of the die's 2,709 at the top in the top's whole run on 313fbec
  (``runs/final_closure.rst`` says where they lie). Windows not drawn are not checked.
* The router reports 536 markers on the routed top, a 2 nm short and an end-of-line spacing at
  each of the 268 record pins on the notch's two edges. Each is against the die's outside,
  which the router reads as an obstruction. They stand in ``signoff/pending`` under a
  ``tool:`` reason, with the evidence from sign-off's DRC windows on those pins
  (``runs/final_closure.rst``, Router markers at the notch).
* Simulation uses the kit's RVT cell models for L and SL cells alike, because the kit ships only
  RVT models.
* The equivalence tool proves the routed top equal to its RTL in 17 s
  (``make equivalence-top``) and the partition in 457 s (``make equivalence-channel``), both
  with ``scan_en`` held at 0. The scan paths rest on the scan shift simulation.
* The memories' timing rests on typical-only Liberty, and their GDS is empty (above).

Release
-------

``make signoff`` rebuilds both levels from the checkout to GDS, runs both whole sign-off runs
with ``--record`` (``build/signoff/channel-record`` and ``build/signoff/top-record``), and then
the project's own checks: scan shift and reset simulation, flat timing in both modes, the flow
and floorplan checks, the port registers' skew, both latency bounds, the equivalence tool's
proof of each level, and the hand-off with its read-back check. It prints a line for each step
as it ends and a summary, keeps going after a failed step, and exits non-zero when any step
failed, timed out (6 h a step) or could not run. A step whose inputs come from a failed step is
not run and counts as failed. Each step's log is in ``build/release/``. It takes hours and is
not part of CI. ``make test-release`` shows the runner counting a failing, a missing and a
skipped step.

``make signoff`` has run whole on two clean clones. On 2fc046b, the final layout of release
1.0, all 17 steps passed in 244 minutes 31 seconds. On b18b761, the ECO layout of release 1.1,
all 18 steps passed, with both levels' whole runs at SIGNOFF PASS (``runs/release_1_1.rst``).
