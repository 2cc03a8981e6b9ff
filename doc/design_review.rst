Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across boundaries
and corners, clock and power plans, and the design's own hazards. A second review of the plan
added cases P1 to P6. Every fix below is in :doc:`specification` and :doc:`interface`. The
last column names the test or run that covers the case, and says so where it does not exist
yet.

======  =============================================================  ========  ==============================================================  ======================================
Case    Failing case                                                   Severity  Fix                                                             Test or run
======  =============================================================  ========  ==============================================================  ======================================
R1      A signed deskew of -3.0 samples wraps an edge at 1.25 to       serious   Deskew is an unsigned delay of 0 to 65,535 + 4,095/4,096         top bench, largest delay with edges
        2^44 - 7,168, so the channel's first edges leave last and                samples, the earliest channel at zero, records at most           in a record's first samples
        out of order.                                                            2^32 - 2^16 samples, so times stay unsigned in 44 bits.
R2      Bounding every channel by its head releases one record a       serious   A channel whose record is released in the cycle is bounded by    top bench, sustained workload with
        cycle. Four channels 0.25 sample apart settle at 50% of                  its later shown records or its mark. The merge releases the      distinct phases and delays
        replay at two lanes.                                                     longest run of up to four.
R3      A sparse channel under a long ``edge_tready`` stall keeps      serious   Replay also stalls when the next write would reach the oldest    partition and top benches, sparse
        accepting beats, and after 2,048 beats the ring rewrites                 unfetched window's first word plus 2,048.                        channel under a stall of over 2,048
        the head candidate's window.                                                                                                              beats
R4      A coefficient write never finds the single-port 64x256 free    serious   A pending write leaves one loop slot empty and takes its read    partition and top benches, coefficient
        under load, so it hangs or corrupts a pass.                              cycle, within 45 cycles. Coefficients are loaded with the        write while running
                                                                                 channel disabled.
R5      The first channel access after a core reset can reach a        serious   Each partition reports its reset done over its link. The core   top bench, register write pending
        partition still in reset and be lost.                                    accepts requests only once all four have reported.               across a core reset, access in the
                                                                                                                                                  first cycle after it
R6      A core reset in mid-record renumbers the rest of the record,   moderate  Streams stay closed after a core reset until ``CONTROL``         top bench, core reset in mid-traffic
        because the memory controller is not reset with the core.                starts them. Each channel first drops its discard count of       and restart
                                                                                 record ends (P2).
R7      Level and deskew writes act on edges in flight: a candidate    moderate  Level, hysteresis and enable take effect at the next record      partition and top benches, level and
        found at one level is refined against another.                           start and travel with each candidate (P3). A delay takes         deskew writes while running
                                                                                 effect when the merge opens the next set.
R8      Rounding the phase to nearest asks for word 64 for fractions   moderate  The phase is the time's fraction truncated to six bits.          lane unit test and partition bench,
        of 63.5/64 and above.                                                                                                                     fractions in [63/64, 1)
R9      A core reset clears an acknowledged read's data, which the     moderate  An acknowledged handshake keeps its acknowledge and read data    top bench, core reset during an
        register side then returns as valid.                                     through a core reset until the request falls.                    acknowledged read
R10     ``rec_tready`` is registered twice, so after the queue fills   moderate  ``rec_tready`` falls early enough for every beat in flight.      partition bench, eight crossings a
        further beats arrive with up to 32 candidates and no room.                                                                                beat
R11     An outline sized from the synthesized area misses 63% once     serious   Outline = (1.3 x first-synthesis cell area + macro area) /       trial placement with scan, utilization
        placed, ending at 68 to 72%.                                             0.63, confirmed by a trial placement with scan flops.            by the floorplan check
R12     At 50 um bumps the top's SRAM current alone uses 2.0% of IR    moderate  The 3% is shared as 0.5% in the partition and 2.5% at the top,   first grid run at both levels (not run
        drop, while the partition needs 0.2 to 0.5%.                             with bumps on a 40 um pitch for each rail.                       yet)
R13     Sign-off adds ``macro_mw`` to the macro Liberty's own power,   moderate  Sign-off gets a run-time copy of each macro Liberty without      power report at each level (not run
        which already counts about 3.8 mW a clock pin.                           power tables.                                                    yet)
P1      Four records of one channel in a row in merged order,          serious   The merge releases up to four records a cycle from any mix of    top bench, sustained pattern with four
        released one a channel a cycle, give 16 records in 12                   channels, all four from one channel too.                         records a channel in a row
        cycles against 8, so replay falls to 67%.
P2      Dropping beats up to the next ``rec_tlast`` after a core       serious   After a core reset the streams stay closed until ``CONTROL``     top bench, core reset in mid-record
        reset leaves channels one record apart when the reset came               gives each channel a discard count, so every channel resumes     with different discard counts
        between one channel's record end and another's.                          at the same record.
P3      A crossing near a record's end is refined against the next     serious   Each candidate carries the level in effect for its record.       partition bench, level change between
        record's level, which took effect at its first beat.                                                                                      back-to-back records
P4      A record set whose last edge leaves long before the record     serious   Every set ends with a set-end beat of its own (``edge_tkeep``    top bench, every run checks set-end
        ends, or that has no edge, has no beat to carry                          zero, ``edge_tlast`` set), queued as an entry with bit 63 set.  beats, and an empty set
        ``edge_tlast``.
P5      A disabled channel that receives no record never ends its      serious   ``CONTROL`` marks the channels in use. The merge ignores the     top bench, channels not in use
        set, so the merge hangs.                                                 others, whose streams stay closed.
P6      After a register-port reset a new request can take the old     serious   The register side runs a flush handshake after its reset and     top bench, register-port reset during
        access's late acknowledge and return stale data.                         forwards nothing until the core has finished the old access.     a slow coefficient write
======  =============================================================  ========  ==============================================================  ======================================

Also checked and found to hold: the corridor between chan0 and chan3 (about 260 signals
against about 430 tracks on M4 and M6 in 12 um), the longest top path (chan2's edges to the
merge, about 500 um, given register slices), the SRAM clock-to-output with the 10% derate,
the side on which each port enters, the macro count, and the partition's size against the
sign-off machine.
