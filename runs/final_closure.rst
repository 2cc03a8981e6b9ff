Final closure of both levels
============================

This record covers the runs that take both levels to their last whole sign-off runs: a GDS
stream that gives the same bytes on every rebuild, port registers placed on the clock tree with
margin, flat timing read against sign-off's port reference, the router's notch markers listed
with their evidence, and the equivalence tool's proof of the routed top.

Reproducible GDS
----------------

The top's ``levels`` check ties each partition to the checksum of the GDS that the partition's
own run read. The stock stream script wrote the time into the GDS header, so every rebuild of
the partition broke that tie. Both levels now stream through ``flow/stream_gds.py``, which
writes no time stamp (124b0f3).

=============================================  ===========================================
Run                                            Result
=============================================  ===========================================
partition streamed twice from one DEF          same sha256 (a3806050...)
that stream against the signed-off GDS of      same cells and shapes by klayout's layout
f2e2b07 (54e7bd9d...)                          compare, 257 cells each
both levels' layouts rebuilt twice, at         partition GDS a3806050... both times, top
d687071 and at c88b261 (with the top's         DEF 0c3f5170... and GDS 210e0d6a... both times
synthesis)
top streamed twice from one DEF                same sha256 (210e0d6a...)
both levels rebuilt from synthesis on a new    partition GDS a3806050..., top DEF
machine at 313fbec, by ``make top-final``      0c3f5170... and GDS 210e0d6a..., the same
and ``channel-final`` at eight threads         bytes as before
(5 min 37 s)
=============================================  ===========================================

Port registers
--------------

``make port-skew`` (``flow/port_skew.tcl``) loads one corner a session, reads the routed wires
and the constraints, and takes each port register's clock arrival midway between early and
late, as sign-off does. On the layout of 50b0bd5 the output stream's four control registers
(``out_valid``, ``out_control``, ``in_ready``, ``skid_valid``) lay 35.5 ps behind the mean at
SS. They shared ``clkbuf_leaf_21_clk``, the sixth level of a branch that the tree builder
had made deep, and no leaf within 30 um arrived nearer the mean, so the move to another leaf
found nothing. Their gated neighbours had been lifted already.

The electrical ECO now gives such registers a leaf of their own, a copy of the buffer one level
up (``clkbuf_15_5__f_clk``) placed among them and fed from that buffer's input net
(d687071). It does so on the extracted wires before the timing ECO, so that hold repair sees
the new branch routed. A first version did it in the timing ECO itself and left 3.0 ps of
hold on a scan hop from ``out_control``. A copy of the leaf in place of the buffer above it
saved only 4 ps, because its input wire stayed long.

=========  =========  ==================  ==================  ==================
Corner     Interface  50b0bd5             c88b261             Registers
=========  =========  ==================  ==================  ==================
SS         record     -11.8 to +15.5      -11.4 to +15.9      268
SS         edge       -1.7 to +35.5       -11.7 to +2.4       264
SS         register   -3.3 to +3.9        -3.3 to +3.9        86 (``reg_clk``)
TT         record     -7.7 to +11.9       -7.5 to +12.2
TT         edge       -3.3 to +23.2       -10.2 to +0.6
TT         register   -2.6 to +2.9        -2.6 to +2.9
FF         record     -4.8 to +10.1       -4.6 to +10.3
FF         edge       -4.9 to +15.9       -9.9 to -0.8
FF         register   -2.2 to +2.3        -2.2 to +2.3
=========  =========  ==================  ==================  ==================

Offsets are in ps from the mean of the clock's port registers, the reference that
``make port-skew`` used until ceeeee3. Against it the worst register lay 15.9 ps from the mean.
Sign-off counts from the mean over all the level's registers, and there the same layout misses
(Sign-off's port skew, below).

Flat timing
-----------

With the control registers 11.7 ps ahead of the mean, ``make flat-timing`` read -3.9 ps of
hold at ``edge_tvalid`` at FF, where the top alone read +7.5 ps. The path was the same in both.
The difference was the reference of the port budgets: the constraints count them from the
register nearest the mean clock arrival, and in a flat reading the partitions' 74,000
registers, which lie deeper in the tree, join that mean and move it later. Sign-off reads each
partition as a hardened block, so its mean is the top's own registers'. The flat session now
finds that register itself and gives it to the constraints (c88b261), and the top's own
endpoints then read the same in both.

===========================  ==================  ==================
Figure (c88b261 layout)      before the change   after
===========================  ==================  ==================
func SS setup                +11.7 ps            +11.7 ps
func FF hold                 -3.9 ps             +7.4 ps
shift FF hold                -3.9 ps             +7.4 ps
top's own, FF hold           -3.9 ps             +7.5 ps (alone +7.5)
each partition copy, hold    +7.4 ps             +7.4 ps (alone +7.4)
===========================  ==================  ==================

Router markers at the notch
---------------------------

The router's report on the routed top holds 536 markers, and all of them are at the notch:
for each of the 268 record pins on the notch's two edges, one 2 nm short and one end-of-line
spacing against an obstruction with no name, on the edge line itself (x = 313.794 um on M4,
y = 213.03 um on M5). The DEF places each pin shape inside the die with one side on the
edge, so the obstruction is the router's reading of the die's outside. The top's fourth whole
run drew DRC windows that held these pin shapes on both edges (windows 124 and 140 with 144
M4 shapes on the west edge, ten windows with M5 shapes on the north edge), and no marker of any
rule lay within 0.5 um of either edge. The markers stand in ``signoff/pending`` under a
``tool:`` reason, and ``make check-flow`` counts them apart from ``router_markers``, which is 0.

The row was tried again on the rebuild at 313fbec, with the router of the same version
(``tools/README.rst``): ``make check-flow`` counted 536 notch markers again and 0 others, and
the top's whole run on that layout passed sign-off's own ``routing`` check (0 violations, 0
shorts) and ``drc`` (below).

It was tried once more on the layout of 521a08c, whose port-register buffers changed the top's
clock wiring but no pin: the router again marks the same 536 places, and says itself that they
lie between ports and a notch of the die, which it counts as an obstruction, and that no wire
mends them. ``make check-flow`` counts 536 notch markers and 0 others. The row stays.

Equivalence of the top
----------------------

The equivalence tool proves the routed top of c88b261 equal to its RTL in 17 s
(``make equivalence-top``), and the partition in 457 s. ``tools/README.rst`` records the three
attempts that got there and why the earlier runs had no answer.

Own checks on c88b261
---------------------

===============================  ==========================================================
Check                            Result
===============================  ==========================================================
``make port-skew``               worst 15.9 ps (SS, record) against the port registers' mean;
                                 40.1 ps against the level's mean (ceeeee3), listed
``make flat-timing``             PASS, func SS setup +11.7 ps, FF hold +7.4 ps, shift met
``make check-flow``              PASS at both levels, SLVT 15.4% and 22.8%
``make unit-tests``              window fetch 5 cycles, contended 5, Newton pass 10
``make netlist-ci``              scan shift through every chain and four-state reset at both
                                 levels pass, and each bad case is refused
``make equivalence-top``         EQUIVALENT, 17 s
``make equivalence-channel``     EQUIVALENT, 457 s
``make check-views``             hand-off views against the flow within 0.5 ps at SS and FF,
                                 again on 313fbec (SS setup +0.3 ps, FF setup +0.5 ps, hold
                                 0.0 ps at both)
``make ci``, fresh clone         cea85d8: passed in 19 min 22 s; ceeeee3 (the port skew
                                 check against the level's mean, both misses listed): passed
                                 in 19 min 2 s. Empty HOME, ``.ci/run``; each clone's own
                                 rebuild gave the final layout's bytes
===============================  ==========================================================

Whole runs
----------

Both whole runs ran on commit 313fbec, whose layout has the same bytes as the one built at
c88b261, the partition's first, since the top's ``levels`` check ties to the GDS that the
partition's own run read.

The partition's run (``signoff run signoff/dipper_channel.toml -j 14 --record``) took 15
minutes and gives SIGNOFF PASS with 28 checks passed:

::

    PASS  slack        36 of 36 items passed, 466 s
    PASS  clocks       10 of 10 items passed, 799 s
    PASS  ir           2 of 2 items passed, 908 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dipper_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  =====================================================
Figure                         Partition, 313fbec
=============================  =====================================================
setup, func SS                 +15.4 ps
hold, func FF                  +6.9 ps
setup, shift SS                +5.626 ns
port-register skew (clocks)    7.3 ps at SS, 4.1 ps at TT, 2.5 ps at FF (window
                               35.7 ps), ``u_skid.edge_tuser[0]`` at SS
static IR drop                 0.29% VDD, 0.31% VSS (at most 0.5%)
power (TT, ``workload``)       83.9 mW
coverage                       lines 894 of 894, branches 387 of 387
mutants                        30 of 30, control 20 of 20
DRC                            0 judged markers in 80 of the die's 400 windows
outline goal                   38,848 um2 (38,848 to 38,849)
cells                          65,402 synthesized
=============================  =====================================================

The top's run (``signoff run signoff/dipper_siel.toml -j 8 --record``) took 207 minutes, 150 of
them in the constraint and clock audit of the top's 689 ports at SS, and gives SIGNOFF FAIL:
28 checks pass and ``clocks`` fails on one item.

::

    PASS  drc          3 of 3 items passed, 3442 s
            note: the deck ran on 542 of the die's 2709 windows; --seed draws others
    PASS  exceptions   3 of 3 items passed, 12431 s
    FAIL  clocks       15 of 16 items passed, 12431 s
            fail port_skew/func/SS/clk: 0.042209 ns (at most 0.0357), u_output.u_skid.g_control.out_control$_DFFE_PP_/CLK at 0.5032, mean 0.5454; 36 of 538 port registers over
    PASS  sdc          21 of 21 items passed, 12432 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL dipper_siel (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

=============================  =====================================================
Figure                         Top, 313fbec
=============================  =====================================================
setup, func SS                 +13.5 ps (``edge_tready`` to ``out_control``)
hold, func FF                  +7.0 ps
setup, shift SS                +440 ps
port-register skew (clocks)    clk: 42.2 ps at SS (fails, 35.7 ps), 32.2 ps at TT,
                               27.0 ps at FF; reg_clk: 4.2, 3.0 and 2.3 ps
clock-pin slew, TT             33.7 ps (at most 60)
static IR drop                 2.03% VDD, 1.92% VSS (at most 2.5%)
power (TT, six bench tests)    384.4 mW, of which each partition counts with the
                               83.9 mW of its own run
coverage                       lines 1,400 of 1,407, branches 565 of 569
mutants                        27 of 30, control 20 of 20
DRC                            0 judged markers in 542 of the die's 2,709 windows
routing                        0 violations, 0 shorts, 0 opens
levels                         the partition's run on the same GDS says PASS
outline goal                   267,390 um2 (267,389 to 267,391)
cells                          38,151 synthesized, 52,633 placed
=============================  =====================================================

Sign-off's port skew
--------------------

Sign-off measures each port register's clock arrival against the reference that the port
budgets count from: the register nearest the mean clock arrival over all the top's own
registers (545.4 ps at SS, ``g_channel[1].u_link_master.tx_rest[12]``). ``make port-skew``
had measured against the mean of the port registers alone (510.8 ps), and the layout's
balancing (the tree's lifted leaves, ``balance_port_registers`` and ``branch_port_registers``
in ``flow/clock_balance.tcl``) aimed at that mean too. Against it the port registers lay within
15.9 ps; against the level's mean they all lie early, 5 to 42 ps, since the top's own logic
behind them (merge, queue, formatter) sits deeper in the tree.

``make port-skew`` now takes the mean over every register of the clock at this level, leaving
out the partitions, memories and clock gates (ceeeee3). On the same layout it reads:

=========  =========  ==================  =====================  ==========================
Corner     Interface  Registers           Offsets (ps)           Sign-off's worst (ps)
=========  =========  ==================  =====================  ==========================
SS         record     268                 -39.9 to -12.5         42.2 (clk, both
SS         edge       264                 -40.1 to -26.0         interfaces)
SS         register   86 (``reg_clk``)    -3.0 to +4.2           4.2
TT         record                         -27.7 to -8.0          32.2
TT         edge                           -30.4 to -19.5
TT         register                       -2.4 to +3.1           3.0
FF         record                         -20.1 to -5.2          27.0
FF         edge                           -25.4 to -16.3
FF         register                       -2.0 to +2.5           2.3
=========  =========  ==================  =====================  ==========================

The own figure is about 2 ps under sign-off's at each corner, because sign-off measures from
the reference register's arrival (545.4 ps) and not from the mean itself (539.2 ps by this
check). Both miss at SS, sign-off's 35.7 ps and the own aim of 25 ps, and the own check misses
its aim at TT and FF as well. ``signoff/pending`` lists both with these figures, under
``dipper_siel:clocks:port_skew/func/SS/clk`` and ``dipper_siel_final_port_skew``.

The cure is in the tree, not the constraints: the port registers' branches need about 20 ps
more insertion at SS (record -39.9 to -12.5 becomes about -20 to +8), by aiming the tree's
lifting and the ECO's port branches at the level's mean, or a delay buffer ahead of the port
registers' leaves. Their input setup and output hold count from the same reference, so the
edge stream's worst setup path (+13.5 ps, ``edge_tready`` captured at ``out_control``) moves
with them.

Port registers on the level's mean
----------------------------------

Commit 521a08c aims every port-register rule of the flow at the mean over all the top's own
registers (``level_mean_arrival`` in ``flow/clock_balance.tcl``, the same set as ``make
port-skew`` and sign-off take):

* The output stream's two clock gates go up the tree by the midway arrival of their registers.
  Before, the gates' registers were matched by their late arrival at SS, which is 5% above the
  midway one, against sign-off's midway mean, and so came out 26 to 30 ps early.
* Late leaves are lifted, registers are moved to nearer leaves and late registers get branches
  of their own against that mean.
* A new rule, ``delay_port_registers``, hangs the port registers of a leaf that lies more than
  the aim before the mean on one or two buffers fed from that leaf, each a copy of the leaf's
  driver placed among the registers. It runs at the tree (aim 12 ps, on estimates) and in both
  ECOs (aim 20 ps, on the extracted wires).

On the rebuilt top the tree found no leaf more than 12 ps early by its estimates; the routed
wires then left the record slices' leaves 21 to 40 ps early, and the electrical ECO gave 15
leaves a later buffer (about 23 to 28 ps each by its estimate), the timing ECO three more. The
partition's layout is unchanged (GDS ``a3806050...``); the top's DEF is now ``01bbd99f...``
and its GDS ``ced86088...``.

``make port-skew`` on that layout, in ps from the mean over the top's own registers:

=========  =========  ==================  =====================  =====================
Corner     Interface  Registers           313fbec                521a08c
=========  =========  ==================  =====================  =====================
SS         record     268                 -39.9 to -12.5         -19.3 to +8.1
SS         edge       264                 -40.1 to -26.0         -13.6 to +11.9
SS         register   86 (``reg_clk``)    -3.0 to +4.2           -2.8 to +4.0
TT         record                         -27.7 to -8.0          -12.5 to +7.4
TT         edge                           -30.4 to -19.5         -10.7 to +8.7
TT         register                       -2.4 to +3.1           -2.2 to +2.9
FF         record                         -20.1 to -5.2          -8.4 to +7.3
FF         edge                           -25.4 to -16.3         -9.8 to +6.6
FF         register                       -2.0 to +2.5           -1.8 to +2.3
worst                                     40.1, 30.4, 25.4       19.3, 12.5, 9.8 (PASS)
=========  =========  ==================  =====================  =====================

Sign-off's ``slack`` and ``electrical`` checks on that layout (``signoff run
signoff/dipper_siel.toml --only slack,clocks,electrical -j 8``, stopped once those two had
reported, because ``clocks`` waits for the 2.5-hour audit at SS) pass:

::

    PASS  electrical   13 of 13 items passed, 2095 s
    PASS  slack        42 of 42 items passed, 2095 s

=============================  ===================  ===================
Worst slack (sign-off)         313fbec              521a08c
=============================  ===================  ===================
setup, func SS                 +13.5 ps             +19.7 ps (``u_merge``)
setup into ``out_control``     +13.5 ps             more than +19.7 ps
output setup, func SS          not recorded         +95.3 ps (``edge_tkeep[27]``)
hold, func FF                  +7.0 ps              +3.7 ps (a scan hop into a record
                                                    slice register)
output hold, func FF           not recorded         +56.7 ps (``edge_tdata[87]``)
=============================  ===================  ===================

The later port clocks help the input paths and cost hold on scan hops that leave a port
register's neighbour for a port register; the worst of those has 3.7 ps at FF. Both levels then
went to ``make signoff`` from a clean clone (below).

make signoff from a clean clone
-------------------------------

``make signoff`` ran on a clean clone of 8c97f31 (the layout of 521a08c with the port-skew
rows out of ``signoff/pending``), at eight threads for the flow and ``-j 14`` for sign-off,
from 18:59 on 2026-12-23.

===============================  ==========================================================
Step                             Result
===============================  ==========================================================
``channel-final``                PASS, 2 min 45 s; partition GDS ``a3806050...``
``channel-views``                PASS, 21 s
``top-final``                    PASS, 3 min 43 s; top DEF ``01bbd99f...``, GDS
                                 ``ced86088...``, the bytes of the build in the working tree
``signoff-channel``              PASS, 20 min 49 s: SIGNOFF PASS dipper_channel, 28 passed
                                 (setup +15.4 ps, hold +6.9 ps, the same figures as
                                 ``runs/signoff.csv`` holds, which the run left unchanged)
``signoff-top``                  FAIL, 224 min 31 s: SIGNOFF FAIL dipper_siel, 25 passed;
                                 clocks, sdc, constrained and exceptions not judged
                                 (below)
``netlist-ci``                   PASS, 41 s: scan shift through every chain and four-state
                                 reset of both routed netlists, each bad case refused
``flat-timing``                  PASS, 57 s: func SS setup +11.6 ps, FF hold +4.3 ps, no
                                 region worse flat than alone
``check-flow``                   PASS: top setup +11.6 ps, hold +4.3 ps, SLVT 26.2%, 0
                                 router markers beside the 536 listed notch markers
``floorplan-final``              PASS, 1 min 59 s
``port-skew``                    PASS: 19.3 ps at SS, 12.5 at TT, 9.8 at FF (aim 25)
``unit-tests``                   PASS
``equivalence-channel``          PASS, 5 min 39 s: EQUIVALENT
``equivalence-top``              PASS, 16 s: EQUIVALENT
``handoff``                      PASS, 31 s
``check-views``                  PASS, 11 min 1 s: SS setup views +15.0 ps against the
                                 flow's +11.6 (within its 5 ps), hold +20.2 against +20.2;
                                 FF setup +165.3 against +165.3, hold +4.3 against +4.3
===============================  ==========================================================

``make ci`` on a fresh clone of cb858cf with an empty HOME passed in 21 min 34 s, and its
own rebuild gave the same bytes.

The runner ended with ``release: 16 passed, 1 failed`` and exit 1, after 273 minutes 25
seconds in all.

The top's run gave these lines:

::

    PASS  slack        42 of 42 items passed, 2328 s
    PASS  drc          3 of 3 items passed, 2453 s
            note: the deck ran on 542 of the die's 2709 windows; --seed draws others
    ERROR sdc          0 of 1 items passed, 13180 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see build/signoff/top-record/timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 13180 s
    ERROR constrained  0 of 1 items passed, 13180 s
    ERROR clocks       0 of 1 items passed, 13180 s
    PASS  routing      6 of 6 items passed, 13458 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL dipper_siel (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

=============================  =====================================================
Figure                         Top, 8c97f31 (layout of 521a08c)
=============================  =====================================================
setup, func SS                 +19.7 ps (TT +115.4, FF +164.0)
hold, func FF                  +3.7 ps (SS +19.9, TT +12.6)
setup, shift SS                +440.9 ps
static IR drop                 2.03% on the worst rail (at most 2.5%)
power (TT, six bench tests)    384.7 mW
coverage                       lines 99.5%, branches 99.3%
mutants                        27 of 30, control 20 of 20
DRC                            0 judged markers in 542 of the die's 2,709 windows
routing                        0 violations
levels                         the partition's run in the same clone, on the same
                               GDS, says PASS
outline goal                   267,390 um2
cells                          38,151 synthesized, 52,379 placed
=============================  =====================================================

Sign-off's audit of the top's ports, which the clocks, sdc, constrained and exceptions checks
read, ran in ``func`` and ``shift`` at SS side by side from 20:06 and was stopped by sign-off at
180 minutes, the time-out that ``patience = 3`` gives. On 313fbec the same audit took 169
minutes. In this run ``make ci`` on a fresh clone (21 minutes) and, in the last hour, the own
checks in the working tree shared the machine with it. ``signoff/dipper_siel.toml`` now sets
``patience = 5`` (300 minutes), and the four checks stand in ``signoff/pending`` until the top's
whole run is repeated. ``runs/signoff.csv`` holds the figures that this run recorded.

The partition's release run, ``signoff run signoff/dipper_channel.toml --release -j 14`` on
9582a49 in the same clone (the same partition GDS), took 20 minutes and ended with
``SIGNOFF PASS dipper_channel: 29 passed``; its record check compared 18 figures with
``runs/signoff.csv`` and passed. The top's release run has not been made.

Both levels signed off
----------------------

``make signoff SIGNOFF_JOBS=14`` ran from a clean clone of 2fc046b, with ``build/`` empty at
the start, on a machine that ran nothing else. 2fc046b differs from 8c97f31 only in
``signoff/dipper_siel.toml`` (``patience = 5``), ``signoff/pending`` (the four audit rows taken
out), the README and the run record. The rebuild gave the final layout's bytes again: partition
GDS ``a3806050...``, top DEF ``01bbd99f...`` and top GDS ``ced86088...``. The runner's summary,
244 minutes 31 seconds in all:

================================  ========  ===================================================
Step                              Time      Result
================================  ========  ===================================================
channel-final                     2:01      PASS
channel-netlist                   0:01      PASS
channel-views                     0:17      PASS
top-final                         2:52      PASS
top-netlist                       0:01      PASS
signoff-channel                   15:27     SIGNOFF PASS dipper_channel: 28 passed
signoff-top                       200:14    SIGNOFF PASS dipper_siel: 29 passed
netlist-ci                        0:49      PASS: scan shift through all 20 chains of the
                                            top and 4 of the partition, four-state reset
flat-timing                       1:17      PASS: func SS setup +11.6 ps, FF hold +4.3 ps;
                                            shift SS setup +434.5 ps, hold +20.2 ps
check-flow                        0:01      PASS: SLVT 15.4% partition, 26.2% top; router
                                            markers 0; 536 notch markers on their ``tool:``
                                            row
floorplan-final                   2:03      PASS: partition 62.3% (58 to 66%), top 25.7%
port-skew                         0:09      PASS: worst 19.3 ps SS, 12.5 TT, 9.8 FF (aim 25)
unit-tests                        0:01      PASS: window fetch 5 cycles with the write stream
                                            on the same banks (bound 5)
equivalence-channel               6:46      PASS: EQUIVALENT in 405 s
equivalence-top                   0:20      PASS: EQUIVALENT in 19 s
handoff                           1:10      PASS
check-views                       11:01     PASS at SS and FF: setup from the views +15.0
                                            ps at SS against the flow's +11.6, hold equal;
                                            FF equal
================================  ========  ===================================================

The top's verdict, as the run printed it (excerpt):

.. code-block:: text

    PASS  routing      6 of 6 items passed, 11168 s
    PASS  exceptions   3 of 3 items passed, 11943 s
    PASS  constrained  19 of 19 items passed, 11943 s
    PASS  clocks       16 of 16 items passed, 11943 s
    PASS  sdc          21 of 21 items passed, 11943 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dipper_siel: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The port audit ran in ``func`` and ``shift`` at SS side by side from 03:00: ``shift`` finished
after 155 minutes and ``func`` after 174, within the 300 minutes of ``patience = 5``. The top's
figures against the earlier runs:

===============================  ========================  ========================
Figure (sign-off)                8c97f31 (same layout)     2fc046b
===============================  ========================  ========================
verdict                          FAIL: 25 passed, 4 not    PASS: 29 passed
                                 judged (audit time-out)
setup, func SS                   +19.7 ps                  +19.7 ps
hold, func FF                    +3.7 ps                   +3.7 ps
setup, shift SS                  +440.9 ps                 +440.9 ps
port skew ``clk`` SS, TT, FF     not judged                18.4, 11.7, 10.7 ps
                                                           (window 35.7)
port skew ``reg_clk`` SS         not judged                4.3 ps
sdc, constrained, exceptions     not judged                21 of 21, 19 of 19, 3 of 3
timed endpoints                  not judged                35,530, 364 under 8
                                                           exceptions
IR drop VDD, VSS                 2.03%, 1.92%              2.03%, 1.92%
power (TT, six tests)            384.7 mW                  384.7 mW
DRC windows                      542 of 2,709, 0 markers   542 of 2,709, 0 markers
coverage lines, branches         99.5%, 99.3%              99.5%, 99.3%
mutants all, control             27 of 30, 20 of 20        27 of 30, 20 of 20
===============================  ========================  ========================

The worst ``clk`` port register in sign-off's figure is
``g_channel[2].u_rec_gate.beat_data[7]`` at SS, 18.4 ps early (the flow's ``make port-skew``
puts the same register 19.3 ps early, reading arrival midway between early and late), and
``u_output.u_skid.in_ready`` at TT and FF. The partition's run gave the same figures as on
8c97f31 (+15.4 ps setup, +6.9 ps hold, 83.9 mW, 0.29% and 0.31% IR drop, port skew 7.3 ps at
SS). Both runs wrote ``runs/signoff.csv`` with ``--record``: the partition's rows are
unchanged, and the top's gain the four figures of the audit (``timed_endpoints``,
``exceptions``, ``excepted_endpoints``, ``max_delays_ns``), committed in b7762d3.

Release runs
------------

``signoff run signoff/dipper_siel.toml --release -j 14 --out build/signoff/top-release`` ran in
the same clone after ``make signoff``, on b7762d3 (2fc046b with the record that run wrote, the
same layout), from 06:18 to 09:29, 191 minutes; ``make ci`` shared the machine at low priority
for its first 20 minutes of the port audit. Its last lines:

.. code-block:: text

    PASS  clocks       16 of 16 items passed, 11452 s
    PASS  sdc          21 of 21 items passed, 11452 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dipper_siel: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check compared 22 figures with ``runs/signoff.csv`` and passed. With the partition's
release run on 9582a49 (SIGNOFF PASS, 29 checks, the same partition GDS), both levels pass
their release runs, and the README marks b7762d3 as release 1.0.
