#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeregfile_64x64"

# cell views the project does not use: CCS tables, the SRAM threshold flavour
# and the single-corner multi-bit flip-flops
SKIPPED = [
    re.compile(r"_ccs_"),
    re.compile(r"_SRAM_"),
    re.compile(r"DFFHQN[HV]\d?V?\dX"),
]

DECLARATIONS = [
    re.compile(rb"^\s*MACRO\s+" + WITHDRAWN.encode() + rb"\b", re.M),
    re.compile(rb"\bcell\s*\(\s*\"?" + WITHDRAWN.encode() + rb"\"?\s*\)"),
    re.compile(rb"^\s*module\s+" + WITHDRAWN.encode() + rb"\b", re.M),
    re.compile(rb"\blibrary\s*\(\s*\"?" + WITHDRAWN.encode() + rb"\"?\s*\)"),
]


def skipped(relative):
    name = relative.name
    if WITHDRAWN in name:
        return True
    return any(pattern.search(name) for pattern in SKIPPED)


def copy_platform(source, target):
    if target.exists():
        shutil.rmtree(target)
    copied = []
    left_out = []
    for path in sorted(source.rglob("*")):
        relative = path.relative_to(source)
        if path.is_dir():
            continue
        if skipped(relative):
            left_out.append(relative)
            continue
        destination = target / relative
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path.resolve(), destination)
        copied.append(relative)
    return copied, left_out


def read_view(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data


def withdrawn_views(target):
    found = []
    for path in sorted(target.rglob("*")):
        if path.is_dir():
            continue
        if WITHDRAWN in path.name:
            found.append(f"{path}: file of the withdrawn shape")
            continue
        if path.suffix == ".gds":
            if WITHDRAWN.encode() in path.read_bytes():
                found.append(f"{path}: holds a structure named {WITHDRAWN}")
            continue
        data = read_view(path)
        for pattern in DECLARATIONS:
            if pattern.search(data):
                found.append(f"{path}: declares {WITHDRAWN}")
                break
    return found


def main():
    parser = argparse.ArgumentParser(description="run-time copy of the asap7 platform without the withdrawn memory")
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--target", default="build/platform/asap7")
    arguments = parser.parse_args()

    source = Path(arguments.source)
    target = Path(arguments.target)
    if not (source / "config.mk").is_file():
        print(f"make_platform: no platform at {source}", file=sys.stderr)
        return 1

    copied, left_out = copy_platform(source, target)
    withdrawn = [str(name) for name in left_out if WITHDRAWN in name.name]
    print(f"make_platform: copied {len(copied)} files to {target}, left out {len(left_out)}")
    for name in withdrawn:
        print(f"make_platform: removed withdrawn view {name}")

    found = withdrawn_views(target)
    for line in found:
        print(f"make_platform: {line}", file=sys.stderr)
    if found:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
