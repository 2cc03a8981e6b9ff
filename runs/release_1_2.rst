Release 1.2: the core reset flag as an ECO on release 1.1
=========================================================

Release 1.2 adds ``STATUS`` bit 6, which every core reset sets and a write of 1 clears, and
raises the layout revision in ``INFO`` bits 11:8 to 2. It is an ECO on the routed top of release
1.1. The partition is release 1.1's, unchanged.

The fault
---------

A core reset alone clears the coefficient staging, ``LEVEL``, ``DESKEW`` and ``CONTROL``, while
the register side runs on, and a request held across the reset is carried out after it on the
cleared state. Before this change ``STATUS`` read 0x1e before and after such a reset, so software
could not see that acknowledged writes were lost: a coefficient word staged half before and half
after the reset was written with its first parts zero, a held ``COEF_WRITE`` wrote the cleared
staging, ``LEVEL`` and ``DESKEW`` written before ``CONTROL`` came back as 0, and a held
``CONTROL`` started the block on those cleared values. The mend makes the reset visible: the
flag (``u_config.core_reset_seen``) reads 1 from every core reset, power-up included, until
software clears it, and the integration guide's bring-up checks it before and after ``CONTROL``
and says what to repeat (integration guide, section Resets). ``STATUS`` now reads 0x5e
after power-up.

The start
---------

The ECO starts from release 1.1's top database before fill, ``11_eco_timing.odb``, which the
tree still builds from release 1.0 by release 1.1's stages. The working tree's rebuild of those
stages gave release 1.1's recorded final files (partition GDS ``9a5da43e...``, top DEF
``edf5fc0d...``, top GDS ``c583e9b8...``), and the sum of the DEF before fill, ``598859e7...``,
is recorded in ``flow/release_1_1.sha256``. The 1.2 stages check it before they run, and
``make test-release-1.1-sums`` shows the check refuse a changed file.

The patch
---------

``eco/status_patch.tcl`` runs in the same change stage as release 1.1's patch (fill removal,
the patch, legalization with every start cell LOCKED, incremental reroute of the changed nets),
without spares, as stage ``12_eco_change``. The timing round ``13_eco_timing`` and the finish
stage follow. Its cells:

=========================  ================================================================
Part                       Cells
=========================  ================================================================
STATUS decode              ``eco_status_a1_inv``, ``_low_and`` (AND4), ``_common_and`` (AND3)
                           on address bit 1 and bits 12:2, sharing release 1.1's
                           ``eco_info_zero_1`` and ``_2``
read                       ``eco_status_read_and`` (AND3) with ``eco_info_zero_3`` (bits 15:13
                           low, no write) and ``eco_info_ones`` (valid, bit 0)
clearing write             ``eco_status_high_and`` (AND3, bits 15:13 low),
                           ``eco_status_write_nor`` (NOR3 of the QN of ``cmd_valid``,
                           ``cmd_write`` and ``cmd_wdata[6]``), ``eco_status_clear_and`` (AND4)
flag                       ``u_config.core_reset_seen$_DFFE_PP_`` (DFFHQNx1) on
                           ``clknet_leaf_172_clk``, the leaf of its neighbour
                           ``u_config.refused``; next state ``eco_status_next_or`` (OR2 of the
                           core reset pipe's QN and ``eco_status_kept_nor``); ``eco_status_flag_inv``
read data                  ``eco_cmd_rdata_or_6`` (AO21) into the D pin of
                           ``u_config.cmd_rdata[6]``
revision 2                 the A2 pins of ``eco_cmd_rdata_or_8`` and ``_9`` moved to
                           ``eco_revision_low_0`` and ``eco_revision_high_1``, by wiring alone
=========================  ================================================================

The spare clusters were the first choice for the flag. The register port's two clusters, the
only ones beside the command registers, lie about 100 um from ``u_config.cmd_rdata[6]``, whose
setup slack was 71 ps at SS in the flow's timing of release 1.1. Routing its next state out to a
spare AO22 and back would add some 200 um of wire and a gate to that path, so the patch places
new cells beside the register instead, as release 1.1's patch did.

The change stage left setup at -7.8 ps at SS in the flow's reading (three ends), from the
decode's new loads on the command registers' QN nets, which already carry release 1.1's decode.
The timing round added four buffers (``rebuffer28590`` to ``rebuffer28593``) and moved
``eco_status_high_and`` to RVT, which left +2.3 ps (release 1.1: +1.8). Hold at FF stayed at
+4.3 ps. The router left no marker beyond the 536 at the notch.

Checks of the change
--------------------

* The top-level bench runs the fault's access sequence and the single-access cases, and
  requires ``STATUS`` bit 6 after each core reset and the right edges after the software's
  repeat of the lost writes (``tests/README.rst``).
* The four-state reset run of the top now reads ``STATUS`` and ``INFO`` after the resets and
  requires bit 6 set and revision 2. On the RTL of 6ee6921 it failed on both (``STATUS``
  0x1e, ``INFO`` 0x143). On the RTL and on the routed top of release 1.2 it passed with
  ``STATUS`` 0x5e and ``INFO`` 0x243, so the revision moved by metal reads 2 through the
  routed tie cells.
* In the working tree: sign-off's ``frozen`` against release 1.1 passed (16 cells added, none
  removed, resized or moved, 41 nets rerouted, the flag's flop excepted from the clock tree),
  ``rtl`` and ``equiv`` passed (6 of 6 items each), the equivalence tool proved the routed top
  equal to the RTL in 35 s, flat timing gave the top +2.3 ps SS and +4.3 ps FF, and the port
  skew 19.4, 12.6 and 9.8 ps at SS, TT and FF.
* The bench's ``STATUS`` checks were made stronger after sign-off's mutant check left the
  ``STATUS`` write decode with its valid and write terms stuck at 1 alive (survivor 91, control)
  on 9102d99. On 35cc556 the bench resets the core right after the clearing write and reads
  ``STATUS`` with 1s on the write data, and fails with that mutant (``tests/README.rst``).

Sign-off
--------

``make signoff`` ran on a clean clone of 9102d99 (``SIGNOFF_JOBS=12``). Its first six steps
rebuilt release 1.0 to its recorded sums (5 minutes 52 seconds), then release 1.1's top before
fill to its recorded sum and release 1.2 to GDS (3 minutes). The top before fill of the 1.2
timing round, ``13_eco_timing.def``, has the working tree's sum ``18d82ccb...``, and the final
files are top DEF ``5b82b587...``, top GDS ``5a5af0a0...`` and the partition GDS of release 1.1,
``9a5da43e...``. The flow's final report of the top::

    setup_wns_ps 2.3
    hold_wns_ps 4.3
    router_markers 0
    notch_port_markers 536
    cells 52900
    slvt_pct 25.9

The partition's whole run gave SIGNOFF PASS with 29 checks in 21 minutes 9 seconds, and the
top's gave SIGNOFF PASS with 30 checks in 201 minutes 36 seconds. Lines of the top's run::

    PASS  frozen       7 of 7 items passed, 194 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  mutants      2 of 2 items passed, 1873 s
            note: survivor 91 (control): rtl/dipper_config.sv:48: 'cmd_valid && cmd_write' stuck at 1, in the logic of u_config.status_write
    PASS  slack        42 of 42 items passed, 2070 s
    PASS  clocks       16 of 16 items passed, 12082 s
    SIGNOFF PASS dipper_siel: 30 passed; not applicable: antenna, rebuilt, faults, record

=============================  ====================  ====================
Figure (top, sign-off)         Release 1.1           Release 1.2
=============================  ====================  ====================
Setup slack, SS                +6.9 ps               +7.0 ps
Hold slack, FF                 +3.7 ps               +3.7 ps
Port-register skew, SS         18.4 ps               18.4 ps
Synthesized cells              38,692                38,953
Placed cells                   52,884                52,900
Power, TT                      385.18 mW             385.18 mW
IR drop, worst rail            2.04%                 2.04%
=============================  ====================  ====================

The worst setup path at SS runs from ``u_reg_bridge.cmd_addr[3]`` to ``u_config.cmd_rdata[2]``,
through the decode that both patches hang on the command registers. The own checks of the same
run passed: the scan and reset simulations of both routed netlists (the top's reset run reads
``STATUS`` 0x5e and ``INFO`` 0x243), flat timing (+2.3 ps at SS, +4.3 ps hold at FF), the flow
check, the floorplan check, the port skew (19.4, 12.6 and 9.8 ps at SS, TT and FF), the unit
tests, both equivalence proofs, and the hand-off views with their read-back.

On 35cc556 the top's lock, design, bench, coverage and mutant checks passed
(``signoff run signoff/dipper_siel.toml --only lock,design,bench,coverage,mutants -j 3``):
bench 7 of 7, lines 99.5% and branches 99.3%, mutants 26 of 30 and 20 of 20 in control logic,
with survivors 0, 22, 26 and 27 (``tests/README.rst``).

Release runs
------------

The partition's ``signoff run signoff/dipper_channel.toml --release -j 12`` on 2ff98e6 gave
SIGNOFF PASS with 30 checks and the record compared, in about 18 minutes. The top's
``signoff run signoff/dipper_siel.toml --release -j 14 --out build/signoff/top-release`` ran on
a clean clone of 4902424, whose ``make top-final channel-final`` had rebuilt release 1.2's bytes
(top DEF ``5b82b587...``, top GDS ``5a5af0a0...``, partition GDS ``9a5da43e...``), from 12:49
to 16:28, 219 minutes. Excerpt of its output:

::

    PASS  frozen       7 of 7 items passed, 384 s
    PASS  mutants      2 of 2 items passed, 2019 s
    PASS  slack        42 of 42 items passed, 2201 s
    PASS  drc          3 of 3 items passed, 2456 s
            note: the deck ran on 542 of the die's 2709 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 12502 s
    PASS  clocks       16 of 16 items passed, 13111 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=385.18 period_ns=0.714 setup_slack_ns=0.00704 hold_slack_ns=0.003719 ...
    SIGNOFF PASS dipper_siel: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal those of the ``make signoff`` run above: setup +7.0 ps, hold +3.7 ps, power
385.18 mW. Both levels of release 1.2 have now passed their release runs.

What failed or went unchecked
-----------------------------

* On the RTL of 6ee6921 the bench stopped at its tenth mismatch, inside the first of the four
  cases (the word staged across the reset), so the other three cases were not run there. Each
  of them requires bit 6, which that RTL never sets.
* The new flag's flop is not on a scan chain. The ECO adds no scan cell, so the flop is listed
  in the top's scan exclusions and in ``frozen``'s exceptions, and scan shift does not reach it.
* No spare cell is used by this ECO. The register port's spare clusters lie about 100 um from
  the read register, so the flag and its gates are new cells beside it.
* The top's setup margin is small: +7.0 ps at SS at sign-off, +2.3 ps in the flow's reading.
* The router still reports the 536 markers at the notch pins (``signoff/pending``, ``tool:``
  reason), in both stages of this ECO.
