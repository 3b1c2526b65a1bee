import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FLUSH = CASES / "scan_flush"
TIMING = CASES / "flat_timing"
SHARE = CASES / "cell_share"
IR = CASES / "ir_split"


def make(target, checks, **variables):
    settings = [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(["make", "-s", "--no-print-directory", target, f"CHECKS={checks}", *settings],
                          cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)


def script(name, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / name), *map(str, arguments)],
                          cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)


# scan flush

def flush(tmp_path, netlist, chains):
    return make("scan-flush-pipe", tmp_path, PIPE_TOP="flush_case", PIPE_FINAL_NETLIST=FLUSH / netlist, PIPE_CHAINS=FLUSH / chains)


def test_flush_passes_through_intact_chains(tmp_path):
    run = flush(tmp_path, "flush_case.v", "chains.json")
    assert run.returncode == 0, run.stdout
    assert "chain 0: length 3, inversions 4, clock clk: 64 of 64 bits right" in run.stdout
    assert "chain 1: length 3, inversions 3, clock clk: 64 of 64 bits right" in run.stdout
    assert "scan flush: PASS" in run.stdout


@pytest.mark.parametrize("netlist, chains, expected", [
    ("flush_case_cut.v", "chains.json", "chain 0: length 3, inversions 4, clock clk: 0 of 64 bits right, 0 wrong, 64 unknown"),
    ("flush_case.v", "chains_wrong_inversions.json", "chain 1: length 3, inversions 2, clock clk: 0 of 64 bits right, 64 wrong"),
    ("flush_case.v", "chains_malformed.json", "chain 1 lacks scan_in, scan_out, clock, length or inversions"),
    ("missing.v", "chains.json", "missing.v: no such file"),
])
def test_flush_fails_on_a_bad_input(tmp_path, netlist, chains, expected):
    run = flush(tmp_path, netlist, chains)
    assert run.returncode != 0
    assert expected in run.stdout
    assert "scan flush: FAIL" in run.stdout


# clock insertion, skew and flat timing

def pipe_timing(tmp_path, parasitics, sdc="flush_case.sdc"):
    return make("clock-tree-pipe", tmp_path, PIPE_TOP="flush_case", PIPE_FINAL=TIMING / parasitics,
                PIPE_FINAL_NETLIST=FLUSH / "flush_case.v", PIPE_SDC=TIMING / sdc)


def flat(target, tmp_path, sdc="flush_case.sdc", top="top", netlist=TIMING / "top" / "top_case.v", block="balanced"):
    return make(target, tmp_path, TOP_NAME="top_case", TOP_FINAL=TIMING / top, TOP_FINAL_NETLIST=netlist,
                TOP_SDC=TIMING / sdc, PIPE_FINAL=TIMING / block, PIPE_FINAL_NETLIST=FLUSH / "flush_case.v",
                PIPE_INSTANCES="u_a u_b")


def test_clock_tree_of_one_level_passes(tmp_path):
    run = pipe_timing(tmp_path, "balanced")
    assert run.returncode == 0, run.stdout
    assert "flush_case func SS clk: 6 sinks" in run.stdout
    assert "flush_case func FF clk: 6 sinks" in run.stdout
    assert "clock insertion and skew of flush_case at SS" in run.stdout and ": PASS" in run.stdout


def test_clock_tree_fails_on_a_slow_gated_branch(tmp_path):
    run = pipe_timing(tmp_path, "skewed")
    assert run.returncode != 0
    assert "clk: skew" in run.stdout and "is above 100 ps" in run.stdout
    assert run.stdout.rstrip().splitlines()[-2].endswith(": FAIL")


def test_clock_tree_fails_without_parasitics(tmp_path):
    run = pipe_timing(tmp_path, "none")
    assert run.returncode != 0
    assert "missing inputs" in run.stdout and "FAIL (inputs missing)" in run.stdout


def test_flat_clock_tree_reads_each_block_at_its_path(tmp_path):
    run = flat("clock-tree-flat", tmp_path)
    assert run.returncode == 0, run.stdout
    assert "0 unannotated drivers, clk 12 sinks" in run.stdout
    assert "(u_a/b_reg0/CLK)" in run.stdout
    summary = json.loads((tmp_path / "flat_timing" / "func_SS" / "summary.json").read_text())
    assert summary["unannotated"] == 0


def test_flat_timing_passes_and_writes_worst_paths(tmp_path):
    run = flat("timing-flat", tmp_path)
    assert run.returncode == 0, run.stdout
    assert "flat setup and hold over 4 sessions: PASS" in run.stdout
    table = (tmp_path / "flat_timing" / "worst_paths.txt").read_text().splitlines()
    # a line for each check of each session, and one for each check's paths from scan_en
    assert len(table) == 16
    assert "top_case shift SS hold : from scan_en 14 endpoints timed, worst 2.6 ps at u_a/b_reg0/SE" in table
    assert (tmp_path / "flat_timing" / "shift_FF" / "paths_hold.rpt").is_file()


def test_flat_timing_reports_no_path_from_a_held_scan_enable(tmp_path):
    run = flat("timing-flat", tmp_path, sdc="held_scan_en.sdc")
    assert run.returncode == 0, run.stdout
    assert "top_case shift FF setup: from scan_en 0 endpoints timed, no path" in run.stdout


def test_flat_timing_fails_on_a_missed_period(tmp_path):
    run = flat("timing-flat", tmp_path, sdc="tight.sdc")
    assert run.returncode != 0
    assert "top_case func  SS setup: worst" in run.stdout
    assert "flat setup and hold over 4 sessions: FAIL" in run.stdout


def test_flat_clock_tree_passes_with_drivers_of_no_load(tmp_path):
    run = flat("clock-tree-flat", tmp_path, top="unloaded", netlist=TIMING / "unloaded" / "top_case.v")
    assert run.returncode == 0, run.stdout
    assert "ran, 2 unannotated drivers, clk 12 sinks; unannotated by reason: no_net 1, no_load 1, loaded 0" in run.stdout
    assert "2 drivers have no parasitics and drive no load (1 with no net on the pin, 1 with a net with no load pin)" in run.stdout
    drivers = (tmp_path / "flat_timing" / "func_SS" / "unannotated.tsv").read_text().splitlines()
    assert sorted(drivers) == ["no_load\tspare_adder/CON\tspare_carry_n\t0", "no_net\tspare_adder/SN\t-\t0"]
    assert run.stdout.rstrip().endswith(": PASS")


def test_flat_clock_tree_fails_on_a_loaded_net_without_parasitics(tmp_path):
    run = flat("clock-tree-flat", tmp_path, top="cut", netlist=TIMING / "unloaded" / "top_case.v")
    assert run.returncode != 0
    assert "unannotated by reason: no_net 1, no_load 1, loaded 1" in run.stdout
    assert "1 drivers with loads have no parasitics, so these figures are estimates" in run.stdout
    assert "  spare_buffer/Y (net spare_in, 3 loads)" in run.stdout
    assert run.stdout.rstrip().splitlines()[-2].endswith(": FAIL")


def test_flat_timing_fails_on_a_block_output_without_parasitics(tmp_path):
    run = flat("timing-flat", tmp_path, block="cut_port")
    assert run.returncode != 0
    assert "unannotated by reason: no_net 0, no_load 0, loaded 1" in run.stdout
    assert "  u_b/q_out/Y (net u_b/q, 1 loads)" in run.stdout
    assert "flat setup and hold over 4 sessions: FAIL" in run.stdout


def test_session_with_reasons_that_do_not_add_up_is_refused(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import flat_timing
    summary = flat_timing.read_session_log("flat: unannotated 3\nflat: partially_unannotated 0\nflat: unannotated_reason no_net 0\n"
                                           "flat: unannotated_reason no_load 2\nflat: unannotated_reason loaded 0\nflat: done\n")
    (tmp_path / "unannotated.tsv").write_text("no_load\ta/Y\tn1\t0\nno_load\tb/Y\tn2\t0\nloaded\tc/Y\tn3\t2\n")
    with pytest.raises(ValueError, match="3 unannotated drivers, but 2 with a reason"):
        flat_timing.read_drivers(tmp_path, summary)
    summary["unannotated"] = 2
    with pytest.raises(ValueError, match="the timer counted"):
        flat_timing.read_drivers(tmp_path, summary)


def test_worst_path_is_the_least_slack_over_the_groups():
    sys.path.insert(0, str(ROOT / "scripts"))
    import flat_timing
    report = ("Startpoint: rst (input port)\nEndpoint: a_reg0\nPath Group: asynchronous\n   595.0   slack (MET)\n\n"
              "Startpoint: d (input port)\nEndpoint: b_reg0\nPath Group: clk\n   -12.5   slack (VIOLATED)\n\n"
              "Startpoint: a_reg0\nEndpoint: q (output port)\nPath Group: clk\n   3.0   slack (MET)\n")
    assert flat_timing.worst_path(report) == "d (input port) -> b_reg0"
    assert flat_timing.worst_path("no paths\n") == "no path in the report"


def test_clock_judge_fails_on_a_missing_session(tmp_path):
    run = script("flat_timing.py", "clocks", "--judge", tmp_path, "--max-insertion", 595, "--max-skew", 100)
    assert run.returncode != 0
    assert "clock insertion and skew: FAIL (no figures)" in run.stdout


def test_session_log_with_an_unread_line_is_refused():
    sys.path.insert(0, str(ROOT / "scripts"))
    import flat_timing
    try:
        flat_timing.read_session_log("flat: setup worst nothing\n")
    except ValueError as error:
        assert "unread line" in str(error)
    else:
        raise AssertionError("an unread line was accepted")


# threshold voltage share and utilization

def share(netlist):
    return script("check_cell_share.py", "--pipe-netlist", netlist, "--top-netlist", TIMING / "top" / "top_case.v",
                  "--pipe-def", SHARE / "block.def", "--top-def", SHARE / "top.def", "--block", "flush_case",
                  "--platform", ROOT / "build" / "platform" / "asap7", "--lef", SHARE / "flush_case.lef")


def test_vt_share_passes():
    run = share(FLUSH / "flush_case.v")
    assert run.returncode == 0, run.stdout
    assert "pipe: 12 cells, RVT 8 (66.7%), LVT 2 (16.7%), SLVT 2 (16.7%)" in run.stdout
    assert "flat (top and 2 pipes): 25 cells" in run.stdout
    assert "top utilization: cells 0.0 um2 and macros 7.0 um2 over a core of 11.7 um2: 60.0%" in run.stdout


def test_vt_share_fails_on_too_many_slvt_cells():
    run = share(SHARE / "flush_case_slvt.v")
    assert run.returncode != 0
    assert "SLVT 58.3% (at most 35%)" in run.stdout
    assert "threshold voltage share: FAIL" in run.stdout


def test_vt_share_fails_without_a_def():
    run = script("check_cell_share.py", "--pipe-netlist", FLUSH / "flush_case.v", "--top-netlist", TIMING / "top" / "top_case.v",
                 "--pipe-def", SHARE / "missing.def", "--top-def", SHARE / "top.def", "--platform", ROOT / "build" / "platform" / "asap7")
    assert run.returncode != 0
    assert "FAIL (no figures)" in run.stdout


# static drop of both levels

def ir_split(pipe="pipe.json", top="top.json", voltages="voltages", blocks=("u_pipe0", "u_pipe1")):
    arguments = ["--pipe", IR / pipe, "--top", IR / top, "--top-voltages", IR / voltages,
                 "--max-pct", 2.0, "--top-max-pct", 1.3]
    for block in blocks:
        arguments += ["--block", block]
    return script("check_ir_split.py", *arguments)


def test_ir_sum_at_the_landings_within_budget():
    run = ir_split()
    assert run.returncode == 0, run.stdout
    assert ("VDD: smj_pipe 0.498% from its landings; kaval_smj 0.500% at its own cells (cell_a (10.0, 10.0)), "
            "0.600% at the landings (u_pipe0 (237.0, 340.0), 3 points of 2 blocks); top's share 0.600% "
            "(at most 1.3%), sum 1.098% (at most 2%): PASS") in run.stdout
    assert "VSS: smj_pipe 0.512% from its landings; kaval_smj 0.571% at its own cells" in run.stdout
    assert "together: 1.098% on the worse rail (at most 2%): PASS" in run.stdout


def test_ir_sum_over_budget_fails():
    run = ir_split(pipe="pipe_high.json")
    assert run.returncode != 0
    assert "sum 2.100% (at most 2%): FAIL" in run.stdout
    assert "together: 2.100% on the worse rail (at most 2%): FAIL" in run.stdout


def test_ir_top_share_over_limit_fails():
    run = ir_split(voltages="voltages_high")
    assert run.returncode != 0
    assert "kaval_smj 1.429% at its own cells (cell_a (10.0, 10.0))" in run.stdout
    assert "top's share 1.429% (at most 1.3%)" in run.stdout
    assert ": FAIL" in run.stdout


def test_ir_check_not_run_fails():
    run = ir_split(pipe="pipe_not_run.json")
    assert run.returncode != 0
    assert "the ir check ended 'n/a'" in run.stdout


def test_ir_unread_item_fails():
    run = ir_split(top="top_unread.json")
    assert run.returncode != 0
    assert "unread ir item 'drop/VSS'" in run.stdout
    assert "FAIL (no figures)" in run.stdout


def test_ir_report_with_changed_inputs_fails(tmp_path):
    layout = tmp_path / "final.def"
    layout.write_text("changed after the run\n")
    report = json.loads((IR / "pipe.json").read_text())
    report["inputs"] = {str(layout): "0" * 64}
    stale = tmp_path / "pipe.json"
    stale.write_text(json.dumps(report))
    run = script("check_ir_split.py", "--pipe", stale, "--top", IR / "top.json", "--top-voltages", IR / "voltages",
                 "--block", "u_pipe0", "--max-pct", 2.0, "--top-max-pct", 1.3)
    assert run.returncode != 0
    assert "inputs changed since the run" in run.stdout


def test_ir_block_without_landings_fails():
    run = ir_split(blocks=("u_pipe0", "u_pipe1", "u_pipe2"))
    assert run.returncode != 0
    assert "no voltage for u_pipe2" in run.stdout


def test_ir_without_voltages_fails(tmp_path):
    run = script("check_ir_split.py", "--pipe", IR / "pipe.json", "--top", IR / "top.json", "--top-voltages", tmp_path,
                 "--block", "u_pipe0", "--max-pct", 2.0, "--top-max-pct", 1.3)
    assert run.returncode != 0
    assert "VDD.voltage.csv: no such file" in run.stdout


# reset stages

RESET = CASES / "reset_stages"


def test_reset_stages_fail_with_one_plain_flop():
    run = script("check_reset_stages.py", RESET / "one_stage.v", "--sync", "u_core_reset_sync.rst_n_sync")
    assert run.returncode == 1, run.stdout
    assert "first plain flop \\rst$_DFF_P_ reaches 2 sinks" in run.stdout
    assert "check_reset_stages: FAIL" in run.stdout


def test_reset_stages_pass_with_two_plain_flops():
    run = script("check_reset_stages.py", RESET / "two_stages.v", "--sync", "u_core_reset_sync.rst_n_sync")
    assert run.returncode == 0, run.stdout
    assert "-> \\rst_settle$_DFF_P_ -> \\rst$_DFF_P_: two plain flops" in run.stdout


def test_reset_stages_fail_without_the_synchronizer():
    run = script("check_reset_stages.py", RESET / "two_stages.v", "--sync", "u_ring_reset_sync.rst_n_sync")
    assert run.returncode == 1, run.stdout
    assert "0 sequential cells match" in run.stdout
