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

Both levels pass their whole sign-off runs and their release runs: on the
layouts of release 1.0.3 the pipe's whole run gives SIGNOFF PASS (29 checks
pass) and the top's gives SIGNOFF PASS (30 checks pass, its levels check
among them, which reads the pipe's run); both release runs give SIGNOFF PASS
(the top's 31 checks, the pipe's 30, its mutant bars met by the design's own
bench). `signoff/pending` is empty, and every project check passes.

## Releases

Each release is a commit of `main`, rebuilt from that commit by `make all`
(layouts, hand-off views, both levels' whole sign-off runs and the project's
own checks); `make release` adds the release runs.

| Release | Commit | Date | Pipe: whole run, release run | Top: whole run, release run | Open rows |
|---|---|---|---|---|---|
| 1.0 | f7e13cc | 2026-12-20 | SIGNOFF OPEN (28 pass), SIGNOFF FAIL (29 pass) | SIGNOFF OPEN (28 pass), SIGNOFF FAIL (29 pass) | pipe: mutants; top: ir, levels |
| 1.0.1 | 111c24b (layouts of 0bc2a33) | 2026-12-21 | SIGNOFF OPEN (28 pass), SIGNOFF FAIL (29 pass) | SIGNOFF OPEN (29 pass), not finished (25 passed and none failed by 15:49) | pipe: mutants; top: levels |
| 1.0.2 | f7cbfdd (layouts of 1.0.1) | 2026-12-22 | SIGNOFF PASS (29 pass), SIGNOFF FAIL (29 pass; mutants 25 of 30 by the design's own bench) | SIGNOFF PASS (30 pass), SIGNOFF PASS (31 pass) | none (release: the pipe's mutants) |
| 1.0.3 | 083b335 (layouts of 1.0.1) | 2026-12-22 | SIGNOFF PASS (29 pass), SIGNOFF PASS (30 pass) | SIGNOFF PASS (30 pass), SIGNOFF PASS (31 pass) | none |

Release 1.0.1 was first recorded at commit d12bd84 (layouts of commit
013490f, layout run 10 of both levels): its whole runs gave the same two
verdicts (27 and 28 checks passing, the lock not compared in that clone) and
its release runs SIGNOFF FAIL on the same two rows (29 and 30 passing), but
its flat port hold missed the target and its top setup fell below release
1.0's. It was recorded again at commit 5c6fc93 (layouts of commit 84fce1d,
layout run 11 of the top), whose whole runs gave the same verdicts and whose
flat skew at SS (64.7 ps) stood above release 1.0's; its pipe release run
gave SIGNOFF FAIL on the mutants alone (29 pass), and its top release run was
stopped when layout run 12 replaced it. The row above replaces both; the
pipe's layout is the same in all three (the same final DEF).

Release 1.0.3 changes no RTL, constraints, flow or layout; it changes the
design's own bench, whose run `review` gains a fifth round. Each pipe, idle
and enabled with 16 credits held on each side, is disabled; in its next job
one side (A in pipes 0 and 2, B in pipes 1 and 3) sends one beat and keeps
15 credits while the other spends all 16 in sixteen beats, and after an idle
spell of about 1,700 cycles, with two snapshots that must agree on `STALLS`
and `REFILL_MAX`, the side that kept its credits sends the next job's beat
with the pipe still disabled. Its keys must be counted before the pipe is
enabled, and the job must complete after. The round catches the pipe's
survivor 1 (the A queue's busy term inverted: the credited A beat is lost,
`KEYS_A` of pipes 0 and 2 reads 4 short and their last jobs never end) and
control survivor 98 (the stall output inverted: `STALLS` grows at the idle
pipes), each applied by hand to a copy of the RTL; the same change on the B
queue fails it in pipes 1 and 3. By the design's own bench alone the pipe's
mutants reach 26 of 30 and 18 of 20 (release 1.0.2: 25 and 17). The cases of
run `review` gain the round's two jobs a pipe, generated from the model.

Release 1.0.3's runs, on the layouts rebuilt by `make layout handoff
THREADS=4 LAYOUT_THREADS=8` from an empty build folder (every figure that
the whole runs record in `runs/signoff.csv` equals release 1.0.2's): the
pipe's whole run (03:20 to 03:46 on 2026-12-22, `runs/smj_pipe_signoff.txt`)
and the top's (03:46 to 04:37, `runs/kaval_smj_signoff.txt`), both at commit
083b335 and recorded at 84a050f; the project's own checks on the files of
those runs (`runs/own_checks.txt`, recorded at c25aead); and the release
runs at both levels on the same build folder (`runs/release_1.0.3.txt`), the
top's at commit 84a050f and the pipe's at c25aead, which adds only the own
checks' record: the top's (04:37 to 05:23 on 2026-12-22) gives SIGNOFF PASS
with 31 checks passing, its levels check reading the pipe's whole run; the
pipe's (05:25 to 05:39) gives SIGNOFF PASS with 30 checks passing, its
mutants 26 of 30 and 18 of 20 by the design's own bench. A `.ci/run` in a
clean clone of commit c25aead with an empty HOME passed (04:45 to 05:05);
the later commits change only documents and run records.

Release 1.0.2 changes no RTL and no layout: its layouts, rebuilt from an
empty build folder, give every figure that the whole runs record in
`runs/signoff.csv` as release 1.0.1's do, but the timed and excepted
endpoints and the exceptions, which the shift mode's constraints change. It:

- times `scan_en` in the shift mode at both levels as an ordinary input
  against its budget, 4 ns of the 10 ns shift period, where both levels'
  constraints had held it at 1 by case analysis, so that no mode timed its
  paths. In the shift mode the top times `clk` and `ring_clk` together, as
  the tester drives them in phase, and drops the hold check from the ring
  node into the core's synchronizers, whose first flops take their scan
  input then. Flat, the paths from `scan_en` reach 66,529 endpoints and meet
  setup by +2,468.8 ps at SS and hold by +189.8 ps at FF; with the case
  analysis no path from it was timed (`runs/scan_enable.rst`). The hand-off
  SDC of the shift mode carries the change.
- adds a second bench beside the locked one (`tests/kaval_smj_gate_tb.sv`,
  runs `hold_a` and `hold_b`), listed as an extra bench at both levels: a
  disabled, idle pipe whose sender holds credits on one side only, and the
  credited beat after an idle spell. It catches the pipe's mutant of the A
  queue's busy term (survivor 1) and the inverted stall output. The pipe's
  mutants reach 26 of 30 in its whole run, and the two pending rows (the
  pipe's mutants, the top's levels check) are gone.
- proves the pipe's survivor 10, the B front end's busy term cleared, to
  change no output: a k-induction proof on a front end and its queue
  (`make formal-frontend-busy`, in the test command). Survivor 11, the clock
  gate's test enable held at 1, is argued to change no output, not proved
  (Kaval-SMJ specification, section Verification).
- states in the interface specification and the integration guide where the
  cycles of a reset are counted from, the ring reset's first cycles and the
  first flit after its release, the cycles of the initial credits, what
  `CYCLES` counts, that writes to `SNAPSHOT` bits 31:1 are ignored, that
  operation holds at any phase between the two clocks, and that a core reset
  shorter than a `ring_clk` period may not show in `SNAPSHOT` bit 2.

Release 1.0.2's runs, on the layouts rebuilt by `make layout handoff
THREADS=4 LAYOUT_THREADS=8` from an empty build folder: the pipe's whole run
at commit 90c4e3c (23:23 to 23:44 on 2026-12-21, `runs/smj_pipe_signoff.txt`),
the top's at commit f7cbfdd (00:28 to 01:15 on 2026-12-22,
`runs/kaval_smj_signoff.txt`; the pipe's sign-off inputs are the same in both
commits), both recorded in `runs/signoff.csv`; the project's own checks on
the files of those runs (`runs/own_checks.txt`); and the release runs
at both levels on the same build folder (`runs/release_1.0.2.txt`): the
top's (01:15 to 02:04 on 2026-12-22) gives SIGNOFF PASS with 31 checks
passing, its levels check reading the pipe's whole run; the pipe's (02:04
to 02:21) gives SIGNOFF FAIL on its mutants alone, 25 of 30 by the design's
own bench, with the other 29 checks passing. The top's release run of
release 1.0.1, on the same layouts, did not finish (above).

Release 1.0.1 changes no RTL. It feeds the pipes where the top delivers
their supply, places the registers of the input ports, of each pipe's status
outputs and of the result arbitration by the pins they serve, and times the
layout on the extraction that sign-off uses:

- The pipe's supply pins are short M6 shapes, one at each landing of the
  top's M7 straps (27 columns 5.4 um apart; 1,431 `VDD` and 1,458 `VSS`
  pins), and the top draws its M7 over each pipe in the pipe's own frame, so
  that the four pipes are fed at the same points (`make landings` compares
  them). Both levels' drop analyses are then fed, and put the pipe's current,
  where the top delivers it. Fed so, the pipe's first grid (M6 every 5.4 um,
  landings every 10.8 um) read 1.57% on both rails; with M6 every 2.7 um and
  landings every 5.4 um it reads 0.498% on VDD and 0.512% on VSS (limit 0.7%).
- The lane ports' first and last registers sit in a fenced strip at the west
  edge beside their pins; each pipe's counters sit in a fenced box at its
  status pins; the collector's arbitration and the snapshot's handshake sit
  in a fenced box in the middle channel, at the middle of the four pipes'
  result pins.
- Every extraction in the top's flow and in the pipe's views is the one that
  sign-off makes (the machine's openroad on the layout's DEF, with the kit's
  via resistances); on the first layouts of this release laypnr's own
  extraction read 1% less resistance and 5% more capacitance. The ECO reads
  the constraints again after each extraction, so that the port budgets'
  reference register is picked on the extracted wires; sets the top's clock
  tree against the pipes' by the buffer before either root that leaves the
  least flat skew at the worse of SS and FF (the register means within
  15 ps); sets the port hold target on the flat timing (15 ps flat plus the
  top's lead over the block's mean at FF) and puts a port path's delay
  buffer before the first cell past the port's buffer, so that it delays
  that path alone; takes out hold buffers of the estimated-wire repair where
  they cost setup and their hold is not needed; and repairs other paths
  under 12 ps of hold.
- Flat port hold at FF went from +0.3 ps (release 1.0) and +0.7 ps (first
  layouts of this release) to +9.7 ps; the top's port setup at SS is
  +66.0 ps (release 1.0: +13.4 ps); the top's setup at SS is +45.7 ps and
  the flat setup +45.6 ps (release 1.0: +13.4 ps and +36.5 ps); the flat
  clock skew at SS is 55.2 ps and the insertion 505.8 ps (release 1.0:
  61.1 ps and 521.2 ps) (`runs/port_paths.rst`, with each layout attempt).
- The testbench and the bench's cases are locked from this release on;
  `signoff run` compares them with the lock.

Release 1.0.1's runs, all on the layouts of commit 0bc2a33 (layout run 12c
of the top; the pipe's layout is run 10's):
`make signoff THREADS=4 LAYOUT_THREADS=8 SIGNOFF_THREADS=10` from an empty
build folder in a clean clone beside the lock (11:39 to 14:46 on
2026-12-21: synthesis and layouts to 12:10, the pipe's whole run 12:10 to
12:45, the top's 12:46 to 14:41, then the checks; the runs shared the
machine with other work and took longer than before), whose two whole runs
(each with its own `--out`) recorded `runs/signoff.csv` and whose own checks
are in `runs/own_checks.txt`; and `signoff run --release` at both levels on
that build folder, the pipe's in a clean checkout of commit c453be6 and the
top's in one of commit 111c24b, which records the whole runs (the pipe's
sign-off inputs are the same in both commits; the pipe's 14:04 to 14:58, the top's from 14:41,
`runs/release_1.0.1.txt`): the pipe's fails on its mutants alone (29 checks pass), since the release bars allow no pending row; the top's had passed 25 checks, with none failed, when this record was closed at 15:49, and its routing, drc, levels, goals, faults and record checks had not reported. Release 1.0.2's top release run, on the same layouts, passes.

## Targets and measured results

Every figure below comes from the runs of release 1.0.3, on its layouts
(those of release 1.0.1: layout run 12c of the top, run 10 of the pipe),
rebuilt from an empty build folder: the pipe's whole sign-off run (03:20 to
03:46 on 2026-12-22, commit 083b335, report excerpt in
`runs/smj_pipe_signoff.txt`), the top's whole sign-off run (03:46 to 04:37
on 2026-12-22, commit 083b335, `runs/kaval_smj_signoff.txt`), both recorded
in `runs/signoff.csv`, the project's own checks on the same files
(`runs/own_checks.txt`), and the release runs (`runs/release_1.0.3.txt`).
These give the same figures as release 1.0.2's runs but for the mutants
caught by the design's own bench, and the same as release 1.0.1's (commit
111c24b) but for the scan enable's, which release 1.0.2 added. Release 1.0's
figure follows each where it differs. Figures through the register files and
the result memories rest on their typical-only timing views and are
estimates.

| Target | Limit | Pipe | Top, or flat | Where |
|---|---|---|---|---|
| Setup at SS, 909 ps, 27 ps uncertainty, 5% derate | slack at least 0 | +74.0 ps (1.0: +37.7) | +45.7 ps, from the reset register into pipe 3's status register `keys_a_q[1]` (1.0: +13.4 ps on an input lane); ports +66.0 ps at worst; flat +45.6 ps, from the reset register into the input stage's `port_valid_q[3]` (1.0: +36.5) | slack check; port paths and flat timing checks |
| Hold at FF (and SS, TT), 8 ps uncertainty | slack at least 0 | +7.6 ps (SS +24.5, TT +14.3; 1.0: +3.6) | +12.1 ps (SS +31.7, TT +20.3; 1.0: +9.4); flat +9.7 ps at FF (the port `a_data[111]`) and +24.5 ps at SS (inside pipe 1); flat port hold at FF +9.7 ps (1.0: +0.3) | as above |
| Flat port hold at FF; the top's port setup at SS | at least +5 ps; no worse than 1.0's +13.4 ps | | +9.7 ps at `a_data[111]` (1.0: +0.3 ps); +66.0 ps at `scan_out[19]` (1.0: +13.4 ps) | port paths check |
| Clock insertion from the top's `clk` pin, flat | at most 595 ps | | 505.8 ps at SS, 352.5 ps at FF (1.0: 521.2 and 354.1 ps) | flat clock check |
| Clock skew, flat | at most 100 ps | | 55.2 ps at SS, 57.8 ps at FF (1.0: 61.1 and 57.2 ps; FF not held, below) | as above |
| Static drop per rail | 2% (pipe 0.7%, top 1.3%) | 0.498% VDD, 0.512% VSS from its landings (1.0: 0.48%/0.52% fed along whole straps) | sign-off 0.66% VDD, 0.62% VSS at its own cells, 0.14% at the pipes' landings (1.0: 9.08%/9.03%, open); sum at a pipe's cells 0.637%/0.650% | ir checks; IR split check |
| Supply landings | the same in all four pipes, a strap and a via at each pin | 27 columns, 1,431 and 1,458 pins | PASS | landings check |
| SLVT share | at most 35% of cells | 2.1% | 4.5% of the top, 2.5% flat | cell share check |
| Outline (goals) | pipe at most 22,000 um2, top at most 295,000 um2, 2:1 | 21,892 um2 (147.96 um square) | 292,337 um2 (764.64 x 382.32 um) | goals check; floorplan check |
| Utilization, cells and macros over the core | reported | 62.3% | 35.7% | cell share check |
| Channels between pipes | at most 12 um | | 11.448 um and 11.880 um | floorplan check |
| Signal layers | pipe M1 to M6, top M1 to M7, M8 and M9 power only | routing check passes | routing check passes | routing check |
| DRC and LVS | no marker beyond a stock block's | pass | pass | drc, lvs checks |
| Keys per pipe per cycle, workload | at least 7.6, equal to the model | 8.000 (model 8.000) | 8.000 | goals check, workload run |
| Dequeue-to-refill latency | at most 4 cycles, equal to the model | 4 (model 4); 4 in each of the refill walk's 32 steps | 4 | as above; run `core_reset` |
| Cells | limits 54,000 and 32,000 | 48,040 at synthesis; 57,435 placed | 27,380 at synthesis (size check); 48,170 placed | size check; placement check |
| Coverage | 90% of lines and branches | 99.3% and 99.0% | 99.6% and 99.4% | coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 26 of 30 and 18 of 20, by the design's own bench alone, which alone counts at a release (release 1.0.2: 25 and 17); the second bench catches no more | 27 of 30, 20 of 20 | mutants check |
| Scan chains | about 1,200 flops a chain at most | 12 chains | 8 chains of 1,130 or 1,131 on `clk`, 1 of 147 on `ring_clk`; all 57 flush | scan flush check |
| Power on the workload, TT | reported | 257.4 mW | 1,085.9 mW for the block, each pipe at its own 257.4 mW | power check |
| Scan enable in shift, 4 ns budget | slack at least 0 | 14,334 endpoints; setup +5,545.4 ps at SS, hold +37.1 ps at FF | 66,529 endpoints flat; setup +2,468.8 ps at SS (the top's run: +2.468 ns), hold +189.8 ps at FF | slack check; flat timing check (`runs/scan_enable.rst`) |
| Sign-off run time | | 26 minutes with 6 threads beside the layouts' rebuild (release 1.0.2: 21 with 10) | 51 minutes with 12 threads (release 1.0.2: 47) | whole runs |

## Status

The RTL is frozen at commit 4fd2f3f (release 1.0 lists its two changes after
the first freeze); releases 1.0.1 to 1.0.3 change no RTL. The merge width P is 4: it
equals the bank count of a queue, which the revised memory list fixes at four
banks of four register files (Kaval-SMJ specification, section Levels and
names). From release 1.0.1 the testbench (`tb/`) and the bench's cases
(`tests/cases/` of the bench's runs) are locked; new tests go beside them.
Release 1.0.3's change to run `review` and its cases is the one change to
them since.

Closed:

- Specification, interface, design review (R1 to R13, D1 to D5, S1 and S2,
  each naming the run or check that covers it), the rebank note and the
  integration guide in `doc/`.
- Reference model and cycle model with their tests; twelve testbench runs,
  passing on the RTL and, in the whole runs, on the synthesized and routed
  netlists from random and all-ones starts; run `core_reset` walks every
  prefetch slot of every bank of both queues in every pipe; the four-state
  start check; coverage at both levels; the top's mutant bars.
- The technology copy without the withdrawn shape, with the memory-list check
  after every stage and the planted fault at both levels (faults check).
- Both levels routed, merged into GDS and passing DRC, LVS, routing, timing at
  every corner in both modes, clocks, crossings, equivalence, gate-level
  simulation, power and the outline goals in their whole sign-off runs.
- The pipes' supply on the feed that the top gives them (release 1.0.1):
  landing pins, the top's M7 in each pipe's frame, the pipe's grid redesigned
  from the drop map (M6 every 2.7 um, landings every 5.4 um); both levels'
  ir checks pass on that feed and the top's pending drop row is gone
  (`runs/supply_1.0.1.rst`, drop maps in `runs/ir/`).
- Port paths (release 1.0.1): flat port hold at FF +9.7 ps (at least +5 ps
  wanted), the top's port setup at SS +66.0 ps, with the input ports', the
  status outputs' and the result arbitration's registers placed by their
  pins and the layout timed on sign-off's extraction (`runs/port_paths.rst`).
- Every figure of release 1.0 held or bettered at both levels and flat, but
  the flat skew at FF, which the clock check reports without judging
  (below).
- Hand-off views of both levels (`make handoff`), with the top's Liberty
  checked against flat timing on port paths (`runs/handoff_liberty.rst`).
- The project's own checks on the final layouts (`runs/own_checks.txt`).
- Both levels' whole sign-off runs and both release runs: SIGNOFF PASS
  (release 1.0.3), with `signoff/pending` empty. The pipe's mutant bars are
  met by the design's own bench, whose run `review` catches the A queue's
  busy term and the inverted stall output; the B front end's busy term is
  proved to change no output (`make formal-frontend-busy`).
- `scan_en` timed in the shift mode at both levels and in the hand-off SDC
  (release 1.0.2, `runs/scan_enable.rst`).

Open:

- No target of the release is open. The survivors of the pipe's mutants by
  the design's own bench are 10 (proved to change no output; the command's
  own proof ends at its CPU limit), 11 (the clock gate's test enable held at
  1: argued, not proved, to change no output; Kaval-SMJ specification,
  section Verification), and 17 and 23 (redundant logic); in control logic
  90 (the B front end's busy term held at 1, which keeps the pipe's clock
  running as survivor 11 does) and 94 (the result FIFO's even-row store term
  held at 1), which are within the control bar and were not analysed
  further.

Not met: nothing among the release's targets. Not held from release 1.0:

- Flat clock skew at FF, which the clock check reports without judging:
  57.8 ps against 57.2 ps in release 1.0 (limit 100 ps, judged at SS, where
  it is 55.2 ps against 61.1 ps). Three balances of the top's tree against
  the pipes' were laid out (runs 12a, 12c and 12d in
  `runs/port_paths.rst`); 12c's is the best at the worse corner. What limits
  it: the top's own tree spreads over 40 ps at FF, with the collector's
  arbitration registers in the middle channel at its late end, the pipes'
  sinks over 41 ps, and the two trees scale differently from SS to FF; the
  fastest step before the top's root moves it 13 ps at SS and 8 ps at FF,
  and the skew at FF falls only as the skew at SS rises.

Weak points, not failures:

- The top's drop at the landings is the one voltage that its analysis
  reports for each pipe instance; the analysis gives no voltage for each
  landing pin.
- The ECO's clock balance is judged on the extracted wires of the ECO's own
  session, with each pipe's sinks at its pin's arrival plus the first and
  last insertion of the pipe's view session; the flat check read 4.4 ps more
  skew at SS and 3.6 ps more at FF than that estimate on the final layout.
  After it the top's registers lie about 18 ps after the block's mean at
  FF, which the port hold target takes in.
- The ring clock's flat insertion at SS is 135.8 to 167.3 ps (31.4 ps of
  skew), against 60.9 to 63.0 ps on the first layouts of release 1.0.1: two
  of the ring node's 145 registers, `ring_out_data[3]` and `[6]`, which
  take snapshot words from the counters now at the pipes, were placed 118
  and 187 um north of the others at the south edge, and the ring clock
  reaches them there. The clocks check passes.
- The ECO's delay buffers (1,021 on paths short of hold, 999 of them on
  port paths, in three rounds) and the 38 hold buffers it took out rest on
  the extraction that sign-off uses; a later change to that extraction
  moves them.
- Both levels stand above their first planned cell counts (the plan gives
  the measured sizes), within the limits.
- The 2^24-key index overflow runs in its own bench
  (`tb/kaval_smj_overflow_tb.sv`), outside the sign-off runs.
- Paths through the register files and the result memories rest on their
  typical-only timing views.
- The top's `scan_en` net is buffered by the layout's slew repair, not built
  as a balanced tree: its worst path passes 31 buffers after the port buffer
  and takes 3.37 ns at SS, within its 4 ns budget (`runs/scan_enable.rst`).
  The top's layout times the functional clock with `scan_en` free and drops
  only its setup there, so nothing asked for a faster tree.
- The shift mode times `clk` and `ring_clk` together: the chip's tester must
  drive them in phase during shift (interface specification, Ports).
- The second bench copies the locked bench's port list, clocks, ring master
  and result checks, since the locked bench cannot be split to share them.
- Survivor 11 of the pipe's mutants (the clock gate's test enable held at
  1) is argued to change no output, with a side-by-side random simulation of
  16 million cycles that is not part of the repository; it is not proved.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `kaval_pkg.sv` holds the widths and counts |
| `tb/` | the self-checking top-level testbench, its sender, the four-state start bench, the index overflow bench and the project's models of the two memories |
| `model/` | the reference model of the join, the cycle model of a pipe's rate and refill latency, the refill walk's case builder, and the generator of the test cases |
| `tests/` | pytest tests of the model and of the project's own check scripts; the second bench `kaval_smj_gate_tb.sv` beside the locked one; the front-end busy proof in `formal/`; `tests/cases/` holds the generated cases and small check inputs, `tests/faults/` the planted faults; `tests/README.rst` describes the bench and the proof |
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
  floorplan check, the equivalence check of the pipe's placed netlist,
  `signoff run --early` at both levels, and the front-end busy proof
  (`make formal-frontend-busy`). `.ci/run` installs what it needs and
  calls it.
- `make layout` builds both levels to GDS with their views (about 5 minutes
  on 8 threads); `make signoff` adds the whole sign-off run of each level,
  recorded in `runs/signoff.csv`, and `make checks`, the project's own checks
  (scan flush, flat clock insertion and skew, flat timing, port paths, SLVT
  share and utilization, IR split, supply landings). Run it as
  `make signoff THREADS=4 LAYOUT_THREADS=8 SIGNOFF_THREADS=10`, the thread
  counts of the figures above. `make release` runs `signoff run --release`
  at both levels, each into a folder of its own, after the whole runs.
- `make handoff` collects the hand-off views of both levels into
  `build/handoff/` (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist,
  scan chain order, the stand-alone SDC of each mode and a MANIFEST);
  `make liberty-check` compares the top's Liberty with flat timing on port
  paths. `doc/integration.rst` describes the views.
- `make all` rebuilds every result from the committed files: layouts,
  hand-off, both whole sign-off runs and the own checks.
- Stages are redone when the content of their inputs changes. `build/` is a
  plain folder or a link to a cache; it is never committed.
