#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_floorplan import read_def, read_lef_sizes  # noqa: E402
from check_vt_share import FLAVOUR, NAMES  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")


def vt_counts(netlist):
    text = Path(netlist).read_text()
    counts = Counter()
    for match in FLAVOUR.finditer(text):
        if not PHYSICAL.match(match.group(1)):
            counts[NAMES[match.group(2)]] += 1
    if not counts:
        raise ValueError(f"{netlist}: no standard cell")
    return counts


def block_instances(netlist, block):
    return len(re.findall(rf"^\s*\\?{re.escape(block)}\s+\\?\S+\s*\(", Path(netlist).read_text(), re.M))


def utilization(def_path, sizes):
    design = read_def(def_path)
    if not design["rows"]:
        raise ValueError(f"{def_path}: no rows")
    heights = sorted({row[1] for row in design["rows"]})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=None)
    if row_height is None:
        raise ValueError(f"{def_path}: a single row gives no row height")
    core = (min(r[0] for r in design["rows"]), heights[0], max(r[2] for r in design["rows"]), heights[-1] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({c["master"] for c in design["components"]} - set(sizes))
    if missing:
        raise ValueError(f"{def_path}: no LEF for {missing[:5]}")
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"]
                if sizes[c["master"]][2] != "BLOCK" and not FILL.match(c["master"]))
    macros = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"]
                 if sizes[c["master"]][2] == "BLOCK")
    return cells, macros, core_area


def share_line(name, counts, limit):
    total = sum(counts.values())
    slvt = 100.0 * counts["SLVT"] / total
    print(f"{name}: {total} cells, " + ", ".join(f"{flavour} {counts[flavour]} ({100.0 * counts[flavour] / total:.1f}%)"
                                                for flavour in ("RVT", "LVT", "SLVT"))
          + f": SLVT {slvt:.1f}% (at most {limit:g}%)")
    return slvt <= limit


def main():
    parser = argparse.ArgumentParser(description="threshold voltage share per level and flat, and utilization per level")
    parser.add_argument("--pipe-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--pipe-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", default="smj_pipe")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    arguments = parser.parse_args()

    try:
        for path in (arguments.pipe_netlist, arguments.top_netlist, arguments.pipe_def, arguments.top_def, *arguments.lef):
            if not Path(path).is_file():
                raise ValueError(f"{path}: no such file")
        pipe = vt_counts(arguments.pipe_netlist)
        top = vt_counts(arguments.top_netlist)
        copies = block_instances(arguments.top_netlist, arguments.block)
        if copies == 0:
            raise ValueError(f"{arguments.top_netlist}: no instance of {arguments.block}")
        cell_lefs = sorted(Path(arguments.platform, "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
        if not cell_lefs:
            raise ValueError(f"{arguments.platform}/lef: no cell LEF")
        sizes = read_lef_sizes([*cell_lefs, *arguments.lef])
        areas = {"pipe": utilization(arguments.pipe_def, sizes), "top": utilization(arguments.top_def, sizes)}
    except (ValueError, OSError, AttributeError) as error:
        print(f"check_cell_share: {error}")
        print("threshold voltage share and utilization: FAIL (no figures)")
        return 1

    flat = Counter()
    for flavour in NAMES.values():
        flat[flavour] = top[flavour] + copies * pipe[flavour]
    good = share_line("pipe", pipe, arguments.max_slvt_pct)
    good = share_line("top", top, arguments.max_slvt_pct) and good
    good = share_line(f"flat (top and {copies} pipes)", flat, arguments.max_slvt_pct) and good
    for level, (cells, macros, core) in areas.items():
        print(f"{level} utilization: cells {cells:.1f} um2 and macros {macros:.1f} um2 over a core of {core:.1f} um2: "
              f"{100.0 * (cells + macros) / core:.1f}% (fill and decap left out)")
    print(f"threshold voltage share: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
