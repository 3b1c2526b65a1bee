#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

WITHDRAWN = {"fakeregfile_64x64"}
REVISED = {"fakeregfile_32x46", "fakeram_256x128"}
MEMORY = re.compile(r"^(fakeram\w*|fakeregfile\w*|sram\w*|\w*_sram_\w*)$", re.I)

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam", "always",
    "initial", "function", "task", "begin", "end", "generate", "endgenerate",
}


def read_text(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data.decode("utf-8", errors="replace")


def verilog_instances(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    instances = []
    modules = 0
    name = r"(\\\S+|[A-Za-z_][\w$]*)"
    statement = re.compile(r"^\s*" + name + r"\s*(#\s*\(.*?\)\s*)?" + name + r"\s*(\[[^\]]*\]\s*)?\(", re.S)
    for part in text.split(";"):
        if re.search(r"^\s*module\b", part):
            modules += 1
            continue
        match = statement.match(part)
        if not match:
            continue
        cell = match.group(1).lstrip("\\")
        if cell in VERILOG_KEYWORDS:
            continue
        instances.append((cell, match.group(3).lstrip("\\")))
    return modules, instances


def def_instances(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        return None, []
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), flags=re.M)
    return int(section.group(1)), [(cell.lstrip("\\"), instance) for instance, cell in instances]


def check(path):
    text = read_text(path)
    faults = []
    if re.search(r"\.def(\.gz)?$", path.name):
        declared, instances = def_instances(text)
        if declared is None:
            return [f"{path}: no COMPONENTS section"], Counter()
        if declared != len(instances):
            faults.append(f"{path}: COMPONENTS declares {declared}, read {len(instances)}")
    else:
        modules, instances = verilog_instances(text)
        if modules == 0:
            return [f"{path}: no module"], Counter()
    if not instances:
        faults.append(f"{path}: no instance")
    memories = Counter()
    for cell, instance in instances:
        if cell in WITHDRAWN:
            faults.append(f"{path}: withdrawn memory {cell}: {instance}")
        elif MEMORY.match(cell) and cell not in REVISED:
            faults.append(f"{path}: memory {cell} is not on the revised list: {instance}")
        if cell in WITHDRAWN or MEMORY.match(cell):
            memories[cell] += 1
    return faults, memories


def main():
    parser = argparse.ArgumentParser(description="fail on any memory that the revised memory list does not hold")
    parser.add_argument("files", nargs="+", type=Path, help="gate netlists (.v) or DEF files")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.files:
        if not path.is_file():
            print(f"check_memlist: {path}: no such file", file=sys.stderr)
            failed = True
            continue
        faults, memories = check(path)
        for fault in faults:
            print(f"check_memlist: {fault}", file=sys.stderr)
        if faults:
            failed = True
            continue
        summary = ", ".join(f"{count} {cell}" for cell, count in sorted(memories.items())) or "no memory"
        print(f"check_memlist: {path}: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
