#!/usr/bin/env python3
"""Static drop map of one rail from the sign-off drop analysis.

Reads the instance voltages that the sign-off IR check writes (ir/NET.voltage.csv: Instance, Terminal, Layer,
X location, Y location, Voltage), takes each instance's drop against the supply (VDD: supply minus voltage;
VSS: the voltage itself), keeps the worst drop in each square bin, and writes the worst bins and a grey-scale
picture of the map (PNG). It judges nothing: the sign-off IR check gives the figure that counts.

    python3 scripts/drop_map.py --csv DIR/ir/VDD.voltage.csv --supply 0.7 --rail power --bin 5 --out runs/x
"""
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path


def read_drops(path, supply, rail):
    drops = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) < 6 or header[3].strip() != "X location" or header[5].strip() != "Voltage":
            raise ValueError(f"{path}: not a voltage report (header {header})")
        for number, row in enumerate(reader, start=2):
            if len(row) < 6:
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drops.append((row[0], x, y, supply - volts if rail == "power" else volts))
    if not drops:
        raise ValueError(f"{path}: no instance voltages")
    return drops


def bin_map(drops, size):
    bins = {}
    for name, x, y, drop in drops:
        key = (int(x // size), int(y // size))
        if key not in bins or drop > bins[key][0]:
            bins[key] = (drop, name)
    return bins


def write_picture(bins, size, path, full_scale):
    """grey-scale PNG, north up, one pixel a bin scaled up four times; white is full_scale or more"""
    scale = 4
    columns = max(key[0] for key in bins) + 1
    rows = max(key[1] for key in bins) + 1
    raw = bytearray()
    for row in reversed(range(rows)):
        line = bytearray()
        for column in range(columns):
            drop = bins.get((column, row), (0.0, ""))[0]
            line.extend([min(255, int(255 * drop / full_scale))] * scale)
        for _ in range(scale):
            raw.append(0)
            raw.extend(line)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 0, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--csv", required=True, help="the sign-off IR check's NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--rail", choices=("power", "ground"), required=True)
    parser.add_argument("--bin", type=float, default=5.0, help="bin size in um")
    parser.add_argument("--top", type=int, default=25, help="worst bins to list")
    parser.add_argument("--full-scale-mv", type=float, default=9.1, help="drop shown white in the picture (mV)")
    parser.add_argument("--out", required=True, help="output stem: STEM.txt and STEM.png")
    arguments = parser.parse_args()

    try:
        drops = read_drops(arguments.csv, arguments.supply, arguments.rail)
    except (OSError, ValueError) as error:
        print(f"drop_map: {error}")
        return 1
    bins = bin_map(drops, arguments.bin)
    worst = sorted(bins.items(), key=lambda item: -item[1][0])
    lines = [f"# {arguments.csv}: {len(drops)} instances, {len(bins)} bins of {arguments.bin:g} um",
             f"# worst drop {worst[0][1][0] * 1000:.3f} mV = {100 * worst[0][1][0] / arguments.supply:.3f}% of {arguments.supply:g} V",
             "x0_um y0_um drop_mV drop_pct worst_instance"]
    for (column, row), (drop, name) in worst[:arguments.top]:
        lines.append(f"{column * arguments.bin:.0f} {row * arguments.bin:.0f} {drop * 1000:.3f} "
                     f"{100 * drop / arguments.supply:.3f} {name}")
    # how many bins lie above each share of the supply
    for percent in (0.5, 0.8, 1.0, 1.3, 1.6):
        count = sum(1 for drop, _ in bins.values() if 100 * drop / arguments.supply > percent)
        lines.append(f"# bins above {percent:g}%: {count}")
    Path(arguments.out + ".txt").write_text("\n".join(lines) + "\n")
    write_picture(bins, arguments.bin, arguments.out + ".png", arguments.full_scale_mv / 1000)
    print("\n".join(lines[:12]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
