#!/usr/bin/env python3
"""Check that an asynchronously asserted reset reaches the synchronous logic only through two plain flops.

A reset synchronizer's output falls at any phase of its clock. The rule of the specification's section on
reset synchronizers is that this output feeds the D pin of one plain flop only (through buffers and inverters
at most), and that this flop in turn feeds the D pin of one other plain flop only; every synchronous reset
comes from that second flop or from registers after it. The script follows the nets of a flat gate-level
netlist forward from each named synchronizer flop, stopping at sequential cells and macros, and fails when
either stage reaches more than one sink, reaches a sink through other logic, or reaches no sink at all.
"""
import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PASSING = re.compile(r"^(INV|BUF|HB\dx)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*(\\?[^\s(]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def clean(net):
    return net.strip()


class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.loads = {}
        self.alias = {}
        body = re.sub(r"//[^\n]*", "", text)
        body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]]+)\s*$", statement + " ")
            if match:
                self.alias.setdefault(clean(match.group(2)), []).append(clean(match.group(1)))
                continue
            match = re.match(r"(\\?[^\s(]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match or match.group(1) in KEYWORDS or match.group(1).startswith("module"):
                continue
            cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            connections = {pin: clean(net) for pin, net in PIN.findall(pins + " ")}
            if not connections:
                continue
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                if net and pin not in OUTPUT_PINS:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, fragment):
        return sorted(name for name, (cell, _) in self.cells.items() if fragment in name and SEQUENTIAL.match(cell))

    def sinks(self, name):
        """Sequential cells and macros reached from a cell's outputs, with the cells passed on the way."""
        cell, connections = self.cells[name]
        nets = [net for pin, net in connections.items() if pin in OUTPUT_PINS and net]
        reached = set()
        passed = set()
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            nets.extend(self.alias.get(net, []))
            for load, pin in self.loads.get(net, []):
                load_cell, load_connections = self.cells[load]
                if SEQUENTIAL.match(load_cell) or not any(p in OUTPUT_PINS for p in load_connections):
                    reached.add((load, load_cell, pin))
                else:
                    passed.add((load, load_cell))
                    nets.extend(n for p, n in load_connections.items() if p in OUTPUT_PINS and n)
        return reached, passed


def check_stage(netlist, name, label):
    reached, passed = netlist.sinks(name)
    problems = []
    other_logic = sorted(cell for _, cell in passed if not PASSING.match(cell))
    if not reached:
        problems.append(f"{label} {name} reaches no flop")
    if len(reached) > 1:
        shown = ", ".join(sorted(f"{load}/{pin}" for load, _, pin in reached)[:5])
        problems.append(f"{label} {name} reaches {len(reached)} sinks ({shown}{', ...' if len(reached) > 5 else ''})")
    if other_logic:
        problems.append(f"{label} {name} passes through {len(other_logic)} cells other than buffers and inverters ({', '.join(other_logic[:5])})")
    for load, cell, pin in reached:
        if not SEQUENTIAL.match(cell):
            problems.append(f"{label} {name} reaches macro {load} ({cell}) at pin {pin}")
        elif pin != "D":
            problems.append(f"{label} {name} reaches {load} at pin {pin}, not D")
    following = next(iter(reached))[0] if len(reached) == 1 else None
    return problems, following


def main():
    parser = argparse.ArgumentParser(description="two plain flops after each reset synchronizer")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--sync", action="append", required=True,
                        help="name fragment of a synchronizer's output flop, such as u_core_reset_sync.rst_n_sync")
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        print(f"check_reset_stages: {arguments.netlist}: no such file", file=sys.stderr)
        return 1
    netlist = Netlist(arguments.netlist.read_text())
    if not netlist.cells:
        print(f"check_reset_stages: {arguments.netlist}: no cell instance found", file=sys.stderr)
        return 1
    failures = 0
    for fragment in arguments.sync:
        found = netlist.find(fragment)
        if len(found) != 1:
            print(f"check_reset_stages: {fragment}: {len(found)} sequential cells match, expected one", file=sys.stderr)
            failures += 1
            continue
        synchronizer = found[0]
        problems, first = check_stage(netlist, synchronizer, "synchronizer output")
        if first is not None and not problems:
            more, second = check_stage(netlist, first, "first plain flop")
            problems += more
            if not more:
                print(f"check_reset_stages: {synchronizer} -> {first} -> {second}: two plain flops")
        for problem in problems:
            print(f"check_reset_stages: {problem}", file=sys.stderr)
        failures += len(problems)
    print(f"check_reset_stages: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
