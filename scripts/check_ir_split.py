#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import sys
from pathlib import Path


def stale_inputs(report):
    changed = []
    for path, digest in report.get("inputs", {}).items():
        file = Path(path)
        if not file.is_file() or hashlib.sha256(file.read_bytes()).hexdigest() != digest:
            changed.append(path)
    return changed


def drop(path):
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
    figures = check.get("figures", {})
    if "ir_drop_pct" not in figures:
        raise ValueError(f"{path}: the ir check gives no ir_drop_pct")
    changed = stale_inputs(report)
    if changed:
        raise ValueError(f"{path}: inputs changed since the run: {' '.join(changed[:5])}")
    def value(figure):
        # a figure is a number, or a record whose value is the number
        return figure.get("value") if isinstance(figure, dict) else figure

    return report.get("name", path), float(value(figures["ir_drop_pct"])), value(figures.get("ir_drop_mv")), check["status"]


def own_cells_drop(folder, supply, excluded):
    """worst static drop of each rail over a level's own instances, from the sign-off IR check's voltage reports,
    leaving out the named hardened blocks (whose one reported point is where the analysis puts their current)"""
    worst = 0.0
    where = ""
    for rail in ("VDD", "VSS"):
        path = Path(folder) / f"{rail}.voltage.csv"
        if not path.is_file():
            raise ValueError(f"{path}: no such file")
        count = 0
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or len(header) < 6 or header[5].strip() != "Voltage":
                raise ValueError(f"{path}: not a voltage report")
            for number, row in enumerate(reader, start=2):
                if len(row) < 6:
                    raise ValueError(f"{path}:{number}: {len(row)} fields")
                if row[0] in excluded:
                    continue
                volts = float(row[5])
                drop = supply - volts if rail == "VDD" else volts
                count += 1
                if drop > worst:
                    worst = drop
                    where = f"{rail} at {row[0]} ({row[3]}, {row[4]})"
        if count == 0:
            raise ValueError(f"{path}: no instance voltages besides {' '.join(sorted(excluded))}")
    return 100 * worst / supply, where


def main():
    parser = argparse.ArgumentParser(description="static drop of a block and its top, which add, against the block's budget")
    parser.add_argument("--pipe", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--top-voltages", help="the top's ir folder: its figure is then its own cells' worst drop")
    parser.add_argument("--exclude", action="append", default=[], help="a hardened block's instance left out")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--top-max-pct", type=float, help="the top's own share, with --top-voltages")
    arguments = parser.parse_args()

    try:
        levels = [drop(arguments.pipe), drop(arguments.top)]
        if arguments.top_voltages:
            if arguments.top_max_pct is None or not arguments.exclude:
                raise ValueError("--top-voltages needs --top-max-pct and the blocks to --exclude")
            own, where = own_cells_drop(arguments.top_voltages, arguments.supply, set(arguments.exclude))
    except (ValueError, OSError, json.JSONDecodeError) as error:
        print(f"check_ir_split: {error}")
        print("static drop, partition and top together: FAIL (no figures)")
        return 1
    for name, percent, millivolts, status in levels:
        print(f"{name}: worst static drop {percent:.3f}%" + (f" ({millivolts} mV)" if millivolts is not None else "")
              + f", its own check {status}")
    good = True
    if arguments.top_voltages:
        own_good = own <= arguments.top_max_pct
        good = own_good
        print(f"{levels[1][0]}: worst static drop of its own cells {own:.3f}% ({where}), leaving out "
              f"{' '.join(arguments.exclude)} (at most {arguments.top_max_pct:g}%): {'PASS' if own_good else 'FAIL'}")
        levels[1] = (levels[1][0], own, None, levels[1][3])
    total = sum(level[1] for level in levels)
    good = good and total <= arguments.max_pct
    print(f"static drop, partition and top together: {total:.3f}% (at most {arguments.max_pct:g}%): {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
