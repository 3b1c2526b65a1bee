#!/usr/bin/env python3
"""Prove by k-induction that a front end's busy output implies its queue's busy output.

smj_pipe's clock-gate enable follows the OR of its blocks' busy outputs, among them each side's front end
and queue. The property bench tests/formal/frontend_busy/frontend_busy_top.v wires one front end to its
queue as the pipe does and asserts that the queue's count of reserved credits equals the credits outstanding,
returning and in the return delay line plus the beats held in the front end, that the front end's order and
index errors imply its first stage is valid, and that the front end's busy implies the queue's busy. Together
they show that the front end's busy term never changes the pipe's clock-gate enable.

The bench needs a few internal signals of the two modules. The script makes probe copies of rtl/smj_frontend.sv
and rtl/smj_queue.sv under the output folder by exact text edits (module renamed, probe ports added, probe
assigns added after the busy assign, with an elaboration check that each probe is as wide as its signal);
an edit whose anchor text is not found exactly once stops the run with FAIL, so that an RTL change cannot
leave the proof about signals that no longer mean what the bench assumes. It also checks that smj_pipe still
wires each front end to its queue as the bench does, with the same credit loop, and ORs both busy outputs
into the busy term that feeds its clock-gate enable.

It then writes the sby file with absolute paths, runs `sby -f`, and passes only when sby ends in DONE (PASS)
with a successful proof by k-induction and yosys resized no port of the bench; any other outcome is FAIL,
with exit status 1. --drop TERM removes one term from the equality in the bench's copy, a control that
must end in FAIL; it also runs a bounded check from reset on the weakened bench, which shows whether the
bench reaches a state that breaks it.
"""
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "formal" / "frontend_busy"
BENCH_TOP = "frontend_busy_top"
BENCH_FILE = f"{BENCH_TOP}.v"
TEMPLATE = "frontend_busy.sby"
CREDIT_LOOP = 7

# what the two modules instantiate, in the order read_slang reads them, then the probe copies
RTL_SOURCES = ["kaval_pkg.sv", "kaval_check_arm.sv", "smj_cogroup.sv", "smj_range.sv", "smj_compact.sv"]
MODEL = ROOT / "tb" / "models" / "fakeregfile_32x46.v"
RTL_AFTER_MODEL = ["smj_queue_mem.sv", "smj_bank.sv"]
PROBES = {"smj_frontend": "smj_frontend_probe", "smj_queue": "smj_queue_probe"}

# terms of the equality that --drop may remove, and the depth of the control's bounded check from reset, past
# the first beat's way from the first credit through the credit loop and the front end
DROPPABLE = ("group_valid", "range_valid", "beat_done")
REACH_DEPTH = 20

# column at which the RTL's port names start
NAME_COLUMN = 45


def port(declaration, name):
    return f"  {declaration:<{NAME_COLUMN - 2}}{name}"


def width_check(probe, signal):
    return (f"  if ($bits({probe}) != $bits({signal})) begin : {probe}_width\n"
            f"    $error(\"{probe} is not as wide as {signal}\");\n"
            f"  end\n")


FRONTEND_BUSY = "  assign busy = group_valid | range_valid | beat_done | err_order | err_index;\n"
QUEUE_BUSY = "  assign busy = (|bank_busy) | col_known | (reservations != '0) | credit | err_credit;\n"
LAST_PORT = port("output logic", "busy") + "\n);\n"

FRONTEND_PROBES = [("probe_group_valid", "group_valid", "output logic"),
                   ("probe_range_valid", "range_valid", "output logic")]
QUEUE_PROBES = [("probe_reservations", "reservations", "output logic [4:0]"),
                ("probe_outstanding", "outstanding", "output logic [4:0]"),
                ("probe_credit_delay", "credit_delay", "output logic [CREDIT_LOOP-2:0]")]


def probe_edits(module, busy, probes):
    ports = port("output logic", "busy") + ",\n" + ",\n".join(port(kind, name) for name, _, kind in probes) + "\n);\n"
    assigns = "\n  // probes for the property bench\n"
    assigns += "".join(f"  assign {name} = {signal};\n" for name, signal, _ in probes)
    assigns += "".join(width_check(name, signal) for name, signal, _ in probes)
    return [(f"module {module}\n", f"module {PROBES[module]}\n"),
            (LAST_PORT, ports),
            (busy, busy + assigns)]


EDITS = {"smj_frontend": probe_edits("smj_frontend", FRONTEND_BUSY, FRONTEND_PROBES),
         "smj_queue": probe_edits("smj_queue", QUEUE_BUSY, QUEUE_PROBES)}


class Failure(Exception):
    pass


def once(text, anchor, where):
    count = text.count(anchor)
    if count != 1:
        raise Failure(f"{where}: anchor {anchor!r} found {count} times, not once")


def edit(text, anchor, replacement, where):
    once(text, anchor, where)
    return text.replace(anchor, replacement)


def read(path):
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    return path.read_text()


def connections(text, pattern, where):
    """Port connections of the one instance that the pattern finds, as a dict of port to net."""
    found = re.findall(pattern, text, re.S)
    if len(found) != 1:
        raise Failure(f"{where}: instance pattern {pattern!r} found {len(found)} times, not once")
    return {name: net.strip() for name, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found[0])}


def shared_ports(frontend, queue):
    """Pairs of a front-end port and a queue port driven by or driving the same net."""
    return sorted((front, back) for front, net in frontend.items() for back, other in queue.items() if net == other)


def check_pipe(rtl, bench):
    """The pipe wires each front end to its queue as the bench does, with the queue's default credit loop, and ORs
    both busy outputs into the busy term of its clock-gate enable."""
    where = rtl / "smj_pipe.sv"
    pipe = read(where)
    once(pipe, f"  localparam int CREDIT_LOOP = {CREDIT_LOOP};\n", where)
    once(read(rtl / "smj_queue.sv"), f"  parameter int CREDIT_LOOP = {CREDIT_LOOP}\n", rtl / "smj_queue.sv")
    bench_frontend = connections(bench, r"smj_frontend_probe u_frontend \((.*?)\n  \);", BENCH_FILE)
    bench_queue = connections(bench, r"smj_queue_probe u_queue \((.*?)\n  \);", BENCH_FILE)
    expected = shared_ports(bench_frontend, bench_queue)
    busy = re.findall(r"\n  assign busy = ([^;]*);", pipe)
    if len(busy) != 1:
        raise Failure(f"{where}: {len(busy)} assigns of busy, not one")
    terms = {term.strip() for term in busy[0].split("|")}
    for side in "ab":
        frontend = connections(pipe, rf"smj_frontend u_{side}_frontend \((.*?)\n  \);", where)
        queue = connections(pipe, rf"smj_queue #\(\s*\.CREDIT_LOOP \(CREDIT_LOOP\)\s*\) u_{side}_queue \((.*?)\n  \);", where)
        if shared_ports(frontend, queue) != expected:
            raise Failure(f"{where}: u_{side}_frontend and u_{side}_queue share ports {shared_ports(frontend, queue)}, "
                          f"the bench {expected}")
        for name in (frontend["busy"], queue["busy"]):
            if name not in terms:
                raise Failure(f"{where}: {name} is not a term of the pipe's busy")
    if "busy_q" not in {term.strip() for term in connections(pipe, r"kaval_clock_gate u_clock_gate \((.*?)\n  \);",
                                                             where)["enable"].split("|")}:
        raise Failure(f"{where}: busy_q is not a term of the clock gate's enable")
    once(pipe, "      busy_q <= busy;\n", where)


def prepare(out, rtl, drop):
    """Write the probe copies, the bench's copy and the sby file; return the sby file and the proof depth."""
    out.mkdir(parents=True, exist_ok=True)
    bench = read(BENCH / BENCH_FILE)
    check_pipe(rtl, bench)
    if drop:
        bench = edit(bench, f" + {drop}", "", BENCH / BENCH_FILE)
    (out / BENCH_FILE).write_text(bench)
    for module, probe in PROBES.items():
        source = rtl / f"{module}.sv"
        text = read(source)
        for anchor, replacement in EDITS[module]:
            text = edit(text, anchor, replacement, source)
        (out / f"{probe}.sv").write_text(text)
    files = [rtl / name for name in RTL_SOURCES] + [MODEL] + [rtl / name for name in RTL_AFTER_MODEL]
    for path in files:
        read(path)
    files += [out / f"{probe}.sv" for probe in PROBES.values()]
    template = read(BENCH / TEMPLATE)
    depth = re.findall(r"^depth (\d+)$", template, re.M)
    if len(depth) != 1:
        raise Failure(f"{BENCH / TEMPLATE}: {len(depth)} depth lines, not one")
    text = template.format(sources=" ".join(path.name for path in files),
                           files="\n".join(str(path.resolve()) for path in files + [out / BENCH_FILE]))
    sby = out / TEMPLATE
    sby.write_text(text)
    return sby, int(depth[0])


def bounded(sby, depth):
    """A copy of the sby file that checks the properties on every trace of the given depth from reset."""
    text = sby.read_text()
    text = edit(text, "\nmode prove\n", "\nmode bmc\n", sby)
    text = re.sub(r"\ndepth \d+\n", f"\ndepth {depth}\n", text)
    bmc = sby.with_name(f"{sby.stem}_reach.sby")
    bmc.write_text(text)
    return bmc


def run_sby(sby, workdir, timeout):
    if shutil.which("sby") is None:
        raise Failure("sby is not on PATH")
    log = workdir.with_suffix(".log")
    process = subprocess.Popen(["sby", "-f", "-d", str(workdir), str(sby)], cwd=sby.parent, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        output, _ = process.communicate()
        log.write_text(output)
        raise Failure(f"sby did not end within {timeout:g} s (log in {log})")
    log.write_text(output)
    for line in output.splitlines():
        if "summary:" in line or "DONE (" in line or "ERROR" in line:
            print(line.split(" ", 2)[-1])
    return process.returncode, output


def failed_assertions(output):
    return [line.split("summary:")[-1].strip() for line in output.splitlines() if "failed assertion" in line]


def judge(returncode, output, workdir):
    """Reasons for a FAIL; none when sby proved every property by k-induction."""
    reasons = []
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", output)
    if not done:
        reasons.append("sby gave no DONE line")
    elif done[-1][0] != "PASS":
        reasons.append(f"sby ended {done[-1][0]} (rc={done[-1][1]})")
    if returncode != 0:
        reasons.append(f"sby exit status {returncode}")
    if "successful proof by k-induction" not in output:
        reasons.append("no successful proof by k-induction")
    reasons += failed_assertions(output)
    design_log = workdir / "model" / "design.log"
    if design_log.is_file():
        reasons += [line.strip() for line in design_log.read_text().splitlines()
                    if "Resizing cell port" in line or ": error:" in line or line.startswith("ERROR:")]
    elif not reasons:
        reasons.append(f"{design_log}: no such file")
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "formal" / "frontend_busy",
                        help="folder for the probe copies, the sby files, sby's work folders and logs")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL sources")
    parser.add_argument("--drop", choices=DROPPABLE,
                        help="control: remove this term from the equality; the proof must then fail, and a bounded check "
                             "from reset shows whether a reachable state breaks the weakened equality")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds allowed for each sby run")
    arguments = parser.parse_args()
    name = "front-end busy proof"
    if arguments.drop:
        name += f" (control: {arguments.drop} dropped from the equality)"
    out = arguments.out.resolve()
    try:
        sby, depth = prepare(out, arguments.rtl.resolve(), arguments.drop)
        returncode, output = run_sby(sby, out / "proof", arguments.timeout)
        reasons = judge(returncode, output, out / "proof")
        for reason in reasons:
            print(reason)
        if arguments.drop:
            _, reach = run_sby(bounded(sby, REACH_DEPTH), out / "reach", arguments.timeout)
            found = failed_assertions(reach)
            print(f"bounded check from reset, depth {REACH_DEPTH}: " + ("; ".join(found) if found else "no failed assertion"))
    except Failure as failure:
        print(failure)
        print(f"{name}: FAIL")
        return 1
    if reasons:
        print(f"{name}: FAIL (log in {out / 'proof.log'})")
        return 1
    print(f"{name}: PASS (k-induction, depth {depth})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
