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

![Routed top with its four pipes](runs/kaval_smj_routed.png)

The block is **not signed off**. The status below says what is closed and what
is open; every figure names the run that made it.

## Targets and measured results

Pipe figures come from the pipe's whole sign-off run started 14:42 on commit
21d9a37 (report in `runs/smj_pipe_signoff.txt`). The top's layout is run 8
of `runs/kaval_smj_layout.rst` (commit 21d9a37). No whole sign-off run of
run 8 has been made yet: its DRC and IR figures come from
`signoff run --only drc,ir` on it (started 14:42), and its timing and other
figures from the whole run of run 7 (started 11:32 on commit 135f996,
excerpt in `runs/kaval_smj_signoff.txt`), which differs from run 8 in the
pipes' rail vias, the top's m5 and m6 pitch, the lowest signal layer and the
ECO's buffers; those figures are marked "run 7". Flat figures come from the
project's own checks on run 8 (`runs/own_checks.txt`), on the top layout
flow's own netlist and extraction. Figures through the register files and
the result memories rest on their typical-only timing views and are
estimates.

| Target | Limit | Pipe | Top, or flat | Run |
|---|---|---|---|---|
| Setup at SS, 909 ps, 27 ps uncertainty, 5% derate | slack at least 0 | +37.7 ps | run 7: +86.3 ps (slack check passes, 42 of 42 items); flat on run 8: +36.5 ps | whole runs; flat timing check |
| Hold at FF (and SS, TT), 8 ps uncertainty | slack at least 0 | +3.6 ps (SS +15.8, TT +9.2) | run 7: +9.3 ps at FF (SS +23.6, TT +14.6); flat on run 8: +5.2 ps at FF | whole runs; flat timing check |
| Clock insertion from the top's `clk` pin, flat | at most 595 ps | 271.7 ps inside the pipe (SS) | 504.9 ps at SS, 336.2 ps at FF | flat clock check (`make clock-tree-flat`) on run 8 |
| Clock skew, flat | at most 100 ps | 43.3 ps | 87.7 ps at SS, 43.8 ps at FF | as above |
| SLVT share | at most 35% of cells | 1.9% | 5.7% of the top, 2.5% flat | `make vt-area` on the routed netlists |
| Utilization, cells and macros over the core | reported | 62.2% of a 143.64 um square core | 35.6% | as above |
| Top outline | 2:1, inputs west, results east, ring south | | die 764.64 x 382.32 um, 2:1 | floorplan check on run 8 |
| Channels between pipes | at most 12 um | | 11.448 um and 11.880 um | as above |
| Signal layers | pipe M1 to M6, top M1 to M7, M8 and M9 power only | routing check passes (signals on M2 to M6) | run 8 routed on M2 to M7 (flow; M8 and M9 power only), no router violation; the routing check has not judged it | whole runs |
| DRC, no class of error beyond a stock block's | 0 | passes (45 of 225 windows in the whole run, and 45 more in each of three runs of drc alone with seeds 1 to 3) | run 8: passes (601 of 3,003 windows; run 7 had 1,494 M4.W.3 and 1 V0.M1.AUX.3) | pipe whole run; top `--only drc,ir` on run 8 |
| Static IR drop per rail | 2% (pipe 1.2%, top 0.8%) | 0.52% VSS, 0.48% VDD | run 8: 1.66% VDD, 1.69% VSS (open; run 7: 2.40% and 2.22%) | as above |
| Keys per pipe per cycle, workload | at least 7.6, equal to the model | 8.000 (model 8.000) | | bench workload run, in every whole run |
| Dequeue-to-refill latency | at most 4 cycles, equal to the model | 4 (model 4) | | as above |
| Cells | pipe 54,000 and top 32,000 planned (1.5 times allowed) | 48,040 after synthesis | size check passes (run 7); 44,654 of the top's own cells in run 8 after routing, taps aside | size check of each whole run; stage netlist |
| Coverage | 90% of lines and branches | 99.3% and 99.0% | coverage check passes (run 7) | whole runs |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 24 of 30 (open), 15 of 20 | 27 of 30, 19 of 20 (run 7) | whole runs |
| Scan chains | about 1,200 flops a chain at most | 12 chains of 1,194 or 1,195 | 8 chains of 1,130 or 1,131 on `clk`, 1 of 147 on `ring_clk` (run 8) | scan flush check on run 8, all 57 chains pass |
| Power on the workload, TT | reported | 257.3 mW | power check passes (run 7; each pipe counted at its own 257.3 mW) | whole runs |

## Status

The RTL was frozen at commit 85efb34 and changed after it twice, each for a
reason from a review or a report: each reset synchronizer now feeds two plain
registers before any synchronous reset (design review, finding R13; the
reset-stage check failed on the frozen RTL), and the top has an eighth scan
port on `clk` (its seven chains held 1,292 or 1,293 flops). The RTL is frozen
again at commit 4fd2f3f. The merge width P is 4. The plan's rule that P takes
the value whose cell count is nearest 27,000 a pipe was not applied: the pipe
had 47,134 cells at its first synthesis (the RTL of commit fc4f4da), and
P = 2 was not built, because it needs a front-end stall or wider write buffers
that the plan does not describe and would halve the register files against
the memory list. The Kaval-SMJ specification (section Levels and names)
records this as an open decision.

Closed:

- Specification, interface, design review (R1 to R13, with the findings D1 to
  D5 made during the work), and the rebank note in `doc/`. The second review's
  cases R10 to R12 held for the plan and were already handled by the design;
  each has a directed run now. R13 was fixed in the RTL.
- Reference model and cycle model, with their tests; twelve testbench runs,
  all passing on the RTL and, in the whole runs, on the synthesized and routed
  netlists from random and all-ones starts; the four-state start check;
  coverage at both levels; the top's mutant bars.
- The technology copy without the withdrawn shape, with the memory-list check
  after every stage and a planted fault at both levels.
- The pipe: routed, merged into GDS, views for the top (LEF, Liberty at SS,
  TT and FF each from a session of its own, netlist, SPEF). Its whole sign-off
  run of 14:42 passes every check but the mutants.
- The top: routed on the pipe's routed views with a buffer at every port that
  meets logic, an ECO stage for the input ports' hold margin, merged into GDS
  with the pipe's GDS; hand-off views (LEF abstract, Liberty at SS, TT and FF
  each from a session of its own, from the functional mode without the
  driving cell). `make layout` rebuilds both levels from an empty build
  folder.
- The project's own checks on run 8: scan flush of all 57 chains, flat clock
  insertion and skew, flat setup and hold in both modes at SS and FF, SLVT
  share, utilization and channels (`runs/own_checks.txt`).

Open, each in `signoff/pending` with its figure and reason:

- The top's whole sign-off run on run 8. The whole run on run 7 failed DRC
  (1,494 M4.W.3 markers on the pipes' register-file rail vias, one
  V0.M1.AUX.3 on an m1 wire of the top) and IR (2.40% on VDD, 2.22% on VSS,
  against 0.8%, beside the result memories); run 8 carries the fixes. On run 8 the
  drop is 1.66% on VDD and 1.69% on VSS, still over the top's 0.8%, worst in
  the 11 um gap between the two columns of result memories, whose pins face
  each other there; DRC on run 8 passes on 601 of the die's 3,003 windows. The run on run 7 was stopped
  in its routing check, so it left no record in `runs/signoff.csv`.
- The pipe's mutants: 24 of 30 caught over all modules (the bar is 85%, 26 of
  30). The six survivors were analysed (`signoff/pending`); no test at the
  ports has caught them, and the new review run, which disables idle pipes
  with credits held, does not either.
- The top's `levels` check stays open until the pipe's own run passes whole.
- The flat clock skew on run 8 is 87.7 ps of its 100 ps (66.5 ps on run 6).
- Both levels stand above their planned cell counts at synthesis (pipe
  48,040 against 27,000, top 27,027 against 16,000), within the limits.
- The top's flow has its own copy of the port-buffer insertion
  (`flow/lib/ports.tcl`); the pipe's scan stage still uses the older one in
  `flow/lib/scan.tcl`, and moving it would rebuild the pipe's layout, which
  its last whole run judged.
- The 2^24-key index overflow runs in its own bench (`tb/kaval_smj_overflow_tb.sv`,
  27 s), outside the sign-off runs.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `kaval_pkg.sv` holds the widths and counts |
| `tb/` | the self-checking top-level testbench, its sender, the four-state start bench, the index overflow bench and the project's models of the two memories |
| `model/` | the reference model of the join, the cycle model of a pipe's rate and refill latency, and the generator of the test cases |
| `tests/` | pytest tests of the model and of the project's own check scripts; `tests/cases/` holds the generated cases and small check inputs, `tests/faults/` the planted faults |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the design review table, the rebank note |
| `constraints/` | the SDC of each level, by mode (`func`, `shift`) |
| `flow/` | the layout scripts: a small library and setup, floorplan, power grid, placement, scan, clock, route, ECO (top) and finish files for each level, and the views of each level |
| `scripts/` | Python: platform copy, memory-list check, content stamps, reset stages, floorplan, scan flush, flat timing, cell share and IR split checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; `tools/README.rst` lists them, their versions and the step each runs |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | run records, layout pictures, report excerpts and the sign-off record `signoff.csv` |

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
- `make all` rebuilds every result from the committed files: both layouts to
  GDS with their views; `make signoff` adds the whole sign-off run of each
  level and `make checks`, the project's own checks (scan flush, flat clock
  insertion and skew, flat timing, SLVT share and utilization, IR split).
- Stages are redone when the content of their inputs changes. `build/` is a
  plain folder or a link to a cache; it is never committed.
