=======================
Hand-off views of run 8
=======================

What was run on the build of layout run 8 of the top and of the pipe's layout
of the same commit (21d9a37): the cache folder ``build2`` that ``build`` links
to. The targets ran on a hard-linked copy of that folder, with make told to
take every layout and synthesis file as made (``-o``), because the copy's
content stamps name the original folder and would have started the layout
again. The views, netlists and parasitics read here are those of the layout
flow (the finish stage's ``final.v``, the views' own extraction at each
corner), not those of a whole sign-off run, since no whole run of run 8
exists yet.

Liberty view against flat timing
================================

``make liberty-check`` (``scripts/liberty_vs_flat.py``): at SS and at FF the
top's Liberty view of that corner is timed as one cell in a wrapper, and the
top's netlist is timed flat with the four pipes' netlists and the parasitics
of every instance (``read_spef -path`` for each pipe), both under the
functional constraints that the views were written from (no driving cell,
4 fF on every output). Inputs give setup and hold at the pin, outputs the late
and early clock-to-output delay, for rising and falling data, from the clock
edge at the top's clock pin and without the clock uncertainty. The tolerance
is 5 ps. Each corner took about 25 s on 2 threads; in both flat sessions the
830 drivers without parasitics drive no load.

SS, PASS, largest difference +0.8 ps::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -178.6        -178.6     +0.0
   a_data[5]          clk       setup                  fall       -192.9        -192.9     -0.0
   a_data[5]          clk       hold                   rise       266.7         266.7      -0.0
   a_data[5]          clk       hold                   fall       288.6         288.6      +0.0
   b_valid[3]         clk       setup                  rise       -128.3        -128.3     -0.0
   b_valid[3]         clk       setup                  fall       -124.9        -124.9     -0.0
   b_valid[3]         clk       hold                   rise       224.9         224.9      +0.0
   b_valid[3]         clk       hold                   fall       230.8         230.8      +0.0
   res_tready         clk       setup                  rise       -41.4         -41.4      +0.0
   res_tready         clk       setup                  fall       -29.1         -29.1      +0.0
   res_tready         clk       hold                   rise       284.9         284.9      -0.0
   res_tready         clk       hold                   fall       287.5         287.5      +0.0
   ring_in_data[17]   ring_clk  setup                  rise       98.8          98.8       -0.0
   ring_in_data[17]   ring_clk  setup                  fall       104.3         104.3      +0.0
   ring_in_data[17]   ring_clk  hold                   rise       -55.4         -55.4      -0.0
   ring_in_data[17]   ring_clk  hold                   fall       -54.7         -54.7      -0.0
   a_credit[1]        clk       clock-to-output late   rise       706.3         705.5      +0.8
   a_credit[1]        clk       clock-to-output late   fall       709.7         709.2      +0.6
   a_credit[1]        clk       clock-to-output early  rise       616.6         616.8      -0.2
   a_credit[1]        clk       clock-to-output early  fall       619.2         619.5      -0.2
   b_ready[2]         clk       clock-to-output late   rise       639.0         638.4      +0.6
   b_ready[2]         clk       clock-to-output late   fall       617.6         617.1      +0.6
   b_ready[2]         clk       clock-to-output early  rise       561.6         561.9      -0.3
   b_ready[2]         clk       clock-to-output early  fall       542.1         542.4      -0.3
   res_tdata[200]     clk       clock-to-output late   rise       682.2         681.4      +0.8
   res_tdata[200]     clk       clock-to-output late   fall       668.8         668.0      +0.8
   res_tdata[200]     clk       clock-to-output early  rise       592.0         592.2      -0.2
   res_tdata[200]     clk       clock-to-output early  fall       580.3         580.6      -0.3
   res_tvalid         clk       clock-to-output late   rise       706.0         705.4      +0.6
   res_tvalid         clk       clock-to-output late   fall       693.5         692.8      +0.6
   res_tvalid         clk       clock-to-output early  rise       613.7         614.1      -0.4
   res_tvalid         clk       clock-to-output early  fall       602.4         602.6      -0.3
   ring_out_data[10]  ring_clk  clock-to-output late   rise       237.0         237.0      -0.0
   ring_out_data[10]  ring_clk  clock-to-output late   fall       232.3         232.4      -0.0
   ring_out_data[10]  ring_clk  clock-to-output early  rise       208.2         208.2      -0.1
   ring_out_data[10]  ring_clk  clock-to-output early  fall       203.7         203.8      -0.1

FF, PASS, largest difference +0.5 ps::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -164.4        -164.4     -0.0
   a_data[5]          clk       setup                  fall       -169.1        -169.1     -0.0
   a_data[5]          clk       hold                   rise       221.9         221.9      -0.0
   a_data[5]          clk       hold                   fall       232.2         232.2      +0.0
   b_valid[3]         clk       setup                  rise       -104.0        -104.0     -0.0
   b_valid[3]         clk       setup                  fall       -99.8         -99.8      -0.0
   b_valid[3]         clk       hold                   rise       170.0         170.0      +0.0
   b_valid[3]         clk       hold                   fall       169.6         169.6      +0.0
   res_tready         clk       setup                  rise       -71.0         -71.1      +0.0
   res_tready         clk       setup                  fall       -63.5         -63.5      +0.0
   res_tready         clk       hold                   rise       222.8         222.7      +0.0
   res_tready         clk       hold                   fall       226.8         226.8      -0.0
   ring_in_data[17]   ring_clk  setup                  rise       41.4          41.4       -0.0
   ring_in_data[17]   ring_clk  setup                  fall       37.4          37.4       -0.0
   ring_in_data[17]   ring_clk  hold                   rise       -18.2         -18.2      -0.0
   ring_in_data[17]   ring_clk  hold                   fall       -11.0         -11.0      +0.0
   a_credit[1]        clk       clock-to-output late   rise       472.5         472.1      +0.4
   a_credit[1]        clk       clock-to-output late   fall       480.9         480.6      +0.3
   a_credit[1]        clk       clock-to-output early  rise       413.6         413.6      -0.1
   a_credit[1]        clk       clock-to-output early  fall       421.0         421.2      -0.2
   b_ready[2]         clk       clock-to-output late   rise       400.3         400.0      +0.3
   b_ready[2]         clk       clock-to-output late   fall       396.7         396.4      +0.3
   b_ready[2]         clk       clock-to-output early  rise       350.6         350.9      -0.2
   b_ready[2]         clk       clock-to-output early  fall       347.4         347.6      -0.2
   res_tdata[200]     clk       clock-to-output late   rise       416.2         415.7      +0.5
   res_tdata[200]     clk       clock-to-output late   fall       415.5         415.0      +0.5
   res_tdata[200]     clk       clock-to-output early  rise       362.0         362.2      -0.1
   res_tdata[200]     clk       clock-to-output early  fall       361.2         361.3      -0.2
   res_tvalid         clk       clock-to-output late   rise       433.8         433.4      +0.3
   res_tvalid         clk       clock-to-output late   fall       433.1         432.7      +0.3
   res_tvalid         clk       clock-to-output early  rise       377.3         377.7      -0.3
   res_tvalid         clk       clock-to-output early  fall       376.9         377.2      -0.3
   ring_out_data[10]  ring_clk  clock-to-output late   rise       118.7         118.7      +0.0
   ring_out_data[10]  ring_clk  clock-to-output late   fall       117.1         117.1      +0.0
   ring_out_data[10]  ring_clk  clock-to-output early  rise       104.2         104.2      -0.0
   ring_out_data[10]  ring_clk  clock-to-output early  fall       102.8         102.8      -0.0

The inputs agree to 0.1 ps: their paths end at the top's own port registers,
whose clock tree the view holds. The outputs differ by up to 0.8 ps, where the
view's tables take the output load as a lumped capacitance.

The check on a bad input
------------------------

The same script, with the SS view against the flat timing at FF (FF
libraries and parasitics), failed as it should: all 36 figures beyond the
tolerance, exit status 1. Some of its rows and its verdict::

   Port               Clock     Figure                 Data edge  Liberty (ps)  Flat (ps)  Difference (ps)
   -----------------  --------  ---------------------  ---------  ------------  ---------  ---------------
   a_data[5]          clk       setup                  rise       -178.6        -164.4     -14.2
   a_data[5]          clk       setup                  fall       -192.9        -169.1     -23.8
   a_data[5]          clk       hold                   rise       266.7         221.9      +44.8
   a_data[5]          clk       hold                   fall       288.6         232.2      +56.4
   a_credit[1]        clk       clock-to-output late   rise       706.3         472.1      +234.2
   a_credit[1]        clk       clock-to-output late   fall       709.7         480.6      +229.1
   a_credit[1]        clk       clock-to-output early  rise       616.6         413.6      +202.9
   a_credit[1]        clk       clock-to-output early  fall       619.2         421.2      +198.1

   Liberty view against flat timing, kaval_smj func FF: 36 figures of 9 ports, largest difference +272.6 ps
   (res_tvalid clock-to-output late, rise), tolerance 5 ps: FAIL

Derates in the views
--------------------

The views hold their delay arcs without the 5% cell derates of the
constraints they were written from, and their setup and hold arcs with them.
Timed under the constraints' derates (late 1.05, early 0.95), the SS view gives
709.7 ps late and 619.2 ps early for ``a_credit[1]`` falling, against 709.2
and 619.5 ps flat; with the derates set to 1.0 the same view gives 675.9 and
651.8 ps. A reader of the views has to derate the block's arcs as the block's
constraints do, or its clock-to-output times come out about 5% short (late)
and long (early). The rising setup figure of ``a_data[5]`` was the same with
and without the derates (hold was not tried).

Hand-off constraints
====================

``make handoff`` wrote each level's constraints of each mode with
``scripts/handoff_sdc.py`` and read each file back alone (no mode in the
environment) on the same layout: the slack of every port at its worst corner
(582 ports of the pipe, 1,632 of the top) and the worst slacks were the same
as from the level's own constraints in that mode.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Commands
     - Worst setup and hold slack over SS, TT and FF (ps)
   * - ``smj_pipe``, func
     - 20
     - +29.3, +1.1
   * - ``smj_pipe``, shift
     - 20
     - +5,673.2, +1.1
   * - ``kaval_smj``, func
     - 39
     - +28.3, +10.1
   * - ``kaval_smj``, shift
     - 39
     - +462.1, +10.1

These sessions time the layout flow's netlists with the pipe's Liberty views
and the flow's extraction, so their slacks are not the sign-off's.

The comparison failed three times before the files were right, each time on a
fault of the writer: the second interpreter, in which the constraints are
evaluated, did not see the mode (no case analysis on ``scan_en``; 5,980 port
slacks differed); two slacks of INF were compared as numbers; and the
reference register taken after the constraints had been read differed from
the one that the constraints chose while being read, before their derates (up
to 0.05 ps on every port). A file of the functional mode checked against the
shift mode (``--check``) failed the pipe's comparison on 1,164 port slacks.

The MANIFEST of each level lists 12 files: GDS, LEF, netlist, scan chain
order, Liberty and parasitics at SS, TT and FF, and the constraints of both
modes. A second ``make handoff`` right after the first redid nothing.
