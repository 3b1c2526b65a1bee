=======================
Kaval-SMJ design review
=======================

The architecture was reviewed before any design work, from the customer's
requirements and the architecture plan alone. The review worked concrete cases
through the plan and recomputed its budgets, and it kept only faults that it
could show with a failing case. Findings R1 to R9 come from that review and
were fixed in the plan before the design started. Findings D1 and D2 were made
during the design, changed the architecture and were handled in the same way.
Findings D3 to D5 were made in verification and were fixed in the RTL.
Findings R10 to R13 come from a second review of the plan, made from the plan
and the requirements without running anything; each was checked on the design
by the test named beside it, and the table says which needed a change.
Findings S1 and S2 come from a read of release 1.0 (the supply of the pipes)
and are fixed in release 1.0.1. Any later change of the architecture is
reviewed and recorded here likewise.

The runs named below belong to the top-level testbench, except the route check
of R9 and the four-state run of D5. This table names the run that covers each
finding and does not record its result.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Column ends were written as markers into all four banks, so a last beat
       could need two or three writes to one bank in a cycle through a single
       write port. A credit reserved only one entry a bank, so 64 one-key
       columns on A, with B held back, needed 128 entries in a 64-entry bank
       and overwrote unread entries.
     - High
     - No markers in the banks. A column-end FIFO of entry counts per side,
       with the marker presented by each bank's read side. A two-entry write
       buffer per bank. A credit reserves two entries in every bank and one
       column-end FIFO slot.
     - Run ``oneside`` (A columns of one, five and eight keys back to back
       while B is held back), and the queue's assertions against a
       write-buffer overflow or an overwrite of an unread entry.
   * - R2
     - A MAX entity whose two heads were both end markers still took one of
       them and dequeued it while other banks held keys (A = {10},
       B = {10 to 50}, next job waiting). The next job then merged into this
       one, or the merger waited on an empty bank. Two markers with equal key
       fields also made a false match.
     - High
     - Such an entity passes an empty slot, which sorts last, and dequeues
       nothing. The job ends when all eight heads are markers, and the match
       stage forgets its last slot at a job end.
     - Run ``mixed`` (entry counts that are not multiples of four, one side
       empty, back-to-back jobs), checked against the reference model.
   * - R3
     - An output FIFO of eight tuples, stalled from registered occupancy,
       overflowed with A = B = {1, 1, 2, 2, ...}. Every merged pair matched,
       and the five or more stages between a merger decision and the FIFO
       write held up to ten tuples that the stall could not stop.
     - High
     - The FIFO's room signal keeps space for every entry in flight between a
       merger advance and the FIFO write. The specification states the rule
       and an assertion checks for overflow.
     - Run ``matchall`` (every key matches, ``res_tready`` low for long
       stretches) with the FIFO overflow assertion.
   * - R4
     - After power-up the ring reset cleared the pipe enable, and the pipe's
       clock gate took its enable from unreset flops on the gated clock. No
       pipe register was clocked during the reset, and with the enable
       registered behind the gate the gate could never open again.
     - High
     - The gate's enable is ``en`` or ``rst`` or busy. ``en`` and ``rst`` come
       from pin registers on the ungated clock, and busy only from registers
       that are reset.
     - Run ``enable`` (each pipe disabled through a core reset and enabled
       again from a four-state start), and the gate-level simulation from
       random and all-ones starts.
   * - R5
     - A core reset alone in mid-traffic left a sender holding 20 credits,
       which then also received the 64 initial credits and overran the
       queue. A low credit line looked like ordinary back-pressure.
     - Medium
     - ``a_ready`` and ``b_ready`` per lane, low while the lane's logic is in
       reset. The sender clears its credit count while they are low.
     - Run ``core_reset`` (core reset alone in mid-traffic, then a beat in the
       first cycle after the reset ends).
   * - R6
     - With a toggle handshake for the snapshot, the domain that was reset
       alone came up out of phase and took the other side's level for a new
       request or acknowledge. A ring read in the first cycle after the reset
       took counter words while they changed.
     - Medium
     - A four-phase level handshake that is idle on both sides after reset.
       The ring treats the snapshot words as invalid until its own request has
       been acknowledged.
     - Runs ``core_reset`` and ``ring_reset`` (each reset alone in the middle
       of a snapshot, then a ring read in the first cycle after it ends).
   * - R7
     - With registered valid and ready at the pipe's result port, the
       collector took two tuples and the pipe, which saw ready a cycle late,
       still showed them, so they were taken twice. Waiting out the round trip
       instead gave two tuples in three cycles.
     - Medium
     - The pipe's result port is a pull port (``res_avail``, ``res_pop`` and
       the data a fixed number of cycles later), and the top reserves buffer
       room for every pop in flight.
     - Run ``onepipe`` (results from one pipe only), checking the count and
       order of its tuples and the output rate.
   * - R8
     - A throughput target of 7.6 keys a cycle does not scale with P, since
       the ceiling is 4.0 at P = 2. At P = 4, with two keys a value and jobs of
       64 keys, the merger gives 128 / 17 = 7.53 keys a cycle before any stall.
     - Medium
     - The target is 95% of min(8, 2P). The workload has columns of at least
       4,096 keys a side, at least three keys per value and at most 0.5
       results per pipe per cycle. The locked goal is revised if P becomes 2.
     - Run ``workload``, whose figures are compared with the reference
       model's.
   * - R9
     - All 152 signal pins of a ``fakeregfile_32x46`` are on M4 along one
       16.8 um edge and M1 to M4 are blocked over the macro, so in a 4 x 4
       array 12 of the 16 macros of a queue faced a neighbour's blocked side.
     - Medium
     - Columns of four macros in face-to-face pairs across a pin channel of
       about 6 um. The pipe side is derived again from the first floorplan.
     - Global route of the pipe with no overflow at the macro channels, and
       the committed layout picture.
   * - D1
     - With a bank rotation that runs on across columns, pairing A bank i with
       B bank 3 - i is correct only while the two sides' start banks add up to
       0 mod 4. If job 1 has one entry on each side, job 2 starts at bank 1 on
       both. With A = {1, 2, 100, 101} and B = {3, 4, 102, 103} in job 2, the
       MAX stage selects {1, 2, 100, 101} and dequeues 100 before 3.
     - High
     - The rotation restarts at bank 0 with every column, so both sides start
       each job at bank 0. A bank's share of a column of n entries is
       (n + 3 - b) >> 2.
     - Run ``mixed``, whose jobs of one entry a side shift the start bank of
       the jobs after them. The failing case itself is not yet one of its
       jobs.
   * - D2
     - A job with no matches, such as A = {1, 2} and B = {3, 4}, gave no tuple
       to carry the job-end flag, so its end was either not reported or
       reported on a tuple of the next job.
     - Medium
     - The job-end marker is a result entry of its own, with zero data, zero
       ``res_tkeep`` and the job-end bit in ``res_tuser``. A pop ends after a
       marker, so a marker never shares a beat with the next job's entries.
     - Run ``mixed`` (jobs without matches and empty columns), checked against
       the reference model.
   * - D3
     - A beat offered in the first cycle after ready rose, with no credit, was
       accepted against a credit that was still on its way to the sender. In
       run ``core_reset`` pipe 3 took that beat and its jobs shifted by a
       column.
     - Medium
     - A credit is usable for acceptance only after the credit loop of seven
       cycles, the least time in which the sender can return a beat for it.
       Space is still reserved from the moment the credit is issued.
     - Run ``core_reset`` (a beat in the first cycle after ready rises, which
       must raise the credit error).
   * - D4
     - A beat without a credit at a disabled, idle pipe was never seen, because
       the pipe's clock was stopped and its valid pin register sat on the
       gated clock.
     - Low
     - The ``a_valid`` and ``b_valid`` pin registers run on the free-running
       clock and open the clock gate.
     - Run ``errors`` (a beat on lane 2 of A before the pipes are enabled).
   * - D5
     - In a four-state start, the key bits of marker heads were unknown, so the
       merger's compare was unknown and the credits went unknown.
     - Low
     - The marker bits decide before the keys are read.
     - The four-state run of ``kaval_smj_xcheck_tb``.
   * - R10
     - The plan's bank rotation ran on across columns (the case of D1): after
       a job of one A entry and an empty B column, job 2 with A = B =
       {10, 20, 30, 40} paired A and B heads that were not the four smallest,
       and the match stage lost 20 and 40 without an error.
     - High
     - Already fixed by D1: every column starts at bank 0 on both sides. No
       change.
     - Run ``review`` (this case and jobs with every remainder of the entry
       total mod 4), passing on the RTL frozen at commit 85efb34.
   * - R11
     - In the plan, a disabled pipe whose queues and output FIFO were empty
       stopped its clock although its senders still held credits. A credited
       beat sent then was registered only by its valid bit, since the data
       pin registers sat on the gated clock, so its keys were lost.
     - High
     - Already handled in the design: the queue's busy term includes every
       issued credit not yet matched by a beat, so the clock runs until each
       credited beat has been taken, and the valid pin registers on the
       free-running clock cover a beat without a credit (D4). No change;
       the specification now states the rule.
     - Run ``review``: in four rounds, pipes disabled while idle with
       credits held on both sides, then back-to-back credited beats; in a
       fifth, a disabled idle pipe whose sender holds credits on one side
       only (A in pipes 0 and 2, B in pipes 1 and 3), and the credited beat
       after an idle spell. The runs ``hold_a`` and ``hold_b`` of the second
       bench (``kaval_smj_gate_tb``) test the same on lane 0. All pass on
       the frozen RTL; the fifth round and ``hold_a`` fail with the A
       queue's busy term inverted.
   * - R12
     - The plan's job end rode on a tuple or on ``res_avail``'s count of
       tuples (the case of D2): a job such as A = {1}, B = {2} had no result,
       so its end was never fetched or had no defined beat.
     - Medium
     - Already fixed by D2: the job-end marker is a FIFO entry of its own,
       counted in ``res_avail``, sent in its own slot with the job-end bit in
       ``res_tuser``. No change.
     - Run ``review`` (pipes 1 and 3: jobs without a tuple among jobs with
       tuples, and two empty columns), passing on the frozen RTL.
   * - R13
     - Each reset synchronizer's output asserts at any phase of the clock and
       drove one plain register whose output was already the domain's
       synchronous reset. That register could change late or go metastable,
       and the registers it resets (``res_tvalid``, the credit outputs, the
       pipes' reset register, ``ring_out_valid``) could then disagree about a
       transfer in the reset's first cycle.
     - Medium
     - Two plain registers after each synchronizer: the first feeds only the
       second, and every synchronous reset comes from the second or a
       register after it. Reset assertion and release at the ports take one
       cycle more (interface specification, section Resets).
     - The project's reset-stage check on the top's synthesized netlist, which
       fails on the frozen RTL (the first register reached 1,004 registers
       through 1,015 gates) and passes after the change.
   * - S1
     - The pipe's own drop analysis fed each supply net over its 27 M6 pin
       shapes as ideal sources along their whole 148 um, while in the block
       each strap is fed only where the top's M7 straps cross it; the top's
       analysis put each pipe's current at the middle of each pin shape
       (13.5 mA through one M6-M7 via array, 9.08% in release 1.0). Neither
       level judged the real feed, and the project's drop split left the
       drop into the pipes out.
     - High
     - The pipe's supply pins are one short M6 shape at each landing of the
       top's M7 straps; both levels' drop analyses are then fed, and put the
       pipe's current, where the top delivers it. The top's share is the
       worse of its own cells and the landings, and the split adds the
       pipe's drop to the top's at the landings, per rail. Fed so, the pipe's
       grid read 1.57% and was redesigned: M6 straps every 2.7 um and
       landings every 5.4 um.
     - Both levels' ir checks in their whole runs; the project's drop split
       check on the same runs.
   * - S2
     - The top's M7 straps came from its core grid at 10.8 um, and the pipe
       columns are 159.408 um apart, 8.2 um off that pitch, so the east pipes
       were fed at other points than the west pipes and one pipe run judged
       only one pair.
     - Medium
     - The top draws its M7 over each pipe in the pipe's own frame (a macro
       grid), at the pipe's landings read from its abstract.
     - The project's landings check, which compares the four instances'
       landings in the pipe's frame and fails if they differ or if a pin has
       no strap or via; the pipe's ir check.

Besides the findings, run ``errors`` covers unsorted keys and credit overrun,
and a separate overflow testbench covers the overflow of the 24-bit row index.
