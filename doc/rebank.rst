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

All figures come from simulation of the RTL at ``LANES`` = 3.

==============================================  =========  ===========  =======================
Quantity                                        Bound      Measured     Run
==============================================  =========  ===========  =======================
candidate ready to aligned window at the lane   5 cycles   5 cycles     ``tests/unit``
input, no bank contention                                               ``dipper_fetch_test``
one Newton pass, phase index to updated time    10 cycles  10 cycles    ``tests/unit``
                                                                        ``dipper_lane_test``
sustained replay, partition                     100%       100%         partition ``workload``
sustained replay, top, distinct phases and      100%       100%         top ``workload``
delays
sustained replay, top, four records of a        100%       100%         top ``order``
channel in a row
set end after the last beat, sustained          256        77 cycles    top ``workload``
workload                                        cycles
==============================================  =========  ===========  =======================
