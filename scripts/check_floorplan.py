#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PIPE_UTILIZATION = 53.0
PIPE_PLACED_GROWTH = 8.0
PIPE_PIN_CHANNEL = (5.5, 6.5)
MACRO_KEEPOUT = 1.0
CLUSTER_CHANNEL_MAX = 12.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    scale = 1.0 / units
    die = [int(v) * scale for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x * scale, y * scale, (x + count_x * step_x) * scale, y * scale))
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": int(x) * scale, "y": int(y) * scale, "orient": orient})
    pins = []
    for entry in section(text, "PINS").split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if name:
            pins.append({"name": name.group(1).replace("\\", ""), "layers": layers,
                         "use": use.group(1) if use else "SIGNAL",
                         "x": int(place.group(2)) * scale if place else None,
                         "y": int(place.group(3)) * scale if place else None})
    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "BLOCKAGES")):
        blockages.append([int(v) * scale for v in match.groups()])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages}


def outline(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def flow_setting(flow, name):
    text = "\n".join(path.read_text() for path in sorted(Path(flow).glob("*.tcl")))
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, re.M)
    return match.group(1) if match else None


def top_layer(layer_range):
    return LAYER_ORDER.index(layer_range.split("-")[-1])


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
            print(f"pass: {message}")
        else:
            self.failures += 1
            print(f"FAIL: {message}")


def near(value, target, tolerance=0.0015):
    return abs(value - target) <= tolerance


def on_grid(value, step):
    return near(value / step, round(value / step), 1e-6 * 1000)


def check_layers(check, design, flow, signal_limit, supply_layer):
    signal_layers = flow_setting(flow, "signal_layers")
    check.expect(signal_layers is not None and top_layer(signal_layers) <= LAYER_ORDER.index(signal_limit),
                 f"signal routing layers {signal_layers} stay at or below {signal_limit}")
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        highest = max(LAYER_ORDER.index(layer) for layer in pin["layers"]) if pin["layers"] else 99
        if highest > LAYER_ORDER.index(signal_limit):
            check.expect(False, f"pin {pin['name']} on {pin['layers']} above {signal_limit}")
            return
    check.expect(True, f"every signal pin at or below {signal_limit}")
    supplies = [pin for pin in design["pins"] if pin["use"] in ("POWER", "GROUND")]
    check.expect(bool(supplies) and all(set(pin["layers"]) == {supply_layer} for pin in supplies),
                 f"supply pins on {supply_layer} only")


def check_pipe(check, design, sizes, flow):
    x0, y0, x1, y1 = design["die"]
    check.expect(near(x1 - x0, y1 - y0), f"die is square ({x1 - x0:.3f} x {y1 - y0:.3f} um)")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"]:
        width, height, kind = sizes[component["master"]]
        if kind == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = 100 * (cell_area + macro_area) / core_area
    setting = flow_setting(flow, "utilization")
    check.expect(setting is not None and near(100 * float(setting), PIPE_UTILIZATION, 1e-9),
                 f"floorplan sized at {PIPE_UTILIZATION}% utilization (setting {setting})")
    check.expect(PIPE_UTILIZATION - 1.5 <= utilization <= PIPE_UTILIZATION + PIPE_PLACED_GROWTH,
                 f"placed utilization {utilization:.1f}% within {PIPE_UTILIZATION - 1.5}..{PIPE_UTILIZATION + PIPE_PLACED_GROWTH}%")

    macros = [c for c in design["components"] if c["master"] == "fakeregfile_32x46"]
    check.expect(len(macros) == 32, f"32 queue macros ({len(macros)} found)")
    check.expect(all(m["orient"] in ("N", "FN") for m in macros), "queue macros in N or FN only")
    check.expect(all(on_grid(m["y"], 0.048) and on_grid(m["y"] - core[1], 0.27) for m in macros),
                 "queue macros on the m4 track and row grid")
    middle = (x0 + x1) / 2
    for side, pattern, west_half in (("A", "u_a_queue", True), ("B", "u_b_queue", False)):
        group = [m for m in macros if pattern in m["name"]]
        check.expect(len(group) == 16, f"side {side} has 16 macros ({len(group)})")
        boxes = [outline(m, sizes) for m in group]
        in_half = all((b[2] <= middle) if west_half else (b[0] >= middle) for b in boxes)
        check.expect(in_half, f"side {side} macros in the {'west' if west_half else 'east'} half")
        edge = min(b[0] for b in boxes) if west_half else max(b[2] for b in boxes)
        check.expect(near(edge, core[0] if west_half else core[2], 0.01),
                     f"side {side} stack against the {'west' if west_half else 'east'} core edge")
        facing = 0
        for macro, box in zip(group, boxes):
            if macro["orient"] != "FN":
                continue
            for other, other_box in zip(group, boxes):
                gap = other_box[0] - box[2]
                if other["orient"] == "N" and near(other_box[1], box[1]) and PIPE_PIN_CHANNEL[0] <= gap <= PIPE_PIN_CHANNEL[1]:
                    facing += 1
                    covered = any(b[0] <= box[2] + 0.001 and b[2] >= other_box[0] - 0.001 and b[1] <= box[1] + 0.001
                                  and b[3] >= box[3] - 0.001 for b in design["blockages"])
                    check.expect(covered, f"pin channel right of {macro['name']} under a placement blockage")
        check.expect(facing == 8, f"side {side}: 8 face-to-face pairs across a {PIPE_PIN_CHANNEL[0]}..{PIPE_PIN_CHANNEL[1]} um channel ({facing})")

    keepouts = [(b[0] - MACRO_KEEPOUT, b[1] - MACRO_KEEPOUT, b[2] + MACRO_KEEPOUT, b[3] + MACRO_KEEPOUT)
                for b in (outline(m, sizes) for m in macros)]
    intruders = [c["name"] for c in design["components"] if sizes[c["master"]][2] != "BLOCK"
                 and any(overlap(outline(c, sizes), k) for k in keepouts)]
    check.expect(not intruders, f"no cell within {MACRO_KEEPOUT} um of a queue macro ({len(intruders)} found, e.g. {intruders[:3]})")

    signal = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    north = [p for p in signal if p["name"] != "clk"]
    check.expect(all(p["y"] is not None and near(p["y"], y1, 0.2) for p in north), "signal pins on the north edge")
    lanes = [p for p in signal if re.match(r"[ab]_", p["name"])]
    results = [p for p in signal if re.match(r"(res|stat)_", p["name"])]
    check.expect(lanes and all(p["x"] < middle for p in lanes), "lanes and credits on the west half")
    check.expect(results and all(p["x"] > middle for p in results), "results and status on the east half")
    clock = [p for p in signal if p["name"] == "clk"]
    check.expect(len(clock) == 1 and near(clock[0]["y"], y0, 0.2) and abs(clock[0]["x"] - middle) < 1.0,
                 "clock pin at the middle of the south edge")
    check_layers(check, design, flow, "M6", "M6")


def check_top(check, design, sizes, flow):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check.expect(near(width, 2 * height), f"die width to height 2:1 ({width:.3f} x {height:.3f} um)")
    pipe_size = sizes.get("smj_pipe")
    check.expect(pipe_size is not None and near(pipe_size[0], pipe_size[1]), "pipe abstract is square")
    pipes = {c["name"]: c for c in design["components"] if c["master"] == "smj_pipe"}
    check.expect(sorted(pipes) == ["u_pipe0", "u_pipe1", "u_pipe2", "u_pipe3"], f"four pipes ({sorted(pipes)})")
    if len(pipes) != 4:
        return
    expected = {"u_pipe0": "N", "u_pipe1": "N", "u_pipe2": "FS", "u_pipe3": "FS"}
    for name, orient in expected.items():
        check.expect(pipes[name]["orient"] == orient, f"{name} in {orient} ({pipes[name]['orient']})")
    box = {name: outline(c, sizes) for name, c in pipes.items()}
    check.expect(box["u_pipe0"][0] < box["u_pipe1"][0] and box["u_pipe0"][1] > box["u_pipe2"][1]
                 and box["u_pipe1"][1] > box["u_pipe3"][1] and box["u_pipe2"][0] < box["u_pipe3"][0],
                 "pipe 0 north-west, 1 north-east, 2 south-west, 3 south-east")
    for first, second, axis in (("u_pipe0", "u_pipe1", 0), ("u_pipe2", "u_pipe3", 0),
                                ("u_pipe2", "u_pipe0", 1), ("u_pipe3", "u_pipe1", 1)):
        gap = box[second][axis] - box[first][axis + 2]
        check.expect(0 < gap <= CLUSTER_CHANNEL_MAX, f"channel {first} to {second} {gap:.3f} um, at most {CLUSTER_CHANNEL_MAX}")
    cluster_east = max(b[2] for b in box.values())
    rams = [c for c in design["components"] if c["master"] == "fakeram_256x128"]
    check.expect(len(rams) == 4 and all(r["x"] >= cluster_east for r in rams), "four result memories east of the cluster")
    check.expect(all(r["orient"] in ("N", "FN") for r in rams), "result memories in N or FN")

    signal = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    for pattern, edge, value, axis in ((r"[ab]_", "west", x0, "x"), (r"res_", "east", x1, "x"), (r"ring_", "south", y0, "y")):
        group = [p for p in signal if re.match(pattern, p["name"])]
        check.expect(group and all(p[axis] is not None and near(p[axis], value, 0.2) for p in group),
                     f"{pattern} pins on the {edge} edge ({len(group)})")
    check_layers(check, design, flow, "M7", "M9")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["pipe", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    cell_lefs = sorted(Path(args.platform, "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    sizes = read_lef_sizes([*cell_lefs, *args.lef])
    design = read_def(args.def_file)
    missing = sorted({c["master"] for c in design["components"]} - set(sizes))
    check = Checker()
    check.expect(not missing, f"every master has a LEF ({missing[:5]})")
    if missing:
        return 1
    if args.level == "pipe":
        check_pipe(check, design, sizes, args.flow)
    else:
        check_top(check, design, sizes, args.flow)
    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
