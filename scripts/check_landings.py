#!/usr/bin/env python3
"""Supply landings of a hardened partition in the top's layout.

A landing is a supply pin shape of a placed partition that an M7 wire of its net covers whole, with a via6_7 of that
net inside it and no M7 wire of the other net on it. All instances must have the same landings in their own frame.
A special wire's path ends at its points unless a point gives an extension (LEF/DEF Language Reference, DEF
SPECIALNETS, special wiring), as the top's DEF writes its straps.
"""
import argparse
import bisect
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
STRAP_LAYER = "M7"
PIN_LAYER = "M6"
VIA_PREFIX = "via6_7"
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP"}
WIRING = {"NEW": 1, "+ ROUTED": 2, "+ FIXED": 2, "+ COVER": 2, "+ SHIELD": 3}
INVERSE = {"N": "N", "S": "S", "E": "W", "W": "E", "FN": "FN", "FS": "FS", "FE": "FE", "FW": "FW"}


def place(rect, orient, w, h, dx=0, dy=0):
    """Rectangle of a w by h frame in the frame of its bounding box placed with a DEF orientation, moved by dx, dy."""
    def point(x, y):
        return {"N": (x, y), "S": (w - x, h - y), "E": (y, w - x), "W": (h - y, x),
                "FN": (w - x, y), "FS": (x, h - y), "FE": (h - y, w - x), "FW": (y, x)}[orient]
    (ax, ay), (bx, by) = point(rect[0], rect[1]), point(rect[2], rect[3])
    return (min(ax, bx) + dx, min(ay, by) + dy, max(ax, bx) + dx, max(ay, by) + dy)


def unplace(rect, orient, origin, size):
    """Rectangle of the top's frame in the frame of an instance of the given size, origin and orientation."""
    w, h = size[::-1] if orient in ("E", "W", "FE", "FW") else size
    return place((rect[0] - origin[0], rect[1] - origin[1], rect[2] - origin[0], rect[3] - origin[1]),
                 INVERSE[orient], w, h)


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_lef(path, master, dbu):
    """SIZE and M6 shapes of VDD and VSS of the master, in DEF units from its lower-left corner; what was not read."""
    size, origin, pins, unread = None, (0.0, 0.0), {net: [] for net in NETS}, []
    in_macro, pin, layer = False, None, None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == master
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS" or words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin in NETS and layer == PIN_LAYER:
            values = [float(word) for word in words[1:] if word != "MASK"][-4:]
            x0, y0, x1, y1 = (round((value + origin[i % 2]) * dbu) for i, value in enumerate(values))
            pins[pin].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] in ("POLYGON", "PATH") and pin in NETS and layer == PIN_LAYER:
            unread.append(f"{path}: cannot read {words[0]} on {PIN_LAYER} of {pin}")
        elif words[0] == "END" and words[1:2] == [master]:
            in_macro = False
    return size, pins, unread


def def_statements(path):
    """('UNITS', words), (section, tokens of a statement) of COMPONENTS and SPECIALNETS, ('END', [section]) if cut."""
    section, tokens = None, []
    with path.open() as stream:
        for line in stream:
            if section is None and not line.lstrip().startswith(("UNITS", "COMPONENTS", "SPECIALNETS")):
                continue
            words = line.replace(";", " ; ").split()
            if section is None:
                if words[0] == "UNITS":
                    yield "UNITS", words
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
            elif words[:2] == ["END", section]:
                section = None
            else:
                for word in words:
                    if word == ";":
                        yield section, tokens
                        tokens = []
                    else:
                        tokens.append(word)
    if section is not None:
        yield "END", [section]


def clauses(tokens):
    """A special net's tokens cut at NEW and at each '+' that does not start a wire option."""
    clause = []
    for i, token in enumerate(tokens):
        if token == "NEW" or token == "+" and tokens[i + 1:i + 2] and tokens[i + 1] not in WIRE_OPTIONS:
            yield clause
            clause = []
        clause.append(token)
    yield clause


def read_points(words):
    """Points ( x y [ext] ), '*' repeating the last point's coordinate, and (via name, x, y) at the last point."""
    points, vias, i = [], [], 0
    while i < len(words):
        if words[i] == "(":
            end = words.index(")", i)
            values = words[i + 1:end]
            if len(values) not in (2, 3):
                raise ValueError(f"a point of {len(values)} values")
            x, y = (points[-1][k] if value == "*" else int(value) for k, value in enumerate(values[:2]))
            points.append((x, y, int(values[2]) if len(values) == 3 else 0))
            i = end + 1
        elif words[i] == "MASK":
            i += 2
        elif words[i + 1:i + 2] == ["DO"] or not points:
            raise ValueError("a via array or a via before any point")
        else:
            vias.append((words[i], points[-1][0], points[-1][1]))
            i += 1
    return points, vias


def read_clause(words, straps, vias):
    """One wiring clause of a supply net: its M7 shapes into straps and its via6_7 points into vias."""
    if words[:2] == ["+", "RECT"]:
        x0, y0, x1, y1 = (int(words[k]) for k in (4, 5, 8, 9))
        if words[2] == STRAP_LAYER:
            straps.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        return
    if words[0] == "+" and len(words) == 3 and words[1] in NET_OPTIONS:
        return
    skip = WIRING.get("NEW" if words[0] == "NEW" else " ".join(words[:2]))
    if skip is None:
        raise ValueError("not a wire")
    layer, width, i = words[skip], int(words[skip + 1]), skip + 2
    while words[i:i + 1] == ["+"]:
        if words[i + 1] == "STYLE" and layer == STRAP_LAYER:
            raise ValueError("a STYLE")
        i += 3
    points, placed = read_points(words[i:])
    vias.extend((x, y) for name, x, y in placed if name.startswith(VIA_PREFIX))
    if layer != STRAP_LAYER:
        return
    for (ax, ay, a_ext), (bx, by, b_ext) in zip(points, points[1:]):
        ((lx, ly), l_ext), ((hx, hy), h_ext) = sorted([((ax, ay), a_ext), ((bx, by), b_ext)])
        if ax == bx:
            straps.append((ax - width / 2, ly - l_ext, ax + width / 2, hy + h_ext))
        elif ay == by:
            straps.append((lx - l_ext, ay - width / 2, hx + h_ext, ay + width / 2))
        else:
            raise ValueError("a diagonal path")


def read_def(path, master):
    dbu, instances, unread = None, [], []
    straps, vias = {net: [] for net in NETS}, {net: [] for net in NETS}
    for section, words in def_statements(path):
        if section == "UNITS":
            dbu = int(words[3])
        elif section == "END":
            unread.append(f"{path} ends inside {words[0]}")
        elif section == "COMPONENTS" and words[2:3] == [master]:
            at = [i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
            if at:
                instances.append((words[1], (int(words[at[0] + 2]), int(words[at[0] + 3])), words[at[0] + 5]))
            else:
                unread.append(f"{words[1]} is not placed")
        elif section == "SPECIALNETS" and words[1:2] and words[1] in NETS:
            for clause in clauses(words):
                if clause and clause[0] != "-":
                    try:
                        read_clause(clause, straps[words[1]], vias[words[1]])
                    except (ValueError, IndexError) as error:
                        unread.append(f"{words[1]}: cannot read '{' '.join(clause)[:100]}' ({error})")
    return dbu, instances, straps, {net: sorted(vias[net]) for net in NETS}, unread


def landings(instance, size, net, shapes, straps, vias, um, problems):
    """Landings of one instance in its own frame: pin centre and the strap's across position; counts of faults."""
    name, origin, orient = instance
    other = NETS[1 - NETS.index(net)]
    found, faults = set(), {"no strap": 0, "no via": 0, "other net": 0}
    for shape in shapes:
        pin = place(shape, orient, size[0], size[1], *origin)
        where = f"{name} {net} pin at ({um((pin[0] + pin[2]) / 2)}, {um((pin[1] + pin[3]) / 2)})"
        first, last = bisect.bisect_left(vias[net], pin[:2]), bisect.bisect_right(vias[net], pin[2:])
        if not any(pin[1] <= y <= pin[3] for _, y in vias[net][first:last]):
            faults["no via"] += 1
            problems.append(f"{where}: no {VIA_PREFIX} of {net} in it")
        if any(overlaps(wire, pin) for wire in straps[other]):
            faults["other net"] += 1
            problems.append(f"{where}: a {other} wire on {STRAP_LAYER} overlaps it")
        strap = next((strap for strap in straps[net] if covers(strap, pin)), None)
        if strap is None:
            faults["no strap"] += 1
            problems.append(f"{where}: no {net} wire on {STRAP_LAYER} covers it")
            continue
        local, wire = unplace(pin, orient, origin, size), unplace(strap, orient, origin, size)
        across = (wire[0] + wire[2]) / 2 if wire[2] - wire[0] < wire[3] - wire[1] else (wire[1] + wire[3]) / 2
        found.add(((local[0] + local[2]) / 2, (local[1] + local[3]) / 2, across))
    return found, faults


def check(args):
    for path in (args.def_path, args.lef):
        if not path.is_file():
            return [], [f"{path}: no such file"]
    dbu, instances, straps, vias, problems = read_def(args.def_path, args.master)
    if dbu is None:
        return [], problems + [f"{args.def_path} has no UNITS DISTANCE MICRONS"]
    size, pins, unread = read_lef(args.lef, args.master, dbu)
    problems += unread
    if size is None:
        return [], problems + [f"{args.lef} has no MACRO {args.master} with a SIZE"]
    problems += [f"{args.lef} has no {PIN_LAYER} shapes of {net}" for net in NETS if not pins[net]]
    problems += [f"{args.def_path} has no {STRAP_LAYER} wires of {net}" for net in NETS if not straps[net]]
    problems += [] if instances else [f"{args.def_path} places no {args.master}"]
    problems += [f"{name}: orientation {orient}" for name, _, orient in instances if orient not in INVERSE]

    def um(value):
        return f"{value / dbu:.4f}"

    rows, sets = [], {}
    for instance in sorted(instance for instance in instances if instance[2] in INVERSE):
        for net in NETS:
            found, faults = landings(instance, size, net, pins[net], straps, vias, um, problems)
            sets[instance[0], net] = found
            columns = sorted({x for x, _, _ in found})
            pitch = ", ".join(sorted({um(b - a) for a, b in zip(columns, columns[1:])})) or "-"
            rows.append((*instance[::2], net, len(pins[net]), len(found), len(columns), pitch, *faults.values()))
    names = sorted({name for name, _ in sets})
    for net in NETS:
        # the reference is the set that most instances have
        shared = {name: sum(sets[other, net] == sets[name, net] for other in names) for name in names}
        first = max(names, key=shared.get)
        for name in (name for name in names if sets[name, net] != sets[first, net]):
            spots = [("lacks", spot) for spot in sets[first, net] - sets[name, net]]
            spots += [("adds", spot) for spot in sets[name, net] - sets[first, net]]
            text = "; ".join("{} ({}, {}) on a strap at {}".format(kind, *map(um, at))
                             for kind, at in sorted(spots)[:3])
            problems.append(f"{name} {net} landings in the pipe's frame differ from those of {first} (shared by "
                            f"{shared[first]} of {len(names)}): {len(spots)}, first {text}")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the top's DEF")
    parser.add_argument("--lef", type=Path, required=True, help="the partition's abstract")
    parser.add_argument("--master", required=True, help="the partition's macro name")
    parser.add_argument("--out", type=Path, help="text file for the table and the verdict")
    args = parser.parse_args()
    rows, problems = check(args)
    header = ("instance", "orient", "net", "pins", "landings", "columns", "pitch um", "no strap", "no via", "other net")
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    lines = [f"supply landings of {args.master} in {args.def_path}: pin shapes on {PIN_LAYER} from {args.lef}, "
             f"straps on {STRAP_LAYER}"]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += problems[:20] + ([f"... and {len(problems) - 20} more problems"] if len(problems) > 20 else [])
    more = f"; {len(problems)} problems in all" if len(problems) > 1 else ""
    lines.append("supply landings: " + (f"FAIL ({problems[0]}{more})" if problems else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
