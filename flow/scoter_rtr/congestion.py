#!/usr/bin/env python3
"""Sum the global route's overflow by area of the top's floorplan."""

import argparse
import math
import re
import struct
import sys
import zlib
from collections import defaultdict


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    boxes = {}
    for name, x, y, orient in re.findall(r"^\s+- (u_port_\w+) scoter_port [^;]*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", text, re.M):
        boxes[name] = [int(x) / units, int(y) / units, orient]
    notch = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    notch = [int(value) / units for value in notch.groups()] if notch else None
    return die, boxes, notch


def partition_boxes(boxes, width, height):
    return {name[len("u_port_"):]: (x, y, x + width, y + height) for name, (x, y, _) in boxes.items()}


def areas(die, ports):
    """Named rectangles, first match wins."""
    s, w, llc, n, e, core = (ports[name] for name in ("s", "w", "llc", "n", "e", "core"))
    named = [("over " + name, box) for name, box in ports.items()]
    knee = (w[0], w[3], w[2], llc[1])
    named += [
        ("knee band and its channels", knee),
        ("channel S-W", (s[0], s[3], s[2], w[1])),
        ("channel E-Core", (e[0], e[3], e[2], core[1])),
        ("channel LLC-N", (llc[0], llc[3], llc[2], n[1])),
        ("channel between the columns", (s[2], s[1], e[0], core[3])),
        ("bottom ring", (die[0], die[1], die[2], s[1])),
        ("ring above Core", (s[2], core[3], die[2], core[3] + 40.0 + 1.0)),
        ("left ring", (die[0], die[1], s[0], die[3])),
        ("right ring", (e[2], die[1], die[2], die[3])),
        ("top ring", (die[0], n[3], die[2], die[3])),
        ("inner edge of the vertical arm", (n[2], core[3], die[2], die[3])),
    ]
    return named


def classify(named, x, y):
    for name, box in named:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return name
    return "elsewhere"


def write_png(path, die, ports, notch, cells, size):
    """Overflow per bin of SIZE um, over the partitions (grey) and the notch (black)."""
    columns = int(math.ceil(die[2] / size))
    rows = int(math.ceil(die[3] / size))
    grid = [[0] * columns for _ in range(rows)]
    for x, y, overflow in cells:
        grid[min(rows - 1, int(y / size))][min(columns - 1, int(x / size))] += overflow
    most = max(max(row) for row in grid) or 1
    scale = 2
    lines = []
    for row in range(rows - 1, -1, -1):
        line = bytearray([0])
        y = (row + 0.5) * size
        for column in range(columns):
            x = (column + 0.5) * size
            overflow = grid[row][column]
            if overflow:
                share = math.log1p(overflow) / math.log1p(most)
                colour = (255, int(220 * (1 - share)), 0)
            elif notch and notch[0] <= x < notch[2] and notch[1] <= y < notch[3]:
                colour = (30, 30, 30)
            elif any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in ports.values()):
                colour = (150, 160, 185)
            else:
                colour = (235, 235, 235)
            line += bytes(colour) * scale
        lines += [bytes(line)] * scale
    width = columns * scale

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(lines), 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--lef", required=True, help="abstract of the partition, for its size")
    parser.add_argument("--png", help="map of the overflow to write")
    parser.add_argument("--bin", type=float, default=2.0, help="bin of the map in um")
    arguments = parser.parse_args()

    die, boxes, notch = read_def(arguments.def_file)
    with open(arguments.lef) as handle:
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.M)
    ports = partition_boxes(boxes, float(size.group(1)), float(size.group(2)))
    named = areas(die, ports)
    cells = []
    totals = defaultdict(lambda: [0, 0])
    pattern = re.compile(r"violation type: (\w+) congestion.*?usage:(\d+) congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)
    with open(arguments.report) as handle:
        text = handle.read()
    for direction, _, overflow, x0, y0, x1, y1 in pattern.findall(text):
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        totals[classify(named, x, y)][0 if direction == "Horizontal" else 1] += int(overflow)
        cells.append((x, y, int(overflow)))
    if arguments.png:
        write_png(arguments.png, die, ports, notch, cells, arguments.bin)
    print("%-34s %10s %10s" % ("area", "horizontal", "vertical"))
    for area in sorted(totals, key=lambda name: -sum(totals[name])):
        print("%-34s %10d %10d" % (area, *totals[area]))
    print("%-34s %10d %10d" % ("total", sum(h for h, _ in totals.values()), sum(v for _, v in totals.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
