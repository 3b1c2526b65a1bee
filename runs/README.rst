====
Runs
====

Each run that decided something has a record here: ``smj_pipe_back_end.rst``
for the pipe after placement, ``kaval_smj_layout.rst`` for the top after
placement, ``smj_pipe_signoff.txt`` for the pipe's last whole sign-off run,
``kaval_smj_signoff.txt`` for the top's last whole run and its run of drc and ir alone,
``own_checks.txt`` for the project's own checks on the final layouts, and
``signoff.csv`` for the figures that the sign-off command
recorded. The pictures are drawn from each stage's DEF. Figures through the
register files and the result memories rest on their typical-only Liberty and
are estimates. Setup slack is at SS and hold slack at FF in the functional
mode. Overflow is the global router's, and DRC counts markers beyond the stock
ones of the kit's deck.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - pipe, first placement (``make place-pipe``, commit 63e29cf)
     - placement
     - +14.9 ps (ideal clock)
     - 0
     - not timed
     - 0
     - not routed
     - core 143.10 um square, 53.9% used
   * - pipe, first whole sign-off (after commit 883d9de)
     - GDS
     - +85.7 ps
     - 0
     - +2.2 ps
     - 0
     - 1 (V0.M1.AUX.3)
     - 9,524 um2 of cells
   * - pipe, signal routing on M2 to M6 (commit 3c922ec)
     - GDS, drc and routing checks only
     - +74.2 ps (router's extraction)
     - 0
     - +0.8 ps (router's extraction)
     - 0
     - 0
     - as above
   * - pipe, widened register-file straps (whole sign-off, commit 35d01f5)
     - GDS, whole run
     - +37.7 ps
     - 0
     - +3.6 ps
     - 0
     - 0
     - 9,500.6 um2 of cells, 62.2% with the register files
   * - pipe, whole sign-off with the review run (04:40, commit 928194d)
     - GDS, whole run
     - +37.7 ps
     - 0
     - +3.6 ps
     - 0
     - 0
     - same layout as commit 35d01f5
   * - top, runs 1 to 6
     - see ``kaval_smj_layout.rst``
     -
     -
     -
     -
     -
     -

The pipe's last whole run passed every check but the mutants, which stay open
at 24 of 30 (the bar is 26), and gate-level simulation, whose only failing
item was a pending row made out of date by the run itself. Its static drop is
0.52% on VSS and 0.48% on VDD against the pipe's share of 1.2%, and its power
on the workload at TT is 257.7 mW, of which the register files take 228.6 mW.
