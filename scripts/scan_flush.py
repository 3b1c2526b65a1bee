#!/usr/bin/env python3
import argparse
import json
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHECKED_BITS = 64
VT_SUFFIXES = ("L", "SL")
BENCH_TOP = "scan_flush_bench"


def read_chains(path):
    description = json.loads(Path(path).read_text())
    if not isinstance(description, dict) or not isinstance(description.get("chains"), list) or not description["chains"]:
        raise ValueError(f"{path}: no list of chains")
    chains = []
    for entry in description["chains"]:
        chain = {"name": str(entry.get("chain")), "in": entry.get("scan_in"), "out": entry.get("scan_out"),
                 "clock": entry.get("clock", description.get("clock")), "length": entry.get("length"),
                 "inversions": entry.get("inversions")}
        if not all(isinstance(chain[key], str) for key in ("in", "out", "clock")) \
                or not all(isinstance(chain[key], int) for key in ("length", "inversions")):
            raise ValueError(f"{path}: chain {chain['name']} lacks scan_in, scan_out, clock, length or inversions")
        if chain["length"] < 1:
            raise ValueError(f"{path}: chain {chain['name']} has no flop")
        if "flops" in entry and len(entry["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {chain['name']} lists {len(entry['flops'])} flops for a length of {chain['length']}")
        chains.append(chain)
    names = [chain["name"] for chain in chains]
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: a chain number appears twice")
    return chains, description.get("scan_enable")


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{netlist}: no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              module.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width.replace(" ", ""))
    listed = [name.strip() for name in module.group(1).split(",") if name.strip()]
    missing = [name for name in listed if name not in ports]
    if missing:
        raise ValueError(f"{netlist}: ports without a declaration: {missing[:5]}")
    return ports


def port_base(signal):
    return re.sub(r"\[\d+\]$", "", signal)


def pattern(chain, seed):
    generator = random.Random(f"{seed}:{chain['name']}")
    return [generator.randint(0, 1) for _ in range(chain["length"] + CHECKED_BITS)]


def write_bench(chains, ports, top, scan_enable, holds, seed, path):
    for chain in chains:
        for signal, direction in ((chain["in"], "input"), (chain["out"], "output"), (chain["clock"], "input")):
            if ports.get(port_base(signal), ("",))[0] != direction:
                raise ValueError(f"chain {chain['name']}: {signal} is not an {direction} of {top}")
    if ports.get(scan_enable, ("",))[0] != "input":
        raise ValueError(f"{scan_enable} is not an input of {top}")
    clocks = sorted({chain["clock"] for chain in chains})
    longest = max(chain["length"] for chain in chains)
    cycles = longest + CHECKED_BITS
    lines = ["`timescale 1ns/10ps", f"module {BENCH_TOP};", "  logic shift_clock = 1'b0;", f"  int errors [{len(chains)}];",
             f"  int unknown [{len(chains)}];"]
    for name, (direction, width) in sorted(ports.items()):
        lines.append(f"  wire {width} {name};" if direction != "input" else f"  logic {width} {name};")
    for index, chain in enumerate(chains):
        bits = pattern(chain, seed)
        lines.append(f"  localparam bit [{len(bits) - 1}:0] pattern_{index} = {len(bits)}'b{''.join(map(str, reversed(bits)))};")
    lines.append("")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for name in sorted(ports)) + ");")
    lines.append("")
    for clock in clocks:
        lines.append(f"  assign {clock} = shift_clock;")
    lines.append("")
    lines.append("  initial begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input" and name not in clocks:
            value = 1 if name == scan_enable else holds.get(name, 0)
            lines.append(f"    {name} = '{value};")
    lines.append("    for (int i = 0; i < $size(errors); i++) begin")
    lines.append("      errors[i] = 0;")
    lines.append("      unknown[i] = 0;")
    lines.append("    end")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for index, chain in enumerate(chains):
        lines.append(f"      if (cycle < {chain['length'] + CHECKED_BITS}) {chain['in']} = pattern_{index}[cycle];")
    lines.append("      #5 shift_clock = 1'b1;")
    lines.append("      #5 shift_clock = 1'b0;")
    for index, chain in enumerate(chains):
        start = chain["length"] - 1
        parity = chain["inversions"] % 2
        lines.append(f"      if (cycle >= {start} && cycle < {start + CHECKED_BITS}) begin")
        lines.append(f"        if ($isunknown({chain['out']})) unknown[{index}]++;")
        lines.append(f"        else if ({chain['out']} !== (pattern_{index}[cycle - {start}] ^ 1'b{parity})) errors[{index}]++;")
        lines.append("      end")
    lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append(f"    $display(\"flush chain {chain['name']} checked {CHECKED_BITS} wrong %0d unknown %0d\", "
                     f"errors[{index}], unknown[{index}]);")
    lines.append(f"    $display(\"flush done after {cycles} cycles\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return cycles


def write_models(model_dir, out_dir):
    sources = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise ValueError(f"{model_dir}: no cell model")
    # physical cells (taps, fill, decap) have port-less models of their own
    sources += [path for path in [Path(model_dir) / "empty.v"] if path.is_file()]
    models = []
    for source in sources:
        models.append(source.resolve())
        text = source.read_text()
        for suffix in VT_SUFFIXES:
            copy = Path(out_dir) / f"{suffix}VT_{source.name}"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            models.append(copy.resolve())
    return models


def judge(chains, log, status):
    results = {}
    for name, wrong, unknown in re.findall(r"^flush chain (\S+) checked \d+ wrong (\d+) unknown (\d+)$", log, re.M):
        results[name] = (int(wrong), int(unknown))
    finished = re.search(r"^flush done after \d+ cycles$", log, re.M) is not None
    failures = 0
    for chain in chains:
        figures = f"length {chain['length']}, inversions {chain['inversions']}, clock {chain['clock']}"
        if chain["name"] not in results:
            print(f"chain {chain['name']}: {figures}: no result in the simulation log")
            failures += 1
            continue
        wrong, unknown = results[chain["name"]]
        good = wrong == 0 and unknown == 0
        failures += not good
        print(f"chain {chain['name']}: {figures}: {CHECKED_BITS - wrong - unknown} of {CHECKED_BITS} bits right, "
              f"{wrong} wrong, {unknown} unknown")
    if not finished:
        print("the simulation did not finish")
    if status != 0:
        print(f"the simulator exited with {status}")
    return failures == 0 and finished and status == 0


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a gate netlist and compare it at scan out")
    parser.add_argument("--netlist", action="append", required=True, help="gate netlists, the level's own and its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain description (JSON) that the layout flow writes")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's standard-cell models")
    parser.add_argument("--model", action="append", default=[], help="models of the macros")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE for an input held during the shift (others are 0)")
    parser.add_argument("--simulate", required=True, help="simulator command, with {files}, {top} and {folder}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    try:
        chains, scan_enable = read_chains(arguments.chains)
        if not isinstance(scan_enable, str):
            raise ValueError(f"{arguments.chains}: no scan_enable")
        for path in [*arguments.netlist, *arguments.model]:
            if not Path(path).is_file():
                raise ValueError(f"{path}: no such file")
        holds = {}
        for hold in arguments.hold:
            name, _, value = hold.partition("=")
            if value not in ("0", "1"):
                raise ValueError(f"--hold {hold}: the value must be 0 or 1")
            holds[name] = int(value)
        ports = read_ports(arguments.netlist[0], arguments.top)
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        cycles = write_bench(chains, ports, arguments.top, scan_enable, holds, arguments.seed, out / "bench.sv")
        models = write_models(arguments.cell_models, out)
    except (ValueError, OSError, AttributeError) as error:
        print(f"scan_flush: {error}")
        print("scan flush: FAIL (the simulation could not be set up)")
        return 1

    files = [*models, *(Path(path).resolve() for path in [*arguments.model, *arguments.netlist]), (out / "bench.sv").resolve()]
    (out / "files.f").write_text("\n".join(str(path) for path in files) + "\n")
    command = arguments.simulate.format(files=(out / "files.f").resolve(), top=BENCH_TOP, folder=out.resolve())
    print(f"scan flush of {arguments.top}: {len(chains)} chains, longest {max(c['length'] for c in chains)}, {cycles} shift cycles")
    try:
        run = subprocess.run(shlex.split(command), cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=arguments.timeout)
        log, status = run.stdout, run.returncode
    except subprocess.TimeoutExpired as expired:
        log, status = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or ""), -1
        print(f"the simulation ran past {arguments.timeout} s")
    except OSError as error:
        log, status = "", -1
        print(f"the simulator could not start: {error}")
    (out / "simulation.log").write_text(log)
    good = judge(chains, log, status)
    if not good:
        print("\n".join(log.splitlines()[-15:]))
    print(f"scan flush: {'PASS' if good else 'FAIL'} ({len(chains)} chains, log {out / 'simulation.log'})")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
