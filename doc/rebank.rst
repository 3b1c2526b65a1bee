=========================
Kaval-SMJ queue rebank
=========================

Each join pipe holds two queues of four banks, and each bank holds 64 entries
of 80 bits. The queues were first planned on the ``fakeregfile_64x64``
two-port register file, which the new memory release withdraws for yield. The
banks are now built from the listed ``fakeregfile_32x46`` at the same
dequeue-to-refill latency of four cycles.

Bank arrangement
================

On the withdrawn shape a bank needs two ``fakeregfile_64x64`` side by side
for its 80-bit entry, 128 bits wide and 64 deep.
It is now four ``fakeregfile_32x46`` in a 2 x 2 arrangement. Two macros side by
side give a 92-bit word, of which bits 91:80 are masked off, and two such rows
give 64 entries, 0 to 31 in one and 32 to 63 in the other. A write goes to one
depth half, chosen by the top address bit. A read enables both macros of one
half, and a depth mux after the macros' registered read data selects the half
for the read register. The wrapper ``smj_queue_mem`` hides the arrangement
from the queue.

.. list-table::
   :header-rows: 1

   * - Item
     - ``fakeregfile_64x64``
     - ``fakeregfile_32x46``
   * - Macros per bank
     - 2
     - 4
   * - Macros per pipe
     - 16
     - 32
   * - Macros in the block, result buffer included
     - 68
     - 132
   * - Macro area per bank
     - 468 um^2
     - 409 um^2
   * - Signal pins per bank
     - 416
     - 608
   * - Read data pins per bank into the read path
     - 128
     - 184
   * - Dequeue-to-refill latency, target
     - 4 cycles
     - 4 cycles

Refill path
===========

The refill path runs from a dequeue through the read pointer, the registered
macro read, the depth mux and the read register into the prefetch buffer or
the head register. The rebank adds the depth mux and doubles the number of
macros whose pins the read and write wiring must reach. The latency stays at
four cycles because the mux sits in the same cycle as the wire from the
macros' registered outputs to the read register. In the macro's Liberty,
which has a typical view only, the read data leaves 218 ps after the clock.
That leaves 909 - 218 - 27 = 664 ps, after the setup uncertainty, for the
wire, the mux and the register's setup. The figure is an estimate until
sign-off timing at the slow corner with the macro derate.

The macros have all their signal pins on M4 along one 16.8 um edge. The
floorplan therefore places each bank as a row of four macros, in two pairs
that face each other across a pin channel, as the Kaval-SMJ specification
describes.

Measured queue latency
======================

The workload run of the top-level testbench printed these figures, and both
equal the reference model's.

.. code-block:: text

   FIGURE pipe_keys_per_cycle 8.000
   FIGURE refill_latency_cycles 4

The first is the keys of both sides per pipe per cycle, and the second the
largest dequeue-to-refill latency reported by any pipe. The run used the
project's behavioural model of the register file. The register file's timing
is its typical-only model, so the timing figures of this note are estimates.

Withdrawn shape
===============

The technology set-up removes ``fakeregfile_64x64`` from the run's copy of the
kit by script, and the build fails when any netlist instantiates it.
