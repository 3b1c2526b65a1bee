#!/usr/bin/env python3
"""Tables of a level's outline, pins and power pins, read from its LEF abstract (and the rows of its DEF).

The integration reference takes its pin and power tables from this script's output on the hand-off views; each
table says that it was generated and from which files. A pin that lies on no edge, a signal pin on an unexpected
layer count, or a LEF that the script cannot read fails it.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGE = 0.0015  # um: a pin shape within this of the outline touches that edge


def read_lef(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no MACRO {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, content = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", content)
        use = re.search(r"USE (\S+) ;", content)
        shapes = []
        layer = None
        for line in content.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    raise ValueError(f"{path}: pin {name}: unread shape '{line.strip()}'")
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1) if direction else "?", "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = defaultdict(list)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                blocked[layer].append(tuple(map(float, words[1:5])))
    return width, height, pins, blocked


def side(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 <= EDGE:
        return "west"
    if x1 >= width - EDGE:
        return "east"
    if y0 <= EDGE:
        return "south"
    if y1 >= height - EDGE:
        return "north"
    return "inside"


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def along(shape, edge):
    """The pin's centre along its edge, in um."""
    _, x0, y0, x1, y1 = shape
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def read_rows(path):
    """Die area and the extent of the rows, read from a DEF's head."""
    die = None
    low_x = low_y = high_x = high_y = None
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                low_x = x if low_x is None else min(low_x, x)
                low_y = y if low_y is None else min(low_y, y)
                high_x = x + count * step if high_x is None else max(high_x, x + count * step)
                high_y = y if high_y is None else max(high_y, y)
            elif line.startswith("COMPONENTS"):
                break
    if die is None or low_x is None:
        raise ValueError(f"{path}: no DIEAREA or no ROW before COMPONENTS")
    return die, (low_x / units, low_y / units, high_x / units, high_y / units)


def read_gds(path, macro):
    """Top cell, database unit, outline and the cells that the GDS holds without layout (black boxes)."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro:
        raise ValueError(f"{path}: top cells {[cell.name for cell in tops]}, expected {macro} alone")
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.bbox().empty() and not cell.is_top() and cell.parent_cells() > 0)
    return layout.dbu, tops[0].dbbox(), empty


def main():
    parser = argparse.ArgumentParser(description="outline, pins and power pins of a level's LEF abstract, as tables")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--def", dest="def_file", help="the level's final DEF, for the extent of its rows")
    parser.add_argument("--gds", help="the level's GDS, for its unit, outline and black boxes (needs KLayout's module)")
    parser.add_argument("--row-height", type=float, default=0.27, help="um, to give the top row's upper edge")
    arguments = parser.parse_args()

    try:
        width, height, pins, blocked = read_lef(arguments.lef, arguments.macro)
        rows = read_rows(arguments.def_file) if arguments.def_file else None
        gds = read_gds(arguments.gds, arguments.macro) if arguments.gds else None
    except (ValueError, OSError, ImportError) as error:
        print(f"layout_report: {error}", file=sys.stderr)
        return 1

    source = f"``{Path(arguments.lef).name}``" + (f" and ``{Path(arguments.def_file).name}``" if rows else "")
    read = [Path(path).name for path in (arguments.lef, arguments.def_file, arguments.gds) if path]
    print(f".. Generated by scripts/layout_report.py from {', '.join(read)}; do not edit by hand.\n")
    outline = [["Outline", f"{width:.3f} x {height:.3f} um", f"origin at (0, 0), {source}"]]
    if rows:
        die, (x0, y0, x1, y1) = rows
        outline.append(["Rows (core)", f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1 + arguments.row_height:.3f}) um",
                        f"{x0:.3f} um inside the west edge, {y0:.3f} um inside the south edge"])
    full = [layer for layer, shapes in blocked.items()
            if any(x0 <= EDGE and y0 <= EDGE and x1 >= width - EDGE and y1 >= height - EDGE for x0, y0, x1, y1 in shapes)]
    metals = [layer for layer in full if re.fullmatch(r"M\d+", layer)]
    outline.append(["Obstructed over the whole outline", ", ".join(metals) or "none",
                    f"{len(full) - len(metals)} further layers (implants and threshold voltages)"])
    if gds:
        unit, box, empty = gds
        if abs(box.left) > EDGE or abs(box.bottom) > EDGE or abs(box.right - width) > EDGE or abs(box.top - height) > EDGE:
            print(f"layout_report: the GDS outline {box} differs from the LEF's {width} x {height}", file=sys.stderr)
            return 1
        outline.append(["GDS", f"top cell {arguments.macro}, database unit {unit * 1000:g} nm",
                        f"outline {box.right - box.left:.3f} x {box.top - box.bottom:.3f} um, as the LEF"])
        outline.append(["Cells without layout in the GDS", ", ".join(f"``{name}``" for name in empty) or "none",
                        "placed and wired; the kit gives these macros as LEF abstracts only"])
    print(list_table(f"Outline of {arguments.macro}", ["Item", "Value", "Note"], outline))

    groups = defaultdict(list)
    problems = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = side(shape, width, height)
        if edge == "inside":
            problems.append(f"pin {name} lies on no edge")
        groups[(edge, shape[0])].append((name, shape))
    table = []
    for (edge, layer), members in sorted(groups.items()):
        centres = sorted(along(shape, edge) for _, shape in members)
        gaps = [round(b - a, 4) for a, b in zip(centres, centres[1:])]
        sizes = sorted({(round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3)) for _, shape in members})
        buses = defaultdict(int)
        for name, _ in members:
            buses[bus(name)] += 1
        names = ", ".join(f"``{name}`` ({count})" if count > 1 else f"``{name}``" for name, count in sorted(buses.items()))
        table.append([edge, layer, str(len(members)), f"{centres[0]:.3f} to {centres[-1]:.3f}",
                      f"{min(gaps):.3f}" if gaps else "-",
                      "; ".join(f"{w:.3f} x {h:.3f}" for w, h in sizes), names])
    print(list_table(f"Signal pins of {arguments.macro} by edge and layer (um; positions are pin centres along the "
                     "edge, from the south-west corner)",
                     ["Edge", "Layer", "Pins", "Centres from, to", "Smallest centre pitch", "Shape (w x h)", "Ports"],
                     table))

    clocks = []
    for name in ("clk", "ring_clk"):
        if name in pins:
            shape = pins[name]["shapes"][0]
            clocks.append([f"``{name}``", side(shape, width, height), shape[0],
                           f"({(shape[1] + shape[3]) / 2:.3f}, {(shape[2] + shape[4]) / 2:.3f})"])
    print(list_table(f"Clock pins of {arguments.macro}", ["Pin", "Edge", "Layer", "Centre (um)"], clocks))

    # supply pins as an array of shapes: their sizes, and the columns (left edges) and rows (lower edges) they form
    def spread(values):
        values = sorted(set(values))
        pitches = sorted({round(b - a, 3) for a, b in zip(values, values[1:])})
        return f"{len(values)}, {', '.join(f'{p:.3f}' for p in pitches) or '-'}, {values[0]:.3f} to {values[-1]:.3f}"

    power = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = pin["shapes"]
        layers = sorted({shape[0] for shape in shapes})
        sizes = sorted({(round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3)) for shape in shapes})
        power.append([f"``{name}`` ({pin['use'].lower()})", ", ".join(layers), str(len(shapes)),
                      ", ".join(f"{w:.3f} x {h:.3f}" for w, h in sizes),
                      spread(round(shape[1], 3) for shape in shapes), spread(round(shape[2], 3) for shape in shapes)])
    print(list_table(f"Power pins of {arguments.macro} (um)",
                     ["Net", "Layer", "Shapes", "Shape (w x h)", "Columns: count, pitch, first to last left edge",
                      "Rows: count, pitch, first to last lower edge"], power))
    if problems:
        for problem in problems:
            print(f"layout_report: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
