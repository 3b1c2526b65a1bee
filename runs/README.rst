====
Runs
====

Each run that decided something has a record here: ``smj_pipe_back_end.rst``
for the pipe after placement, ``kaval_smj_layout.rst`` for the top after
placement, ``smj_pipe_signoff.txt`` for the pipe's last whole sign-off run,
``kaval_smj_signoff.txt`` for the top's last whole run,
``own_checks.txt`` for the project's own checks on the final layouts, ``release_1.0.txt``, ``release_1.0.1.txt``, ``release_1.0.2.txt`` and ``release_1.0.3.txt`` for the release runs, ``scan_enable.rst`` for the timing of ``scan_en`` in the shift mode, ``supply_1.0.1.rst`` for the pipes' supply at the landings, ``port_paths.rst`` for the port paths and the clock balance before and after release 1.0.1, ``ir/`` for the drop maps, ``handoff_liberty.rst`` for the check of the top's Liberty view, and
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
   * - pipe, whole sign-off on the fixed rail vias (14:42, commit 21d9a37)
     - GDS, whole run
     - +37.7 ps
     - 0
     - +3.6 ps
     - 0
     - 0
     - as above
   * - pipe, run 9: decap fill, the shared port-buffer procedure (whole sign-off from an empty build folder, 17:40, commit 72cc2e9)
     - GDS, whole run: SIGNOFF OPEN, only the mutants row (a tool row) open
     - +37.7 ps
     - 0
     - +3.6 ps
     - 0
     - 0
     - 9,500.6 um2 of cells, die 21,892 um2 (goal at most 22,000)
   * - top, run 9: grid from the current, decap fill, clock balance in the ECO (final whole run 18:53 to 19:54, commit 1c218d0)
     - GDS, whole run: SIGNOFF OPEN, the drop and levels rows (tool rows) open
     - +13.4 ps
     - 0
     - +9.4 ps
     - 0
     - 0
     - 6,454 um2 of cells, 35.5% with the macros; die 292,337 um2 (goal at most 295,000)
   * - pipe, run 10, release 1.0.1: supply pins at the landings, M6 every 2.7 um (whole run 03:22 to 03:40 on 2026-12-21, commit 013490f)
     - GDS, whole run: SIGNOFF OPEN, only the mutants row (a tool row) open
     - +74.0 ps
     - 0
     - +7.6 ps
     - 0
     - 0
     - 9,521.8 um2 of cells, die 21,892 um2
   * - top, run 10, release 1.0.1: M7 over the pipes in their frame, port registers at the pins, balance on register means (whole run 03:40 to 04:42, commit 013490f)
     - GDS, whole run: SIGNOFF OPEN, only the levels row (a tool row) open
     - +6.7 ps
     - 0
     - +10.7 ps
     - 0
     - 0
     - 6,877 um2 of cells, 35.6% with the macros; die 292,337 um2
   * - top, run 11, release 1.0.1: sign-off's extraction in the flow, counters at the status pins, arbitration and snapshot handshake in the middle channel, ECO on the extracted wires (whole run 08:56 to 09:52 on 2026-12-21, commit 84fce1d; the attempts 11a to 11f in ``port_paths.rst``)
     - GDS, whole run: SIGNOFF OPEN, only the levels row (a tool row) open
     - +45.7 ps
     - 0
     - +12.1 ps
     - 0
     - 0
     - 7,025 um2 of cells, 35.7% with the macros; die 292,337 um2
   * - top, run 12c, release 1.0.1: the ECO's clock balance on the worse corner's flat skew, port hold buffers past the port's buffer (whole run 12:46 to 14:41 on 2026-12-21, commit 0bc2a33; the attempts 12a to 12d in ``port_paths.rst``)
     - GDS, whole run: SIGNOFF OPEN, only the levels row (a tool row) open
     - +45.7 ps
     - 0
     - +12.1 ps
     - 0
     - 0
     - 7,065 um2 of cells, 35.7% with the macros; die 292,337 um2
   * - top, runs 1 to 8
     - see ``kaval_smj_layout.rst``
     -
     -
     -
     -
     -
     -

Release 1.0.1's whole runs on its final layouts (the pipe's run 10, the
top's run 12c; commit 0bc2a33, 12:10 to 14:41 on 2026-12-21, in a clean
clone beside the lock) are recorded in ``smj_pipe_signoff.txt`` and
``kaval_smj_signoff.txt``: the pipe's passed 28 checks with its mutants row
open, its drop from the landings 0.498% on VDD and 0.512% on VSS; the top's
passed 29 with its levels row open, its drop 0.66% and 0.62% at its own
cells and 0.14% at the landings. The runs of the top's run 11 (commit
84fce1d, in a clean clone where no lock lay beside it) gave the same
verdicts with 27 and 28 checks passing, +45.7 ps of setup at SS and
+12.1 ps of hold at FF; those of run 10 (commit 013490f) +6.7 ps and
+10.7 ps.
The text below describes release 1.0.

The pipe's last whole run (17:40 on commit 72cc2e9) passed 28 checks and gave
SIGNOFF OPEN with only its mutants row open: 25 of 30 caught (26 needed),
where the command's proofs of two survivors end at their CPU limit (a row
whose reason starts with 'tool:'). Its static drop is 0.52% on VSS and 0.48%
on VDD against the pipe's share of 0.7%, and its power on the workload at TT
is 257.3 mW, of which the register files take 228.3 mW.
