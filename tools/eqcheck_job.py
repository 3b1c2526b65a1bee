#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# kinds of findings that leave values of the reference open
OPEN_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def mapping(pairs):
    return "{" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}"


def pairs(text):
    found = []
    for word in text.split():
        name, _, value = word.partition("=")
        if not value:
            raise SystemExit(f"eqcheck_job: '{word}' is not NAME=VALUE")
        found.append((name, value))
    return found


def main():
    parser = argparse.ArgumentParser(description="job file of an equivalence check against the sources")
    parser.add_argument("--top", required=True)
    parser.add_argument("--findings", required=True, type=Path)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--reset", default="")
    parser.add_argument("--constants", default="")
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()

    kinds = set()
    for line in arguments.findings.read_text().splitlines():
        words = line.split()
        if words:
            kinds.add(words[0])
    if "stop" in kinds:
        print("eqcheck_job: the reference was refused (finding 'stop')", file=sys.stderr)
        return 1
    open_kinds = sorted(kinds & OPEN_KINDS)
    if open_kinds:
        print(f"eqcheck_job: the reference leaves values open ({', '.join(open_kinds)}): golden_x dont_care", file=sys.stderr)

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_kinds else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clocks.split())}",
        "hints: ['in/stages']",
        "budget_wall_s: 1800",
        f"threads: {arguments.threads}",
        "report_json: report.json",
    ]
    if len(arguments.clocks.split()) > 1:
        lines.append("control_rule: off")
    if arguments.reset:
        lines.append(f"reset: {mapping(pairs(arguments.reset))}")
        lines.append("reset_cycles: 2")
    if arguments.constants:
        lines.append(f"constants: {mapping(pairs(arguments.constants))}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
