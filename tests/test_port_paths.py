import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PORTS = ROOT / "tests" / "cases" / "port_paths"


def port_paths(flat_ff="flat_ff", top_ss="top_ss"):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "port_paths.py"), "--flat-ss", str(PORTS / "flat_ss"),
                           "--flat-ff", str(PORTS / flat_ff), "--top-ss", str(PORTS / top_ss), "--top-ff", str(PORTS / "top_ff"),
                           "--min-flat-hold", "5", "--min-top-setup", "13.4"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)


def test_port_paths_pass():
    run = port_paths()
    assert run.returncode == 0, run.stdout
    assert "  a_data[1]               6.5     18.5  u_input_a.port_data_q[1]/D" in run.stdout
    assert "flat hold at FF, every port: worst 6.5 ps at a_data[1] (at least 5): PASS" in run.stdout
    assert "top's own setup at SS, every port: worst 40.0 ps at a_valid[0] (at least 13.4): PASS" in run.stdout
    assert run.stdout.rstrip().endswith("port paths: PASS")


def test_port_paths_fail_on_short_flat_hold():
    run = port_paths(flat_ff="flat_ff_short")
    assert run.returncode != 0
    assert "worst 0.3 ps at a_data[1] (at least 5): FAIL" in run.stdout
    assert run.stdout.rstrip().endswith("port paths: FAIL")


def test_port_paths_fail_on_a_port_timed_in_one_session():
    run = port_paths(top_ss="top_ss_missing")
    assert run.returncode != 0
    assert "1 ports timed in one session only, first a_credit[0]: FAIL" in run.stdout


def test_port_paths_fail_on_a_session_without_the_check():
    run = port_paths(top_ss="flat_ff")
    assert run.returncode != 0
    assert "the top-ss session has no setup paths" in run.stdout


def test_port_paths_fail_on_an_unread_line():
    run = port_paths(flat_ff="bad_line")
    assert run.returncode != 0
    assert "unread line" in run.stdout
    assert "port paths: FAIL (no figures)" in run.stdout


def test_port_paths_fail_without_a_session():
    run = port_paths(flat_ff="missing")
    assert run.returncode != 0
    assert "ports.tsv: no such file" in run.stdout
