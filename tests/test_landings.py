import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
LANDINGS = ROOT / "tests" / "cases" / "landings"
LEF = LANDINGS / "smj_pipe_routed.lef"


def landings(def_path, lef=LEF, *extra):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_landings.py"), "--def", str(def_path),
                           "--lef", str(lef), "--master", "smj_pipe", *map(str, extra)],
                          cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)


def table(output):
    """instance, net -> the row's columns after the net"""
    rows = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 10 and words[0].startswith("u_pipe"):
            rows[words[0], words[2]] = words[1:2] + words[3:]
    return rows


# the rectangle (1, 2, 3, 5) of a 20 by 12 frame, placed in each DEF orientation with the placed box at (0, 0)
PLACED = {"N": (1, 2, 3, 5), "S": (17, 7, 19, 10), "E": (2, 17, 5, 19), "W": (7, 1, 10, 3),
          "FN": (17, 2, 19, 5), "FS": (1, 7, 3, 10), "FE": (7, 17, 10, 19), "FW": (2, 1, 5, 3)}


@pytest.mark.parametrize("orient", sorted(PLACED))
def test_orientations_place_and_return(orient):
    spec = importlib.util.spec_from_file_location("check_landings", ROOT / "scripts" / "check_landings.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    placed = module.place((1, 2, 3, 5), orient, 20, 12, 100, 200)
    assert placed == tuple(value + (100, 200)[i % 2] for i, value in enumerate(PLACED[orient]))
    assert module.unplace(placed, orient, (100, 200), (20, 12)) == (1, 2, 3, 5)


def test_landings_pass_on_four_pipes_in_two_orientations(tmp_path):
    run = landings(LANDINGS / "final.def", LEF, "--out", tmp_path / "landings.txt")
    assert run.returncode == 0, run.stdout
    rows = table(run.stdout)
    assert len(rows) == 8
    for pipe, orient in (("u_pipe0", "N"), ("u_pipe1", "N"), ("u_pipe2", "FS"), ("u_pipe3", "FS")):
        # orientation, pins, landings, columns, pitch, no strap, no via, other net
        assert rows[pipe, "VDD"] == [orient, "4", "4", "2", "10.8000", "0", "0", "0"]
        assert rows[pipe, "VSS"] == [orient, "2", "2", "2", "10.8000", "0", "0", "0"]
    assert run.stdout.rstrip().endswith("supply landings: PASS")
    assert (tmp_path / "landings.txt").read_text() == run.stdout


@pytest.mark.parametrize("case, expected, row", [
    ("shifted.def", "u_pipe1 VDD landings in the pipe's frame differ from those of u_pipe0 (shared by 3 of 4): 2, "
     "first lacks (14.0720, 2.1440) on a strap at 14.0720",
     ("u_pipe1", "VDD", ["N", "4", "2", "1", "-", "2", "2", "0"])),
    ("no_strap.def", "u_pipe0 VDD pin at (13.2720, 38.1440): no VDD wire on M7 covers it",
     ("u_pipe0", "VDD", ["N", "4", "3", "2", "10.8000", "1", "0", "0"])),
    ("narrow_strap.def", "u_pipe2 VDD pin at (24.0720, 8.8560): no VDD wire on M7 covers it",
     ("u_pipe2", "VDD", ["FS", "4", "2", "1", "-", "2", "0", "0"])),
    ("no_via.def", "u_pipe2 VSS pin at (24.9360, 11.8560): no via6_7 of VSS in it",
     ("u_pipe2", "VSS", ["FS", "2", "2", "2", "10.8000", "0", "1", "0"])),
    ("other_net.def", "u_pipe1 VDD pin at (43.2720, 32.1440): a VSS wire on M7 overlaps it",
     ("u_pipe1", "VDD", ["N", "4", "4", "2", "10.8000", "0", "0", "1"])),
    ("bad_wire.def", "VSS: cannot read 'NEW M7 544 + SHAPE STRIPE ( 24936 6000 ) ( 25936 41000 )' (a diagonal path)",
     ("u_pipe0", "VSS", ["N", "2", "1", "1", "-", "1", "0", "0"])),
])
def test_landings_fail_on_a_bad_layout(case, expected, row):
    run = landings(LANDINGS / case)
    assert run.returncode == 1, run.stdout
    assert expected in run.stdout
    assert table(run.stdout)[row[:2]] == row[2]
    assert run.stdout.rstrip().splitlines()[-1].startswith("supply landings: FAIL (")


def test_shifted_pipe_differs_in_its_own_frame():
    run = landings(LANDINGS / "shifted.def")
    assert "u_pipe1 VSS landings in the pipe's frame differ from those of u_pipe0 (shared by 3 of 4): 1, " \
           "first lacks (14.9360, 5.1440) on a strap at 14.9360" in run.stdout
    problems = run.stdout.splitlines()[10:-1]
    assert len(problems) == 8 and all(problem.startswith("u_pipe1 ") for problem in problems)


@pytest.mark.parametrize("def_path, lef, missing", [
    (LANDINGS / "missing.def", LEF, LANDINGS / "missing.def"),
    (LANDINGS / "final.def", LANDINGS / "missing.lef", LANDINGS / "missing.lef"),
])
def test_landings_fail_on_a_missing_file(tmp_path, def_path, lef, missing):
    run = landings(def_path, lef, "--out", tmp_path / "landings.txt")
    assert run.returncode == 1
    verdict = (tmp_path / "landings.txt").read_text().splitlines()[-1]
    assert verdict == f"supply landings: FAIL ({missing}: no such file)"


def test_landings_fail_on_a_cut_def(tmp_path):
    text = (LANDINGS / "final.def").read_text()
    cut = tmp_path / "cut.def"
    cut.write_text(text[:text.index("      NEW M6 0 + SHAPE STRIPE ( 43272 32144 )")])
    run = landings(cut)
    assert run.returncode == 1
    assert f"{cut} ends inside SPECIALNETS" in run.stdout


def test_make_target_writes_the_table(tmp_path):
    run = subprocess.run(["make", "-s", "--no-print-directory", "landings", f"CHECKS={tmp_path}",
                          f"TOP_LAYOUT={LANDINGS}", f"PIPE_LAYOUT={LANDINGS}"],
                         cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
    assert run.returncode == 0, run.stdout
    report = (tmp_path / "landings.txt").read_text()
    assert f"supply landings of smj_pipe in {LANDINGS / 'final.def'}" in report
    assert report.rstrip().endswith("supply landings: PASS")
