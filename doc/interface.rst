===================
Kaval-SMJ interface
===================

Kaval-SMJ takes two credit-based key streams, A and B, each with four 128-bit
lanes, one lane per join pipe. Each lane carries sorted columns of 32-bit keys.
The block returns the join results on a 256-bit AXI4-Stream port and is
controlled and observed through a register ring. This document specifies the
ports, the registers and the behaviour that is visible at them. The design
behind them is described in the Kaval-SMJ specification.

Ports
=====

``clk`` ports are synchronous to ``clk`` and ``ring_clk`` ports to
``ring_clk``. Every input synchronous to either clock is registered at the
die edge, except ``res_tready``, and every such output is driven from a
register.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 200 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low.
   * - ``a_valid``
     - in
     - 4
     - clk
     - Beat on lane k.
   * - ``a_last``
     - in
     - 4
     - clk
     - Last beat of a column on lane k.
   * - ``a_cnt``
     - in
     - 12
     - clk
     - Keys in the beat, bits 3k+2:3k for lane k.
   * - ``a_data``
     - in
     - 512
     - clk
     - Lane k in bits 128k+127:128k. Key j of a lane is in bits 32j+31:32j,
       and key 0 comes first in the column.
   * - ``a_credit``
     - out
     - 4
     - clk
     - One-cycle pulse that returns one credit for lane k.
   * - ``a_ready``
     - out
     - 4
     - clk
     - Lane k's logic is out of reset.
   * - ``b_valid``, ``b_last``, ``b_cnt``, ``b_data``, ``b_credit``,
       ``b_ready``
     -
     -
     - clk
     - The same for B.
   * - ``res_tdata``
     - out
     - 256
     - clk
     - Slot 0 in bits 127:0, slot 1 in bits 255:128.
   * - ``res_tvalid``
     - out
     - 1
     - clk
     - AXI4-Stream valid.
   * - ``res_tready``
     - in
     - 1
     - clk
     - AXI4-Stream ready.
   * - ``res_tkeep``
     - out
     - 32
     - clk
     - Bits 15:0 for slot 0 and 31:16 for slot 1.
   * - ``res_tlast``
     - out
     - 1
     - clk
     - The beat holds a job-end marker.
   * - ``res_tuser``
     - out
     - 8
     - clk
     - Bits 4s+3:4s for slot s.
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - A flit is on ``ring_in_data``.
   * - ``ring_in_data``
     - in
     - 64
     - ring_clk
     - Incoming flit.
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - A flit is on ``ring_out_data``.
   * - ``ring_out_data``
     - out
     - 64
     - ring_clk
     - Outgoing flit.
   * - ``ring_node_id``
     - in
     - 4
     - static
     - Node number on the ring, tied off at integration.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 outside test. While the chains shift, ``clk``
       and ``ring_clk`` are driven in phase at 10 ns.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 57
     -
     - Scan chains. Chain 12p + c is chain c of pipe p, chains 48 to 55 are
       the top's on ``clk`` and chain 56 the top's on ``ring_clk``.

Operation is specified at these frequencies, at any phase between the two
clocks.

Port timing
-----------

Delays count from the mean clock arrival at the port registers. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay in func
   * - ``a_*``, ``b_*``
     - ``clk``
     - 410 ps
   * - ``res_*``
     - ``clk``
     - 365 ps
   * - ``ring_*``
     - ``ring_clk``
     - 2.5 ns
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - at most 1 ns to the synchronizers

Key streams
===========

Beats and columns
-----------------

A beat moves on lane k of A when ``a_valid[k]`` is 1 and the sender holds a
credit for that lane. It carries ``a_cnt`` keys, from 0 to 4. A column is a
sequence of beats that ends with a beat whose ``a_last`` is 1. Every beat of a
column holds four keys except the last, which holds 1 to 4. A last beat with
no keys is allowed only alone, as an empty column. Keys within a column must
be in ascending unsigned order, and equal keys may repeat. The row index of a
key is its position in its column, counted from 0.

The n-th column of A and the n-th column of B on the same lane form job n of
that lane's pipe. Each lane is independent of the others, and the A and B
streams of a lane are independent of each other. The sender must never make
one stream of a lane wait for credits of the other, because the pipe may need
entries of the waiting stream before it can free space in the other.

Credits and ready
-----------------

The sender keeps a credit count for each lane and side. The count is 0 while
``a_ready[k]`` is 0, counts up by one for every ``a_credit[k]`` pulse and
counts down by one for every beat sent. A beat may be sent only while the
count is positive.

While ``a_ready[k]`` is 1, a beat sent on lane k of A is taken only if the
``a_credit[k]`` pulses of the cycles before the one in which it is sent,
counted since ``a_ready[k]`` rose, outnumber the beats already taken on that
lane and side. Otherwise it is dropped and raises the credit error. A sender
that keeps its count as specified never has a beat dropped. In the first cycle
after the ready outputs rise the sender holds no credit, so a beat offered in
that cycle is dropped and raises the credit error.

``a_ready[k]`` is 0 while the core is in reset and rises when lane k's logic
can take beats. From then on, and while the pipe is enabled, the block returns
16 initial credits on each side of the lane in 16 consecutive cycles. If
``a_ready`` is first 1 in cycle r and the pipe is enabled, the first pulse is
in cycle r + 5. Further credits are returned as queue space frees.
``a_ready[k]`` and ``b_ready[k]`` rise and fall together for all lanes, since
the lanes share the core reset.

A sender reset alone loses the credits that the sender held. The block still
counts them as outstanding, so the lane runs with fewer credits until the
block's core is reset as well.

Result stream
=============

Each beat of the result stream carries one pop of one pipe: an entry in
slot 0, and in slot 1 either a second entry of the same pipe or nothing. An
entry is a result tuple or a job-end marker.

.. list-table:: Result tuple, in a slot's 128 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 127:96
     - Key
   * - 95:72
     - First row index of the key in the A column
   * - 71:48
     - Last row index of the key in the A column
   * - 47:24
     - First row index of the key in the B column
   * - 23:0
     - Last row index of the key in the B column

.. list-table:: Sideband for slot s
   :header-rows: 1

   * - Signal
     - Tuple
     - Job-end marker
     - Empty slot 1
   * - ``res_tdata`` bits 128s+127:128s
     - The tuple
     - 0
     - 0
   * - ``res_tkeep`` bits 16s+15:16s
     - All ones
     - 0
     - 0
   * - ``res_tuser`` bit 4s+3
     - 0
     - 0
     - 0
   * - ``res_tuser`` bit 4s+2 (job end)
     - 0
     - 1
     - 0
   * - ``res_tuser`` bits 4s+1:4s (pipe)
     - Pipe number
     - Pipe number
     - 0

``res_tlast`` is 1 in a beat that holds a job-end marker in either slot. A
marker is the last entry of its beat, so a marker in slot 0 leaves slot 1
empty. A beat with a marker in slot 0 has ``res_tkeep`` all zero and must be
taken like any other beat. While ``res_tvalid`` is 0, ``res_tkeep``,
``res_tlast`` and ``res_tuser`` are 0 and ``res_tdata`` is not defined.

Each job of a pipe gives its tuples in ascending key order and then one
job-end marker, also when it has no tuples. The entries of one pipe keep the
order of its jobs. The interleaving of beats from different pipes is free.

The port follows the AXI4-Stream handshake. A beat is taken in a cycle in
which ``res_tvalid`` and ``res_tready`` are both 1, and a beat that is not
taken stays unchanged on the port. ``res_tready`` is the one input that does
not go straight into a register. It drives the load enables of the output
register and the skid buffer directly. While ``res_tready`` is 0 the result
buffer fills, then the pipes' output FIFOs, then the queues, and then the
block stops returning credits. No result is lost.

Register ring
=============

Flits
-----

The ring carries one 64-bit flit a cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 63:60
     - Node
     - Target node of a request, responding node of a response.
   * - 59:58
     - Type
     - 0 read request, 1 write request, 2 read response, 3 write response.
   * - 57
     - Error
     - In a response, the address is not mapped or the write went to a
       read-only register.
   * - 56
     - Reserved
     - Driven as 0 in a response.
   * - 55:48
     - Tag
     - Copied from the request into the response.
   * - 47:32
     - Address
     - Register word address. Bits 47:40 must be 0, or the access is an error.
   * - 31:0
     - Data
     - Write data in a write request, read data in a read response, 0 in a
       write response.

The node takes ``ring_in_valid`` and ``ring_in_data`` into its port registers
and drives ``ring_out_valid`` and ``ring_out_data`` from registers loaded one
cycle later, so a flit presented in ``ring_clk`` cycle t leaves in cycle t + 2.
A request whose node field equals ``ring_node_id`` is served and replaced by
its response, which keeps the tag and the address and carries the node's own
number. Every other flit, responses included, is forwarded unchanged. A cycle
with ``ring_in_valid`` at 0 gives a cycle with ``ring_out_valid`` at 0 two
cycles later. Bits 57 and 56 of a request are ignored.

Registers
---------

Registers are 32 bits wide. An unmapped address gives a read response with
the error bit set and data 0, and a write response with the error bit set.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x4B534A01
     - Identification.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - Bits 3:0 enable pipes 3 to 0. Other bits read 0, and writes to them are
       ignored.
   * - 0x02
     - ``SNAPSHOT``
     - RW
     - 0
     - Write bit 0 as 1 to request a snapshot. Read: bit 0 pending, bit 1
       valid, bit 2 core in reset. Other bits read 0. Writes to bits 31:1 are
       ignored.
   * - 0x03
     - ``ERRORS``
     - RO, snapshot
     -
     - Bits 6p+5:6p for pipe p are {credit B, credit A, index B, index A,
       order B, order A}, sticky since the core reset.
   * - 0x04
     - ``RESULT_HWM``
     - RO, snapshot
     -
     - Largest result buffer occupancy in rows since the core reset.
   * - 0x05
     - ``CYCLES``
     - RO, snapshot
     -
     - Core cycles since the core reset ended. It is 1 in the cycle in which
       ``a_ready`` rises.
   * - 0x08 + 8p
     - ``KEYS_A``
     - RO, snapshot
     -
     - Keys accepted on side A of pipe p.
   * - 0x09 + 8p
     - ``KEYS_B``
     - RO, snapshot
     -
     - Keys accepted on side B of pipe p.
   * - 0x0A + 8p
     - ``RESULTS``
     - RO, snapshot
     -
     - Tuples made by pipe p, markers not included.
   * - 0x0B + 8p
     - ``STALLS``
     - RO, snapshot
     -
     - Cycles in which pipe p's merger could not advance while a head held an
       entry.
   * - 0x0C + 8p
     - ``REFILL_MAX``
     - RO, snapshot
     -
     - Largest dequeue-to-refill latency in cycles seen in pipe p, up to 15.
   * - 0x0D + 8p
     - ``JOBS``
     - RO, snapshot
     -
     - Jobs ended by pipe p.

Counters count from the core reset and wrap at 2^32. The snapshot words,
every mapped address from 0x03 on, have no reset and change only when a
snapshot is taken. They read 0 unless ``SNAPSHOT`` bit 1 (valid) is 1.

Snapshot
--------

The snapshot copies every counter, the error bits, the high-water mark and the
cycle count into the snapshot words in one core cycle. It uses a four-phase
level handshake between a request in the ring domain and an acknowledge in the
core domain, both idle after their resets.

1. A write of 1 to ``SNAPSHOT`` bit 0 sets pending and clears valid. The ring
   raises the request once the synchronized acknowledge is low, so a request
   written while the acknowledge of an earlier handshake is still high waits
   for it to fall.
2. The core sees the synchronized request high and its acknowledge low, takes
   the snapshot and raises the acknowledge.
3. The ring sees the synchronized acknowledge high, drops the request, clears
   pending and sets valid.
4. The core sees the request low and drops the acknowledge.

Software writes the request, reads ``SNAPSHOT`` until valid is 1 and then
reads the words.

Resets
======

Core reset alone
----------------

``rst_n`` must stay low across at least one rising edge of ``clk``. Cycles of
the reset are counted from the first rising edge of ``clk`` that samples
``rst_n`` low. The core reset is registered twice after its synchronizer, so in
the first two cycles of the reset ``a_credit``, ``b_credit``, ``a_ready``,
``b_ready`` and ``res_tvalid`` can still be 1, and a result beat shown in those
cycles can still be taken. From the third cycle of the reset until it ends
these outputs are 0. The core's inputs are ignored from the first cycle of the
reset. The reset discards every beat, queue entry and result in the core,
including the result buffer, and clears the counters, the error bits, the
high-water mark, the cycle count and the snapshot acknowledge. The ring keeps
running. Reads return the last snapshot words while valid is 1, ``SNAPSHOT``
bit 2 reads 1 once the reset has been synchronized, and ``CONTROL`` keeps its
value. A core reset in which ``rst_n`` stays low for less than one
``ring_clk`` period may not show in bit 2. A snapshot requested before or
during the core reset is taken after the reset ends.

When the reset ends, ``a_ready`` and ``b_ready`` rise one cycle later and the
initial credits follow. A beat sent in the first cycle after the reset, the
last in which ``a_ready[k]`` is 0, is not ignored. It reaches the pipe after
the pipe's reset has ended, finds no credit, is dropped and raises the credit
error. ``res_tvalid`` stays 0 until a new result exists.

Ring reset alone
----------------

The ring reset is registered twice after its synchronizer. In the first two
cycles of the reset, counted as for the core reset, ``ring_out_valid`` can
still be 1 with flits presented before the reset. From the third cycle until
the node leaves reset it is 0. Ring input is ignored from the first cycle of
the reset. The flits of the first two cycles leave as ordinary responses and
forwarded flits, and a write served in those cycles is cleared by the reset.
The reset clears ``CONTROL``, the snapshot request, pending and valid. After
synchronization the core sees every pipe disabled, so the pipes stop returning
credits but finish the beats already credited, and their results continue to
leave on the result port. The core drops the acknowledge when it sees the
request low. The counters keep counting.

The node leaves reset when its synchronized reset has passed its two plain
registers. The node takes the flit presented in the cycle that begins at the
fourth rising edge of ``ring_clk`` that samples ``ring_rst_n`` high, and loses
every earlier one. It serves or forwards that flit and every later one like any
other. The ring's neighbours must therefore hold back until the ring reset has
ended on every node. Snapshot words read 0 until the ring's first snapshot
after the reset has been taken.

Enable changes
==============

``CONTROL`` bit p enables pipe p after synchronization into the core. A pipe
that is disabled returns no new credits, including its initial credits. It
still accepts the beats that it has already credited, processes them and
delivers their results. When it is enabled again, it resumes returning credits
for its free space. An enable change in the middle of a job loses and repeats
no beat and no result.

Errors
======

Each error sets its bit in ``ERRORS`` after the next snapshot and stays set
until the core reset. The block keeps running after every error.

.. list-table::
   :header-rows: 1

   * - Error
     - Detected when
     - Effect on the data
   * - Order
     - A key is smaller than the key before it in its column.
     - The key is processed as given. The results of that job are not
       defined. The jobs that follow are joined correctly.
   * - Index
     - A beat holds a key at column position 2^24 or later. The error is
       raised for every such beat.
     - Row indices wrap modulo 2^24 and counting continues. Tuples of that
       job carry the wrapped indices.
   * - Credit
     - A beat is sent that the credit rule of the key streams does not take.
     - The beat is dropped and its keys are not counted in ``KEYS_A`` or
       ``KEYS_B``. If it had ``last`` set, its column continues into the next
       one, and the results of the jobs concerned are not defined.

Beats that break the ``a_cnt`` rules, including a last beat with no keys
after keys of the same column, are not detected, and the results of their job
are not defined.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests in the same cycle
     - Outcome
   * - Result buffer pair
     - A row write and a row read on the same pair.
     - The read uses the pair. The written row waits one cycle in the write
       staging register and is written in the next cycle, when it cannot meet
       a read. Rows keep their order, none is lost, and writes and reads both
       sustain one row a cycle.
   * - Collector
     - Several pipes have entries waiting.
     - One pop a cycle, in round-robin order of the pipes that qualify. The
       order of pipes on the result port is free.
   * - Pipe output FIFO
     - A pop and the write of new entries.
     - Both take effect, and ``res_avail`` of the next cycle counts both.
   * - Ring node
     - A flit in every cycle.
     - Every flit is served or forwarded, one a cycle, and none is dropped.
   * - A register
     - A write and then a read of the same register in back-to-back flits.
     - The read returns the written value.
   * - ``SNAPSHOT``
     - A request written while one is pending.
     - The write is ignored and answered without error.
   * - Snapshot words
     - A capture and a counter update in the same core cycle.
     - The snapshot holds the value before the update.

The pipe partition
==================

``smj_pipe`` is hardened once and placed four times. Its ports are synchronous
to ``clk``, which is its only clock, and each is registered at its pin.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high, registered at the pin on the ungated
       clock.
   * - ``en``
     - in
     - 1
     - Pipe enable, registered at the pin on the ungated clock.
   * - ``a_valid``, ``a_last``
     - in
     - 1
     - Beat on A and last beat of a column.
   * - ``a_cnt``
     - in
     - 3
     - Keys in the beat.
   * - ``a_data``
     - in
     - 128
     - Key j in bits 32j+31:32j.
   * - ``a_credit``
     - out
     - 1
     - One-cycle pulse, one credit returned.
   * - ``b_valid``, ``b_last``, ``b_cnt``, ``b_data``, ``b_credit``
     -
     -
     - The same for B.
   * - ``res_avail``
     - out
     - 5
     - Entries (tuples and markers) waiting in the output FIFO.
   * - ``res_pop``
     - in
     - 1
     - Take up to two entries.
   * - ``res_valid``
     - out
     - 2
     - Slots of the popped data that hold an entry: 2'b00, 2'b01 or 2'b11.
       A slot whose bit is 0 carries zero data.
   * - ``res_data``
     - out
     - 256
     - Slot 0 in bits 127:0, slot 1 in bits 255:128.
   * - ``res_end``
     - out
     - 2
     - The slot holds a job-end marker, whose data bits are 0.
   * - ``stat_keys_a``, ``stat_keys_b``
     - out
     - 3
     - Keys accepted in this cycle.
   * - ``stat_results``
     - out
     - 2
     - Tuples written to the output FIFO in this cycle.
   * - ``stat_jobs``
     - out
     - 1
     - A job ended in this cycle.
   * - ``stat_stall``
     - out
     - 1
     - The merger stalled in this cycle.
   * - ``stat_refill_max``
     - out
     - 4
     - Largest dequeue-to-refill latency since ``rst``.
   * - ``stat_err``
     - out
     - 6
     - One-cycle error pulses {credit B, credit A, index B, index A, order B,
       order A}.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and the clock gate's test enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - Scan chains.

The pipe's beats, columns and errors follow the rules of the key streams
above, for one lane. After ``rst`` the pipe returns its 16 initial credits a
side one a cycle, and only while ``en`` is 1. ``rst`` must be held for at
least two cycles. A beat driven on ``a_valid`` in cycle t is taken only if the
``a_credit`` pulses driven in cycle t - 5 or earlier, counted since ``rst``
was last 1, outnumber the beats already taken on that side. Otherwise it is
dropped and raises the credit error. The ``a_valid`` and ``b_valid`` pin
registers run on the ungated clock and open the clock gate, so a beat without
a credit raises the error also at a disabled, idle pipe.

Pull port timing
----------------

Cycles are counted at the pipe's pins.

* A pop driven in cycle t gives its ``res_valid``, ``res_data`` and
  ``res_end`` in cycle t + 2. These outputs are 0 in every cycle that does not
  carry a pop's data.
* ``res_avail`` driven in cycle t + 2 already excludes the entries taken by
  every pop driven in cycle t or earlier.
* A job-end marker is always the last entry of its pop.
* A pop with nothing waiting returns ``res_valid`` as 0.

The event outputs (``a_credit``, ``b_credit``, the event ``stat_*`` outputs,
``res_valid`` and ``res_end``) are 0 whenever the pipe's clock is stopped.
