#!/usr/bin/env python3
"""Hold the partition's starting utilization to its target, counted as the floorplan counts it."""

import argparse
import collections
import re
import sys

import layout

# Flops are counted at the size of their scan twin, which the scan stage
# swaps in after the floorplan.
SCAN_TWIN = re.compile(r"^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist that the floorplan read")
    parser.add_argument("--def", dest="def_file", required=True, help="the floorplan's DEF")
    parser.add_argument("--target", type=float, default=0.46)
    parser.add_argument("--tolerance", type=float, default=0.005)
    arguments = parser.parse_args()

    try:
        sizes = layout.lef_sizes(layout.CELL_LEFS + [layout.BANK_LEF])
        design = layout.read_def(arguments.def_file)
        counts = collections.Counter()
        with open(arguments.netlist) as handle:
            for line in handle:
                match = re.match(r"^\s*(\w+_ASAP7_75t_\w+|fakeregfile_\w+)\s+\S+\s*\($", line)
                if match:
                    counts[match.group(1)] += 1
    except (OSError, layout.FormatError) as error:
        print("utilization: FAIL, %s" % error)
        return 1
    if not counts or not design["rows"]:
        print("utilization: FAIL, no cells in %s or no rows in %s" % (arguments.netlist, arguments.def_file))
        return 1

    area = 0.0
    for master, count in counts.items():
        twin = SCAN_TWIN.match(master)
        if twin:
            master = "SDF%sx%s_ASAP7_75t_%s" % twin.groups()
        if master not in sizes:
            print("utilization: FAIL, %s has no LEF size" % master)
            return 1
        width, height = sizes[master]
        area += count * width * height

    units = design["units"]
    rows = design["rows"]
    heights = sorted(set(row[1] for row in rows))
    pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 270
    left = min(row[0] for row in rows)
    right = max(row[0] + row[2] * row[4] for row in rows)
    core_width = (right - left) / units
    core_height = (heights[-1] + pitch - heights[0]) / units
    utilization = area / (core_width * core_height)
    low, high = arguments.target - arguments.tolerance, arguments.target + arguments.tolerance
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    print("utilization: %d cells and macros, %.1f um2 in a core of %.3f x %.3f um, %.2f%% (%.1f%% to %.1f%%), %s" % (
        sum(counts.values()), area, core_width, core_height, 100 * utilization, 100 * low, 100 * high, verdict))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
