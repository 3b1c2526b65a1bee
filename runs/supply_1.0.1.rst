=========================================
Supply of the pipes: release 1.0.1 record
=========================================

Release 1.0 fed the pipe's own drop analysis over its 27 M6 pin shapes a net
as ideal sources along their whole 148 um, while the top's analysis put each
pipe's current at the middle of each of those shapes (design review, findings
S1 and S2). In release 1.0.1 the pipe's supply pins are one short M6 shape at
each landing of the top's M7 straps, and the top draws those straps over each
pipe in the pipe's own frame, so that both analyses are fed, and put the
pipe's current, where the top delivers it.

The landings
============

``make landings`` on the final top of release 1.0.1 (layout run 10, commit
013490f), from the top's final DEF and the pipe's routed abstract:

.. code-block:: text

   supply landings of smj_pipe in build/kaval_smj/layout/final.def: pin shapes on M6 from build/smj_pipe/layout/smj_pipe_routed.lef, straps on M7
   instance  orient  net  pins  landings  columns  pitch um  no strap  no via  other net
   u_pipe0   N       VDD  1431  1431      27       5.4000    0         0       0
   u_pipe0   N       VSS  1458  1458      27       5.4000    0         0       0
   u_pipe1   N       VDD  1431  1431      27       5.4000    0         0       0
   u_pipe1   N       VSS  1458  1458      27       5.4000    0         0       0
   u_pipe2   FS      VDD  1431  1431      27       5.4000    0         0       0
   u_pipe2   FS      VSS  1458  1458      27       5.4000    0         0       0
   u_pipe3   FS      VDD  1431  1431      27       5.4000    0         0       0
   u_pipe3   FS      VSS  1458  1458      27       5.4000    0         0       0
   supply landings: PASS

Each landing is a 0.544 x 0.288 um M6 pin under an M7 strap of its net, with
a via array between them; the four instances' landings are the same in the
pipe's frame (27 columns 5.4 um apart, 53 ``VDD`` and 54 ``VSS`` straps).

The drop, before and after
==========================

Each figure is the sign-off command's static drop on the workload at TT, in
percent of 0.7 V, with 1.2 mW added to each register file and 5 mW to each
result memory. The top's figure at its own cells leaves the four pipe
instances out; at the landings it is the voltage that the top's analysis
reports for each pipe instance, where it puts that pipe's current. The sum is
the pipe's drop from its landings plus the top's at the landings, rail by
rail (``make ir-split``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Pipe's feed
     - Pipe, VDD and VSS (limit 0.7)
     - Top, own cells (limit 1.3)
     - Top, at the pipes (limit 1.3)
     - Sum (limit 2)
     - Runs
   * - Release 1.0 (run 9, commit 72cc2e9)
     - 27 M6 pins a net, each a whole 148 um strap, fed along its length
     - 0.484 and 0.523
     - 0.576 and 0.675
     - 9.08 and 9.03, at the middle of the pins (the pending row of
       release 1.0)
     - not defined: neither level judged the feed
     - whole runs of 17:40 and 18:53 on 2026-12-20
   * - First landing feed (M6 straps every 5.4 um, landings every 10.8 um,
       commit b7e54c5)
     - 378 pins a net, 14 columns
     - 1.57 and 1.57, at the register files
     - not run with the pipes' current
     - not run
     - over 2 on the pipe's figure alone
     - ``signoff run --only ir`` of the pipe, 01:13 to 01:27 on 2026-12-21
   * - Release 1.0.1 (run 10, commit 013490f)
     - 1,431 and 1,458 pins, 27 columns
     - 0.498 and 0.512, at a register file (VDD) and a clock leaf buffer (VSS)
     - 0.651 and 0.704, among the result buffer's cells beside the result memories
     - 0.140 and 0.138 (``u_pipe1`` and ``u_pipe0``)
     - 0.637 and 0.650
     - whole runs of the clean clone, pipe from 03:22, top from 03:40 on
       2026-12-21

The first landing feed put each register file's current (about 10 mA, most
of the pipe's 257 mW) into M6 straps fed only every 10.8 um, which carried it
up to 5.4 um sideways to the M5 straps over the register file: the drop map
of that run had all its worst bins at the register files (1.1% to 1.57%),
while the cells between them stayed under 0.56%. The pipe's grid was then
designed from that map: M6 straps every 2.7 um (0.288 um wide, 25% of M6)
halve the current that a strap carries, and landings every 5.4 um halve the
way it goes. The changes were first estimated apart, on the pipe's placed
layout, with the same kind of static analysis outside the flow (OpenROAD's
solver fed at the pins, with the instance powers of the pipe's power check;
that script is not part of the repository, and its figures are estimates
only): it gave 1.57% for the first feed, as the command did, 0.89% for the M6
pitch alone, 0.81% for the landing pitch alone, 0.80% for landings every
2.7 um with M6 at 5.4 um, and 0.50% for both changes, which the command then
measured (0.498% and 0.512% in the whole run). The pitch of M6 and that of
the landings both bind. The pipe's signal routing kept M2 to M6 and routed
with no marker.

Drop maps
=========

The maps (5 um bins, white at full scale) and the worst bins of both levels
on release 1.0.1 are in ``ir/``: ``smj_pipe_1.0.1_VDD`` and ``_VSS`` from the
pipe's whole run, ``kaval_smj_1.0.1_VDD`` and ``_VSS`` from the top's. Those of
release 1.0 are ``kaval_smj_run9_whole_*`` and ``kaval_smj_run9_*`` (pipes at
0 W). On the top the worst bins lie among the result buffer's cells beside
the result memories (652.3, 266.5 um), as in release 1.0; the pipe
instances' own points read 0.14% on both rails. In the pipe the worst bins
lie at the register files on ``VDD`` and at a clock leaf buffer on ``VSS``.
