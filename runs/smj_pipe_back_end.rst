=====================================
Pipe back end: scan, clock tree, route
=====================================

The pipe's layout goes on from its placement in six stages, each saved as a
database and a DEF under ``build/smj_pipe/layout``: ``scan``, ``clock``,
``groute``, ``route``, ``final`` (with ``final.gds``) and the timing views.
Timing in the stages is the router's own estimate or extraction with the slow
and fast corners loaded together. Sign-off figures are marked as such. Every
figure through a register file rests on its typical-only Liberty and is an
estimate.

Scan
====

All 14,333 flops are replaced by ``SDFHx1`` to ``SDFHx3`` of the same drive
and threshold voltage, and the cells are spread again around their wider
outlines (cell area from 52% to 62% of the rows). The chains are cut by
location into twelve vertical slices of equal size, and each slice is walked in
four lanes, down and up in turn, so that every chain starts and ends at the
north edge where ``scan_in`` and ``scan_out`` lie.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops a chain
     - Inversions a chain
     - Clock
   * - 12
     - 1,194 or 1,195
     - equal to the length (``SI`` to ``QN``)
     - ``clk``

The chain description is traced again from the final database into
``build/smj_pipe/layout/scan_chains.json``.

Clock tree
==========

The clock gate is placed at the clock pin in the middle of the south edge and
the tree is built below it with ``BUFx12f`` and ``BUFx16f`` in SLVT, clock
wires estimated on M5 and a skew bound of 30 ps. The 64 clock pins of the
register files are taken off the gated clock before the tree is built and then
joined to the nearest leaf buffer of the register tree.

First build, two register-file clock pins on a leaf buffer
   Each pin loads 25 fF, against about 0.6 fF for a flop. The register files
   were clocked at 311 ps (SS, late) against 233 to 240 ps for the flops, and
   hold repair needed 3,235 buffers, most of them in front of the register
   files' inputs (hold time 50 ps).

Fix, one pin on a leaf buffer
   The latest register-file clock fell to 290 ps and the hold buffers to
   2,370 (2,431 in the final run). The register files still see their clock
   about 50 ps after the flops, which helps the write paths' setup and costs
   hold buffers at their inputs.

::

   [INFO CTS-0901]  Latency 232.5 - 242.1 ps, skew 9.6 ps, largest slew at a register 37.5 ps, wire 14296 um
   64 macro clock pins on 64 leaf nets of the register tree

Routing
=======

Global routing ends without overflow after its extra rounds. The tightest
places lie at the inner edge of the B side's register files (123% of what the
detailed router can fill, 3.3% of the die above 100%).

First detailed route
   The first call left two shorts on M6 over
   ``u_b_queue.g_bank[2].u_bank.u_mem.g_depth[1].g_width[1].u_regfile``, where
   the buses cross the register files between the M6 supply straps::

      violation type: Short  srcs: net:net5650 net:net5736  (114.757, 67.200) - (115.187, 67.232) on M6
      violation type: Short  srcs: net:net5660 net:net5682  (114.805, 64.896) - (114.947, 64.928) on M6
      [WARNING DRT-9910] 2 violations are left after 30 rounds; this call does not close the route.

Fix
   A second call that goes on from the first one's wires opened the knots
   (0 violations). In the final run the first call already ended clean in 24 s
   and the second took under a second.

Sign-off timing
===============

``signoff run signoff/smj_pipe.toml --only slack,electrical,clocks`` on the
first routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ns)
     - 0.052
     - 0.302
     - 0.381
   * - Hold slack, func (ns)
     - 0.026
     - 0.016
     - 0.009
   * - Mean clock arrival (ns)
     - 0.217
     - 0.167
     - 0.141

Skew 22 ps, port skew 9.6 ps (limit 45 ps), clock slew 54.3 ps at TT (limit
60 ps). Electrical failed only on port buffers::

   fail port_buffers: 14 ports meet logic with no buffer or pad between: a_valid, res_pop, scan_out[0], scan_out[10], scan_out[11] and 9 more

``a_valid``, ``b_valid`` and ``res_pop`` drive an AND gate in front of their
pin registers, and each chain's last flop drives its ``scan_out`` port and its
functional loads on one net. The scan stage now puts a ``BUFx4`` at each port
whose net reaches a gate (15 ports). The first version of that step moved the
port onto a new net, and the written netlist then joined the old net to the
port by name, which the whole sign-off run reported as three undriven buffer
inputs and three nets with two drivers. The step now keeps the port on the net
of its name and moves the loads.

Whole sign-off run
==================

``signoff run signoff/smj_pipe.toml --record`` on the layout with the port
buffers (37 minutes on 6 cores). Verdict SIGNOFF FAIL, with every check but
four passing. The other failures were pending rows under which nothing failed
any more, and they have been removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func (ns)
     - 0.086
     - 0.316
     - 0.377
   * - Hold slack, func (ns)
     - 0.031
     - 0.014
     - 0.002
   * - Mean clock arrival (ns)
     - 0.215
     - 0.162
     - 0.135

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no fill or taps)
     - 57,557 (48,040 after synthesis)
   * - Cell area, utilization
     - 9,524 um2, 62.3% of the core with the register files
   * - Wire length, vias
     - 445,446 um, 619,516
   * - Router violations
     - 0
   * - Clock skew, port skew
     - 22 ps, 8.2 ps
   * - Clock slew at TT
     - 59.5 ps (limit 60)
   * - Power (workload, TT)
     - 257.6 mW, 228.6 mW of it in the register files

What still fails::

   ir    fail drop/VSS: 1.3593 % (at most 1.2), 9.51 mV at u_a_queue.g_bank[1].u_bank.u_mem.g_depth[0].g_width[1].u_regfile (23.776, 81.216)
   drc   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (34.89, 26.05)
   gatesim   synth/test=* and final/test=*: kaval_collector.sv:201: Assertion failed in kaval_smj_tb.dut.u_collector.g_check[0].slot_order
   mutants   83.333 % (at least 85), 25 of 30 caught

The DRC marker lies on net ``_011274_`` at the B pin of ``_076136_``
(``OR2x2``), where the router dropped a 36 nm M1 wire between two ``VIA12``
onto the pin, over the cell's own V0. Keeping signal wires off M1, with pin
access from M2 alone, is the next fix to try. The drop on VSS is the grid's,
over the A side's register files. The gate-level runs fail in the same way on
the synthesized netlist, so their cause lies before the layout. None of these
has been rerun since.

Weak points, not failures: the clock slew at the register files' pins is
0.5 ps under its limit at TT, and hold at FF keeps 2 ps. The views written
without the driving cell show -11 ps of hold at FF from ``scan_in[0]`` and
-4 ps from ``b_data`` pins to their pin registers. These are boundary paths
whose real drive is the top's.

DRC fix
=======

The detailed router now lays wires on M2 to M6 and reaches the M1 pins from
above. On a copy routed so from the same global route, ``signoff run
--only drc,routing`` passed (0 markers beyond the stock ones, 0 router
violations, M1 wire length 0, total 446,051 um), and the make flow then
produced a final DEF identical to that copy from its components on. Laypnr's
extracted slack moved from 69.9 to 74.2 ps (setup) and from 1.3 to 0.8 ps
(hold). The whole sign-off run has not been repeated on this layout.

Drop on VSS
===========

The whole sign-off run found 9.51 mV (1.36%) on VSS and 6.65 mV (0.95%) on
VDD, both at register files. The grid is fed at its M6 pins, so the drop at a
register file lies between its M4 rails and the M6 straps over it. Each of the
32 register files draws 7.1 mW in the workload (5.9 mW from its Liberty and
1.2 mW added), 10.2 mA into its eleven rails of each net. The currents of the
worst register file (A side, bank 1, the FN one at x = 20.7 um) split as
follows on VSS: 3.4 mV in the two-cut vias from M4 to M5, 2.5 mV in the
0.12 um M5 straps, 2.3 mV along the M4 rails and 1.2 mV in the vias to M6.

Cause
   Columns 1 and 2 of each side abut 0.4 um apart, and the macro grid's halo
   of 1.0 um on the sides without pins reached over the neighbour's first
   strap, a VSS strap 0.6 um inside its edge, which pdngen then left out. The
   eight register files of column 2 on the A side and of its mirror on the B
   side kept two VSS straps against three VDD straps (9.51 against 7.54 mV on
   the other columns). On all columns the middle VSS strap lay 0.42 um from
   the register file's centre and the VDD strap 0.23 um, which made VSS the
   worse rail there too.

Fix
   The side halos are 0.2 um, under half the gap. The M5 straps over the
   register files are 0.216 um wide, the width at which the kit's wide power
   vias apply: two bar cuts into each M4 rail and four into each M6 strap, in
   place of two square cuts each. The pitch stays 2.016 um, three straps a net
   over each register file, and the offset of 0.88 um puts the middle pair on
   the register file's centre.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Drop on VSS
     - 9.51 mV, 1.36%, at a register file
     - 3.67 mV, 0.52%, at ``clkbuf_leaf_274__015806_`` (96.1, 65.9 um)
   * - Drop on VDD
     - 6.65 mV, 0.95%, at a register file
     - 3.39 mV, 0.48%, at ``clkbuf_leaf_63__015806_`` (10.7, 125.0 um)
   * - Worst register file, VSS and VDD
     - 9.51 and 6.65 mV
     - 2.88 and 2.89 mV
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +85.7 ps, +2.2 ps
     - +37.7 ps, +3.6 ps
   * - Router violations, wire length
     - 0, 445,446 um
     - 0, 455,407 um
   * - Cell area with the register files, utilization (router's report)
     - 12,850 um2, 62%
     - 12,827 um2, 62%

The figures after come from ``signoff run --only
ir,power,grid,routing,drc,slack`` on the rebuilt layout, all passing but for
the pending row of the drop (257.7 mW in the workload). The worst points are
now clock leaf buffers in the core grid, as they were at 3.66 and 3.41 mV
before. Placement and the clock tree came out as before, and timing before the
repair at global route was better (setup 27.4 against 9.7 ps), but that repair
took another course: it sized cells for area down to 21.6 ps instead of
rebuilding logic up to 65.7 ps, which cost the 48 ps of setup slack at SS.

Register-file rail vias
=======================

The top's whole run of 11:32 found 1,494 markers of M4.W.3 (m4 whose
vertical width is an even multiple of its 24 nm minimum) in the pipes' GDS,
on 601 of the top's 3,003 windows: the m4 of each power via between a
register file's m4 rail, 96 nm tall, and an m5 strap of the pipe's macro
grid, which the kit's wide via rule fills to the rail's full height. The
pipe's own runs had passed DRC on 45 of its 225 windows, none of which held
such a via. The grid stage (``flow/smj_pipe/pdn.tcl``) now replaces each of
the 2,112 vias with one of 72 nm of m4 on the rail's upper part, on the 24 nm
grid, with one bar cut 24 nm inside it at both ends.

The pipe's placement and routing came out unchanged (455,407 um of wire, the
flow's setup +29.3 ps and hold +3.0 ps). Its whole sign-off run started 14:42
on commit 21d9a37 (report in ``smj_pipe_signoff.txt``) passed 27 checks with
the same figures as before (setup +37.7 ps at SS, hold +3.6 ps at FF, drop
0.48% on VDD and 0.52% on VSS at clock leaf buffers, 257.31 mW), DRC on 45 of
its 225 windows; its mutants stay at 24 of 30.

Run 9: shared port buffers, decap fill, insertion as the top drives it
======================================================================

- The scan stage takes the top's port-buffer procedure
  (``flow/lib/ports.tcl``) in place of its own older copy; the same 15 ports
  get a buffer, and the layout came out with the same cell area (9,500.6 um2)
  and wire length (455,407 um at sign-off) as before.
- The rows are filled with decap cells of 22, 14, 10, 6 and 4 sites first,
  then filler of 2 and 1 sites (116,164 components in the final DEF).
  ``signoff run --only placement,lvs,routing,drc`` on it passed all four.
- The SS view session measures the insertion with the top's tap buffer
  (BUFx12f) at the clock pin: 206.8 to 249.8 ps over 14,397 sinks, against
  the view's clock tree paths of 178.5 to 229.9 ps; the top's clock balance
  takes it from ``smj_pipe_clock_insertion_SS.txt``.
- The macro clock pins hang on the register tree by the one procedure that
  the top uses too (``flow/lib/clock.tcl``).

``make signoff`` from an empty build folder at commit 72cc2e9 built the same
layout (identical final DEF) and ran the whole sign-off (17:40 to 17:57,
report in ``smj_pipe_signoff.txt``): 28 checks pass, among them bench with
the refill walk, drc on 45 of 225 windows, ir (0.48% on VDD and 0.52% on VSS,
at most 0.7%) and the outline goal (21,892 um2, at most 22,000); setup
+37.7 ps at SS, hold +3.6 ps at FF, 257.31 mW on the workload. The mutants
stay open at 25 of 30 (survivor 16 is caught now), a tool row in
``signoff/pending``.
