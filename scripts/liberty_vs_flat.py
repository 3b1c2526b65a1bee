#!/usr/bin/env python3
"""Compares a level's Liberty view with flat timing of the same layout on a few port paths.

Two timing sessions run through the project's flat timing session (scripts/flat_timing.py and its Tcl file), each
with scripts/liberty_vs_flat.tcl added after it:

- the view session times a wrapper that holds the level as one cell of its Liberty view, under the same constraints;
- the flat session times the level's netlist with the netlists of its blocks and the parasitics of every instance.

For each input the figures are setup and hold at the pin (rise and fall of the data), for each output the late and
early clock-to-output delays (rise and fall), all from the clock edge at the level's clock pin and without the clock
uncertainty. A difference beyond the tolerance, a port without a timed path, a session that fails, or a flat session
whose loaded drivers lack parasitics fails the check.
"""
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "liberty_vs_flat.tcl"
FIGURES = {
    "input": (("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")),
    "output": (("clock-to-output late", "rise"), ("clock-to-output late", "fall"),
               ("clock-to-output early", "rise"), ("clock-to-output early", "fall")),
}


def wrapper(netlists, top, name):
    """Verilog of a module NAME that holds TOP as one instance, with TOP's ports, read from TOP's netlist."""
    header = None
    for netlist in netlists:
        text = Path(netlist).read_text()
        match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
        if match:
            header = match
    if header is None:
        raise ValueError(f"no module {top} in {' '.join(netlists)}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);", header.group(2), re.M)
    names = [name for _, _, name in declarations]
    listed = [port.strip() for port in header.group(1).split(",")]
    if sorted(names) != sorted(listed):
        raise ValueError(f"module {top}: {len(listed)} ports listed, {len(names)} declared")
    lines = [f"// a wrapper that holds {top} as one cell of its Liberty view; written by scripts/liberty_vs_flat.py",
             f"module {name} ({', '.join(names)});"]
    lines += ["  " + " ".join(word for word in declaration if word) + ";" for declaration in declarations]
    lines.append(f"  {top} u_view ({', '.join(f'.{port}({port})' for port in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def session(arguments, label, top, netlists, libs, spef, block_spefs, ports):
    """Runs one session; returns its port figures {port: (direction, clock, period, [four figures])}."""
    out = Path(arguments.out) / label
    timer = arguments.timer.replace("{script}", str(SCRIPT))
    namespace = argparse.Namespace(timer=timer, top=top, netlist=netlists, spef=spef, block_spef=block_spefs,
                                   sdc=arguments.sdc, lib=libs, mode=arguments.mode, corner=arguments.corner,
                                   out=str(out), threads=arguments.threads, paths=1, timeout=arguments.timeout)
    os.environ["LIBERTY_PORTS"] = " ".join(ports)
    if flat_timing.run(namespace) != 0:
        raise ValueError(f"the {label} session failed (log {out / 'session.log'})")
    figures = {}
    done = False
    for line in (out / "session.log").read_text().splitlines():
        if not line.startswith("port: "):
            continue
        words = line.split()[1:]
        if words == ["done"]:
            done = True
            continue
        if len(words) != 8 or words[1] not in FIGURES:
            raise ValueError(f"{out / 'session.log'}: unread line '{line}'")
        figures[words[0]] = (words[1], words[2], float(words[3]), [float(word) for word in words[4:]])
    if not done or sorted(figures) != sorted(ports):
        raise ValueError(f"the {label} session gave figures for {sorted(figures)}, expected {sorted(ports)}, "
                         f"{'with' if done else 'without'} its last line")
    return figures


def compare(arguments, view, flat):
    """Rows of the table and the largest difference; a port of the wrong direction or clock fails."""
    rows = []
    problems = []
    wanted = {port: "input" for port in arguments.input} | {port: "output" for port in arguments.output}
    for port, direction in wanted.items():
        view_direction, view_clock, _, view_figures = view[port]
        flat_direction, flat_clock, _, flat_figures = flat[port]
        if {view_direction, flat_direction} != {direction}:
            problems.append(f"{port}: given as {direction}, the view has {view_direction}, the netlist {flat_direction}")
        if view_clock != flat_clock:
            problems.append(f"{port}: clock {view_clock} in the view, {flat_clock} in the flat session")
        for (figure, edge), from_view, from_flat in zip(FIGURES[direction], view_figures, flat_figures):
            rows.append((port, flat_clock, figure, edge, from_view, from_flat, from_view - from_flat))
    return rows, problems


def table(rows, arguments, liberty):
    header = ("Port", "Clock", "Figure", "Data edge", "Liberty (ps)", "Flat (ps)", "Difference (ps)")
    cells = [header] + [(port, clock, figure, edge, f"{a:.1f}", f"{b:.1f}", f"{d:+.1f}")
                        for port, clock, figure, edge, a, b, d in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    text = [f"Liberty view {liberty} against flat timing, mode {arguments.mode}, corner {arguments.corner}, "
            f"tolerance {arguments.tolerance:g} ps"]
    for number, row in enumerate(cells):
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            text.append("  ".join("-" * width for width in widths))
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="a level's Liberty view against flat timing of its layout, on port paths")
    parser.add_argument("--liberty", required=True, help="the level's Liberty view of this corner")
    parser.add_argument("--top", required=True, help="the level's module, the cell of its Liberty view")
    parser.add_argument("--netlist", action="append", required=True, help="netlists of the flat session")
    parser.add_argument("--spef", default="", help="the level's own parasitics")
    parser.add_argument("--block-spef", action="append", default=[], help="INSTANCE=FILE, parasitics of a block instance")
    parser.add_argument("--sdc", action="append", required=True, help="constraints of both sessions")
    parser.add_argument("--lib", action="append", required=True, help="cell and macro libraries of the flat session")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--input", action="append", default=[], help="an input port to compare")
    parser.add_argument("--output", action="append", default=[], help="an output port to compare")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script, with {script}")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    label = f"{arguments.top} {arguments.mode} {arguments.corner}"
    ports = arguments.input + arguments.output
    if not arguments.input or not arguments.output or len(set(ports)) != len(ports):
        print("liberty_vs_flat: give at least one input and one output, each once")
        print(f"Liberty view against flat timing, {label}: FAIL (no ports)")
        return 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "table.txt").unlink(missing_ok=True)
    try:
        if not Path(arguments.liberty).is_file():
            raise ValueError(f"{arguments.liberty}: no such file")
        view_top = f"{arguments.top}_view"
        view_netlist = out / "view_wrapper.v"
        view_netlist.write_text(wrapper(arguments.netlist, arguments.top, view_top))
        view = session(arguments, "view", view_top, [str(view_netlist)], [arguments.liberty], "", [], ports)
        flat = session(arguments, "flat", arguments.top, arguments.netlist, arguments.lib, arguments.spef,
                       arguments.block_spef, ports)
        estimates = not flat_timing.annotation(out / "flat", flat_timing.load(out / "flat"))
    except (ValueError, OSError) as error:
        print(f"liberty_vs_flat: {error}")
        print(f"Liberty view against flat timing, {label}: FAIL (no figures)")
        return 1

    rows, problems = compare(arguments, view, flat)
    text = table(rows, arguments, arguments.liberty)
    (out / "table.txt").write_text(text)
    print(text, end="")
    worst = max(rows, key=lambda row: abs(row[6]))
    over = [row for row in rows if abs(row[6]) > arguments.tolerance]
    for row in over:
        problems.append(f"{row[0]} {row[2]} ({row[3]}): view {row[4]:.1f} ps, flat {row[5]:.1f} ps, "
                        f"{row[6]:+.1f} ps beyond {arguments.tolerance:g} ps")
    if estimates:
        problems.append("the flat session has loaded drivers without parasitics, so its figures are estimates")
    for problem in problems:
        print(f"liberty_vs_flat: {problem}")
    good = not problems
    print(f"Liberty view against flat timing, {label}: {len(rows)} figures of {len(ports)} ports, largest difference "
          f"{worst[6]:+.1f} ps ({worst[0]} {worst[2]}, {worst[3]}), tolerance {arguments.tolerance:g} ps: "
          f"{'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
