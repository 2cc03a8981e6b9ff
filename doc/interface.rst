Dipper-SIEL interface
=====================

This document gives everything that is seen at the ports and registers of ``dipper_siel`` and
of its channel partition ``dipper_channel``, in enough detail to verify the block from. Where
two requests can meet on one address or resource, the outcome is given in
`Requests that meet`_.

Top ports
---------

=====================  ====  =========  =================================================
Port                   Dir   Clock      Use
=====================  ====  =========  =================================================
``clk``                in               core clock, 1.40 GHz
``rst_n``              in    async      core reset, active low
``recC_tdata[63:0]``   in    clk        record stream of channel C (C = 0 to 3), eight
                                        signed samples, sample i in bits 8i+7:8i
``recC_tvalid``        in    clk        beat valid
``recC_tlast``         in    clk        last beat of a record
``recC_tready``        out   clk        beat accepted when valid and ready are both high
``edge_tdata[255:0]``  out   clk        up to four edge records, record i in bits
                                        64i+63:64i
``edge_tkeep[31:0]``   out   clk        8-byte groups: bits 8i+7:8i all set when record i
                                        is present
``edge_tvalid``        out   clk        beat valid
``edge_tlast``         out   clk        set-end beat
``edge_tready``        in    clk        beat accepted when valid and ready are both high
``reg_clk``            in               register port clock, 100 MHz, asynchronous
``reg_rst_n``          in    async      register port reset, active low
``reg_req``            in    reg_clk    request
``reg_we``             in    reg_clk    1 for a write, 0 for a read
``reg_addr[15:0]``     in    reg_clk    word address
``reg_wdata[31:0]``    in    reg_clk    write data
``reg_ack``            out   reg_clk    acknowledge
``reg_rdata[31:0]``    out   reg_clk    read data, valid while ``reg_ack`` is high
``scan_en``            in               scan shift enable, 0 in functional mode
``scan_in[19:0]``      in               scan chain inputs
``scan_out[19:0]``     out              scan chain outputs
=====================  ====  =========  =================================================

Chains 4C to 4C+3 run through channel C, and chains 16 to 19 through the top's own logic.

Both streams follow the AXI4-Stream rules: a source never waits for ready before asserting
valid, and keeps data, keep and last stable from asserting valid until the beat is accepted.

Record streams
--------------

A record is a sequence of beats whose last beat has ``recC_tlast`` set. Its length is a
multiple of eight samples and at most 2^32 - 2^16 samples. Samples are numbered from 0 in each
record. After a core reset every ``recC_tready`` is low until ``CONTROL`` is written. A channel
then drops beats (``recC_tready`` high, beats discarded) up to and including its discard count
of ``recC_tlast`` beats and takes the next beat as the first of a record. A channel not in use
keeps ``recC_tready`` low. The record streams that the channels in use receive form record
sets: set n is the n-th record taken by each channel in use.

Edge stream
-----------

Each beat carries one to four edge records in lanes 0 upward, with ``edge_tkeep`` set for each
lane that holds a record, or is a set-end beat with ``edge_tkeep`` zero, ``edge_tdata`` zero
and ``edge_tlast`` set. Every record set, an empty one too, ends with exactly one set-end
beat, sent after the last record of the set. Records leave in order of (time, channel) within
their set, lane 0 of a beat first.

Edge record
~~~~~~~~~~~

=========  ==========  ===================================================================
Bits       Field       Meaning
=========  ==========  ===================================================================
31:0       index       sample index of the crossing's first sample, plus the delay's whole
                       samples
43:32      fraction    fraction of a sample in units of 1/4,096, plus the delay's fraction
57:44      slope       signed derivative of the interpolant at the result, in 1/16 of a
                       sample code per sample
59:58      channel     channel number
60         rising      1 for a rising edge, 0 for a falling one
61         clamped     the last Newton step left the sample interval and was clamped
62         padded      the window reached outside the record and was padded
63         set end     0 in every record
=========  ==========  ===================================================================

The edge's 44-bit time is index x 4,096 + fraction. Before the delay it is 4,096 k + t, with
k the sample index of the crossing's first sample and 0 <= t <= 4,095, as
:doc:`specification` defines. The delay is added to the time as a 44-bit unsigned sum, and the
sum is split back into index and fraction. The fixed-point rules that give fraction, slope and clamped are in
:doc:`specification`, section Lane arithmetic.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. Inputs are sampled on the rising
edge of ``reg_clk`` and outputs change on it.

1. You set ``reg_addr``, ``reg_we`` and ``reg_wdata``, then raise ``reg_req``. They must stay
   stable while ``reg_req`` is high. A read ignores ``reg_wdata``, whatever its value.
2. The block raises ``reg_ack`` once the access is done. For a read, ``reg_rdata`` is valid
   while ``reg_ack`` is high.
3. You lower ``reg_req``, and the block then lowers ``reg_ack``.
4. You may raise ``reg_req`` again once ``reg_ack`` is low.

``reg_ack`` is low from the third rising edge of ``reg_clk`` after ``reg_rst_n`` falls, and
``rec*_tready`` and ``edge_tvalid`` are low from the fourth rising edge of ``clk`` after
``rst_n`` falls, until the reset has ended.

While no reset is in progress, an access takes at most 15 ``reg_clk`` cycles from the rise of
``reg_req`` to the rise of ``reg_ack`` at the rated clocks (1.40 GHz and 100 MHz). A coefficient
write also waits up to 45 core cycles for its lanes to write the word, and a few cycles more for
its answer. At 714 ps a cycle, 45 cycles are 32.1 ns, and with the answer the wait stays under
40 ns, four ``reg_clk`` periods. A coefficient write therefore takes at most 15 + 4 = 19 ``reg_clk``
cycles. There is no time-out.
Writes to addresses that map nothing are acknowledged and have no effect, and reads of them
return 0.

Register map
------------

Addresses are 16-bit word addresses. A channel's registers lie at ``{4'h1, C, offset}``, so
channel C's register at offset 0x10 is at 0x1010 + 0x100 C.
Writes to ``{4'h1, 4'hF, offset}`` go to all four channels, and reads there return 0. Bits
outside a register's fields read 0, and writes to them are ignored.

Top registers
~~~~~~~~~~~~~

=======  ===========  =====  ======================================================  ========
Address  Name         Type   Fields                                                  Reset
=======  ===========  =====  ======================================================  ========
0x0000   ID           R      identification, 0x5349_454C                             constant
0x0001   INFO         R      bits 3:0 ``LANES``, bits 7:4 channels (4), bits 11:8    constant
                             layout revision (2 in release 1.2), bits 31:12 zero
0x0002   CONTROL      RW     bits 3:0 channel in use (bit C for channel C); bits     0
                             4C+7:4C+4 discard count of channel C (0 to 15).
                             A write while stopped starts the block.
0x0003   STATUS       R/W1C  bit 0 running; bits 4:1 channel C has reported its      0x40
                             reset done; bit 5 start refused; bit 6 core reset.
                             Writing 1 to bit 5 or bit 6 clears that bit.
0x0010   DESKEW0      RW     bits 27:0 delay of channel 0 in 1/4,096 sample          0
0x0011   DESKEW1      RW     the same for channel 1                                  0
0x0012   DESKEW2      RW     the same for channel 2                                  0
0x0013   DESKEW3      RW     the same for channel 3                                  0
=======  ===========  =====  ======================================================  ========

A write to ``CONTROL`` while the block is running is ignored and sets STATUS bit 5. The block
runs from the first ``CONTROL`` write after a core reset until the next core reset. Reading
``CONTROL`` returns the value last written while stopped.

``STATUS`` bit 6 reads 1 after every core reset, power-up included, and stays 1 until you write
``STATUS`` with bit 6 set. Writing bit 5 alone clears only bit 5, and a register-port reset
leaves bit 6 as it is. A core reset clears the coefficient staging, ``LEVEL``, ``DESKEW`` and
``CONTROL`` while the register side runs on, and a request held across the reset is carried out
on the cleared state. Bit 6 therefore tells you that writes already acknowledged may have been
lost. After power-up ``STATUS`` reads 0x0000005E once every partition has reported.
:doc:`integration`, section Resets, gives the bring-up sequence that checks bit 6.

The layout revision in ``INFO`` tells you which layout of the block you are talking to. Release
1.0 reads 0 there and release 1.1 reads 1. Each bit has a tie-high and a tie-low cell of its
own, placed side by side, and only one of the two drives it. A metal-only change moves a bit to
the other value by wiring it to the other cell of its pair, so a later release can raise the
revision without touching the base layers. :doc:`integration` gives the instances and the steps.

Channel registers
~~~~~~~~~~~~~~~~~

=======  ============  ====  ====================================================  ========
Offset   Name          Type  Fields                                                Reset
=======  ============  ====  ====================================================  ========
0x00     LEVEL         RW    bits 7:0 level V (signed); bits 15:8 hysteresis H     0
                             (unsigned); bit 16 enable. Takes effect at a record
                             start (see `Requests that meet`_).
0x01     CHAN_STATUS   R     bit 0 enable in effect; bit 1 inside a record; bit 2  0
                             coefficient write pending
0x02     EDGE_COUNT    R     edge records that the channel's partition has passed  0
                             to the top, modulo 2^32, including those still
                             waiting in the merge and the result queue
0x08     COEF_DATA0    RW    bits 31:0 of the staged coefficient word              0
...      ...           ...   ...                                                   ...
0x0F     COEF_DATA7    RW    bits 255:224 of the staged coefficient word           0
0x10     COEF_WRITE    RW    bits 5:0 phase p; bits 10:8 lane mask (bit j for      0
                             lane j, bits at and above ``LANES`` ignored). A
                             write copies the staged word to phase p of every
                             selected lane's coefficient memory. Its acknowledge
                             comes when every selected lane has written it.
=======  ============  ====  ====================================================  ========

Reading ``LEVEL`` returns the last value written, not the value in effect. The coefficient
memories are not readable. Their contents are undefined after power-up and are kept through
every reset, so you must load all 64 phases of every lane before the first record. The
coefficient word's layout is in :doc:`specification`, section Lane arithmetic.

Channel partition ports
-----------------------

=====================  ====  =================================================================
Port                   Dir   Use
=====================  ====  =================================================================
``clk``                in    core clock
``rst_n``              in    synchronous reset, active low
``rec_tdata[63:0]``    in    record stream, as at the top
``rec_tvalid``         in
``rec_tlast``          in
``rec_tready``         out
``edge_tdata[63:0]``   out   edge record, progress mark or record end
``edge_tuser[1:0]``    out   0 edge record, 1 progress mark, 2 record end
``edge_tvalid``        out
``edge_tready``        in
``cfg_valid``          in    configuration link, top to partition, one byte a cycle
``cfg_data[7:0]``      in
``cfg_rvalid``         out   configuration link, partition to top, one byte a cycle
``cfg_rdata[7:0]``     out
``scan_en``            in    scan shift enable
``scan_in[3:0]``       in    scan chain inputs
``scan_out[3:0]``      out   scan chain outputs
=====================  ====  =================================================================

The partition's edge stream carries edge records as at the top but with channel 0 and no
delay, progress marks and record ends. A progress mark holds its bound as a plain 44-bit time
(4,096 k + t, not split into index and fraction) in bits 43:0, with zeros above. A record end
has zero data. The stream follows the AXI4-Stream rules. ``rec_tready``, ``edge_tvalid`` and
``cfg_rvalid`` are low from the first rising edge of ``clk`` at which ``rst_n`` is low until
the reset has ended.

Configuration link
~~~~~~~~~~~~~~~~~~

The top sends a request as bytes with ``cfg_valid`` high, one byte a cycle, possibly with idle
cycles between them, and sends no new request until the previous one has been answered.

==========  ==================================================================
Request     Bytes
==========  ==================================================================
Write       0x80, offset, data bits 7:0, 15:8, 23:16, 31:24
Read        0x00, offset
==========  ==================================================================

The partition answers with bytes on ``cfg_rvalid`` and ``cfg_rdata`` in the same way.

==========  ==================================================================
Response    Bytes
==========  ==================================================================
Write done  0x01
Read data   0x02, data bits 7:0, 15:8, 23:16, 31:24
Reset done  0x03, sent once after each reset, before any other response
==========  ==================================================================

Requests that meet
------------------

=====================================  ===============================================================
Case                                   Outcome
=====================================  ===============================================================
Window read and the write stream on    The read goes first. The word waits in the write buffer and
one bank                               reaches the bank in a later cycle. Every window holds the
                                       samples as they were received. Replay stalls only when the
                                       buffer is full.
Write stream reaching the oldest       Replay stalls (``rec_tready`` low) until that window has been
unfetched window                       read. No window is ever overwritten before it is read.
Coefficient write and the lane's       The write takes the read cycle of a loop slot left empty for
reads                                  it and completes within 45 cycles. No pass reads a partly
                                       written word. An edge in flight may use old and new words.
Coefficient write to several lanes     Acknowledged when the last selected lane has written it.
Broadcast write                        The same as four writes, one to each channel, acknowledged
                                       when all four have answered.
``LEVEL`` write and a record start     The new value applies to every record whose first beat is
                                       accepted after the write is acknowledged. A record whose first
                                       beat was accepted earlier takes the old or the new value,
                                       because the value is taken when the first beat reaches the
                                       partition, which back-pressure can delay. Every candidate is
                                       refined against the level that found it.
``DESKEW`` write and records in        The new delay takes effect for the next record set that the
flight                                 merge opens.
``CONTROL`` write while running        Ignored. STATUS bit 5 is set.
Records of several channels in one     Up to four records leave the merge in one cycle, in order of
cycle                                  (time, channel).
Equal times in two channels            The lower channel number goes first.
Full result queue                      The merge stops and back-pressure reaches ``rec*_tready``. No
                                       record or candidate is dropped.
Register request and core reset        A request that the core has not acknowledged completes after
                                       the core leaves reset and every partition has reported, on the
                                       state that the reset left (a ``COEF_WRITE`` writes the cleared
                                       staging, and a ``CONTROL`` write starts the block with
                                       ``LEVEL`` and ``DESKEW`` cleared). STATUS bit 6 then reads 1,
                                       unless the request is a ``STATUS`` write with bit 6 set,
                                       which clears it.
                                       A request that the core has acknowledged keeps ``reg_ack`` and
                                       ``reg_rdata`` until ``reg_req`` falls.
Register request in the first cycle    Accepted once every partition has reported its reset done.
after a core reset
Register request and register-port     The handshake is abandoned and ``reg_ack`` is low. An access
reset                                  that the core had accepted completes inside the core (a write
                                       takes effect) and its answer is dropped.
Register request in the first cycle    Served after the flush handshake that follows the reset.
after a register-port reset            ``reg_ack`` rises only for this new request, with its own
                                       data.
Core reset with records in flight      Everything in flight is lost. Every gate closes until the next
                                       ``CONTROL`` write, whose discard counts realign the channels.
=====================================  ===============================================================
