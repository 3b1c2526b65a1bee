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

Pipe figures come from the pipe's last whole sign-off run (started 02:29 on
commit 35d01f5, excerpt in `runs/smj_pipe_signoff.txt`). Top and flat figures
come from the runs named in the last column (records in `runs/`). Figures
through the register files and the result memories rest on their
typical-only timing views and are estimates.

| Target | Limit | Pipe | Top, or flat | Run |
|---|---|---|---|---|
| Setup at SS, 909 ps, 27 ps uncertainty, 5% derate | slack at least 0 | +37.7 ps | +28 ps on the layout of run 4 | pipe whole run; for the top, `signoff run --only slack,electrical,clocks` on run 4 (`runs/kaval_smj_layout.rst`) |
| Setup at SS after placement, ideal clocks, before the tree | about -45 ps or better | +34.1 ps | -415.0 ps, closed by the repair after the clock tree (+35 ps) | placement logs of the current layouts (`build/*/layout/place.log`); the top read +40.8 ps before its channels were kept free of logic, which moved the collector east |
| Hold at FF (and SS, TT), 8 ps uncertainty | slack at least 0 | +3.6 ps (SS +15.8, TT +9.2) | +3.5 ps on the layout of run 4 (SS +19, TT +9.8); +4.5 ps at FF on run 5 in the FF session of its unfinished whole run | pipe whole run; for the top, `signoff run --only slack,electrical,clocks` on run 4 (`runs/kaval_smj_layout.rst`) |
| Clock insertion from the top's `clk` pin, flat | at most 595 ps | 217 ps mean arrival at the pipe's registers (SS) | 506.7 ps at SS, 339.9 ps at FF | flat clock check on the routed top of run 4 (`runs/kaval_smj_layout.rst`); it fails because 841 drivers had no parasitics, so these are estimates |
| Clock skew, flat | at most 100 ps | 22 ps | 95.4 ps at SS, 54.4 ps at FF | as above |
| SLVT share | at most 35% of cells | 3.4% (placed pipe) | 4.2% of the routed top, 3.1% flat (placed) | `make vt-area` on the placed layouts; the top's share from its run 4 record |
| Pipe outline and utilization | square, 53% at the start | 143.64 um square core, 53% at the floorplan, 62.2% routed | | pipe whole run |
| Top outline | 2:1, inputs west, results east, ring south | | die 764.64 x 382.32 um | `runs/kaval_smj_layout.rst` |
| Channels between pipes | at most 12 um | | 11.23 to 11.66 um and 11.88 um | floorplan check, `make layout-check` |
| Signal layers | pipe M1 to M6, top M1 to M7, M8 and M9 power only | routing check passes (signals on M2 to M6) | routed on M1 to M7, M8 and M9 power only (flow); not yet judged by a whole run | pipe whole run; the top's whole run had not reached this check |
| Static IR drop per rail | 2% (pipe 1.2%, top 0.8%) | 0.52% VSS, 0.48% VDD | not yet judged | pipe whole run; the top's whole run had not reached this check |
| Keys per pipe per cycle, workload | at least 7.6, equal to the model | 8.000 (model 8.000) | | bench workload run, in every sign-off run |
| Dequeue-to-refill latency | at most 4 cycles, equal to the model | 4 (model 4) | | as above |
| Cells after synthesis | pipe 54,000 and top 32,000 planned ceilings (1.5 times allowed) | 48,040 (planned 27,000) | 27,027 of the top's own (planned 16,000) | size check of each whole run |
| Coverage | 90% of lines and branches | 99.3% and 99.0% | 99.6% and 99.4% | pipe whole run; for the top, `signoff run --only lock,design,bench,coverage,mutants` on commit 576b06b, which its whole run passes again |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 24 of 30 (open), 15 of 20 | 26 of 30, 19 of 20 | pipe whole run; top whole run of 02:33 |
| Scan chains | about 1,200 flops a chain at most | 12 chains of 1,194 or 1,195 | 7 chains of 1,292 or 1,293 on `clk` (over), 1 of 146 on `ring_clk` | scan flush check, all 56 chains pass |
| Power on the workload, TT | reported | 257.7 mW (228.6 mW in the register files) | not yet judged | pipe whole run; the top's whole run had not reached this check |

## Status

The RTL is frozen at commit 85efb34; a later change to it needs a reason from
a report, a review or a failing test. The merge width P is 4. The plan's rule
that P takes the value whose cell count is nearest 27,000 a pipe was not
applied: the pipe had 47,134 cells at its first synthesis (the RTL of commit
fc4f4da), and P = 2 was not built, because it needs a front-end stall or wider
write buffers that the plan does not describe and would halve the register
files against the memory list. The Kaval-SMJ specification (section Levels and
names) records this as an open decision.

Closed:

- Specification, interface, design review (R1 to R9 and the findings D1 to D5
  made during the work), and the rebank note in `doc/`.
- Reference model and cycle model, with their tests; eleven testbench runs,
  all passing on the RTL and, in the pipe's whole run, on its synthesized and
  routed netlists from random and all-ones starts; the four-state start check;
  coverage at both levels; the top's mutant bars.
- The technology copy without the withdrawn shape, with the memory-list check
  after every stage and a planted fault at both levels.
- The pipe: routed, merged into GDS, views for the top (LEF, Liberty at SS,
  TT and FF each from a session of its own, netlist, SPEF). Its last whole
  sign-off run passed every check but the mutants.
- The top: routed on the pipe's views and merged into GDS with the pipe's GDS.
  Its whole sign-off run (started 02:33 on the layout of run 5 in
  `runs/kaval_smj_layout.rst`) had passed size, design, structure, equiv,
  rtl, bench, coverage, gatesim, placement, crossings, lvs and mutants (26 of
  30 caught, 19 of 20 in control logic) when this was written, and had not
  finished its timing, grid, routing, power, IR and DRC checks.

Open, each in `signoff/pending` with its figure and reason:

- The pipe's mutants: 24 of 30 caught over all modules (26 needed). The six
  survivors were analysed; no test at the ports has caught them.
- The top's timing, grid, routing, power, IR and DRC checks on its last
  layout were still running when this was written; their rows stand pending
  with the figures of run 4 where there are any. The top's `levels` check
  stays open until the pipe's own run passes whole.
- The flat clock check (`make clock-tree-flat`) fails because 841 of the top's
  drivers had no parasitics in its session, though its insertion (506.7 ps) and
  skew (95.4 ps) at SS lie within 595 and 100 ps; the skew margin is thin.
- The top's seven `clk` scan chains hold 1,292 or 1,293 flops, over about
  1,200; an eighth chain needs a scan port more.
- The top's own abstract and timing views (LEF and Liberty of `kaval_smj`)
  are not written yet; `make layout` builds its GDS, netlist and SPEF, and the
  SDC is `constraints/kaval_smj.sdc`.
- Both levels stand above their planned cell counts (pipe 48,040 against
  27,000, top 27,027 against 16,000 after synthesis), within the limits.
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
| `flow/` | the layout scripts: a small library and setup, floorplan, power grid, placement, scan, clock, route and finish files for each level |
| `scripts/` | Python: platform copy, memory-list check, content stamps, floorplan, scan flush, flat timing, cell share and IR split checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; `tools/README.rst` lists them, their versions and the step each runs |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `runs/` | run records, layout pictures and the sign-off record `signoff.csv` |

## Building

The tools needed are the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD for pictures,
Verilator, KLayout, and the ASAP7 platform of the flow scripts in `$FLOW_HOME`.
The build makes a run-time copy of that platform under `build/` without the
withdrawn `fakeregfile_64x64`, and fails on any instance of it.

- `make ci` is the test command. It runs the model's and the check scripts'
  tests, the four-state start simulation, `signoff run --only
  lock,design,bench,coverage,mutants` at both levels, the pipe's and the top's
  layouts through placement with the floorplan check, the equivalence check of
  the pipe's placed netlist, and `signoff run --early` at both levels.
  `.ci/run` installs what it needs and calls it.
- `make all` rebuilds every result from the committed files; `make checks`
  runs the project's own checks (scan flush, flat clock insertion and skew,
  flat timing, SLVT share and utilization, IR split).
- Stages are redone when the content of their inputs changes. `build/` is a
  plain folder or a link to a cache; it is never committed.
