#!/usr/bin/env python3
"""Static drop of the partition and the top together, rail by rail, against the block's budget.

The pipes are fed at their landings, the points where the top's m7 straps meet their m6 supply pins. The pipe's
own sign-off run gives its drop from those landings; the top's run puts each pipe's current at the same landings,
and its voltage report gives the top's drop there (the rows of the pipe instances) and at its own cells (every
other row). The top's share is the worse of the two; a pipe cell sees the top's drop at its landing and the pipe's
drop from it, so the sum per rail is the pipe's drop plus the top's at the landings."""
import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def stale_inputs(report):
    changed = []
    for path, digest in report.get("inputs", {}).items():
        file = Path(path)
        if not file.is_file() or hashlib.sha256(file.read_bytes()).hexdigest() != digest:
            changed.append(path)
    return changed


def rail_drops(path):
    """the level's name, its drop per rail in percent from the ir check's items, and the check's status"""
    report_path = Path(path)
    if not report_path.is_file():
        raise ValueError(f"{path}: no such file")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: the ir check did not run")
    # "open" is a failure that a pending row names: the analysis ran and gave its figures
    if check.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"{path}: the ir check ended '{check.get('status')}' ({'; '.join(check.get('notes', []))})")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: unread ir item '{item.get('name')}': '{item.get('text')}'")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: the ir check gives no drop for {' '.join(missing)}")
    changed = stale_inputs(report)
    if changed:
        raise ValueError(f"{path}: inputs changed since the run: {' '.join(changed[:5])}")
    return report.get("name", path), drops, check["status"]


def top_drops(folder, rail, supply, blocks):
    """worst drop in percent over the top's own instances and over the blocks' landings, with where each is"""
    path = Path(folder) / f"{rail}.voltage.csv"
    if not path.is_file():
        raise ValueError(f"{path}: no such file")
    worst = {"own": (0.0, ""), "landings": (0.0, "")}
    counts = {"own": 0, "landings": 0}
    seen = set()
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) < 6 or header[5].strip() != "Voltage":
            raise ValueError(f"{path}: not a voltage report")
        for number, row in enumerate(reader, start=2):
            if len(row) < 6:
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            volts = float(row[5])
            drop = 100 * (supply - volts if rail == "VDD" else volts) / supply
            kind = "landings" if row[0] in blocks else "own"
            if kind == "landings":
                seen.add(row[0])
            counts[kind] += 1
            if drop > worst[kind][0]:
                worst[kind] = (drop, f"{row[0]} ({row[3]}, {row[4]})")
    if counts["own"] == 0:
        raise ValueError(f"{path}: no instance voltages besides {' '.join(sorted(blocks))}")
    if seen != set(blocks):
        raise ValueError(f"{path}: no voltage for {' '.join(sorted(set(blocks) - seen))}")
    return worst, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pipe", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--top-voltages", required=True, help="the top's ir folder, with VDD and VSS voltage reports")
    parser.add_argument("--block", action="append", required=True, help="a partition instance, fed at its landings")
    parser.add_argument("--max-pct", type=float, required=True, help="the block's budget per rail")
    parser.add_argument("--top-max-pct", type=float, required=True, help="the top's share per rail")
    parser.add_argument("--supply", type=float, default=0.7)
    arguments = parser.parse_args()

    blocks = set(arguments.block)
    try:
        pipe_name, pipe, pipe_status = rail_drops(arguments.pipe)
        top_name, top, top_status = rail_drops(arguments.top)
        measured = {rail: top_drops(arguments.top_voltages, rail, arguments.supply, blocks) for rail in RAILS}
    except (ValueError, OSError, json.JSONDecodeError) as error:
        print(f"check_ir_split: {error}")
        print("static drop, partition and top together: FAIL (no figures)")
        return 1

    print(f"{pipe_name}: its own check {pipe_status}; {top_name}: its own check {top_status} "
          f"(worst {max(top.values()):.3f}%)")
    good = True
    totals = []
    for rail in RAILS:
        worst, counts = measured[rail]
        own, landings = worst["own"][0], worst["landings"][0]
        share = max(own, landings)
        total = pipe[rail] + landings
        rail_good = share <= arguments.top_max_pct and total <= arguments.max_pct
        good = good and rail_good
        totals.append(total)
        print(f"{rail}: {pipe_name} {pipe[rail]:.3f}% from its landings; {top_name} {own:.3f}% at its own cells "
              f"({worst['own'][1]}), {landings:.3f}% at the landings ({worst['landings'][1]}, {counts['landings']} "
              f"points of {len(blocks)} blocks); top's share {share:.3f}% (at most {arguments.top_max_pct:g}%), "
              f"sum {total:.3f}% (at most {arguments.max_pct:g}%): {'PASS' if rail_good else 'FAIL'}")
    print(f"static drop, partition and top together: {max(totals):.3f}% on the worse rail "
          f"(at most {arguments.max_pct:g}%): {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
