=========================
Kaval-SMJ queue rebank
=========================

Each join pipe holds two queues of four banks, and each bank holds 64 entries
of 80 bits. The banks were first planned on the two-port register file
``fakeregfile_64x64``, which the new memory release withdraws for yield. They
are built from the listed ``fakeregfile_32x46`` at the same dequeue-to-refill
latency of four cycles. The technology set-up removes the withdrawn shape from
the run's copy of the kit, and the build fails when a netlist instantiates it.

Bank arrangement
================

On the withdrawn shape a bank is two macros side by side, 128 bits wide and 64
deep. On the listed shape it is four macros in a 2 x 2 arrangement: two side
by side give a 92-bit word (bits 91:80 masked off), and two such rows give
entries 0 to 31 and 32 to 63. A write goes to the depth half that the top
address bit selects. A read enables both macros of one half, and a depth mux
selects that half's registered read data for the read register. The wrapper
``smj_queue_mem`` hides the arrangement from the queue. The floorplan places
each bank as a row of its four macros, two facing pairs across a pin channel,
because all 152 signal pins of a macro lie on M4 along one 16.8 um edge (the
Kaval-SMJ specification, section Floorplan).

Read path and its slack
=======================

The read path is the read pointer, the registered macro read, the depth mux
(one and-or gate a bit, selected by the register ``read_upper``: an ``AO32``
for 634 and an ``AO22`` for 6 of a pipe's 640 read-register bits, counted in
the netlist of run 8, whose cells the netlist of run 9 keeps: the two differ
only in decap and filler cells), the read register ``u_mem.rdata``, the
prefetch buffer and the head register. The mux sits in the same cycle as the
wire from the macros' read data to the read register, so the latency stays at
four cycles.

Figures of the pipe's whole sign-off run on its final layout (run 9, started
17:40 on commit 72cc2e9, SIGNOFF OPEN on its mutants row only; its timing
tables of the functional mode, endpoints
``u_*_queue.g_bank*.u_bank.u_mem.rdata[*]``). The run of 14:42 on run 8 gave
the same figures to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Read register endpoints
     - SS
     - TT
     - FF
   * - Worst setup slack
     - +162.4 ps, from ``read_upper`` through the depth mux
       (``u_b_queue.g_bank[0]``, bit 45)
     - +407.3 ps, the same path
     - +526.8 ps, from the register file's read data
       (``u_a_queue.g_bank[2]``, bit 37)
   * - Worst hold slack at the D pin
     - +105.3 ps
     - +64.6 ps
     - +39.0 ps, each from ``read_upper``

The select register drives the 80 muxes of its bank. A timing session on the
netlist and parasitics of the run of 14:42 (run 8) with the pipe's functional
constraints (laypnr, whose worst slack over all paths, +36.5 ps, is 1.2 ps
under the sign-off's +37.7 ps) shows that path at SS through eight ``BUFx2``
repeaters before the mux: the select's fan-out, not the macro, sets the least
slack. The path from the macro's read data is not the worst path of any read
register at SS, so the run's table does not give its slack; the same session
gives +422.0 ps for it: clock to read data 239.8 ps (218 ps in the macro's
typical-only Liberty, with the 10% late derate), then 118.8 ps through the
mux. Every figure through the register file rests on that typical-only view
and is an estimate.

Measured queue latency
======================

The workload run of the top-level testbench, in the pipe's whole run of 17:40
on run 9, printed these figures, and both equal the reference model's.

.. code-block:: text

   FIGURE pipe_keys_per_cycle 8.000
   FIGURE refill_latency_cycles 4

The second is the largest dequeue-to-refill latency that any pipe reports. A
pipe reports only its largest latency since reset, so the workload cannot show
that every prefetch slot of every bank counts its refills. The bench's
``core_reset`` run therefore walks the slots after its core reset: in each of
32 steps it resets the core and runs a case in which each pipe's only counted
refill falls in one chosen prefetch slot, then takes a counter snapshot,
reads every pipe's ``REFILL_MAX`` over the register ring and fails unless it
equals the cycle model's figure for that case. Over the 32 steps each pipe
takes its only counted refill once in each of its 32 slots (two queues of
four banks of four slots), and the run fails if a pipe misses a slot. In the
pipe's whole run of 17:40 the run printed all 32 steps and ended with
``BENCH PASS``; its first and last steps read:

.. code-block:: text

   refill walk step 0: only counted refill in A bank 0 slot 0, A bank 2 slot 0, B bank 0 slot 0, B bank 2 slot 0 of pipes 0 to 3, REFILL_MAX 4 4 4 4
   refill walk step 31: only counted refill in B bank 3 slot 3, A bank 1 slot 3, A bank 3 slot 3, B bank 1 slot 3 of pipes 0 to 3, REFILL_MAX 4 4 4 4

Every step gave ``REFILL_MAX`` 4 in every pipe, equal to the model, so in
every pipe the counted refill of each slot of each bank reports the model's
four cycles. The walk also catches mutant 16 of the sign-off's mutants check,
which loses the counted flag of slot 2 of B bank 3 and which no other run of
the bench caught (``signoff/pending``, row ``smj_pipe:mutants``).

What the rebank cost
====================

.. list-table::
   :header-rows: 1

   * - Item
     - ``fakeregfile_64x64``
     - ``fakeregfile_32x46``
   * - Macros per bank, per pipe, in the block with the result buffer
     - 2, 16, 68
     - 4, 32, 132
   * - Macro area per bank, per pipe
     - 468 um^2, 3,744 um^2
     - 409 um^2, 3,268.6 um^2
   * - Signal pins per bank, read data pins into the read path
     - 416, 128
     - 608, 184
   * - Logic in the read cycle
     - wire from the macros to the read register
     - the depth mux and the select's repeaters; least setup slack +162.4 ps
       at SS
   * - Dequeue-to-refill latency
     - 4 cycles planned
     - 4 cycles measured, equal to the model, in the workload and in every
       slot of the refill walk

The macro area fell; the cost is in pins, wiring and clock load. The 64
register-file clock pins of a pipe (25 fF each) hang one to a leaf buffer of
the clock tree, and the register files see their clock about 50 ps after the
flops (the pipe back-end record, section Clock tree). The netlist of the run
of 14:42 (run 8) holds 3,074 hold buffers, of which 1,040 drive a
register-file input pin directly or through further hold buffers (counted in
that netlist; run 9 keeps its cells). The worst slacks into the register
files' inputs are +107.6 ps of setup at SS and +12.1 ps of hold at FF, in
the run of 14:42 and again in the run of 17:40 on run 9. No layout was built
on the withdrawn shape, so the rebank's cost in standard cells is not
measured separately.
