Record store rebanking
======================

The memory release withdraws the single-port 256x128 SRAM, which the record store had used at
four a channel. The store is rebanked on eight single-port 256x64 SRAMs a channel at the same
capacity, 16,384 samples or 2,048 words of eight samples. Word w lies in bank w mod 8 at row
w / 8, so consecutive words lie in consecutive banks.

What changes
------------

A 12-sample window spans two words when its first sample is at offset 0 to 4 in a word and
three words otherwise, instead of one or two words of 16 samples. Its words always lie in
distinct banks, so one window read can issue every cycle. The write stream puts one word a
cycle into the bank of that word and can now collide with a window read in up to three of
eight banks. Reads have priority. A word whose bank is being read waits in a write buffer of
two entries a bank, every window read also searches that buffer and the incoming word, and
replay stalls only when a bank's two entries are full. An overwrite guard stalls replay before
the writer reaches the oldest window not yet fetched.

The macro list is built from the platform with the 256x128 removed, and the same script
refuses any netlist that instances it (``scripts/macro_list.tcl``, seen to refuse
``tests/cases/withdrawn_macro.v``).

Measured latencies and throughput
---------------------------------

Every figure below comes from simulation of the RTL at ``LANES`` = 3 on commit a9f5c01, in the
simulator with seed 1 and two threads. The runs are listed after the table.

==============================================  ==========  ==========  ============================
Quantity                                        Bound       Measured    Run
==============================================  ==========  ==========  ============================
candidate ready to aligned window at the lane   5 cycles    5 cycles    unit, ``dipper_fetch_test``
input, no bank contention
candidate ready to aligned window at the lane   5 cycles    5 cycles    unit,
input, write stream on the window's banks                               ``dipper_contention_test``
one Newton pass, phase index to updated time    10 cycles   10 cycles   unit, ``dipper_lane_test``
sustained replay, partition                     100%        100%        partition ``workload``
sustained replay, top, distinct phases and      100%        100%        top run A, ``workload``
delays
sustained replay, top, four records of a        100%        100%        top run A, ``order``
channel in a row
set end after the last beat, ``workload``       256 cycles  77 cycles   top run A, ``workload``
set end after the last beat, ``order``          256 cycles  73 cycles   top run A, ``order``
replay with channel 2 not in use                none        no figure   top run B, ``partial``
==============================================  ==========  ==========  ============================

The specification bounds the window latency only where no bank is contended. Because window
reads have priority over the write stream, the contended case is held to the same five cycles.

=========================  =====================================================================
Run                        Command
=========================  =====================================================================
unit                       ``make unit-tests``
partition ``workload``     partition testbench with ``+test=workload +period_ns=0.714``
top run A                  top testbench with
                           ``+test=workload,order,sparse,boundaries,queue,writes +period_ns=0.714``
top run B                  top testbench with
                           ``+test=random,partial +coefficients=perturbed +period_ns=0.714``
=========================  =====================================================================

You build a testbench from the file list of the unit tests with the testbench in place of the
test, which brings in the behavioural clock gate of ``tests/unit/dipper_cell_models.sv``.
Top run A printed these lines for the ``order`` test and ended with ``BENCH PASS`` after
31,699 records and 157 set ends were checked:

::

    bench: channel 0 took 1024 beats in 1024 cycles
    bench: channel 1 took 1024 beats in 1024 cycles
    bench: channel 2 took 1024 beats in 1024 cycles
    bench: channel 3 took 1024 beats in 1024 cycles
    FIGURE order_throughput_pct 100
    FIGURE order_drain_cycles 73

The ``partial`` test prints no throughput figure, because it runs random traffic with
``rec*_tvalid`` high 75% of the time and ``edge_tready`` high 55% and then 25% of the time, so no
sustained rate applies to it. Top run B ended with ``BENCH PASS`` after 3,094 records and 68 set
ends of the ``random`` and ``partial`` tests were checked against the model.

Bank contention
~~~~~~~~~~~~~~~

``tests/unit/dipper_contention_test.sv`` sends records back to back into one partition, so the
write stream never pauses, and places crossings so that windows are read while the stream
writes into their banks. A read is counted as contended when the write stream presents a word
to one of the banks that the read enables in the same cycle. Latency is counted from the cycle
in which a candidate becomes the ready head of the queue to the cycle in which its window is
valid at the lane input, and every window is compared with the model's samples.

===============================================  =======  =========  ===========  ===========
Phase                                            Windows  Contended  From the     Worst,
                                                                     write        contended
                                                                     buffer       and not
===============================================  =======  =========  ===========  ===========
single crossings every two to four beats         156      0          0            none and 5
bursts of one to eight crossings in a beat,      431      132        15           5 and 5
each followed by one crossing eight beats on
bursts of eight that revisit their banks         480      144        96           5 and 5
===============================================  =======  =========  ===========  ===========

Of the 1,067 windows, 276 met a write in one of their banks (between 20 in bank 7 and 48 in
bank 4), and 111 took a word from the write buffer. No window waited at the queue head for a
lane or a formatter entry, and the write buffer never filled, so replay did not stall. The test
fails when a bank has no contended read, when no window reads the write buffer, when a window
waits at the queue head, or when a window's samples differ from the model's. It also failed,
with 76 sample mismatches, on a copy of the RTL outside the repository whose write buffer never
answers a read, and
``make unit-dipper_contention_test`` fails when ``UNIT_TESTS`` lowers its bound to 4.
