Dipper-SIEL specification
=========================

Dipper-SIEL locates signal edges to a fraction of a sample in the four channels of an
oscilloscope acquisition ASIC. Each channel replays a stored record at eight samples a cycle,
finds coarse crossings of a programmed level, and refines each one by four Newton iterations
on a 12-tap windowed-sinc interpolant. The top level adds a per-channel delay (deskew), merges
the four channels in time order through a 1,024-entry result queue, and sends up to four edge
records a beat to the measurement engine.

The block is built on ASAP7 at 1.40 GHz and is closed on a memory release that no longer
offers the single-port 256x128 SRAM. The record store is therefore banked on eight 256x64
SRAMs a channel, at the capacity of the four 256x128 banks that it replaces.

The ports, registers and transfers that you see from outside are specified in
:doc:`interface`. This document gives the behaviour behind them, the arithmetic exactly, and
the physical plan.

Levels and names
----------------

===================  ==================  =====================================
Level                Module              Placed
===================  ==================  =====================================
Top                  ``dipper_siel``     once, L-shaped outline
Channel partition    ``dipper_channel``  four times, ``u_chan0`` to ``u_chan3``
===================  ==================  =====================================

The sizing parameter is ``LANES``, the number of interpolator lanes in each channel, declared
in ``rtl/dipper_pkg.sv`` so that RTL and testbench share it. The accepted range is 1 to 3.
It is set once, after the first synthesis, to the value whose partition cell count comes
nearest 60,000 (see ``runs/``). The macro count is 4 x (8 + ``LANES``) + 8.

Clocks and modes
----------------

=========  =========  ==================  =============  ==========================
Clock      Port       ``func`` period     ``shift``      Uncertainty setup / hold
=========  =========  ==================  =============  ==========================
clk        clk        714 ps (1.40 GHz)   10 ns          20 ps / 8 ps
reg_clk    reg_clk    10 ns (100 MHz)     10 ns          300 ps / 8 ps
=========  =========  ==================  =============  ==========================

``reg_clk`` is asynchronous to ``clk``. The partition has ``clk`` alone. In ``func`` mode
``scan_en`` is held at 0. In ``shift`` mode it is held at 1 and both clocks run at 100 MHz.
Every register is a scan register except both flops of each reset synchronizer, the first stage
of each clock-domain synchronizer and, in release 1.2, the ``STATUS`` bit 6 flag. Clock gates
are integrated clock-gating cells whose test enable is ``scan_en``, so every register shifts
while ``scan_en`` is 1.

The core (``clk``) domain holds all of the signal processing. The register-port (``reg_clk``)
domain holds only the register port's handshake. Request and acknowledge cross through
two-stage synchronizers. Address, write data and read data are held stable by the handshake
while they are sampled on the other side.

Data flow
---------

A channel takes its record stream, eight signed 8-bit samples a beat, and numbers the
samples from 0 at the first beat of each record. The detector compares each adjacent pair of
samples with the channel's level and hysteresis and emits crossing candidates in sample
order. Each candidate waits in the candidate queue until its 12-sample window is in the record
store, a lane has room and the formatter has a free entry. The window fetch reads the window
and hands it to the next lane in round-robin order. The lane refines the crossing and returns
a 12-bit fraction, a slope and a clamp flag. The formatter puts the results back into
candidate order and sends them to the top as 64-bit edge records, together with progress marks
and record ends.

At the top, each channel's records get the channel's delay added and its number filled in.
The merge releases records of all channels in time order into the result queue, and the
output packs them into 256-bit beats.

Channel partition
-----------------

Every partition port is registered next to its pin, in both directions and for ready signals
too, so no combinational path crosses the partition boundary.

Ingress
~~~~~~~

The ingress registers the record stream. A record is a sequence of beats that ends with the
beat that has ``rec_tlast`` set. Its samples are numbered from 0: sample ``8b + i`` of a
record is byte ``i`` (bits ``8i+7:8i``) of its beat ``b``. A record is at most
2^32 - 2^16 samples long, and its length is a multiple of eight.

Level, hysteresis and enable (register ``LEVEL``) are written to shadow registers. The values
in effect are loaded from the shadow at the first beat of each record, so every candidate of
a record is found and refined against the same level.

Detector
~~~~~~~~

Let V be the level in effect (signed 8 bits), H the hysteresis (unsigned 8 bits) and s(j)
the samples of the record. The detector keeps two arm flags, rising and falling, which are
both clear at the start of each record. It walks the samples in order, and for each sample j:

1. If j >= 1, it tests the pair (j-1, j). If s(j-1) < V <= s(j) and the rising flag is set,
   it emits a rising candidate at k = j-1 and clears the rising flag. If s(j-1) >= V > s(j)
   and the falling flag is set, it emits a falling candidate at k = j-1 and clears the
   falling flag.
2. It then sets the rising flag if s(j) < V - H, and the falling flag if s(j) >= V + H.
   V - H and V + H are computed without overflow.

With H = 0 every crossing of V is a candidate. With H > 0 a candidate needs the signal to have
been beyond the hysteresis band on the far side since the last candidate of the same
direction. While the enable in effect is 0 the detector emits nothing, but records, record
ends and progress marks flow as usual. A beat holds up to eight candidates: the pair across
the previous beat and the seven pairs inside it. No pair spans two records.

Candidate queue
~~~~~~~~~~~~~~~

Candidates wait in the candidate queue in sample order, each with its record's level in
effect, its direction and its sample index k. The queue also carries each record end in its
place behind the record's last candidate. ``rec_tready`` falls early enough that the beats
still in flight between the port and the detector always find room, so a burst of eight
candidates a beat never overflows the queue and no candidate is ever dropped.

Record store
~~~~~~~~~~~~

The record store is a ring of the last 16,384 samples (2,048 words of eight samples) in
eight single-port 256x64 banks. Words are numbered by a ring counter w that runs on across
records. Word w lies in bank w mod 8 at row w / 8, so consecutive words lie in consecutive
banks. Records start at a word boundary.

The write stream puts one word a cycle into bank w mod 8. Window reads have priority. A word
whose bank is being read waits in a write buffer that drains into free banks in later cycles,
and every window read also searches that buffer and the incoming word. Replay stalls when the
buffer is full, and also when the next write would reach the first word of the oldest window
not yet fetched (that word plus 2,048), so a candidate that waits behind back-pressure never
finds its samples overwritten.

Window fetch
~~~~~~~~~~~~

The window of candidate k is the 12 samples at positions k-5 to k+6 of its record. A position
before 0 takes sample 0, and a position after the record's last sample L takes sample L. The
candidate's padded flag is set when any position was replaced. Because k + 1 <= L, samples k
and k + 1 are always real.

The candidate at the queue head is ready when every word that holds a real sample of its
window has been written to the store or to the write buffer, which for a window near the
record end means once the record's last beat has arrived. The window spans two words when
its first sample is at offset 0 to 4 in a word and three words otherwise. Those words always
lie in distinct banks, so one window read can issue every cycle, which covers ``LANES`` / 4
reads a cycle at every lane count.

The fetch is a pipeline of five registers: bank address and select, SRAM read, SRAM output
register, alignment of 12 samples out of 24, and the lane input register. **From the cycle in
which the head candidate is ready to the cycle in which its aligned window is registered at
the lane input, at most five cycles pass when no bank is contended.**

A candidate is dispatched only when the next lane in round-robin order has room for it and the
formatter has a free entry for its result, so lanes never stall in mid-iteration. The first
candidate after a core reset goes to lane 0, and the order runs on across records.

Lane
~~~~

Each lane holds the coefficients of the windowed sinc and of its derivative in its own
64x256 SRAM, one phase a word, read once in every pass. A pass evaluates the interpolant and
its derivative at a phase and takes one Newton step. An edge takes four passes, and the
pipeline interleaves up to ten edges, so each lane refines one edge every four cycles.

============  ==========================================
Cycle         Stage of one pass
============  ==========================================
1             phase index to SRAM address
2             SRAM read, registered output
3 to 4        24 multiplies (8-bit sample by 10-bit coefficient)
5 to 6        two 12-input adder trees, level subtracted
7             derivative normalised, reciprocal table
8 to 9        multiply by the reciprocal, shift
10            time updated and clamped, next phase index
============  ==========================================

**One pass takes exactly ten cycles from phase index to updated time.** The loop has no spare
stage. A new edge enters the loop only in a cycle in which no edge of the lane is at its
phase-index stage.

A register write to a lane's coefficient SRAM needs a cycle in which no pass reads it. The
lane keeps the next free loop slot empty, and the write takes that slot's read cycle, so the
write completes within 45 cycles under any load. Edges in flight during a coefficient write
may use old and new words. Load coefficients before ``CONTROL``, or once ``CHAN_STATUS`` bit 0
reads 0 and the set end of the channel's last enabled record has left the edge stream.

Lane arithmetic
~~~~~~~~~~~~~~~

The arithmetic is exact to the bit, and the reference model in ``tb/`` follows it. Samples of
the window are w(m), m = 0 to 11, signed 8 bits, with w(5) = s(k) and w(6) = s(k+1). The edge's
level is V.

*First estimate.* The linear crossing between w(5) and w(6) gives the first phase.

=========  ======================  ======================
           Rising                  Falling
=========  ======================  ======================
num        V - w(5)                w(5) - V
den        w(6) - w(5)             w(5) - w(6)
=========  ======================  ======================

p0 = min(63, floor(64 num / den)). Because a candidate straddles V, den > 0 and
0 <= num <= den.

*Coefficient word.* The word at phase p holds h(p, m) in bits 10m+9:10m and d(p, m) in bits
120+10m+9:120+10m, for m = 0 to 11, each signed 10 bits. Bits 255:240 are not read.
h(p, m) is 256 times the windowed sinc at x = p/64 + 5 - m, and d(p, m) is 256 times its
derivative. ``scripts/gen_coefficients.py`` computes the set that the testbench loads.

*Pass at phase p.*

1. F = sum of w(m) h(p, m) and D = sum of w(m) d(p, m), exact signed sums.
2. E = F - 256 V.
3. A = abs(D), or 1 when D = 0. Let n be the position of A's leading one (A >= 2^n,
   A < 2^(n+1)) and i the seven bits below it, that is i = floor(A 2^(7-n)) - 128.
4. R = RECIP(i) = round(2^23 / (128.5 + i)), an unsigned 16-bit value (65,281 down to 32,832),
   halves rounded up.
5. Q = floor(E R / 2^(4+n)). If D < 0, Q is negated.
6. T = 64 p - Q. The pass clamps when T < 0 or T > 4095. The updated time t is T clamped to
   0 to 4,095, in units of 1/4,096 sample after sample k.
7. The next phase is t / 64 (bits 11:6 of t), which is 0 to 63 and never 64.

Four passes run at p0, p1, p2 and p3. The result is the fourth pass's t (the fraction), its
clamp flag, and its slope, which is D of the fourth pass shifted right by 4 bits (arithmetic)
and saturated to a signed 14-bit value. The edge's time is therefore k + t / 4096 with
0 <= t <= 4095, so a record's edges come out in time order and a time never passes k + 1.

Formatter
~~~~~~~~~

The formatter holds one entry for each candidate dispatched and not yet sent, and takes lane
results in dispatch order, which is sample order. It sends, on the partition's edge stream:

* an edge record for each candidate, in sample order (:doc:`interface` gives the fields);
* a record end once every edge of the record has been sent;
* progress marks between them.

A progress mark M of a record promises that every edge record of that record sent after the
mark has a time of at least M (index and fraction, as the 44-bit time at the top). Marks of a
record never decrease. The bound comes from the oldest candidate still in the channel or, with
none, from the detector's position: after beat b of a record has been detected, every later
candidate has k >= 8b + 7. The formatter sends a mark whenever it has neither an edge record
nor a record end ready and its bound has grown since its last mark. A record's first mark may
be 0.

Registers
~~~~~~~~~

The partition's registers (:doc:`interface`) are reached over the 8-bit configuration link.
After each reset the partition sends one reset-done response on the link before any other.

Top level
---------

Register port and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port is a four-phase request/acknowledge port on ``reg_clk``. The register side
synchronizes the request into the core and the core's acknowledge back. The core captures
address, direction and write data when it accepts a request and holds read data with its
acknowledge. The configuration unit decodes top registers itself and passes channel accesses
over each channel's configuration link, one access at a time. A broadcast write goes to all
four channels and is acknowledged when all four have answered.

Layout revision
~~~~~~~~~~~~~~~

``INFO`` bits 11:8 hold the layout revision, which tells you which layout of the block answers.
It comes from ``dipper_revision`` (instance ``u_revision``), which drives each bit from a tie
cell of a tie-high and tie-low pair, so that a metal-only release can change it. The value of
each release is in :doc:`interface`, and the way to change a bit is in :doc:`integration`.

Record gates
~~~~~~~~~~~~

Each record stream enters through a port register and a gate. After a core reset every gate is
closed (``rec*_tready`` low). A write to ``CONTROL`` starts the block: for each channel in
use, the gate drops beats up to and including the given number of ``rec_tlast`` beats and then
opens. A channel not in use keeps its gate closed, and the merge ignores it. Because every
channel resumes at the same record, a core reset in mid-record cannot pair records of
different acquisitions.

Register slices
~~~~~~~~~~~~~~~

Each record stream passes register slices between its gate and its partition, and each edge
stream passes as many between its partition and the merge: one on channels 0 and 3, and two on
channels 1 and 2, whose partitions stand farthest from the top logic. A slice holds up to two
beats and lowers its ready only while it holds two, so it takes a beat in every cycle in which
it has room. A slice therefore passes one beat a cycle under any pattern of ready on either
side, and adds a cycle of latency but never a bubble. Two channels with the same number of
slices that receive the same beats in the same cycles, with nothing holding back their edge
streams, raise and lower their ``rec*_tready`` in the same cycles.

Deskew
~~~~~~

Each channel has an unsigned delay of 0 to 65,535 + 4,095/4,096 samples, in units of 1/4,096
sample (register ``DESKEW``). It is added to the time of each of the channel's edge records
and progress marks, and the channel number is filled into the record. You set the earliest
channel's delay to zero. Times stay unsigned and 44 bits wide through the merge, because the
record length limit keeps a delayed index within 32 bits. The delay in effect for a record
set is the register's value when the merge opens that set.

Merge
~~~~~

Record set n is record n of every channel in use. The merge sends all edge records of set n
in order of (time, channel), and records of one channel with equal times in the channel's
order, then a set end, then moves to set n + 1.

The merge shows up to four buffered records of each channel. A channel's bound is the earliest
time of any record that it may still deliver beyond those it shows: its last shown record when
it shows four, else its latest progress mark, and no bound once its record end has arrived.
In each cycle the merge releases the longest run, in (time, channel) order, of up to four shown
records, from any mix of channels (all four from one channel too), of which every one comes
before the bound of every other channel in use. A record (t, c) comes before a bound b of
channel c' when t < b, or t = b and c < c'. The set end is released once every channel in use
has delivered its record end and all of the set's records are out.

The merged rate is ``LANES`` records a cycle in the sustained workload, so the merge and
result queue move up to four a cycle.

Result queue and output
~~~~~~~~~~~~~~~~~~~~~~~

The result queue holds 1,024 entries of 64 bits in eight 128x64 register files. Entry e sits
in file e mod 8, so four consecutive writes and four consecutive reads each use four distinct
files. A set end is queued as an entry with bit 63 set. The output reads up to four entries a
cycle into a skid buffer and sends them as beats of the 256-bit edge stream. A set end is
sent as a beat of its own with ``edge_tkeep`` zero and ``edge_tlast`` set.

Back-pressure
~~~~~~~~~~~~~

A full queue stops the merge, which fills the channel buffers at the top, drops the
partition's ``edge_tready``, fills the formatter, stops dispatch, fills the candidate queue and
drops ``rec_tready``. No record or candidate is ever dropped.

Scan and clock gating
---------------------

Every register of the core is a scan register, swapped in after the floorplan and stitched by
location after the first global placement: four chains in each partition (``scan_in[3:0]`` to
``scan_out[3:0]``) and four at the top (``scan_in[19:16]`` to ``scan_out[19:16]``), with the
partitions' chains passed through the top's ports 4C to 4C+3. A chain never changes clock
without a lockup element. Only flops without an asynchronous reset are swapped, so both flops
of each reset synchronizer stay out of the chains. The flow's exclusion
list keeps out the first stages of the top's clock-domain synchronizers and every spare cell at
both levels. The ``STATUS`` bit 6 flag, which the ECO of release 1.2 adds after stitching as a
plain DFFHQNx1, is on no chain either. Wide registers
that are idle most of the time (the lanes' ring stages and input buffers, coefficient staging)
are clock-gated by integrated clock-gating cells behind ``dipper_clock_gate``, whose test
enable is ``scan_en``.

Physical plan
-------------

:doc:`floorplan` derives the sizes. The partition's outline follows from its expected placed
area, (1.3 x first-synthesis cell area + macro area) / 0.63, which at three lanes gives a
197.1 um square. Its record store banks stand in columns near the south edge, close to the
window fetch and the ports, and the three coefficient memories along the north edge, one beside
each lane. Every partition port is on the south edge. The partition routes on M1 to M6 and
takes its supply on M6 straps over its whole area.

The top is an L, with the memory controller in the southeast notch, a quarter of the bounding
box. Chan0, chan1 and chan2 stand in a row on the north arm and chan3 in the west arm beside the
top logic, with channels of at most 12 um between partitions. The top routes signals on M1 to
M7 and carries power on M8 and M9 straps fed by bumps on a 40 um pitch for each rail. The static
drop limit of 3% a rail is shared as 0.5% in the partition and 2.5% at the top.

RTL freeze
----------

The RTL is frozen. Its last change before release 1.0 resets the output skid buffer's last
flag, so that ``edge_tlast`` is known from reset on. Release 1.1 adds the layout revision
(above) as an ECO on the routed layout of release 1.0. Release 1.2 adds the core reset flag in
``STATUS`` bit 6 (section Resets) and layout revision 2, as an ECO on release 1.1's top that
leaves the partition as it is. A later change to the RTL needs a reason from a report,
a review or a failing test. The partition's outline (197.1 x 197.1 um), its four places at the
top and the top's L-shaped outline (627.588 x 426.06 um with a 313.794 x 213.03 um notch) are
fixed with it, as :doc:`floorplan` gives them.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are asynchronous, active low, and are each
synchronized in their own domain. The core reset then acts synchronously and is pipelined to
the partitions. A reset held low for at least one cycle of its clock resets its whole domain.

=============================  =================================================================
Reset                          Effect
=============================  =================================================================
Core (``rst_n``)               Clears every core register of the top and the partitions: gates
                               closed, channel mask, discard counts, delays, levels, hysteresis,
                               enables and their shadows, coefficient staging, counters, queues,
                               lanes, merge and output. The contents of the SRAMs are kept, so
                               coefficients survive it. Only ``STATUS`` bit 6 is set instead,
                               and it stays 1 until software writes 1 to it. While the reset
                               lasts, ``rec*_tready``, ``edge_tvalid`` and ``edge_tlast`` are
                               low and no register request is accepted.
Core, with a register access   A request that the core has not acknowledged is carried out after
                               the core leaves reset and all four partitions have reported, on
                               the state that the reset left, and ``STATUS`` bit 6 then reads 1,
                               unless the request is a ``STATUS`` write with bit 6 set, which
                               clears it.
                               A request that it has acknowledged keeps its acknowledge and read
                               data through the reset until ``reg_req`` falls.
Register port (``reg_rst_n``)  Clears the register side alone. ``reg_ack`` falls and a handshake
                               in progress is abandoned. An access that the core has accepted
                               still completes inside the core (a write takes effect), and its
                               answer is dropped. After the reset the register side runs a flush
                               handshake with the core and forwards no request until the core has
                               finished the old access. The core's streams go on undisturbed,
                               and ``STATUS`` bit 6 keeps its value.
=============================  =================================================================

After a core reset each partition reports over its configuration link that its reset has
ended. The core accepts register requests only once all four have reported, and the record
gates stay closed until ``CONTROL`` is written.

Because the register side is not reset with the core, a core reset can undo writes that the
block has already acknowledged:

* a coefficient word staged partly before and partly after the reset;
* a ``COEF_WRITE`` held across the reset, which writes the cleared staging;
* ``LEVEL`` and ``DESKEW`` written before ``CONTROL``, when the reset comes between them;
* a ``CONTROL`` write held across the reset, which starts the block on cleared values.

``STATUS`` bit 6 shows that such a reset came. :doc:`integration`, section Resets, gives the
bring-up sequence that checks it.

Verification
------------

The testbench and the reference model in ``tb/`` are written from this document and
:doc:`interface`. The sustained workload offers each channel exactly ``LANES`` crossings in
every four beats, with ``rec*_tvalid`` and ``edge_tready`` held high, different crossing phases
in each channel and delays that differ by at most 256 samples, and prints
``FIGURE throughput_pct N``: the lowest over the channels of the samples accepted a cycle as a
percentage of eight, from each channel's first to its last beat. It must be 100.

**Drain bound.** In the sustained workload, with ``edge_tready`` high, the set end of a
record set leaves the edge stream at most 256 cycles after the last beat of the set's last
record is accepted. The bound holds because the offered crossings never exceed what the lanes
refine, so nothing waits in the channel. Under bursts of crossings the set end also waits for
the backlog, which takes four cycles for each waiting edge of a channel divided by ``LANES``,
so the bound does not apply there.
