=======================
Kaval-SMJ specification
=======================

Kaval-SMJ is a sort-merge join engine for a database query-offload
accelerator. It takes two sorted columns of 32-bit keys, A and B, and reports
every key that occurs in both, together with the range of row indices that the
key occupies in each column. The block is built in ASAP7 for a core clock of
1.1 GHz at the slow corner (909 ps at SS, 0.63 V, 100 C). Four identical join
pipes, hardened as one partition, do the joining. The top distributes the
input lanes to the pipes, collects their results into a shared buffer, sends
them out on an AXI4-Stream port and serves the control and status registers on
a register ring.

The method follows "Accelerating the merge phase of sort-merge join"
(Papaphilippou, Pirk, Luk), sections III-A to III-D, in ascending order and
with 24-bit row indices. What is visible at the ports and registers is
specified in the Kaval-SMJ interface document, and this document does not
repeat it.

Data flow
=========

Pipe k serves lane k of both key streams. A beat carries up to four keys, and
a column ends with a beat that has ``last`` set. The n-th column of A and the
n-th column of B of one lane form a job. Within a pipe, each side has a front
end that turns keys into range entries and a queue of four banks that holds
them. A merger takes the heads of both queues and puts them in key order, a
match stage makes a result tuple wherever an A entry and a B entry have the
same key, and an output FIFO holds the tuples until the top pulls them.

::

   A lane k --> front end A --> queue A --+
                                          +--> merger --> match --> output FIFO --> pull port
   B lane k --> front end B --> queue B --+

   key streams --> input stage --> 4 pipes --> collector --> result buffer --> AXI4-Stream
   register ring <--> ring node --> enables and snapshot requests to the core

Levels and names
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Cells at first synthesis
     - Cells at the frozen RTL
     - Macros
   * - Top
     - ``kaval_smj``
     - 1
     - about 27,000
     - 24,353
     - 27,027
     - 4 ``fakeram_256x128``
   * - Partition
     - ``smj_pipe``
     - ``u_pipe0`` to ``u_pipe3``
     - about 48,000 each
     - 47,134 each
     - 48,040 each
     - 32 ``fakeregfile_32x46`` each
   * - Block
     -
     -
     - about 219,000
     - 212,889
     - 219,187
     - 132

The first synthesis was a synthesis of the RTL at 909 ps with registers kept
(8,184 registers at the top and 14,801 in each pipe). The planned sizes were
first 16,000 cells at the top and 27,000 a pipe, about 124,000 for the block;
they are corrected to the measured ones above. The cell limits under Budgets
stay as first set. The block holds 132 macros.

The merge width P is the number of banks in each queue and of slots in the
merger, and it equals the bank count of a queue. The revised memory list fixes
four banks of four ``fakeregfile_32x46`` register files in each queue, 32 a
pipe and 128 in the four pipes, so P is 4. (The plan had allowed P = 2, to be
chosen at the first synthesis by the cell count nearest 27,000 a pipe; P = 2
would halve the register files against the memory list, and it was not built.)
The package ``kaval_pkg`` holds P, and every width and count in this document
is given for P = 4.

The pipe
========

Every port of the pipe is registered at its pin, inputs on entry and outputs
before they leave. The pipe has one clock and one synchronous reset ``rst``.
The RTL modules of the pipe are ``smj_frontend`` (with ``smj_cogroup``,
``smj_range`` and ``smj_compact``), ``smj_queue`` (with ``smj_bank`` and
``smj_queue_mem``), ``smj_merger``, the match stage ``smj_match`` and the
output FIFO ``smj_result_fifo``.

Front end
---------

Each side has a front end that never stalls. It has three pipeline stages
after the pin register, one for each row of the table below, so a beat's
entries reach the queue inputs three cycles after the pin register holds the
beat.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Function
   * - Row index and co-grouping
     - Each key gets a 24-bit row index that counts from 0 at the first key of
       its column and wraps modulo 2^24. A beat that holds a key at column
       position 2^24 or later raises the index error. A key is flagged as a
       first occurrence when it differs from the key on its left. Key 0 of a
       beat is compared with the last key of the previous beat, and the first
       key of a column is always a first occurrence. A key smaller than its
       left neighbour raises the order error (section III-A).
   * - Range stage
     - Each range ends one index before the start of the next, and the last
       range of a column ends at the column's last index (section III-A,
       Algorithm 1). The open range of a beat is held for the next beat. An
       ordinary beat closes at most four ranges, and a last beat can close
       five.
   * - Compaction and rotation
     - The closed ranges are packed in order (section III-B). The n-th entry of
       a column, counted from the column's first entry, goes to bank n mod 4,
       and the rotation starts again at bank 0 with every column. A fifth
       entry uses the second input of its bank.

A beat without a usable credit is dropped at the pin register, before the
front end, and raises the credit error. A queue entry is 80 bits,
{key[79:48], start[47:24], end[23:0]}, with an inclusive end.

Queue write side
----------------

Each queue has four banks of 64 entries. A bank has a two-entry write buffer
in front of its single write port. The buffer accepts up to two entries a
cycle and writes one a cycle, and an entry can be written in the cycle in which
it arrives. A bank reads an entry only from the cycle after it was written.

Column ends are not stored in the banks. A column-end FIFO of 16 slots per
side holds the entry count of each column. A bank owns the share
(n + 3 - b) >> 2 of a column of n entries and presents the column's end marker
at its head once it has delivered that share.

Credits
-------

A credit lets the sender move one beat. Because the front end cannot stall, the
space for a beat is reserved when its credit is issued. A beat adds at most two
entries to any one bank, since five ranges over four banks put two in one bank.
Any beat can end its column, so each beat also reserves one column-end FIFO
slot. A side issues a credit, at most one a cycle and only while ``en`` is 1,
when every bank has room for two entries beyond its stored entries and two for
each reservation, and the column-end FIFO has a slot beyond its waiting columns
and one for each reservation. A reservation is held from the moment the credit
is issued until its beat leaves the front end.

After a reset every bank has 64 free entries and the column-end FIFO has 16
free slots, which gives min(64 / 2, 16) = 16 initial credits a side.

Acceptance uses a separate count of usable credits. A beat is taken only
against a credit that the sender could have seen before it sent the beat, so a
credit becomes usable seven cycles after its register is set. This
credit loop of seven cycles runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Credit, then its beat
   * - c
     - The queue's credit register is set.
   * - c + 1
     - The pipe's ``a_credit`` output register.
   * - c + 2
     - The top's credit register.
   * - c + 3
     - The top's ``a_credit`` port register. The sender counts the credit at
       the end of this cycle.
   * - c + 4
     - The sender drives the beat at the block's pins.
   * - c + 5
     - The top's input port register.
   * - c + 6
     - The top's register towards the pipe.
   * - c + 7
     - The pipe's pin register, where the beat is taken or dropped.

The count of usable credits rises at the end of this loop and falls with every
beat taken. A beat in the pin register while that
count is 0 is dropped and raises the credit error. A reservation lasts eleven
cycles, from the credit register through the seven cycles of the loop and the
three front-end stages. The 16 credits of a side therefore sustain one beat a
cycle while at most four columns wait in the column-end FIFO and no bank
stores more than 40 entries.

Queue read side
---------------

Each bank reads ahead of its head. The read path is the read pointer, the
registered read of the macros, the depth mux, the read register, a prefetch
buffer of four entries and the head register. A read is issued whenever the
bank holds an unread entry and the prefetch buffer has a slot for it that no
read in flight has taken. A dequeue in cycle d loads the head from the
prefetch buffer and frees a slot there. The replacement read is issued in
d + 1, the macros' registered read data appears in d + 2, the depth mux feeds
the read register, which holds the entry in d + 3, and the entry is written
into the prefetch buffer, or straight into the head register, at the end of
d + 3. This dequeue-to-refill path is four cycles, and the prefetch buffer
covers it, so a bank sustains one dequeue a cycle.

Each bank counts the entries that it has delivered in the current column. When
the count reaches the bank's share and the column-end FIFO holds that column,
the head shows the end marker instead of an entry. The largest
dequeue-to-refill latency seen since reset is reported as ``stat_refill_max``.
It counts only replacements that were already in the queue when the dequeue
happened and saturates at 15.

Merger
------

The merger is FLiMS for four slots (section III-C, Algorithm 2), in ascending
order. Entity MAX i compares the head of A bank i with the head of B bank 3 - i
on the 33-bit value {marker, key}, passes the smaller with its source bit and
dequeues it. A wins a tie. Because the marker is the most significant bit, a
side that has finished its column is never taken while the other still has
entries. The marker bits decide before the keys are read, because a marker head
holds no key. A MAX entity whose two heads are both markers passes an empty
slot, which sorts last, and dequeues nothing. A bitonic partial merger of four
follows, with one compare-exchange level a cycle and two levels.

The loop from the head registers through the compare, the select of 81 bits
(the entry and its source bit) and the head update closes in one cycle. It is
the pipe's critical loop.

The merger's output leaves three cycles after the heads that it took, one cycle
for the MAX stage and one for each level. The merger advances only when all
eight heads are present and the output FIFO has room. Both conditions come from
registers, never from the compare of the same cycle. When all eight heads are
markers and the FIFO has room, the merger pops the markers from both queues,
passes four empty slots and marks the cycle as the end of the job. A cycle in
which the merger cannot advance while at least one head holds an entry counts
as a stall.

Match stage and output FIFO
---------------------------

The match stage compares neighbouring slots of the merger's output, and the
first slot with the last valid slot of the previous cycle. That last slot is
held across empty cycles and cleared at the end of a job. Equal keys from
different sides make a tuple {key, A start, A end, B start, B end}. After
co-grouping a key occurs at most once a side, so at most two tuples are made a
cycle.

The match register holds the tuples one cycle after the merger's output. A
second compactor packs them in order into the output FIFO, followed by the
job-end marker when the job ends, and the FIFO writes them in that cycle. A
FIFO entry is an end flag and a 128-bit tuple, which is zero for a marker. The
FIFO holds 24 entries in an even and an odd store of 12, so that two
neighbouring entries are written or read in one cycle.

The FIFO's room signal to the merger is registered from the count after each
cycle's writes and pops, and it is 1 while that count is at most 14. A merger
step in cycle a, an advance or a job-end pop, writes at most two entries at
the end of cycle a + 4, after the three merger stages and the match register.
The room seen in cycle a counts the writes up to the end of a - 1, so the
steps of cycles a - 4 to a, five in all, are not in it. The threshold is
therefore 24 - 2 x 5 = 14, and an assertion checks that the FIFO never
overflows.

The top takes entries through the pull port, two at a time. The pop's pin
register selects up to two entries in the cycle in which it holds the pop, and
the output registers drive them in the next cycle.

The top
=======

The RTL modules of the top are ``kaval_input_stage``, ``kaval_collector``,
``kaval_result_buffer`` (with ``kaval_result_ram``), ``kaval_axis_out``,
``kaval_pipe_counters``, ``kaval_snapshot`` and ``kaval_ring_node``, with the
wrappers ``kaval_clock_gate``, ``kaval_sync`` and ``kaval_reset_sync``.

Input stage
   The port registers at the die edge take both 512-bit streams and their
   controls. One further register stage carries each lane to its pipe. The
   credit pulses of each pipe return through a register to the credit port
   registers. ``a_ready`` and ``b_ready`` are registered from the synchronized
   core reset.

Collector
   The collector makes at most one pop a cycle, in round-robin order among the
   pipes whose ``res_avail``, less two for each pop to that pipe still in
   flight, is at least one. It pops only while the result buffer has a free row
   for every pop in flight and for the new one. A row stays reserved from its
   pop until the cycle after its read. The eligibility and room flags are
   registered a cycle ahead from the registered ``res_avail`` and a local copy
   of the pop registers, so the arbitration starts from registers. The popped
   entries pass through the collector's input register and are merged into one
   row in the row register.

Result buffer
   The buffer is a FIFO of 512 rows of two tuples, 1,024 tuples in all. Even
   rows are held in pair 0 and odd rows in pair 1. A pair is two
   ``fakeram_256x128``, one for slot 0 and one for slot 1, each 256 rows deep.
   Consecutive rows alternate between the pairs, so a read and a write
   normally use different pairs. When they fall on the same pair in one cycle,
   the read uses the macros and the row to be written waits in a one-row write
   staging register, which writes it in the next cycle. Every access passes
   through a register at the memory inputs. The pipe number, the slot 1 valid
   bit and the end flags of each row are kept in flops, written and read a
   cycle after the row.

AXI4-Stream output
   An output register and a skid buffer of three rows drive the result port.
   ``res_tready`` drives their load enables directly, and the output register
   loads whenever ``res_tvalid`` is 0 or ``res_tready`` is 1. A read from the
   buffer is issued only while the output register, the skid buffer and the
   two reads in flight hold fewer than four rows, so ``res_tready`` never
   reaches the read decision, and a row that cannot enter the output register
   waits in the skid buffer.

Counters
   Per pipe, the top counts accepted keys on each side, tuples, merger stall
   cycles and jobs, keeps the largest refill latency and the sticky error
   bits. It also keeps the high-water mark of the result buffer and a cycle
   count. All of these are cleared by the core reset.

Ring node and snapshot
   The ring node runs on ``ring_clk``. It forwards flits and serves those
   addressed to it from the registers. The per-pipe enables and the snapshot
   request cross to the core, and the snapshot words, copied from the counters
   in one core cycle, are read by the ring.

Result path
-----------

The result path of the top runs as follows, counted from a pop that the
collector drives at the pipe's pins in cycle t and from a read that the
buffer decides in cycle r.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Result path
   * - t
     - The pop is at the pipe's ``res_pop`` pin, one cycle after the grant.
   * - t + 2
     - The pipe drives the popped entries.
   * - t + 3
     - The collector's input register.
   * - t + 4
     - The row register presents the row to the result buffer, which counts it
       in its occupancy from t + 5.
   * - t + 5
     - The memory-input register. The macros store the row at the end of this
       cycle, or one cycle later when the row waits in the staging register.
   * - r
     - The read is decided.
   * - r + 1
     - The memory-input register. The macros read at the end of this cycle.
   * - r + 2
     - The macros' registered read data is the row.
   * - r + 3
     - The output register drives the row, unless the row waits in the skid
       buffer.

Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Wrapper
     - Use
   * - ``fakeregfile_32x46``
     - 32 a pipe, 128 in all
     - ``smj_queue_mem``
     - Queue banks. Each bank is a 2 x 2 arrangement of four macros, two wide
       (bits 45:0 and 91:46 of a 92-bit word, bits 91:80 masked off) and two
       deep (entries 0 to 31 and 32 to 63). A depth mux follows the macros'
       registered read data.
   * - ``fakeram_256x128``
     - 4
     - ``kaval_result_ram``
     - Result buffer, two ping-pong pairs.

The memory release withdraws ``fakeregfile_64x64``, the shape that the queues
were first planned on. The technology set-up removes that shape from the run's
copy of the kit by script, and the build fails when any netlist instantiates
it. The rebank is described in the Kaval-SMJ queue rebank note.

The macros' Liberty is a single typical view (TT, 25 C, 0.7 V), so every timing
figure through a macro is an estimate. The clock-to-output time of the
``fakeregfile_32x46`` read data is 218 ps in that view.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Domain
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - The pipes, the input stage, the collector, the result buffer and the
       counters.
   * - ``ring_clk``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - 10 ns, in phase with ``clk``
     - The ring node and its registers.

Operation is specified at these frequencies, at any phase between the two
clocks. The modes are functional (``func``) and scan shift (``shift``). Setup
uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in both modes.
Hold is also checked at the fast corner. The OCV derate is 5%, and 10% on the
macros because their Liberty has a typical view only.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are asynchronous
and active low, and each passes through a ``kaval_reset_sync`` in its own
domain, with asynchronous assertion and synchronous release. The
synchronizer's output falls at any phase of the domain's clock, so it feeds the
D pin of one plain register only, whose output settles within a cycle and feeds
a second plain register that gives the domain's reset. Every synchronous reset
of the domain comes from that second register or from a register after it, so
no register but the first sees the reset change inside its setup window. A
further register after the second drives each pipe's synchronous reset
``rst``, which the pipe registers again at its pin, so the pipes enter and
leave reset two cycles after the rest of the core. All other
registers have a synchronous reset or none, because ASAP7 has no scan flop with
an asynchronous reset. Datapath registers have no reset, and valid bits,
pointers, counters and state machines have one. A reset of one domain alone
leaves the other running, with the behaviour given in the interface document.

Clock gating
------------

Each pipe has one ``kaval_clock_gate`` (an ``ICGx1_ASAP7_75t_R``) at its clock
root. Its enable is ``en_q | rst_q | busy_q | a_valid_q | b_valid_q``.
``en_q``, ``rst_q``, ``a_valid_q`` and ``b_valid_q`` are the pin registers of
``en``, ``rst``, ``a_valid`` and ``b_valid``, which sit on the ungated clock.
A beat without a credit can arrive at a disabled, idle pipe, and its valid pin
register opens the gate so that the beat still raises the credit error.
``busy_q`` is a register on the gated clock with a reset, and it stays high
while the pipe holds work, while any credit that it has issued is not yet
matched by a beat, or while any event output is still high. A disabled pipe
whose senders still hold credits therefore keeps its clock running until those
beats have arrived and been taken, and a credited beat never meets a stopped
clock. The clock
therefore runs through every reset and until the event outputs have returned
to 0. The test enable is ``scan_en``, so the clock runs during shift. No other
clock gate is used, and any gate that synthesis infers must use the same
wrapper cell.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - Per-pipe enables
     - Ring
     - Core
     - ``kaval_sync`` on each bit, since the enables are independent.
   * - Snapshot request
     - Ring
     - Core
     - ``kaval_sync``, four-phase level handshake.
   * - Snapshot acknowledge, core in reset
     - Core
     - Ring
     - ``kaval_sync``.
   * - Snapshot words
     - Core
     - Ring
     - Held stable in the core between captures and read by the ring only
       after the acknowledge has been seen.
   * - ``rst_n``, ``ring_rst_n``
     - Pins
     - Each domain
     - ``kaval_reset_sync``.

Scan
----

The block has 57 scan chains. Each pipe has 12, the top 8 on ``clk`` and one
on ``ring_clk``. ``scan_en`` also drives the test enable of the pipe clock
gates. In the shift mode the tester drives both clocks in phase, so the mode
times them together, and ``scan_en`` is timed as an input against its port
budget to every scan flop and clock-gate test enable; the func mode holds it
at 0.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
   * - Cells
     - 54,000 a pipe and 32,000 at the top, twice the first planned counts
   * - Outline (goals from the RTL freeze)
     - A pipe's die at most 22,000 um^2 (a 147.96 um square from 53% starting
       utilization of the frozen RTL); the top's at most 295,000 um^2
       (764.64 x 382.32 um, a 2:1 outline around the pipe cluster and its
       strips)
   * - Insertion delay, from the top's ``clk`` pin to every flop and SRAM clock
       pin, flat
     - 595 ps, planned as 250 ps from the top's pin to a pipe's clock pin and
       300 ps inside the pipe
   * - Clock skew, flat
     - 100 ps
   * - Static IR drop per rail, with 1.2 mW per ``fakeregfile_32x46`` and 5 mW
       per ``fakeram_256x128``
     - 0.7% in a pipe and 1.3% in the top, which add up to the 2% of the
       requirements. The first split (1.2% and 0.8%) was set before either
       grid existed; the pipe measured 0.52% on VSS and 0.48% on VDD on the
       workload, and the top's grid carries the four pipes' current. From
       release 1.0.1 the pipe's share is its drop from its landings, the
       top's is the worse of its own cells and the landings, and the two add
       at the landings, rail by rail.
   * - SLVT cells
     - At most 35% of the cells at each level and flat. LVT is open.
   * - Throughput in the sustained workload
     - At least 95% of min(8, 2P) keys per pipe per cycle, 7.6 at P = 4 and
       3.8 at P = 2, and equal to the reference model
   * - Dequeue-to-refill latency
     - At most 4 cycles, and equal to the reference model

The insertion split leaves 45 ps of the 595 ps for the difference between the
planned and the built trees. The project measures insertion delay, skew and the
SLVT share with its own scripts on the flat timing and netlist.

The sustained workload has columns of at least 4,096 keys a side, at least
three keys per distinct value on average and at most 0.5 results per pipe per
cycle. At three keys per value the two front ends deliver about 2.7 entries a
cycle, which leaves the merger's four slots headroom. At 0.5 results per pipe
the four pipes together fill the result port's two tuples a beat.

Floorplan
=========

Pipe
----

The figures in this section are those of the pipe's placement. The pipe is
square, and its side follows from 53% utilization (cells and macros over the
core area). The synthesized cells take 7,613.1 um^2 and the 32 macros
32 x 6.08 um x 16.8 um = 3,268.6 um^2, so the side is
sqrt((7613.1 + 3268.6) / 0.53) = 143.29 um. Rounded to whole row pairs of
0.54 um, the core is 143.10 um square. With a margin of 2.16 um on each side,
the die is 147.42 um square.

All 152 signal pins of a ``fakeregfile_32x46`` are on M4 along one 16.8 um
edge, and M1 to M4 are blocked over the macro. Each bank is a row of its four
macros. The two depth halves of a wide slice share the address and write
data, so they face each other (orientations MY and R0) across a pin channel
of 6.016 um, and a row holds two such pairs. The four banks of a queue stand
one above the other with 2.64 um between them, which gives a stack of
36.75 x 75.12 um a side. The pin channels and the gaps between banks are kept
free of cells. Queue A's stack lies against the west edge and queue B's,
mirrored, against the east edge, both centred in height, with the merger, the
match stage and the output FIFO between them and the front ends in the north
band next to the input pins.

The signal pins are on the north edge, the A and B lanes and credits on the
west half and the result and status pins on the east half. The clock pin is at
the middle of the south edge. Signals use M1 to M6. The power grid uses M1 to
M6, with straps on M5 over the macros' M4 rails and horizontal M6 straps every
2.7 um. The supply pins are short M6 shapes, one at each landing: each place
where one of the top's M7 straps crosses an M6 strap of its net, 27 columns
5.4 um apart (1,431 pins on ``VDD`` and 1,458 on ``VSS``). The rest of each
strap is wiring. The pipe's own drop analysis is thus fed, and the top's puts
the pipe's current, where the top delivers it (release 1.0.1; design review,
findings S1 and S2).

Top
---

The figures in this section are those of the top's placement. The top's
outline is twice as wide as it is high. The four pipes form a 2 x 2 cluster.
``u_pipe0`` (north-west) and ``u_pipe1`` (north-east) are placed in
orientation N, and ``u_pipe2`` (south-west) and ``u_pipe3`` (south-east) in
MX. Each pipe's signal pins then face a horizontal strip, the north strip for
pipes 0 and 1 and the south strip for pipes 2 and 3, and each pipe's clock pin
faces the middle channel, where the clock trunk runs. The channel between the
pipe columns is 11.664 um and the middle channel 11.88 um, the widest within
12 um on the pipes' 0.432 um pin grid and on whole row pairs.

Each strip carries 554 long signals, the east pipe's lanes and credits and
the west pipe's result and status pins. With half of the M4 and M6 tracks,
18.23 tracks per um, they need 30.39 um, which rounds up to 32.40 um on the
2.16 um grid. The core height is 2 x 32.40 + 2 x 147.42 + 11.88 = 371.52 um,
and with margins of 4.32 um the die is 760.32 x 380.16 um.

The input stage lies west of the cluster next to the input pins. The first
register of every lane input and the last of every lane output sit in a
fenced strip, 4.32 um wide, along the west edge beside their pin group (one
for the north lanes and one for the south), so that a port path is the pin,
its buffer and the register; the way to the far pipes lies between the input
stage's two registers, which have a whole cycle for it (release 1.0.1). Each
pipe's counters (the instance ``g_counters[i]``: the registers that take the
pipe's status outputs, the event counters and their snapshot words) sit in a
fenced box outside the pipe's signal edge, centred on its status pins, so
that a status path is the pin and its register; the snapshot words reach the
ring node across a crossing bounded at 1,000 ps of data delay. The
collector's arbitration between the pipes' result ports (the registers that
read every pipe's ``res_avail`` and drive every ``res_pop``) and the
snapshot's handshake registers, whose acknowledge starts the capture of all
four counters, sit in a fenced box in the middle channel at the middle of
the pipes' result pins, about equally far from all four pipes (release
1.0.1, layout run 11). The collector
and the four result macros lie east of it. The two macros of a pair share
their address and controls, so they face each other (orientations MY and R0)
across a channel, and the two pairs sit one above and one below the middle
channel's height. The ring node lies along the south edge next to the ring
pins. Signals use M1 to M7. M8 and M9 carry power only. Over its own cells
the top's grid has M5 and M6 straps every 5.4 um and M7 to M9 every 10.8 um;
over each pipe it draws M7 straps in the pipe's own frame (a macro grid), one
pair on each column of the pipe's landings, 5.4 um apart, joined to the
pipe's M6 pins below and to the M8 straps above. All four pipes are then fed
at the same points in their own frame, which the project's landings check
verifies.

Port budgets of the pipe
------------------------

Each pipe port runs between a register in the top and the pipe's pin register,
so the whole path has one clock period less uncertainty. The pipe's input delay
on a port is the top register's clock-to-output time and the wire from it to
the pipe pin. Its output delay is the wire from the pin to the top register and
that register's setup time. Both are taken from the top's placement, the worst
of the four instances, and written in the pipe's sign-off configuration.

Verification
============

The self-checking top-level testbench (``kaval_smj_tb``) holds twelve runs,
listed with what each checks in the testbench's own notes; both sign-off
configurations run them, the pipe's with ``u_pipe0`` as the design under
test. Results are compared entry by entry with the reference model, and the
counters of each pipe, read over the register ring, with the model's figures.
The bars are those of the requirements: 90% of lines and branches at each
level, and 85% of 30 mutants over all modules and 70% of 20 more in control
logic. Mutants are answered with better tests, never with a change to the
design or to what the bench may reach.

Mutant decisions for the pipe (the draw of the frozen RTL):

- Survivor 16, the counted flag of prefetch slot 2 of B bank 3 held at 0: a
  pipe reports its largest refill since reset, so run ``core_reset`` walks, in
  32 steps each from a core reset, a job whose only counted refill (by the
  cycle model, which checks that claim for every case) falls in one slot of
  one bank of one side, through all 32 of them in every pipe, and compares
  each ``REFILL_MAX`` with the model. It catches this mutant, and a lost flag
  in any of the 128 slots of the four pipes.
- Survivor 1, the A queue's busy term inverted: run ``review`` catches it in
  its fifth round. Each pipe, idle and disabled, has one sender that keeps 15
  credits while the other has spent all 16; after an idle spell of about
  1,700 cycles the sender with credits sends a credited beat. With the term
  inverted on that side the gate stays closed, the data pin registers miss
  the beat, its keys are not counted and the job never ends. The side that
  keeps credits is A in pipes 0 and 2 and B in pipes 1 and 3, so the same
  change on the B queue fails the round too. In the four rounds before it,
  pipes are disabled only while both senders hold credits, and there the
  other side's term hides this one. The second bench (``kaval_smj_gate_tb``,
  listed as an extra bench at both levels) tests the same on lane 0 in its
  runs ``hold_a`` and ``hold_b``. The round's two snapshots in the idle
  spell must agree on ``STALLS``, which also catches control survivor 98 (the
  stall output inverted, so that an idle pipe counts stall cycles).
- Survivor 10, the B front end's busy term cleared: it changes no output. For
  each side, the queue's count of reserved credits equals the credits
  outstanding, plus those in the credit register and its delay line, plus the
  front end's three stage-valid bits, and the front end's error bits imply its
  first stage's valid bit; so the front end is busy only while its queue is,
  and the pipe's busy term is the same with or without the front end's. A
  k-induction proof on a front end and its queue shows this
  (``make formal-frontend-busy``, in the test command; a control with one
  term dropped from the equality fails). The sign-off command's own proof of
  the mutant ends undecided at its CPU limit, so it stays a survivor in its
  count.
- Survivor 11, the gate's test enable held at 1, so that the pipe's clock
  never stops: it changes no output, by argument and not by proof. A credited
  beat keeps its queue busy from the credit until the beat has left the front
  end, so a beat that meets a closed gate has no credit and is dropped, with
  the credit error raised by the free-running valid register, in both
  designs. The gate closes only after an edge at which the whole pipe was
  idle; at such an edge no control register changes, and the registers that
  do change (the pin and stage data registers, loaded without a qualifier,
  ``res_pop_q``, ``busy_q``, the banks' age counters) are read only under
  valid bits that are 0 until an open edge has loaded them again. A
  side-by-side simulation of the original and the mutated pipe under random
  inputs, 16 million cycles with the gate closed in about 3% of them, showed
  no output difference; that simulation is not part of the repository.
- Survivors 17 (a bank backlog bit above the bank depth) and 23 (a result FIFO
  row write that needs a count the in-flight bound never reaches) are
  redundant logic, which the bar allows for.

Status
======

The cell counts are those of the first synthesis, and the floorplan figures
those of the placement of each level. The stage counts, latencies and depths
are taken from the RTL as it stands.
