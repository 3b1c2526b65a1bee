=======================
Top layout, runs 1 to 8
=======================

The top was taken from its placement to a merged GDS on the routed pipe's
abstract and timing views. Figures at the slow corner (SS) and the fast corner
(FF) come from the layout tool's own estimate at each stage and, for the routed
layout, from the sign-off timing run. Every figure through a macro rests on the
typical-only Liberty of ``fakeram_256x128`` and on the pipe's timing views, and
is an estimate.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS setup (ps)
     - TNS setup (ps)
     - WNS hold (ps)
     - Overflow (gcell edges)
     - DRC
     - Top cells
   * - 1, placed pipe abstract
     - global route, failed
     - +28 after the tree
     - 0
     - +10
     - 1,300 (3 tracks at most)
     - not routed
     - 38,007 after the tree
   * - 2, channels blocked
     - detailed route, failed
     - +92 at global route
     - 0
     - +2
     - 0
     - no pin access on the east pipes
     - 42,247
   * - 3, east pipes on the track grid
     - GDS
     - +77 at global route
     - 0
     - +6
     - 0
     - 0
     - 42,247
   * - 4, clock cells renamed, new pipe views
     - GDS
     - +28 (sign-off, SS)
     - 0
     - +3.5 (sign-off, FF)
     - 0
     - 0
     - 41,347
   * - 5, pipe outputs buffered, repeaters
     - GDS
     - not timed by sign-off (its whole run stopped before timing)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0
     -
   * - 6, reset stages, eighth chain, port buffers, ECO
     - GDS
     - +61.1 (sign-off report, SS)
     - 0
     - +7.6 (sign-off report, FF)
     - 13 edges at global route
     - 0
     - 42,197
   * - 7, rebuilt from an empty build folder
     - GDS
     - +86.3 (sign-off report, SS)
     - 0
     - +9.3 (sign-off report, FF)
     - 397 edges in the last global-route pass
     - router 0; sign-off deck: 1,494 M4.W.3 in the pipes, 1 V0.M1.AUX.3
     - 42,964
   * - 8, pipe rail vias, denser m5 and m6, wires from m2
     - GDS
     - +36.1 (flow's report after the ECO)
     - 0
     - +10.1 (flow's report after the ECO)
     - 1 edge in the last global-route pass
     - router 0; sign-off deck 0 (601 of 3,003 windows)
     - 44,654

Run 1: congestion in the middle channel
=======================================

Global routing ended with 1,300 gcell edges short of tracks, all of them in the
middle channel beside ``u_pipe1`` and ``u_pipe3``::

   M2  4.78%  1 / 0 / 481
   M4  7.26%  1 / 0 / 307
   M6  7.27%  1 / 0 / 512
   [INFO GRT-9011] Tightest area (489.1, 196.1) (491.3, 198.4) um: 161% of what detailed routing can fill

The placer had put 2,566 cells into the middle channel, 1,102 of them of the
collector, and 1,594 into the vertical channel. The pipes block M1 to M6, so a
channel of 12 um has only its own tracks on those layers. Soft placement
blockages now keep the placer's logic out of both channels, and the clock
cells and repair buffers still legalize into them. Global routing then had no
overflow. The collector moved east of the cluster, and its arbitration path
fell from 0 to -353 ps at placement, which the repair after the tree closed.

Run 2: no pin access on the east pipes
======================================

Detailed routing stopped at pin access::

   [ERROR DRT-0073] No access point for u_pipe3/stat_refill_max[0] (smj_pipe). 1164 pins have none

The 582 signal pins of ``u_pipe1`` and ``u_pipe3`` were off the top's M5
tracks. The west pipes stand on the 0.432 um grid, but the east pipes' origin
was the west origin plus the pipe's side and the channel, and the pipe's side
is a whole number of 0.54 um row pairs. The east origin is now rounded down to
the same grid, which leaves a vertical channel of 11.23 to 11.66 um. Routing
then ended with no violation.

Run 3: parasitics of the clock trunk
====================================

The sign-off extraction read nodes such as ``clock_trunk_5:10`` as pins of the
instance ``clock_trunk_5``, because the trunk's buffers and nets had the same
names, and left those nets without their parasitics::

   [WARNING STA-1652] .../parasitics/SS.spef line 7721823, pin clock_trunk_5:10 not found.

The clock cells now end in ``_buffer``. The pipe had been rebuilt in the
meantime, so run 4 also times against its new views (insertion 177 to 227 ps
inside the pipe at SS, against 198 to 250 ps before).

Clock tree
==========

The clk pin is at the middle of the west edge. Five BUFx16f buffers carry the
trunk along the middle channel to the centre of the four pipe clock pins
(382 um). There the trunk splits into a symmetric branch of 80 um to each pair
of pipe pins and into the root of the register tree, which the tree builder
grows from the centre to the top's 9,047 registers. The four result memories
are hung on the nearest leaves after the tree is built. The pipes' insertion is
read from their slow view at a 20 ps clock slew, and a delay buffer goes in
front of the earlier side until the two sides are within 15 ps.

.. list-table::
   :header-rows: 1

   * - At SS, estimate after the tree
     - Run 3
     - Run 4
   * - Pipe clock pins
     - 263 ps
     - 309 ps (one balance buffer)
   * - Top registers and memories
     - 489 to 516 ps
     - 488 to 515 ps
   * - Pipe registers, flat (pin plus the view's insertion)
     - 460 to 514 ps
     - 487 to 537 ps
   * - Flat range and skew
     - 460 to 516 ps, 55 ps
     - 487 to 537 ps, 49 ps

Sign-off timing
===============

``signoff run signoff/kaval_smj.toml --only slack,electrical,clocks`` on run 4,
worst slack of the functional mode by corner, from its timing tables::

   func SS  worst max 0.028344  worst min 0.019070
   func TT  worst max 0.104016  worst min 0.009833
   func FF  worst max 0.144397  worst min 0.003540

The extracted clock of the top's own 9,047 registers arrives at 386 to 438 ps
at SS and ``ring_clk`` at 52 to 55 ps. The extraction puts the top's register
tree about 80 ps earlier than the estimate at which it was balanced, so the
flat figures, taken by the project's flat timing check with the top's and the
pipe's extracted parasitics, are close to the limit::

   kaval_smj func SS clk: 66639 sinks, insertion 506.7 ps (u_pipe3/.../u_regfile/wclk),
     earliest 411.4 ps (u_input_a.port_ready[2]$_DFF_P_/CLK), skew 95.4 ps
   kaval_smj func FF clk: 66639 sinks, insertion 339.9 ps, earliest 285.4 ps, skew 54.4 ps
   flat: setup worst 0.488 (b_valid[1] to u_input_b.port_valid_q[1]), hold worst 18.739 (SS)
   841 drivers have no parasitics, so these figures are estimates

The check fails on the 841 drivers without parasitics, although insertion and
skew are within 595 and 100 ps. Balancing the two sides of the split on the
global route's or the extraction's parasitics, with two more delay buffers
before the register tree, would take the skew to about 50 ps.

Whole sign-off run
==================

The first whole run on this layout, ``signoff run signoff/kaval_smj.toml``,
was still in its timing checks when this record was written. What it had
judged by then::

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   FAIL  structure    6 of 7 items passed   (only the stale pending row)
   FAIL  equiv        6 of 7 items passed   (only the stale pending row)
   FAIL  rtl          6 of 7 items passed   (only the stale pending row)
   FAIL  antenna      0 of 1 items passed   (only the stale pending row; the kit has no antenna rules)
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  gatesim      0 of 20 items passed  (smj_cogroup.sv line 110 in u_pipe3, synthesized netlist too)
   PASS  mutants      2 of 2 items passed
   OPEN  crossings    4 of 9 items passed   (the entries' register names matched nothing)

Its functional timing at SS shows ten max-slew misses, up to 62 ps over the
320 ps limit, on long nets that the pipes' outputs drive
(``u_pipe2/stat_refill_max[0]``, ``u_pipe0/res_data[229]``) and on a few repair
buffers. Buffering the pipes' output nets at their pins is the next fix.

Run 5: crossings and slew on the pipes' outputs
===============================================

The top was built again from its floorplan on the pipe's views of 01:57 (the
pipe's insertion is now 178 to 230 ps at SS). The clock stage put the top's
registers at 485.5 to 510.9 ps and the pipes' registers at 487.5 to 539.6 ps
flat, with one balance buffer.

Crossings
---------

The crossing entries now name the registers at both ends as the final netlist
has them: one reset entry for each reset synchronizer, a synchronizer entry for
the enables, the snapshot request, the snapshot acknowledge and the
core-in-reset status, each to its first stage, and one qualified entry for the
snapshot words into ``u_ring_node.ring_out_data``, gated by
``u_ring_node.snapshot_valid``. The ring reads a snapshot word as zero unless
that flag is set, and only the synchronized acknowledge sets it.
``signoff run --only crossings`` on the final layout of run 4::

   PASS  unlisted/func                0 crossings with no [[crossing]] entry
   PASS  reset/rst_n, reset/ring_rst_n                  2 and 2 crossings
   PASS  synchroniser/u_ring_node.control                      4 crossings
   PASS  synchroniser/u_ring_node.snapshot_request             1 crossing
   PASS  synchroniser/u_snapshot.acknowledge                   1 crossing
   PASS  synchroniser/rst                                      1 crossing
   PASS  qualified/g_counters[*].u_counters.u_keys_a.snapshot  722 crossings

Before, 728 crossings had no entry. The one item that failed was the pending
row, which has been removed since.

Slew
----

All ten max-slew misses of the last sign-off timing were on nets that a pipe
output drives. The pipe's outputs are weak: the view gives
``stat_refill_max[0]`` a 161 ps transition at its own 23 fF and 374 ps at
46 fF. Two steps now follow:

- Global route: each pipe output whose slew on the global routes is over 80%
  of the 320 ps limit gets a BUFx4 just outside the pin, toward its loads.
  Firm placement and dont-touch keep the timing repair from moving, sizing or
  removing it. The first try had neither, and the repair moved one buffer
  43 um off its pin and removed another.
- Detailed route: the global route's estimate missed long nets in the
  channel south of the pipes by up to four times (103 ps estimated and 409 ps
  extracted at ``load_slew14156/A``, over 120 um). So each load over 90% of the
  limit on the extracted wires gets a buffer halfway from its driver, and the
  changed nets are routed again.

``repair_design`` with a 20% slew margin, which would have been the stock
step, adds 5,715 buffers on the old layout and 10,346 on this one, so it is
not used.

.. list-table::
   :header-rows: 1

   * - Slew at SS
     - Violations
     - Worst
   * - Run 4, sign-off timing
     - 10
     - 382.1 ps (``_40372_/B``, net of ``u_pipe2/stat_refill_max[0]``)
   * - Run 4, global route estimate
     - 34
     - 408.5 ps (``load_slew14069/A``)
   * - Run 5, global route, pipe outputs before the buffers
     - 14 (43 over 256 ps, all buffered)
     - 389.2 ps (``u_pipe0/stat_refill_max[1]``)
   * - Run 5, first try, buffers free to the repair
     - 6
     - 362.9 ps (a buffer moved 43 um off ``u_pipe0/stat_refill_max[3]``)
   * - Run 5, global route, after the output buffers and the repair
     - 0
     -
   * - Run 5 without the repeaters, extracted in the flow
     - 5
     - 409.4 ps (``load_slew14156/A``, south channel)
   * - Run 5, extracted in the flow
     - 0
     - 10 repeaters

Run 5 routed with no DRC violation. The sign-off figures come from the whole
run below.

Whole run on run 5
------------------

``signoff run -j 5 signoff/kaval_smj.toml`` started at 02:33 on run 5's layout
and the pipe's views of 01:57. It had not reached the timing checks when this
record was written. What it had judged by then::

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        15 of 15 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed
   FAIL  gatesim      22 of 23 items passed   (only the stale pending row)
   FAIL  placement    4 of 5 items passed     (only the stale pending row)
   FAIL  mutants      2 of 3 items passed     (only a pending row, removed since)
   PASS  crossings    10 of 10 items passed
   FAIL  lvs          7 of 8 items passed     (only the stale pending row)

Its timing of the shift mode at TT shows no slew violation, worst 239.8 ps at
``_29306_/A``. The functional mode at SS, where the ten misses were, had not
been timed yet.

So the buffers and repeaters keep the final netlist equivalent to the
synthesized one and to the RTL, and the crossings pass on the new netlist too.

Run 6: reset stages, an eighth chain and port buffers
=====================================================

The top's RTL changed twice after the freeze at commit 85efb34, each time for
a reason from a report: each reset synchronizer now feeds two plain registers
before any synchronous reset (design review, finding R13; the project's
reset-stage check on the synthesized netlist failed before and passes after),
and the top has an eighth scan port on ``clk``, since its seven chains held
1,292 or 1,293 flops against the plan's 1,200. The pipe's RTL and netlist are
unchanged (its synthesis gave the same netlist byte for byte), so the top was
built again from its synthesis on the pipe's views of 01:57.

The sign-off run's electrical check on the first build of run 6 found 87
ports without a buffer between them and logic: the 84 chain ports that meet a
pipe's pin directly, ``res_tready``, ``ring_in_valid`` and ``ring_rst_n``. The
scan stage now puts a BUFx4 at every port whose net reaches a gate, a pipe's
pin or an asynchronous reset pin, and at every output whose net a pipe drives
or other loads share (148 ports), and marks each one so that the timing
repair neither removes nor resizes it. Without that mark the repair after the
tree had removed the buffers of ``res_tready`` and ``ring_rst_n`` again. The
stages after placement were run again from the same placement.

.. list-table::
   :header-rows: 1

   * - Stage, flow's own estimate
     - Figure
   * - Scan
     - 9,193 scan flops; eight chains of 1,130 or 1,131 flops on ``clk`` and
       one of 147 on ``ring_clk``
   * - Clock tree, at SS
     - top registers and memories 481.7 to 514.1 ps, pipe clock pins 272.1 to
       272.5 ps, pipe registers 450.6 to 502.4 ps flat (pipe view 178.5 to
       229.9 ps); setup +43.4 ps and hold +10.1 ps after the repair
   * - Global route
     - setup +76.3 ps, hold +2.0 ps; 13 gcell edges short of a track at the end
   * - Detailed route
     - no violation
   * - Final netlist
     - 148 port buffers and 4,724 hold buffers

The finish stage's own report lists the scan enable's paths to the chains at
about -2.2 ns: that report does not carry the flow's false path on the scan
enable's setup, which both sign-off modes hold constant.

ECO on the routed top
---------------------

On this layout the sign-off timing gave the input ports' paths 1.4 ps of hold
at FF (``a_data[113]`` to its port register), and the project's flat timing
of the whole hierarchy gave them -11.2 ps (23 endpoints): the ports' budgets
count from the mean clock arrival of the registers that a session times, and
in the flat session the pipes' registers join the top's and move the mean
earlier. The new ECO stage (``flow/kaval_smj/eco.tcl``) works on the routed
database before the finish: on the extracted wires, each port path under
25 ps of hold at FF gets a BUFx2 in front of its register, halfway from the
net's driver, provided the path keeps 50 ps of setup at SS. Each round is
placed, routed and extracted again; three rounds put in 539, 150 and 10
buffers (699). The router then left markers on three nets beside two port
registers, whose wires were taken up and routed again, which ended with no
violation. In the flow's own session the ports' worst hold at FF rose to
24.8 ps, and the worst hold of any path stayed at 10.2 ps.


Run 7: the layout rebuilt from an empty build folder
====================================================

The build folder of run 6 was lost between sessions, and ``make layout``
rebuilt both levels from the committed files (synthesis at four threads, the
layout stages at eight). The pipe came out the same as before (455,407 um of
wire, the flow's own setup +29.3 ps and hold +3.0 ps). Two faults of the
top's make rules showed:

- The top's stages took the pipe's abstract that existed when make started,
  so a build from an empty folder ran every top stage on the placed pipe's
  abstract and its slow view alone. The floorplan and placement now take the
  placed abstract by name, and every stage from scan on takes the routed
  abstract and its views of each corner, and waits for them; the top's views
  also get the abstract, which their session needs.
- With the routed pipe's views, the repeaters that the route stage puts on
  119 long nets were legalized with every other cell free to move, and the
  second detailed route ended with 2,312 markers (M1 spacing across the die)
  after its fifth pass. Taking up the marked nets' wires and routing them
  again left nine opens at M1 pins. Inserted cells are now legalized with all
  other cells locked, and the wires of the nets that reach them are taken up
  before the route (``flow/lib/reroute.tcl``): the route then closed with no
  marker. The ECO stage does the same; its third round put six buffers in
  series with the second round's among the port registers and left ten
  opens, so it now stops after two rounds (263 and 81 buffers; six port
  paths stayed under the 25 ps target at FF, the flow's worst hold 9.7 ps).

The whole sign-off run on this layout (started 11:32 on commit 135f996,
excerpt in ``kaval_smj_signoff.txt``) passed size, design, structure,
bench, equiv, coverage, rtl, gatesim, mutants (27 of 30, 19 of 20), placement,
crossings, power, grid, parasitics, electrical, slack (42 of 42; setup
+86.3 ps at SS, hold +9.3 ps at FF), corners, exceptions, constrained, sdc and
macros. LVS and clocks passed every item but the stale pending rows for them.
It failed:

- DRC: 1,494 markers of M4.W.3 (m4 whose vertical width is an even multiple
  of its 24 nm minimum) on 601 of the die's 3,003 windows, all inside the
  pipes. Each lies on the m4 of a pipe's power via between a register file's
  m4 rail, 96 nm tall, and an m5 strap: the kit's wide via rule fills the
  whole crossing, and no option of the grid generator (one row of cuts, the
  technology's fixed via, minimum-width metal) made it smaller. The pipe's
  own whole run had passed DRC on 45 of its 225 windows, none of which held
  such a via. One V0.M1.AUX.3 marker lay on a top wire that the router had
  dropped on m1 over a cell's own v0, the fault that the pipe had shown
  before its wires were kept on m2 and above.
- IR: 2.40% on VDD and 2.22% on VSS, against the top's 0.8%. The drop map
  (bins of 5 um) put 1.5 to 2.25% along the whole 11 um gap between the two
  columns of result memories, where both columns' pins face each other and
  their registers and hold buffers stand, 1 to 1.5% among the collector's
  cells west of them, and 0.75 to 1.5% in the bands north and south of the
  pipes.

The run was stopped during its routing check, which had worked through 17
tiles in 20 minutes, once these faults were fixed in the flow.

Run 8: rail vias, a denser grid and wires from m2
=================================================

- Pipe: after the grid is built, each of its 2,112 register-file rail vias is
  replaced by one of 72 nm of m4 on the rail's upper part (on the 24 nm grid),
  with one bar cut 24 nm inside it at both ends and the same m5. The pipe's
  placement and routing came out unchanged (the same wire length and slack).
- Top: m5 and m6 straps at the pipe's pitch of 5.4 um in place of 10.8 um,
  and every detailed route from m2 to m7.

The flow's figures on run 8: 58 long-net repeaters, route and ECO with no
marker, the ECO 468 and 188 buffers (656; 13 port paths stay under the 25 ps
target at FF), worst setup +36.1 ps and hold +10.1 ps after the ECO in the
flow's own session. ``signoff run --only drc,ir`` on run 8 (started 14:42)
read a drop of 1.66% on VDD and 1.69% on VSS, a third less than on run 7 but
still over the top's 0.8%, worst at a clock buffer (644.49, 176.31) and a
hold buffer (652.24, 158.76) in the gap between the result memories' columns.
Its DRC passed on 601 of the die's 3,003 windows, with no marker beyond the
rules that stock blocks break.

Run 9: the grid from the current, decap fill and a clock balance on the extracted wires
=======================================================================================

Built with the flow of commit 97f9cce (``make layout``, 8 threads, from the
synthesized netlists of run 8; the pipe was built again too).

- Pipe: its scan stage takes the top's port-buffer procedure
  (``flow/lib/ports.tcl``); the same 15 ports get a buffer, and the pipe came
  out with the same cell area (9,500.6 um2) and wire length (455,410 um). Its
  view session now measures its insertion with the top's tap buffer
  (BUFx12f) driving its clock pin: 206.8 to 249.8 ps at SS over 14,397
  sinks, where the view's clock tree paths read 178.5 to 229.9 ps at a 20 ps
  slew. Run 8's flat timing had put the pipes' registers at 460.7 to 504.9 ps
  with their pins at 257.5 to 258.3 ps, that is 203 to 247 ps inside, which
  the new figure matches and the view's does not.
- Both levels fill their rows with decap cells of 22, 14, 10, 6 and 4 sites
  first and with filler of 2 and 1 sites for what is left. The top's final
  DEF holds 858,288 components (162 MB), against about 6.2 million before.
  ``signoff run --only placement,lvs,routing,drc`` on the pipe passed all four
  (DRC on 45 of 225 windows, with no marker beyond the stock rules).
- Top grid: m8 and m9 at a 10.8 um pitch in place of 43.2 um (see the
  comment in ``flow/kaval_smj/pdn.tcl`` for the current per strap).
- Top clock: the clock stage's balance on placement estimates put its delay
  buffer before the pipes' split again (estimated pipe registers 500.6 ps
  against 527.4 ps for the top's). The ECO stage now balances again on the
  extracted wires: top sinks 443.5 to 482.1 ps and pipe registers 463.0 to
  506.6 ps flat (pin arrival plus the measured insertion), skew 63.1 ps and
  middles 22.0 ps apart; one BUFx2 before the register tree's root added
  29.9 ps, after which the extracted figures were 476.8 to 515.5 ps and 461.8
  to 505.4 ps, a skew of 53.7 ps.
- ECO: 304 and 144 port-hold buffers in its two rounds (448), 9 port paths
  under the 25 ps target at FF, no router marker; worst setup +12.5 ps and
  hold +9.6 ps in the flow's own session.

``signoff run --only ir,slack,electrical`` on run 9 (started 17:06, its own
folder): slack 42 of 42 and electrical 13 of 13 pass; worst functional setup
+13.4 ps at SS (``a_valid[3]`` to ``u_input_a.port_valid_q[3]``, the input
lanes' paths that carry the ECO's hold buffers) and +83.4 ps at TT; worst hold
+9.4 ps at FF, +17.0 ps at TT and +25.5 ps at SS. The static drop is 0.58% on
VDD and 0.68% on VSS (at most 1.3%), against 1.66% and 1.69% on run 8; the ir
check's items pass, and the run failed only on the pending row for the drop,
which it had read before the row was removed. The drop maps (5 um bins,
``scripts/drop_map.py``; ``runs/ir/``) before and after:

.. list-table::
   :header-rows: 1

   * - Rail, run
     - Worst drop
     - Where
     - Bins over 1.3% / 0.8% / 0.5%
   * - VDD, run 8 (m8 and m9 at 43.2 um)
     - 11.65 mV, 1.665%
     - the gap between the result memories' columns (640 to 655 um, 125 to
       260 um)
     - 80 / 227 / 547
   * - VSS, run 8
     - 11.83 mV, 1.690%
     - the same gap
     - 69 / 216 / 536
   * - VDD, run 9 (m8 and m9 at 10.8 um)
     - 4.03 mV, 0.575%
     - the same gap (650, 265), then the register tree's buffers in the
       channel between the pipes (385, 305)
     - 0 / 0 / 9
   * - VSS, run 9
     - 4.73 mV, 0.675%
     - the same places
     - 0 / 0 / 12

The analysis gives the pipes no current at the top (its power list holds 0 W
for each pipe instance; each pipe's own run judges its own grid from its m6
pins), so the top's figure is the drop of the top's own cells and the result
memories. The grid was sized for the pipes' current too (see the comment in
the power grid script).

Whole runs on run 9
===================

``make signoff THREADS=4 LAYOUT_THREADS=8 SIGNOFF_THREADS=10`` from an empty
build folder at commit 72cc2e9 built both levels again (17:35 to 17:40; the
same final DEF as run 9 at both levels), ran the pipe's whole run (17:40 to
17:57, SIGNOFF OPEN on its mutants row) and the top's (17:57 to 18:53). The
top's passed 28 checks, among them slack (setup +13.4 ps at SS, hold +9.4 ps
at FF), clocks (skew 37.1 ps in the top's own timing, clock slew 46.1 ps),
routing (no violation, 1,079,175 um of wire on M2 to M7), drc (601 of 3,003
windows), lvs, power (1,083.6 mW, each pipe at its own 257.3 mW) and the
three goals (8 keys a pipe a cycle, refill latency 4, die 292,337 um2). It
took 56 minutes, against over three hours for run 7's unfinished run.

It failed ir: with the power check in the same run, each pipe draws its
257.3 mW, and the analysis reads 9.08% on VDD and 9.03% on VSS at the pipes'
own points on their centre lines. Its current report shows how it models a
pipe: on every one of a pipe's M6 pin shapes the current runs along the M6
from the nearest M7 strap into the shape's middle (13.5 to 13.7 mA over
1.1 um for pipe 1, whose centre line lies 1.1 um from an M7 strap; 9.3 mA
over 3.7 um for pipe 0, 3.7 um away), so the figure is that of one M6-M7 via
array and an M6 stub, not of the grid. The top's own cells in the same run,
with the pipes drawing their current, see 0.576% on VDD (a clock buffer on
pipe 1's centre line, in the channel between the pipes) and 0.675% on VSS
(beside the result memories), the same as run 9 without the pipes' current
(0.575% and 0.675%). The row for the drop in ``signoff/pending`` gives this
evidence, and the project's IR split check takes the top's own cells' figure
(``runs/ir/kaval_smj_run9_whole_*``: the maps of this run).

The top's final whole run, with that pending row, started 18:53 on commit
1c218d0 (same layout); its report is in ``kaval_smj_signoff.txt``.

Open points
===========

- The routed top has 42,827 placed cells (placement check of the whole run),
  above the 27,369 of its synthesized netlist (size check, at most 48,000,
  32,000 planned first): buffers of the timing-driven placement, hold buffers
  (448 of them from the ECO on the input lanes) and slew buffers, many on the
  scan enable and the chains.
- The scan enable is false for setup in the layout flow only, because both
  sign-off modes hold it constant.
- The input lanes hold both the top's worst setup (+13.4 ps at SS) and, in
  the flat timing, its worst hold (+0.3 ps at FF); the ECO's 25 ps hold target
  is met in the top's own timing, whose port budgets count from the top's
  registers, while the flat budgets count from all registers, pipes included.
- The drop at the pipes' own points, as the sign-off analysis models them
  (pending row).
