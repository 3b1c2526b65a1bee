import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


def make(target, formal):
    return subprocess.run(["make", "-s", "--no-print-directory", target, f"FORMAL={formal}"],
                          cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)


def script(name, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / name), *map(str, arguments)],
                          cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)


# front-end busy term covered by the queue's busy term

def test_frontend_busy_proof_passes(tmp_path):
    run = make("formal-frontend-busy", tmp_path)
    assert run.returncode == 0, run.stdout
    assert "summary: successful proof by k-induction." in run.stdout
    assert "DONE (PASS, rc=0)" in run.stdout
    assert run.stdout.rstrip().splitlines()[-1] == "front-end busy proof: PASS (k-induction, depth 3)"
    probe = (tmp_path / "frontend_busy" / "smj_queue_probe.sv").read_text()
    assert probe.startswith("module smj_queue_probe\n")
    assert "  assign probe_reservations = reservations;\n" in probe


def test_frontend_busy_control_without_beat_done_fails(tmp_path):
    run = script("formal_frontend_busy.py", "--out", tmp_path, "--drop", "beat_done")
    assert run.returncode == 1, run.stdout
    assert "+ beat_done" not in (tmp_path / "frontend_busy_top.v").read_text()
    assert "no successful proof by k-induction" in run.stdout
    # the weakened equality is broken on a trace from reset, so the bench does take beats through the front end
    assert "bounded check from reset, depth 20: failed assertion frontend_busy_top.equality" in run.stdout
    assert run.stdout.rstrip().splitlines()[-1].startswith(
        "front-end busy proof (control: beat_done dropped from the equality): FAIL")


@pytest.mark.parametrize("source, old, new, expected", [
    ("smj_frontend.sv", "range_valid | beat_done | err_order", "beat_done | range_valid | err_order",
     "smj_frontend.sv: anchor '  assign busy = group_valid | range_valid | beat_done | err_order | err_index;\\n' "
     "found 0 times, not once"),
    ("smj_pipe.sv", "| a_queue_busy ", "| ",
     "smj_pipe.sv: a_queue_busy is not a term of the pipe's busy"),
    ("smj_pipe.sv", ".beat_done  (b_beat_done)", ".beat_done  (a_beat_done)",
     "smj_pipe.sv: u_b_frontend and u_b_queue share ports"),
])
def test_frontend_busy_proof_fails_on_changed_rtl(tmp_path, source, old, new, expected):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    text = (rtl / source).read_text()
    assert text.count(old) == 1
    (rtl / source).write_text(text.replace(old, new))
    run = script("formal_frontend_busy.py", "--out", tmp_path / "formal", "--rtl", rtl)
    assert run.returncode == 1, run.stdout
    assert expected in run.stdout
    assert run.stdout.rstrip().splitlines()[-1] == "front-end busy proof: FAIL"
