Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across boundaries
and corners, clock and power plans, and the design's own hazards. A second review of the plan
added cases P1 to P6, and a review of the release 1.1 ECO on the released layout added cases
E1 to E5. The fixes of the R and P cases are in :doc:`specification` and :doc:`interface`, and
those of the E cases in the ECO's scripts (``eco/``). The last column names the testbench test,
unit test, make target or run record that gives the evidence for each case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A signed deskew of -3.0 samples wraps an edge at 1.25 to 2^44 - 7,168, so the channel's first edges leave last and out of order.
     - serious
     - Deskew is an unsigned delay of 0 to 65,535 + 4,095/4,096 samples, the earliest channel at zero, records at most 2^32 - 2^16 samples, so times stay unsigned in 44 bits.
     - top ``boundaries`` (largest delay on chan2, edges in a record's first samples)
   * - R2
     - Bounding every channel by its head releases one record a cycle. Four channels 0.25 sample apart settle at 50% of replay at two lanes.
     - serious
     - A channel whose record is released in the cycle is bounded by its later shown records or its mark. The merge releases the longest run of up to four.
     - top ``workload``, FIGURE throughput_pct 100
   * - R3
     - A sparse channel under a long ``edge_tready`` stall keeps accepting beats, and after 2,048 beats the ring rewrites the head candidate's window.
     - serious
     - Replay also stalls when the next write would reach the oldest unfetched window's first word plus 2,048.
     - partition ``stall``, top ``stall``
   * - R4
     - A coefficient write never finds the single-port 64x256 free under load, so it hangs or corrupts a pass.
     - serious
     - A pending write leaves one loop slot empty and takes its read cycle, within 45 cycles. Coefficients are loaded with the channel disabled.
     - partition ``writes``, top ``writes``
   * - R5
     - The first channel access after a core reset can reach a partition still in reset and be lost.
     - serious
     - Each partition reports its reset done over its link. The core accepts requests only once all four have reported.
     - top ``core_reset``
   * - R6
     - A core reset in mid-record renumbers the rest of the record, because the memory controller is not reset with the core.
     - moderate
     - Streams stay closed after a core reset until ``CONTROL`` starts them. Each channel first drops its discard count of record ends (P2).
     - top ``core_reset``
   * - R7
     - Level and deskew writes act on edges in flight: a candidate found at one level is refined against another.
     - moderate
     - Level, hysteresis and enable take effect at the next record start and travel with each candidate (P3). A delay takes effect when the merge opens the next set.
     - partition ``random``, ``writes``; top ``writes``
   * - R8
     - Rounding the phase to nearest asks for word 64 for fractions of 63.5/64 and above.
     - moderate
     - The phase is the time's fraction truncated to six bits.
     - unit test ``dipper_lane_test``, partition ``fractions``
   * - R9
     - A core reset clears an acknowledged read's data, which the register side then returns as valid.
     - moderate
     - An acknowledged handshake keeps its acknowledge and read data through a core reset until the request falls.
     - top ``core_reset``
   * - R10
     - ``rec_tready`` is registered twice, so after the queue fills further beats arrive with up to 32 candidates and no room.
     - moderate
     - ``rec_tready`` falls early enough for every beat in flight.
     - partition ``bursts``, top ``boundaries``
   * - R11
     - An outline sized from the synthesized area misses 63% once placed, ending at 68 to 72%.
     - serious
     - Outline = (1.3 x first-synthesis cell area + macro area) / 0.63, confirmed by a trial placement with scan flops.
     - ``runs/partition_first_placement.rst`` (59.3% placed), ``make check-floorplan`` (58% to 66% placed), partition's final whole run at 62.3% routed (``runs/closure.rst``)
   * - R12
     - At 50 um bumps the top's SRAM current alone uses 2.0% of IR drop, while the partition needs 0.2 to 0.5%.
     - moderate
     - The 3% is shared as 0.5% in the partition and 2.5% at the top, with bumps on a 40 um pitch for each rail.
     - sign-off's ``ir`` check in both levels' whole runs on 313fbec, whose layout is the final one (``runs/final_closure.rst``): the partition's passed at 0.29% on VDD and 0.31% on VSS against 0.5%, and the top's at 2.03% on VDD and 1.92% on VSS against 2.5%, with the bumps of ``scripts/bump_sources.py`` as sources. On the final layout, in the whole runs of ``make signoff`` on 8c97f31 and again on 2fc046b (both levels SIGNOFF PASS there), the partition's passed at the same figures and the top's at 2.03% on VDD and 1.92% on VSS.
   * - R13
     - Sign-off adds ``macro_mw`` to the macro Liberty's own power, which already counts about 3.8 mW a clock pin.
     - moderate
     - Sign-off gets a run-time copy of each macro Liberty without power tables.
     - sign-off's ``power`` check on the Liberty copies that ``scripts/macro_list.tcl`` writes. The memories gave 61.10 mW, the specification's figures alone, in the partition's first whole run on 557eb6b (``runs/partition_signoff.rst``). In both levels' whole runs on 313fbec (``runs/final_closure.rst``) ``power`` passed on those copies: 83.9 mW for the partition on the ``workload`` test, and at the top each partition counted with that figure beside the register files' share. The whole runs on 8c97f31 and on 2fc046b (inside ``make signoff``, both levels SIGNOFF PASS) passed ``power`` again: 83.9 mW for the partition and 384.7 mW at the top.
   * - P1
     - Four records of one channel in a row in merged order, released one a channel a cycle, give 16 records in 12 cycles against 8, so replay falls to 67%.
     - serious
     - The merge releases up to four records a cycle from any mix of channels, all four from one channel too.
     - top ``order``, FIGURE order_throughput_pct 100
   * - P2
     - Dropping beats up to the next ``rec_tlast`` after a core reset leaves channels one record apart when the reset came between one channel's record end and another's.
     - serious
     - After a core reset the streams stay closed until ``CONTROL`` gives each channel a discard count, so every channel resumes at the same record.
     - top ``core_reset`` and ``random`` (discard counts)
   * - P3
     - A crossing near a record's end is refined against the next record's level, which took effect at its first beat.
     - serious
     - Each candidate carries the level in effect for its record.
     - partition ``random``, ``writes``
   * - P4
     - A record set whose last edge leaves long before the record ends, or that has no edge, has no beat to carry ``edge_tlast``.
     - serious
     - Every set ends with a set-end beat of its own (``edge_tkeep`` zero, ``edge_tlast`` set), queued as an entry with bit 63 set.
     - the top bench checks every set-end beat in every test; top ``boundaries`` (empty set)
   * - P5
     - A disabled channel that receives no record never ends its set, so the merge hangs.
     - serious
     - ``CONTROL`` marks the channels in use. The merge ignores the others, whose streams stay closed.
     - top ``partial``
   * - P6
     - After a register-port reset a new request can take the old access's late acknowledge and return stale data.
     - serious
     - The register side runs a flush handshake after its reset and forwards nothing until the core has finished the old access.
     - top ``reg_reset``, including the shortest reset behind a broadcast coefficient write with every lane busy

   * - E1
     - Spare flops with their clock tied low have unclocked clock pins, and their D, SI and SE become unconstrained endpoints, so the ``constrained`` check and the flow's setup check fail at both levels in both modes.
     - serious
     - Spare flops are plain flops clocked from the nearest ungated leaf buffer that drives no port register, with data tied (``eco/spares.tcl``).
     - whole sign-off runs of both levels on the ECO layout, ``constrained`` in ``func`` and ``shift`` (``make signoff`` on a clean clone of b18b761, ``runs/release_1_1.rst``)
   * - E2
     - Any added flop changes the clock tree's sinks, so ``frozen`` fails on the clock tree at both levels.
     - serious
     - The spare flops stand under the ``[frozen]`` table's ``except`` with that reason, and nothing else joins the tree.
     - sign-off's ``frozen`` at both levels with cells_added and cells_moved in the run record (``runs/release_1_1.rst``)
   * - E3
     - Spare scan flops added after stitching sit on no chain, so the floorplan check and the chain trace fail.
     - serious
     - Spare flops are non-scan flops, listed in ``scan_exclude`` at both levels.
     - ``make netlist-ci`` (scan shift through every chain) and ``make check-floorplan-final`` on the ECO layout
   * - E4
     - A diff of the 1.0 routed netlist against a new synthesis lists thousands of cells, since gate and net names differ and the routed netlist holds scan flops, tree and repair buffers.
     - serious
     - A readable patch on the fan-in cones of ``u_config.cmd_rdata[11:8]`` (``eco/revision_patch.tcl``), proved by sign-off's ``equiv`` against the new synthesis and ``rtl`` against the new RTL.
     - sign-off's ``equiv`` and ``rtl`` at the top on the ECO layout; ``make equivalence-top``
   * - E5
     - The 1.0 ECO stages legalize with every cell movable, repair to a 20 ps setup margin and add leaf buffers for port registers, so ``frozen`` placement and clock tree fail at the top.
     - serious
     - The ECO's rounds lock every 1.0 cell around legalization, hold it against repair, repair to the constraints alone and make no port-register moves (``eco/timing.tcl``).
     - sign-off's ``frozen`` and ``clocks`` at the top, and ``make port-skew``, on the ECO layout

Also checked and found to hold: the corridor between chan0 and chan3 (about 260 signals
against about 430 tracks on M4 and M6 in 12 um), the longest top path (chan2's edges to the
merge, about 500 um, given register slices), the SRAM clock-to-output with the 10% derate,
the side on which each port enters, the macro count, and the partition's size against the
sign-off machine.
