# Kaval-SMJ

Kaval-SMJ is a sort-merge join engine for a database query-offload
accelerator, built in ASAP7 for a core clock of 1.1 GHz (909 ps at SS, 0.63 V,
100 C). Four join pipes (`smj_pipe`, hardened as one partition and placed four
times as `u_pipe0` to `u_pipe3`) each take two sorted columns of 32-bit keys,
four keys per side per cycle, co-group duplicate keys into row ranges, merge
the two sides with a four-wide FLiMS merger and emit one 128-bit tuple (key, A
range, B range) for every key found on both sides. The top (`kaval_smj`)
distributes the 512-bit credit-based input streams, collects the results
round-robin into a 1,024-tuple buffer behind a 256-bit AXI4-Stream port, and
serves the control and status registers on a register ring clocked at 200 MHz.
Each pipe holds 32 `fakeregfile_32x46` register files and the top four
`fakeram_256x128`, 132 macros in all, all of them on the revised memory list.
The block has about 219,000 cells at synthesis (48,040 in each pipe, 27,027
at the top).

![Routed top with its four pipes](runs/kaval_smj_routed.png)

The block is **not signed off**. On the final layouts the pipe's whole
sign-off run gives SIGNOFF OPEN with one open row, its mutants (25 of 30
caught where 26 are needed), and the top's gives SIGNOFF OPEN with two, its
static drop (read at the point where the analysis puts each pipe's current)
and its levels check (which follows the pipe's verdict). All three rows are
in `signoff/pending` with their evidence, and each reason starts with
`tool:`; every other check passes at both levels.

**Release 1.0** is this state (tag `v1.0`). A clean clone with an empty build
folder built both layouts and the hand-off views (`make layout handoff`: the
same final DEF, views and netlists as the whole runs below) and ran
`signoff run --release` at both levels (`runs/release_1.0.txt`). The release
bars allow no pending row, so both end SIGNOFF FAIL: the pipe's on its mutants
(29 checks pass), the top's on its static drop and levels (29 checks pass).
The open rows, each with its figure:

- pipe, mutants: 25 of 30 caught (26 needed); two survivors whose proofs end
  at the command's CPU limit, one that it does not set aside, two redundant;
- top, static drop: 9.08% on VDD and 9.03% on VSS (at most 1.3%) at the
  points where the analysis puts the pipes' current; the top's own cells
  0.576% and 0.675%;
- top, levels: the pipe's run is not PASS.

## Targets and measured results

Every figure below comes from the final layouts (run 9 of both levels), built
by `make signoff` from an empty build folder at commit 72cc2e9, and from the
runs that it made: the pipe's whole sign-off run (17:40 to 17:57, report
excerpt in `runs/smj_pipe_signoff.txt`), the top's whole sign-off run
(18:53 to 19:54 on commit 1c218d0, the same layout, `runs/kaval_smj_signoff.txt`), both recorded in
`runs/signoff.csv`, and the project's own checks on the same layouts
(`runs/own_checks.txt`). Figures through the register files and the result
memories rest on their typical-only timing views and are estimates.

| Target | Limit | Pipe | Top, or flat | Where |
|---|---|---|---|---|
| Setup at SS, 909 ps, 27 ps uncertainty, 5% derate | slack at least 0 | +37.7 ps | +13.4 ps (input lane `a_valid[3]`, whose path carries an ECO hold buffer); flat +36.5 ps | slack check; flat timing check |
| Hold at FF (and SS, TT), 8 ps uncertainty | slack at least 0 | +3.6 ps (SS +15.8, TT +9.2) | +9.4 ps (SS +25.5, TT +17.0); flat +0.3 ps at FF, +14.7 ps at SS, both on input lanes | as above |
| Clock insertion from the top's `clk` pin, flat | at most 595 ps | 271.7 ps inside the pipe (SS) | 521.2 ps at SS, 354.1 ps at FF | flat clock check |
| Clock skew, flat | at most 100 ps | 43.3 ps | 61.1 ps at SS (87.7 ps on run 8), 57.2 ps at FF | as above |
| SLVT share | at most 35% of cells | 1.9% | 5.4% of the top, 2.4% flat | cell share check |
| Outline (goals) | pipe at most 22,000 um2, top at most 295,000 um2, 2:1 | 21,892 um2 (147.96 um square) | 292,337 um2 (764.64 x 382.32 um) | goals check; floorplan check |
| Utilization, cells and macros over the core | reported | 62.2% | 35.5% | cell share check |
| Channels between pipes | at most 12 um | | 11.448 um and 11.880 um | floorplan check |
| Signal layers | pipe M1 to M6, top M1 to M7, M8 and M9 power only | routing check passes (signals on M2 to M6) | routing check passes (signals on M2 to M7) | routing check |
| DRC and LVS | no marker beyond a stock block's | pass (DRC on 45 of 225 windows) | pass (DRC on 601 of 3,003 windows) | drc, lvs checks |
| Static drop per rail | 2% (pipe 0.7%, top 1.3%) | 0.48% VDD, 0.52% VSS | sign-off: 9.08% VDD, 9.03% VSS at the pipes' own points (open, `tool:` row); the top's own cells 0.576% VDD, 0.675% VSS (run 8: 1.66% and 1.69%); with the pipe's, 1.198% | ir check; IR split check |
| Keys per pipe per cycle, workload | at least 7.6, equal to the model | 8.000 (model 8.000) | 8.000 | goals check, workload run |
| Dequeue-to-refill latency | at most 4 cycles, equal to the model | 4 (model 4); 4 in each of the refill walk's 32 steps | 4 | as above; run `core_reset` |
| Cells | limits 54,000 and 32,000; planned about 48,000 and 27,000 | 48,040 at synthesis | 27,369 at synthesis (size check); 42,827 placed at the top after routing | size check; placement check |
| Coverage | 90% of lines and branches | 99.3% and 99.0% | 99.6% and 99.4% | coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 25 of 30 (open, `tool:` row), 17 of 20 | 27 of 30, 20 of 20 | mutants check |
| Scan chains | about 1,200 flops a chain at most | 12 chains of 1,194 or 1,195 | 8 chains of 1,130 or 1,131 on `clk`, 1 of 147 on `ring_clk`; all 57 flush | scan flush check |
| Power on the workload, TT | reported | 257.3 mW | 1,083.6 mW for the block, each pipe at its own 257.3 mW | power check |
| Sign-off run time | | 17 minutes | 56 and 61 minutes for its two whole runs on run 9 (run 7: stopped after 3 h 8 min, unfinished) | whole runs |

## The memory change

The revised memory list withdraws `fakeregfile_64x64`; the queues are rebuilt
from `fakeregfile_32x46` (`doc/rebank.rst`). Both requirements for the change
hold in the final whole runs: the technology set-up copies the platform
without the withdrawn shape (`scripts/make_platform.py`), and a planted
instance of it fails the build at both levels (faults check, 1 of 1 in the
pipe's run of 17:40 and in the top's of 18:53); and the sustained workload
runs at 8.000 keys per pipe per cycle with a dequeue-to-refill latency of 4
cycles, both equal to the reference model (workload run, goals check, in the
same runs), with every prefetch slot's refill latency also read alone in run
`core_reset`.

## Status

The RTL was frozen at commit 85efb34 and changed after it twice, each for a
reason from a review or a report: each reset synchronizer now feeds two plain
registers before any synchronous reset (design review, finding R13; the
reset-stage check failed on the frozen RTL), and the top has an eighth scan
port on `clk` (its seven chains held 1,292 or 1,293 flops). The RTL is frozen
again at commit 4fd2f3f. The merge width P is 4: it equals the bank count of
a queue, which the revised memory list fixes at four banks of four register
files (Kaval-SMJ specification, section Levels and names).

Closed:

- Specification, interface, design review (R1 to R13 and D1 to D5, each
  naming the run or check that covers it), the rebank note and the
  integration guide in `doc/`.
- Reference model and cycle model with their tests; twelve testbench runs,
  passing on the RTL and, in the whole runs, on the synthesized and routed
  netlists from random and all-ones starts; run `core_reset` walks every
  prefetch slot of every bank of both queues in every pipe and catches a lost
  counted flag in any of the 128; the four-state start check; coverage at
  both levels; the top's mutant bars.
- The technology copy without the withdrawn shape, with the memory-list check
  after every stage and the planted fault at both levels (faults check).
- Both levels routed, merged into GDS and passing DRC, LVS, routing, timing at
  every corner in both modes, clocks, crossings, equivalence, gate-level
  simulation, power and the outline goals in their whole sign-off runs.
- The top's static drop at its own cells: the grid's m8 and m9 at a 10.8 um
  pitch, chosen from the current (`flow/kaval_smj/pdn.tcl`), took the worst
  drop from 1.66%/1.69% (run 8) to 0.58%/0.68%; drop maps in `runs/ir/`.
- The flat clock skew: a clock balance on the extracted wires in the ECO
  stage, with the pipe's insertion measured as the top drives its clock pin,
  took it from 87.7 ps (run 8) to 61.1 ps.
- Sign-off run time: decap cells fill the rows before the small filler; the
  top's final DEF holds 858,288 components (about 6.2 million before), and its
  whole runs took 56 and 61 minutes.
- One port-buffer procedure and one macro-clock procedure serve both levels.
- Hand-off views of both levels (`make handoff`), with the top's Liberty
  checked against flat timing on port paths (`runs/handoff_liberty.rst`).
- The project's own checks on the final layouts pass: scan flush of all 57
  chains, flat insertion and skew, flat setup and hold in both modes at SS
  and FF, SLVT share, utilization, channels and the drop split
  (`runs/own_checks.txt`).

Open, each in `signoff/pending` with its evidence:

- The pipe's mutants, 25 of 30 (26 needed). Survivors 1 and 10 are busy
  terms of the enable of the pipe's clock gate, which no port can show; the
  command's proofs of them end at its fixed CPU limit of 20 s (patience does
  not raise it), so it does not replace them. Survivor 11 holds the gate's
  test enable at 1, which the command's set-aside analysis does not set
  aside. Survivors 17 and 23 are redundant logic. No design, drawing or bench
  reach was changed for a mutant.
- The top's static drop as the sign-off analysis reads it, 9.08% on VDD and
  9.03% on VSS: it puts each pipe's 257.3 mW into the middle of each of the
  pipe's M6 pin shapes, so the figure is one via array and an M6 stub at
  13.5 mA. The project's IR split check stands in: the top's own cells
  0.576%/0.675% with the pipes drawing their current, 1.198% with the pipe's
  own drop.
- The top's levels check, while the pipe's run is OPEN.

Weak points, not failures:

- The flat hold at the input lanes is +0.3 ps at FF (+5.2 ps on run 8): the
  clock balance moved the top's registers 33 ps later, while the flat budget
  counts from the mean arrival of all registers, pipes included, and the ECO
  holds its 25 ps target in the top's own timing (sign-off +9.4 ps at FF).
  The same lanes have the top's worst setup, +13.4 ps at SS.
- Both levels stand above their first planned cell counts (the plan now gives
  the measured sizes), within the limits.
- The 2^24-key index overflow runs in its own bench
  (`tb/kaval_smj_overflow_tb.sv`, 27 s), outside the sign-off runs.
- Paths through the register files and the result memories rest on their
  typical-only timing views.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `kaval_pkg.sv` holds the widths and counts |
| `tb/` | the self-checking top-level testbench, its sender, the four-state start bench, the index overflow bench and the project's models of the two memories |
| `model/` | the reference model of the join, the cycle model of a pipe's rate and refill latency, the refill walk's case builder, and the generator of the test cases |
| `tests/` | pytest tests of the model and of the project's own check scripts; `tests/cases/` holds the generated cases and small check inputs, `tests/faults/` the planted faults |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the design review table, the rebank note (`rebank.rst`) and the integration guide (`integration.rst`) |
| `constraints/` | the SDC of each level, by mode (`func`, `shift`) |
| `flow/` | the layout scripts: a small library and setup, floorplan, power grid, placement, scan, clock, route, ECO (top) and finish files for each level, and the views of each level |
| `scripts/` | Python: platform copy, memory-list check, content stamps, reset stages, floorplan, scan flush, flat timing, cell share, IR split, drop map, hand-off constraints, manifest and layout report, and the check of the top's Liberty against flat timing |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; `tools/README.rst` lists them, their versions and the step each runs |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | run records, layout pictures, drop maps, report excerpts and the sign-off record `signoff.csv` |

## Building

The tools needed are the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD for pictures,
Verilator, KLayout, and the ASAP7 platform of the flow scripts in `$FLOW_HOME`.
The build makes a run-time copy of that platform under `build/` without the
withdrawn `fakeregfile_64x64`, and fails on any instance of it.

- `make ci` is the test command. It runs the model's and the check scripts'
  tests, the four-state start simulation, the reset-stage check of the top's
  synthesized netlist, `signoff run --only lock,design,bench,coverage,mutants,faults`
  at both levels, the pipe's and the top's layouts through placement with the
  floorplan check, the equivalence check of the pipe's placed netlist, and
  `signoff run --early` at both levels. `.ci/run` installs what it needs and
  calls it.
- `make layout` builds both levels to GDS with their views (about 5 minutes
  on 8 threads); `make signoff` adds the whole sign-off run of each level,
  recorded in `runs/signoff.csv`, and `make checks`, the project's own checks
  (scan flush, flat clock insertion and skew, flat timing, SLVT share and
  utilization, IR split). Run it as
  `make signoff THREADS=4 LAYOUT_THREADS=8 SIGNOFF_THREADS=10`, the thread
  counts of the figures above.
- `make handoff` collects the hand-off views of both levels into
  `build/handoff/` (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist,
  scan chain order, the stand-alone SDC of each mode and a MANIFEST);
  `make liberty-check` compares the top's Liberty with flat timing on port
  paths. `doc/integration.rst` describes the views.
- `make all` rebuilds every result from the committed files, the hand-off
  included.
- Stages are redone when the content of their inputs changes. `build/` is a
  plain folder or a link to a cache; it is never committed.
