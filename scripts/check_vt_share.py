#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOUR = re.compile(r"^\s*\\?([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R))\s+\\?\S+\s*\(", re.M)
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser(description="share of each threshold voltage among the standard cells of a netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        print(f"check_vt_share: {arguments.netlist}: no such file", file=sys.stderr)
        return 1
    counts = Counter(NAMES[match.group(2)] for match in FLAVOUR.finditer(arguments.netlist.read_text()))
    total = sum(counts.values())
    if total == 0:
        print(f"check_vt_share: {arguments.netlist}: no standard cell", file=sys.stderr)
        return 1
    shares = {flavour: 100.0 * counts[flavour] / total for flavour in ("RVT", "LVT", "SLVT")}
    print(f"check_vt_share: {arguments.netlist}: {total} cells, "
          + ", ".join(f"{flavour} {counts[flavour]} ({share:.1f}%)" for flavour, share in shares.items()))
    if shares["SLVT"] > arguments.max_slvt_pct:
        print(f"check_vt_share: SLVT is {shares['SLVT']:.1f}% of the cells, above {arguments.max_slvt_pct:g}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
