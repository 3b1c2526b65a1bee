#!/usr/bin/env python3
import argparse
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
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check ended '{check.get('status')}' ({'; '.join(check.get('notes', []))})")
    figures = check.get("figures", {})
    if "ir_drop_pct" not in figures:
        raise ValueError(f"{path}: the ir check gives no ir_drop_pct")
    changed = stale_inputs(report)
    if changed:
        raise ValueError(f"{path}: inputs changed since the run: {' '.join(changed[:5])}")
    return report.get("name", path), float(figures["ir_drop_pct"]), figures.get("ir_drop_mv"), check["status"]


def main():
    parser = argparse.ArgumentParser(description="static drop of a block and its top, which add, against the block's budget")
    parser.add_argument("--pipe", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--max-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        levels = [drop(arguments.pipe), drop(arguments.top)]
    except (ValueError, OSError, json.JSONDecodeError) as error:
        print(f"check_ir_split: {error}")
        print("static drop, partition and top together: FAIL (no figures)")
        return 1
    for name, percent, millivolts, status in levels:
        print(f"{name}: worst static drop {percent:.3f}%" + (f" ({millivolts} mV)" if millivolts is not None else "")
              + f", its own check {status}")
    total = sum(level[1] for level in levels)
    good = total <= arguments.max_pct
    print(f"static drop, partition and top together: {total:.3f}% (at most {arguments.max_pct:g}%): {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
