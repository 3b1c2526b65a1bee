==========
Port paths
==========

The ten worst port paths of the top in setup at SS and in hold at FF, flat
(the top's netlist with the four pipes' netlists and every instance's
parasitics) and in the top's own timing (the pipes as their Liberty views of
the same corner), before and after release 1.0.1. ``make port-paths`` writes
each table (``scripts/port_paths.py`` on the sessions of
``scripts/flat_timing.py``); it requires a flat hold of at least 5 ps at FF on
every port and the top's own setup at SS no worse than release 1.0's 13.4 ps.

Release 1.0: layout run 9
=========================

The sessions read the final whole runs of release 1.0 (commit 72cc2e9; the
pipe's run of 17:40 and the top's of 18:53 on 2026-12-20) and the pipe's
Liberty views of the same build. The check fails on them:

.. code-block:: text

   setup at SS: the 10 worst ports, slack in ps
     port                   flat      top  register
     a_valid[3]             39.6     13.5  u_input_a.port_valid_q[3]$_SDFF_PP0_/D
     a_data[488]            50.6     24.5  u_input_a.port_data_q[488]$_DFF_P_/D
     b_data[397]            67.7     41.6  u_input_b.port_data_q[397]$_DFF_P_/D
     a_valid[1]             75.8     49.7  u_input_a.port_valid_q[1]$_SDFF_PP0_/D
     b_data[390]            78.2     52.1  u_input_b.port_data_q[390]$_DFF_P_/D
     a_data[485]            79.2     53.1  u_input_a.port_data_q[485]$_DFF_P_/D
     b_data[406]            80.3     54.1  u_input_b.port_data_q[406]$_DFF_P_/D
     a_data[505]            80.7     54.5  u_input_a.port_data_q[505]$_DFF_P_/D
     a_data[474]            82.7     56.6  u_input_a.port_data_q[474]$_DFF_P_/D
     b_data[417]            84.8     58.6  u_input_b.port_data_q[417]$_DFF_P_/D
   hold at FF: the 10 worst ports, slack in ps
     port                   flat      top  register
     b_data[257]             0.3     25.3  u_input_b.port_data_q[257]$_DFF_P_/D
     b_data[5]               0.5     25.5  u_input_b.port_data_q[5]$_DFF_P_/D
     a_data[336]             2.5     27.6  u_input_a.port_data_q[336]$_DFF_P_/D
     scan_in[54]             3.8     28.8  u_result_buffer.meta[1598]$_DFFE_PP_/SI
     b_last[1]               3.8     28.9  u_input_b.port_last_q[1]$_DFF_P_/D
     a_data[394]             4.3     29.4  u_input_a.port_data_q[394]$_DFF_P_/D
     a_cnt[5]                4.8     29.9  u_input_a.port_cnt_q[5]$_DFF_P_/D
     a_data[510]             4.8     29.9  u_input_a.port_data_q[510]$_DFF_P_/D
     a_data[79]              4.9     29.9  u_input_a.port_data_q[79]$_DFF_P_/D
     b_data[349]             4.9     29.9  u_input_b.port_data_q[349]$_DFF_P_/D
   flat hold at FF, every port: worst 0.3 ps at b_data[257] (at least 5): FAIL
   top's own setup at SS, every port: worst 13.5 ps at a_valid[3] (at least 13.4): PASS
   port paths: FAIL

The two worst paths, read in those sessions:

- ``a_valid[3]`` into ``u_input_a.port_valid_q[3]`` (top's own setup at SS
  +13.5 ps, +13.4 ps in the sign-off run): the port lies on the west edge at
  (0.04, 31.9) um, and the placer had put the register's reset gate (an
  ``AND2x2`` of the synchronous reset) and so the register 402 um east of it,
  halfway to pipe 3's pins: the input stage's two registers of a lane had
  shared the way to the far pipe between them. The path was a ``BUFx6f`` at
  the port, two ``BUFx12f`` repeaters on 29 and 26 fF of wire (72 and 116 ps)
  and the reset gate (96 ps), 370 ps at SS.
- ``b_data[257]`` into ``u_input_b.port_data_q[257]`` (flat hold at FF
  +0.3 ps, top's own +25.3 ps): the path holds a repair buffer and the two
  delay buffers of the ECO, which met its 25 ps target in the top's own
  timing. The budgets there count from the mean clock arrival of the top's
  registers; flat they count from the mean of all registers, six in seven of
  them in the pipes, and the ECO's clock balance, which had brought the
  middle of the top's sinks (result memories included) to the middle of the
  pipes' sinks (register files included), clocked the top's registers about
  30 ps after the pipes' at both corners (flat arrivals of run 9: 433 against
  401 ps at SS, 293 against 264 ps at FF). The flat hold of every port was
  short by that amount.

The changes of release 1.0.1
============================

- The first register of every lane input and the last of every lane output
  sit in a fenced strip along the west edge beside their pin group (1,080
  registers in two strips of 4.32 um, ``flow/kaval_smj/place.tcl``), so that
  a port path is the pin, its buffer and the register; the way to the far
  pipes lies between the input stage's two registers, which have a whole
  cycle for it.
- The ECO's clock balance brings the mean of the top's registers to the
  mean of the pipes' registers at SS (each pipe's registers at its clock
  pin's arrival plus the pipe's mean register insertion, which the pipe's
  view session of each corner measures with the top's tap buffer at the
  pin), trying a ``BUFx2`` of each threshold voltage and keeping the one
  that leaves the least difference.
- The ECO's port hold target is set on the flat timing: 15 ps flat, plus
  the amount by which the top's register mean lies after the block's at FF
  in the ECO's own session (the pipe's tree and the top's scale differently
  from SS to FF), and three rounds of delay buffers.

Release 1.0.1: layout run 10
============================

The sessions read the whole runs of release 1.0.1 (commit 013490f), which
``make signoff`` made from an empty build folder in a clean clone (the pipe's
run of 03:22 and the top's of 03:40 on 2026-12-21), in that ``make
signoff``'s own checks:

.. code-block:: text

   setup at SS: the 10 worst ports, slack in ps
     port                   flat      top  register
     res_tdata[153]         68.9     86.1  u_axis_out.res_tdata[153]$_DFFE_PP_/QN
     res_tready             85.3     76.3  u_axis_out.skid_count[1]$_SDFF_PP0_/D
     scan_out[18]           81.7     83.2  u_pipe1/u_result_fifo.res_data[1]$_SDFF_PP0_/QN
     scan_out[7]            84.3     85.4  u_pipe0/u_result_fifo.res_data[133]$_SDFF_PP0_/QN
     b_data[416]            94.4     85.5  u_input_b.port_data_q[416]$_DFF_P_/D
     scan_out[30]           85.8     87.3  u_pipe2/u_result_fifo.res_data[1]$_SDFF_PP0_/QN
     scan_out[6]            86.5     87.9  u_pipe0/u_result_fifo.res_data[1]$_SDFF_PP0_/QN
     a_data[397]            96.0     87.0  u_input_a.port_data_q[397]$_DFF_P_/D
     a_data[402]            97.9     88.9  u_input_a.port_data_q[402]$_DFF_P_/D
     scan_out[42]           89.1     90.6  u_pipe3/u_result_fifo.res_data[1]$_SDFF_PP0_/QN
   hold at FF: the 10 worst ports, slack in ps
     port                   flat      top  register
     b_data[457]             0.7     22.8  u_input_b.port_data_q[457]$_DFF_P_/D
     b_data[471]             1.2     23.2  u_input_b.port_data_q[471]$_DFF_P_/D
     a_data[463]             2.0     24.0  u_input_a.port_data_q[463]$_DFF_P_/D
     b_data[461]             2.5     24.5  u_input_b.port_data_q[461]$_DFF_P_/D
     a_data[466]             3.0     25.1  u_input_a.port_data_q[466]$_DFF_P_/D
     b_data[460]             3.3     25.4  u_input_b.port_data_q[460]$_DFF_P_/D
     a_data[435]             3.3     25.4  u_input_a.port_data_q[435]$_DFF_P_/D
     b_data[410]             3.4     25.4  u_input_b.port_data_q[410]$_DFF_P_/D
     b_data[350]             3.4     25.4  u_input_b.port_data_q[350]$_DFF_P_/D
     a_data[349]             3.6     25.7  u_input_a.port_data_q[349]$_DFF_P_/D
   flat hold at FF, every port: worst 0.7 ps at b_data[457] (at least 5): FAIL
   top's own setup at SS, every port: worst 76.3 ps at res_tready (at least 13.4): PASS
   port paths: FAIL

The top's port setup at SS is now at least +76.3 ps (+13.4 ps in release 1.0),
and the lane inputs' paths are a few tens of picoseconds long. The flat hold at
FF is still short: +0.7 ps at ``b_data[457]``, against +22.8 ps for the same
path in the top's own timing, so the check fails and the target of at least
+5 ps is not met. Two estimates in the ECO fell short, both read from the
layout flow's own session and its own extraction:

- The ECO's session gave every port path at least its target of 31.9 ps at
  FF, while the sign-off extraction of the same layout gives the top's own
  timing +22.8 ps on the worst: the flow's parasitics read these short port
  paths about 9 ps slower at FF than the sign-off's.
- The ECO put the top's register mean 16.9 ps after the block's at FF (each
  pipe's registers at its clock pin's arrival plus its mean insertion from
  the pipe's view session); flat and top timing of the same path differ by
  22.1 ps on the sign-off parasitics.

The same layout on the flow's own parasitics read +8.3 ps of flat port hold
(``make port-paths`` on the views' parasitics in the main build folder), which
is what the ECO aimed at. The next step is a hold target that holds on the
sign-off extraction: the ECO's margin for the extraction difference and the
offset measured, not estimated, for instance from a flat session of the
routed top and pipes inside the ECO stage.

Release 1.0.1: layout run 11
============================

Two causes of run 10's shortfall were found by reading the ECO's session
against the sign-off sessions on the same layout:

- Extraction. laypnr's own extraction of run 10's final layout, with the
  kit's rules, read 1% less resistance and 5% more capacitance than the
  extraction that sign-off makes (the machine's openroad, from the layout's
  DEF, with the kit's via resistances); the second gives sign-off's
  parasitics net for net. On the top's worst setup path the two read
  -2.3 ps and +6.4 ps (+6.7 ps in the sign-off run).
- The budgets' reference register. The SDC picks the register whose clock
  arrives nearest the mean (``at_mean_arrival``) when it is read. The ECO
  read it before any parasitics, and timed the port budgets against a
  register that lay off the mean on the extracted wires; the sign-off
  sessions and the project's checks read the SDC after the parasitics. On
  layout run 11d this put the ECO's port hold 15 ps above the top's own
  figure in the check.

Changes (``flow/lib/procs.tcl``, ``flow/kaval_smj/eco.tcl``,
``flow/kaval_smj/place.tcl``):

- Every extraction of the top and of the pipe's views is the one that
  sign-off makes (``extract_wires``), and the ECO reads the SDC again after
  each one.
- The ECO's hold rounds take, beside the port paths under the flat target
  plus the top's lead at FF, every other path under 12 ps at FF; the clock
  and global-route stages repair hold on estimated wires, and on run 11d
  scan shift paths of the input stage had -4.5 ps on the extracted ones.
- Hold buffers of those stages come out of paths under 40 ps of setup at SS
  where the hold that is left keeps 12 ps: on run 11d the reset's paths into
  pipe 3's status registers ran through five of them, with 117.6 ps of hold
  at FF and -7.0 ps of setup at SS.
- Each pipe's counters sit at its status pins, and the collector's
  arbitration and the snapshot's handshake in the middle channel (the
  status paths of run 10, and what moving the counters did to the rest).

Each attempt below is a full layout of the top on the same pipe; the figures
come from the project's flat sessions (``make port-paths timing-flat``) on the
layout's own final netlists and view parasitics, which are sign-off's
extraction from run 11 on (run 10: sign-off's whole runs).

.. list-table::
   :header-rows: 1

   * - Layout run
     - Change
     - Flat port hold, FF
     - Top's port setup, SS
     - Flat setup, SS
     - Top's setup, SS
   * - 10 (release 1.0.1's first)
     - port register fence, ECO target from laypnr's session
     - +0.7 ps
     - +76.3 ps
     - +21.9 ps
     - +6.7 ps
   * - 11a
     - sign-off's extraction in the flow, counters at the status pins
     - not run
     - not run
     - not run
     - -2.2 ps (the collector's arbitration, moved to the north strip)
   * - 11c
     - arbitration fenced in the middle channel
     - +12.9 ps
     - +36.0 ps
     - +18.0 ps (snapshot acknowledge to pipe 1's counters)
     - +18.0 ps
   * - 11d
     - snapshot handshake fenced beside it
     - -3.0 ps
     - +54.6 ps
     - not run
     - -7.0 ps (reset through five hold buffers)
   * - 11e
     - SDC read after each extraction, hold buffers out under 15 ps, internal hold
     - +13.2 ps
     - +54.8 ps
     - +16.6 ps
     - +16.6 ps
   * - 11f (final)
     - hold buffers out under 40 ps
     - +13.3 ps
     - +54.8 ps
     - +45.7 ps
     - +45.7 ps

Run 11b stopped twice: at global placement, since the placer counts no free
area for a fence under the middle channel's soft blockage (GPL-0303; the
blockage is now cut round the fence), and at global routing on a chain port
that the scan stage had put on a pipe chain port's place (GRT-0080; the scan
stage now keeps clear of every other south pin). In run 11f the ECO's estimate of the top's lead over
the block's mean at FF was 12.3 ps, and flat and top timing of the worst port
differ by 14.2 ps.

The final layouts (run 11f, commit 84fce1d) in the sessions of ``make
signoff``'s own checks, on the whole runs' files from an empty build folder in
a clean clone (the pipe's run of 08:38 and the top's of 08:56 on
2026-12-21):

.. code-block:: text

   setup at SS: the 10 worst ports, slack in ps
     port                   flat      top  register
     scan_out[19]           66.1     54.8  u_pipe1/u_result_fifo.res_data[133]$_SDFF_PP0_/QN
     scan_out[18]           66.8     55.8  u_pipe1/u_result_fifo.res_data[1]$_SDFF_PP0_/QN
     scan_out[31]           88.9     56.9  u_pipe2/u_result_fifo.res_data[133]$_SDFF_PP0_/QN
     scan_out[30]           89.5     57.8  u_pipe2/u_result_fifo.res_data[1]$_SDFF_PP0_/QN
     scan_out[7]            74.1     58.9  u_pipe0/u_result_fifo.res_data[133]$_SDFF_PP0_/QN
     scan_out[17]           70.3     59.3  u_pipe1/u_result_fifo.res_data[96]$_SDFF_PP0_/QN
     scan_out[44]           72.0     60.7  u_pipe3/u_result_fifo.res_end[0]$_SDFF_PP0_/QN
     scan_out[32]           92.9     61.0  u_pipe2/u_result_fifo.res_end[0]$_SDFF_PP0_/QN
     scan_out[8]            76.3     61.1  u_pipe0/u_result_fifo.res_end[0]$_SDFF_PP0_/QN
     scan_out[41]           72.8     61.8  u_pipe3/u_result_fifo.res_data[96]$_SDFF_PP0_/QN
   hold at FF: the 10 worst ports, slack in ps
     port                   flat      top  register
     a_data[30]             13.3     27.5  u_input_a.port_data_q[30]$_DFF_P_/D
     a_data[495]            13.3     27.6  u_input_a.port_data_q[495]$_DFF_P_/D
     a_data[358]            13.3     27.6  u_input_a.port_data_q[358]$_DFF_P_/D
     a_data[260]            13.4     27.6  u_input_a.port_data_q[260]$_DFF_P_/D
     a_data[222]            13.4     27.6  u_input_a.port_data_q[222]$_DFF_P_/D
     a_data[309]            13.4     27.6  u_input_a.port_data_q[309]$_DFF_P_/D
     a_cnt[8]               13.4     27.6  u_input_a.port_cnt_q[8]$_DFF_P_/D
     a_data[204]            13.4     27.6  u_input_a.port_data_q[204]$_DFF_P_/D
     b_data[459]            13.4     27.6  u_input_b.port_data_q[459]$_DFF_P_/D
     b_data[490]            13.5     27.7  u_input_b.port_data_q[490]$_DFF_P_/D
   flat hold at FF, every port: worst 13.3 ps at a_data[30] (at least 5): PASS
   top's own setup at SS, every port: worst 54.8 ps at scan_out[19] (at least 13.4): PASS
   port paths: PASS

Against release 1.0.1's first layouts (run 10, above), the worst flat port
hold at FF went from +0.7 ps to +13.3 ps (the ten worst within 0.2 ps of
each other, where the ECO's rounds brought them to its target);
the top's own setup at SS of the ports went from +76.3 ps to +54.8 ps, now
on the pipes' chain outputs ``scan_out`` through the top, against release
1.0's +13.4 ps.

Release 1.0.1: layout run 12
============================

Run 11 held every port figure but left the flat clock skew above release
1.0's. Its flat sessions put the latest sink at a register file of pipe 3
(522.1 ps at SS) and the earliest at a port register of the input stage
(457.4 ps), 17.6 ps before the pipes' own first register: the ECO had
brought the mean of the top's registers to the pipes' register mean, and
had taken one buffer before each side's root to do so, which moved every
pipe sink 14.7 ps later for nothing. Each run below changes only the ECO
(``flow/kaval_smj/eco.tcl``) and starts from run 11's routed top.

.. list-table::
   :header-rows: 1

   * - Layout run
     - Change
     - Flat skew and insertion, SS
     - Flat skew and insertion, FF
     - Flat port hold, FF; top's port setup, SS
     - Flat setup, SS
   * - 11f (above)
     - register means brought together at SS
     - 64.7 ps, 522.1 ps
     - 51.4 ps, 356.0 ps
     - +13.3 ps; +54.8 ps
     - +45.7 ps
   * - 12a
     - the balance keeps the step that leaves the least flat skew at SS (one BUFx2 of SLVT before the top's register root), the register means within 15 ps
     - 48.1 ps, 505.4 ps
     - 61.6 ps, 356.0 ps
     - +13.6 ps; +71.4 ps
     - +18.8 ps (reset into ``u_input_a.port_valid_q[3]``)
   * - 12b
     - a port path's hold buffer goes before the first cell past the port's buffer, not before the register
     - 48.1 ps, 505.4 ps
     - 61.6 ps, 356.0 ps
     - +12.0 ps; +70.8 ps
     - +45.6 ps
   * - 12c (final)
     - the balance judges the worse of SS and FF and tries the larger SLVT buffers too (one BUFx6f of SLVT before the top's register root)
     - 55.2 ps, 505.8 ps
     - 57.8 ps, 352.5 ps
     - +9.7 ps; +66.0 ps
     - +45.6 ps
   * - 12d
     - 12c, and the kept buffer may be swapped for any of 23 other buffers of SLVT or LVT
     - same choice as 12c
     - same choice as 12c
     - not run
     - not run

In run 12a the port registers' hold target rose with the top's lead over the
block's mean at FF (35.6 ps in the ECO's session, 27.4 ps in run 11), the
ECO's first round put a delay buffer before 982 port registers' inputs, and
in the valid registers that input comes after the synchronous reset's gate:
the reset's path into ``u_input_a.port_valid_q[3]`` lost 26 ps of setup. From
run 12b a port path's buffer goes before the first cell input past the port's
own buffer (``hold_buffer_pin``), so that it delays the port's path alone; it
took three rounds and 1,372 buffers. Run 12c's balance leaves the top's
registers 2.6 ps after the pipes' register mean at SS (run 12b: 9.0 ps), its
port hold target was 32.7 ps, and it took 1,021 buffers. Run 12d was stopped
once its balance had made run 12c's choice: no swap lowered the worse
corner's skew by 0.5 ps.

The flat skew at FF, which the clock check reports without judging, stays
0.6 ps above release 1.0's 57.2 ps in run 12c; every other clock figure of
release 1.0 is held. Among the three balances (runs 12a, 12c and 12d) the
least skew at the worse corner is run 12c's. What limits it: the top's own
tree spreads over 40 ps at FF (its latest sinks are the collector's
arbitration registers in the middle channel, 330 to 334 ps in run 12b, against
a bulk of the top's sinks below 325 ps), the pipes' sinks over 41 ps, and the
two trees scale differently from SS to FF; the fastest step before the top's
root adds 13 ps at SS and 8 ps at FF, and the skew at FF falls only as the
skew at SS rises.

The final layouts (run 12c, commit 0bc2a33) in the sessions of ``make
signoff``'s own checks, on the whole runs' files from an empty build folder in
a clean clone (the pipe's run of 12:10 and the top's of 12:46 on
2026-12-21):

.. code-block:: text

   setup at SS: the 10 worst ports, slack in ps
     port                   flat      top  register
     scan_out[19]           71.3     66.0  u_pipe1/u_result_fifo.res_data[133]$_SDFF_PP0_/QN
     scan_out[18]           72.0     67.0  u_pipe1/u_result_fifo.res_data[1]$_SDFF_PP0_/QN
     scan_out[31]           69.4     68.2  u_pipe2/u_result_fifo.res_data[133]$_SDFF_PP0_/QN
     scan_out[30]           70.0     69.1  u_pipe2/u_result_fifo.res_data[1]$_SDFF_PP0_/QN
     scan_out[7]            71.4     70.2  u_pipe0/u_result_fifo.res_data[133]$_SDFF_PP0_/QN
     scan_out[17]           75.4     70.5  u_pipe1/u_result_fifo.res_data[96]$_SDFF_PP0_/QN
     scan_out[44]           93.9     71.9  u_pipe3/u_result_fifo.res_end[0]$_SDFF_PP0_/QN
     scan_out[32]           73.4     72.2  u_pipe2/u_result_fifo.res_end[0]$_SDFF_PP0_/QN
     scan_out[8]            73.5     72.4  u_pipe0/u_result_fifo.res_end[0]$_SDFF_PP0_/QN
     scan_out[41]           94.8     73.1  u_pipe3/u_result_fifo.res_data[96]$_SDFF_PP0_/QN
   hold at FF: the 10 worst ports, slack in ps
     port                   flat      top  register
     a_data[111]             9.7     29.2  u_input_a.port_data_q[111]$_DFF_P_/D
     a_cnt[1]                9.9     29.4  u_input_a.port_cnt_q[1]$_DFF_P_/D
     b_data[190]            12.1     31.6  u_input_b.port_data_q[190]$_DFF_P_/D
     a_data[401]            12.3     31.8  u_input_a.port_data_q[401]$_DFF_P_/D
     a_data[206]            13.1     32.6  u_input_a.port_data_q[206]$_DFF_P_/D
     b_data[176]            13.2     32.7  u_input_b.port_data_q[176]$_DFF_P_/D
     a_data[418]            13.3     32.8  u_input_a.port_data_q[418]$_DFF_P_/D
     b_data[297]            13.3     32.8  u_input_b.port_data_q[297]$_DFF_P_/D
     b_data[315]            13.4     32.9  u_input_b.port_data_q[315]$_DFF_P_/D
     b_data[102]            13.5     33.0  u_input_b.port_data_q[102]$_DFF_P_/D
   flat hold at FF, every port: worst 9.7 ps at a_data[111] (at least 5): PASS
   top's own setup at SS, every port: worst 66.0 ps at scan_out[19] (at least 13.4): PASS
   port paths: PASS

Against run 11 the worst flat port hold at FF went from +13.3 ps to +9.7 ps
(at least +5 ps wanted; the ECO's target in its own session was 32.7 ps, and
flat and top timing of the worst port differ by 19.5 ps), and the top's own
setup at SS of the ports from +54.8 ps to +66.0 ps, against release 1.0's
+13.4 ps.
