#!/usr/bin/env python3
"""Worst port paths of the top, flat (the whole block with the pipes' netlists) and in the top's own timing (the
pipes as their Liberty views), from the ports.tsv of flat_timing.py sessions: setup at SS and hold at FF."""
import argparse
import sys
from pathlib import Path


def read_ports(folder):
    path = Path(folder) / "ports.tsv"
    if not path.is_file():
        raise ValueError(f"{path}: no such file")
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("input", "output") or fields[1] not in ("setup", "hold"):
            raise ValueError(f"{path}:{number}: unread line '{line}'")
        direction, check, port, slack, other = fields
        ports[(check, port)] = (float(slack), direction, other)
    if not ports:
        raise ValueError(f"{path}: no port paths")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat-ss", required=True)
    parser.add_argument("--flat-ff", required=True)
    parser.add_argument("--top-ss", required=True)
    parser.add_argument("--top-ff", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--min-flat-hold", type=float, required=True, help="ps, every port at FF, flat")
    parser.add_argument("--min-top-setup", type=float, required=True, help="ps, every port at SS, top's own timing")
    parser.add_argument("--report", help="file for the table")
    arguments = parser.parse_args()
    try:
        sessions = {name: read_ports(getattr(arguments, name.replace("-", "_")))
                    for name in ("flat-ss", "flat-ff", "top-ss", "top-ff")}
    except ValueError as error:
        print(f"port_paths: {error}")
        print("port paths: FAIL (no figures)")
        return 1

    for name, check in (("flat-ss", "setup"), ("top-ss", "setup"), ("flat-ff", "hold"), ("top-ff", "hold")):
        if not any(kind == check for kind, _ in sessions[name]):
            print(f"port_paths: the {name} session has no {check} paths")
            print("port paths: FAIL (no figures)")
            return 1

    lines = []
    good = True
    for check, corner in (("setup", "ss"), ("hold", "ff")):
        flat = sessions[f"flat-{corner}"]
        top = sessions[f"top-{corner}"]
        ports = sorted({port for kind, port in flat if kind == check} | {port for kind, port in top if kind == check})
        def slack(session, port):
            entry = session.get((check, port))
            return entry[0] if entry else None
        def key(port):
            values = [value for value in (slack(flat, port), slack(top, port)) if value is not None]
            return min(values)
        lines.append(f"{check} at {corner.upper()}: the {arguments.count} worst ports, slack in ps")
        lines.append(f"  {'port':<18} {'flat':>8} {'top':>8}  register")
        for port in sorted(ports, key=key)[:arguments.count]:
            entry = flat.get((check, port)) or top.get((check, port))
            cells = [f"{value:8.1f}" if value is not None else f"{'-':>8}" for value in (slack(flat, port), slack(top, port))]
            lines.append(f"  {port:<18} {cells[0]} {cells[1]}  {entry[2]}")
        missing = [port for port in ports if slack(flat, port) is None or slack(top, port) is None]
        if missing:
            good = False
            lines.append(f"  {len(missing)} ports timed in one session only, first {missing[0]}: FAIL")
    flat_hold = min((value[0], port) for (kind, port), value in sessions["flat-ff"].items() if kind == "hold")
    top_setup = min((value[0], port) for (kind, port), value in sessions["top-ss"].items() if kind == "setup")
    hold_good = flat_hold[0] >= arguments.min_flat_hold
    setup_good = top_setup[0] >= arguments.min_top_setup
    lines.append(f"flat hold at FF, every port: worst {flat_hold[0]:.1f} ps at {flat_hold[1]} "
                 f"(at least {arguments.min_flat_hold:g}): {'PASS' if hold_good else 'FAIL'}")
    lines.append(f"top's own setup at SS, every port: worst {top_setup[0]:.1f} ps at {top_setup[1]} "
                 f"(at least {arguments.min_top_setup:g}): {'PASS' if setup_good else 'FAIL'}")
    good = good and hold_good and setup_good
    lines.append(f"port paths: {'PASS' if good else 'FAIL'}")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        Path(arguments.report).write_text(text + "\n")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
