#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
SUMMARY = "summary.json"
DRIVERS = "unannotated.tsv"
# why a driver has no parasitics: only a driver that reaches no load pin is harmless, as no wire of it can delay a path
REASONS = ("no_net", "no_load", "loaded")
HARMLESS = {"no_net": "no net on the pin", "no_load": "a net with no load pin"}
LISTED = 10


def read_session_log(log):
    summary = {"done": False, "clocks": {}, "checks": {}}
    for line in log.splitlines():
        if not line.startswith("flat: "):
            continue
        words = line.split()[1:]
        if words == ["done"]:
            summary["done"] = True
        elif words[0] == "unannotated" and len(words) == 2:
            summary["unannotated"] = int(words[1])
        elif words[0] == "partially_unannotated" and len(words) == 2:
            summary["partially_unannotated"] = int(words[1])
        elif words[0] == "unannotated_reason" and len(words) == 3 and words[1] in REASONS:
            summary.setdefault("unannotated_reasons", {})[words[1]] = int(words[2])
        elif words[0] == "units" and len(words) == 2:
            summary["units"] = words[1]
        elif words[0] == "clock" and len(words) == 6 and words[2] == "sinks" and words[4] == "source":
            summary["clocks"][words[1]] = {"sinks": int(words[3]), "source": float(words[5])}
        elif words[0] == "scan_enable" and len(words) == 5 and words[1] in ("setup", "hold") and words[2].isdigit():
            summary.setdefault("scan_enable", {})[words[1]] = {
                "endpoints": int(words[2]), "worst": None if words[3] == "-" else float(words[3]), "endpoint": words[4]}
        elif words[0] in ("setup", "hold") and len(words) == 7:
            summary["checks"][words[0]] = {"worst": float(words[2]), "total": float(words[4]), "violations": int(words[6])}
        else:
            raise ValueError(f"unread line from the timer: {line}")
    return summary


def run(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / SUMMARY).unlink(missing_ok=True)
    block_spefs = []
    for entry in arguments.block_spef:
        instance, _, path = entry.partition("=")
        if not path:
            print(f"flat_timing: --block-spef {entry}: expected INSTANCE=FILE")
            return 1
        block_spefs += [instance, str(Path(path).resolve())]
    needed = [*arguments.lib, *arguments.netlist, *arguments.sdc, *block_spefs[1::2]]
    needed += [arguments.spef] if arguments.spef else []
    missing = sorted({path for path in needed if not Path(path).is_file()})
    label = f"{arguments.top} {arguments.mode} {arguments.corner}"
    if missing:
        print(f"flat_timing: missing inputs: {' '.join(missing)}")
        print(f"flat timing session {label}: FAIL (inputs missing)")
        return 1

    environment = dict(os.environ)
    environment.update({
        "TIMING_OUT": str(out.resolve()),
        "TIMING_THREADS": str(arguments.threads),
        "TIMING_LIBS": " ".join(str(Path(path).resolve()) for path in arguments.lib),
        "TIMING_NETLISTS": " ".join(str(Path(path).resolve()) for path in arguments.netlist),
        "TIMING_TOP": arguments.top,
        "TIMING_SPEF": str(Path(arguments.spef).resolve()) if arguments.spef else "",
        "TIMING_BLOCK_SPEFS": " ".join(block_spefs),
        "TIMING_SDC": " ".join(str(Path(path).resolve()) for path in arguments.sdc),
        "TIMING_PATHS": str(arguments.paths),
        "SIGNOFF_MODE": arguments.mode,
        "SIGNOFF_CORNER": arguments.corner,
    })
    command = shlex.split(arguments.timer.format(script=SCRIPT))
    try:
        session = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=arguments.timeout)
        log, status = session.stdout, session.returncode
    except subprocess.TimeoutExpired as expired:
        log, status = str(expired.stdout or ""), f"a time-out after {arguments.timeout} s"
    except OSError as error:
        log, status = "", f"no start ({error})"
    (out / "session.log").write_text(log)
    try:
        summary = read_session_log(log)
    except ValueError as error:
        summary = {"done": False}
        print(f"flat_timing: {error}")
    if status == 0 and summary["done"]:
        try:
            summary.update(read_drivers(out, summary))
        except (ValueError, OSError) as error:
            summary["done"] = False
            print(f"flat_timing: {error}")
    if status != 0 or not summary["done"]:
        print("\n".join(log.splitlines()[-15:]))
        print(f"flat timing session {label}: FAIL (exit {status}, log {out / 'session.log'})")
        return 1
    summary.update({"top": arguments.top, "mode": arguments.mode, "corner": arguments.corner,
                    "parasitics": bool(arguments.spef or block_spefs)})
    (out / SUMMARY).write_text(json.dumps(summary, indent=1) + "\n")
    reasons = summary["unannotated_reasons"]
    print(f"flat timing session {label}: ran, {summary['unannotated']} unannotated drivers, "
          + ", ".join(f"{clock} {figure['sinks']} sinks" for clock, figure in summary["clocks"].items())
          + f"; unannotated by reason: {', '.join(f'{reason} {reasons[reason]}' for reason in REASONS)}; "
          f"{summary['partially_unannotated']} drivers partially unannotated")
    return 0


def read_drivers(out, summary):
    """Checks the timer's list of unannotated drivers against its counts; keeps the first drivers with loads."""
    if "partially_unannotated" not in summary or sorted(summary.get("unannotated_reasons", {})) != sorted(REASONS):
        raise ValueError("the timer gave no partial count or not every reason of the unannotated drivers")
    reasons = summary["unannotated_reasons"]
    if sum(reasons.values()) != summary.get("unannotated"):
        raise ValueError(f"{summary.get('unannotated')} unannotated drivers, but {sum(reasons.values())} with a reason")
    path = out / DRIVERS
    listed = {reason: 0 for reason in REASONS}
    loaded = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in REASONS or not fields[3].isdigit():
            raise ValueError(f"{path}:{number}: unread line '{line}'")
        listed[fields[0]] += 1
        if fields[0] == "loaded" and len(loaded) < LISTED:
            loaded.append(f"{fields[1]} (net {fields[2]}, {fields[3]} loads)")
    if listed != reasons:
        raise ValueError(f"{path}: lists {listed}, the timer counted {reasons}")
    return {"unannotated_loaded": loaded}


def annotation(folder, summary):
    """Prints why drivers lack parasitics; true when none of them can change a delay."""
    reasons = summary.get("unannotated_reasons")
    if reasons is None or sum(reasons.values()) != summary["unannotated"]:
        reasons = {"loaded": summary["unannotated"]}
    harmless = {reason: reasons.get(reason, 0) for reason in HARMLESS}
    if sum(harmless.values()):
        print(f"{folder}: {sum(harmless.values())} drivers have no parasitics and drive no load ("
              + ", ".join(f"{count} with {HARMLESS[reason]}" for reason, count in harmless.items()) + ")")
    good = True
    if reasons.get("loaded", 0):
        print(f"{folder}: {reasons['loaded']} drivers with loads have no parasitics, so these figures are estimates")
        for driver in summary.get("unannotated_loaded", []):
            print(f"  {driver}")
        good = False
    return good


def load(folder):
    path = Path(folder) / SUMMARY
    if not path.is_file():
        raise ValueError(f"{path}: no such file; the session did not run or failed")
    summary = json.loads(path.read_text())
    if summary.get("units") != "ps":
        raise ValueError(f"{path}: times in {summary.get('units')}, expected ps")
    return summary


def read_arrivals(folder, clock_names):
    arrivals = {}
    path = Path(folder) / "arrivals.tsv"
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            clock, pin, early, late = fields[0], fields[1], float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            raise ValueError(f"{path}:{number}: unread line '{line}'")
        arrivals.setdefault(clock, []).append((pin, early, late))
    for clock in clock_names:
        if not arrivals.get(clock):
            raise ValueError(f"{path}: no sink of clock {clock}")
    return arrivals


def clock_figures(folder, clock_names):
    summary = load(folder)
    names = clock_names or sorted(summary["clocks"])
    arrivals = read_arrivals(folder, names)
    figures = {}
    for clock in names:
        sinks = arrivals[clock]
        counted = summary["clocks"].get(clock, {}).get("sinks")
        if len(sinks) != counted:
            raise ValueError(f"{folder}: {len(sinks)} sinks of {clock} listed, the timer counted {counted}")
        source = summary["clocks"][clock]["source"]
        latest = max(sinks, key=lambda sink: sink[2])
        earliest = min(sinks, key=lambda sink: sink[2])
        figures[clock] = {"sinks": len(sinks), "insertion": latest[2] - source, "latest": latest[0],
                          "skew": latest[2] - earliest[2], "earliest": earliest[0], "earliest_time": earliest[2] - source}
    return summary, figures


def clocks(arguments):
    try:
        summary, figures = clock_figures(arguments.judge, arguments.clock)
        reported = [clock_figures(folder, arguments.clock) for folder in arguments.report]
    except (ValueError, OSError) as error:
        print(f"flat_timing: {error}")
        print("clock insertion and skew: FAIL (no figures)")
        return 1
    good = annotation(arguments.judge, summary)
    for name, (other_summary, other_figures) in [(arguments.judge, (summary, figures)),
                                                   *zip(arguments.report, reported)]:
        judged = name == arguments.judge
        for clock, figure in other_figures.items():
            print(f"{other_summary['top']} {other_summary['mode']} {other_summary['corner']} {clock}: "
                  f"{figure['sinks']} sinks, insertion {figure['insertion']:.1f} ps ({figure['latest']}), "
                  f"earliest {figure['earliest_time']:.1f} ps ({figure['earliest']}), skew {figure['skew']:.1f} ps"
                  + ("" if judged else " (reported only)"))
    for clock, figure in figures.items():
        if figure["insertion"] > arguments.max_insertion:
            print(f"{clock}: insertion {figure['insertion']:.1f} ps is above {arguments.max_insertion:g} ps")
            good = False
        if figure["skew"] > arguments.max_skew:
            print(f"{clock}: skew {figure['skew']:.1f} ps is above {arguments.max_skew:g} ps")
            good = False
    worst = max(figures.values(), key=lambda figure: figure["insertion"])
    widest = max(figures.values(), key=lambda figure: figure["skew"])
    print(f"clock insertion and skew of {summary['top']} at {summary['corner']}: insertion {worst['insertion']:.1f} ps "
          f"(at most {arguments.max_insertion:g}), skew {widest['skew']:.1f} ps (at most {arguments.max_skew:g}): "
          f"{'PASS' if good else 'FAIL'}")
    return 0 if good else 1


def worst_path(report):
    """The path of least slack: the report lists its path groups one after another, so the first path need not be it."""
    worst = None
    for path in re.split(r"^(?=Startpoint: )", report, flags=re.M):
        start = re.search(r"^Startpoint: (.*)$", path, re.M)
        end = re.search(r"^Endpoint: (.*)$", path, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)$", path, re.M)
        if start and end and slack and (worst is None or float(slack.group(1)) < worst[0]):
            worst = (float(slack.group(1)), f"{start.group(1)} -> {end.group(1)}")
    return worst[1] if worst else "no path in the report"


def paths(arguments):
    good = True
    lines = []
    for folder in arguments.session:
        try:
            summary = load(folder)
        except (ValueError, OSError) as error:
            print(f"flat_timing: {error}")
            good = False
            continue
        if not annotation(folder, summary):
            good = False
        for check in ("setup", "hold"):
            figure = summary["checks"].get(check)
            if figure is None:
                print(f"{folder}: no {check} figures")
                good = False
                continue
            report = Path(folder) / f"paths_{check}.rpt"
            worst = worst_path(report.read_text()) if report.is_file() else "no report"
            met = figure["worst"] >= 0
            good = good and met
            lines.append(f"{summary['top']} {summary['mode']:5} {summary['corner']} {check:5}: worst {figure['worst']:9.1f} ps, "
                         f"total {figure['total']:12.1f} ps, {figure['violations']} endpoints failing; worst {worst}")
        # reported, not judged: the worst slacks above include these paths
        for check, figure in summary.get("scan_enable", {}).items():
            worst = "no path" if figure["worst"] is None else f"worst {figure['worst']:.1f} ps at {figure['endpoint']}"
            lines.append(f"{summary['top']} {summary['mode']:5} {summary['corner']} {check:5}: from scan_en "
                         f"{figure['endpoints']} endpoints timed, {worst}")
    print("\n".join(lines))
    if arguments.report:
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    print(f"flat setup and hold over {len(arguments.session)} sessions: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description="timing of a level with its blocks' netlists and parasitics, in one session")
    commands = parser.add_subparsers(dest="command", required=True)

    session = commands.add_parser("run", help="one session: a mode at a corner")
    session.add_argument("--timer", required=True, help="command that runs a Tcl script, with {script}")
    session.add_argument("--top", required=True)
    session.add_argument("--netlist", action="append", required=True)
    session.add_argument("--spef", default="", help="the level's own parasitics")
    session.add_argument("--block-spef", action="append", default=[], help="INSTANCE=FILE, parasitics of a block instance")
    session.add_argument("--sdc", action="append", required=True)
    session.add_argument("--lib", action="append", required=True)
    session.add_argument("--mode", required=True)
    session.add_argument("--corner", required=True)
    session.add_argument("--out", required=True)
    session.add_argument("--threads", type=int, default=2)
    session.add_argument("--paths", type=int, default=20)
    session.add_argument("--timeout", type=int, default=1800)

    clock = commands.add_parser("clocks", help="judge insertion delay and skew from a session")
    clock.add_argument("--judge", required=True, help="session folder that is judged")
    clock.add_argument("--report", action="append", default=[], help="session folders that are reported only")
    clock.add_argument("--clock", action="append", default=[], help="clocks to judge (default: every one)")
    clock.add_argument("--max-insertion", type=float, required=True, help="ps")
    clock.add_argument("--max-skew", type=float, required=True, help="ps")

    timing = commands.add_parser("paths", help="judge setup and hold slack from sessions")
    timing.add_argument("session", nargs="+")
    timing.add_argument("--report", help="file for the table of worst paths")

    arguments = parser.parse_args()
    return {"run": run, "clocks": clocks, "paths": paths}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
