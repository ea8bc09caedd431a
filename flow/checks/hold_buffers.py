#!/usr/bin/env python3
"""Measure the area of hold buffers at each level against its limit."""

import argparse
import sys

import layout

# The layout tool's hold repair names every buffer it inserts hold<N>, and
# no other step uses that prefix.
HOLD_PREFIX = "hold"
TREE_PREFIX = "clkbuf_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs="+", required=True, help="NAME=DEF")
    parser.add_argument("--limit", type=float, default=0.08)
    arguments = parser.parse_args()

    sizes = layout.lef_sizes(layout.CELL_LEFS)
    faults = []
    for item in arguments.level:
        name, path = item.split("=", 1)
        try:
            design = layout.read_def(path)
        except (OSError, layout.FormatError) as error:
            faults.append("%s: %s" % (name, error))
            continue
        cells = list(layout.standard_cells(design))
        if not any(instance.startswith(TREE_PREFIX) for instance, _ in cells):
            faults.append("%s: no clock tree in %s, so hold repair has not run" % (name, path))
            continue
        area = sum(sizes[master][0] * sizes[master][1] for _, master in cells)
        hold = [(instance, master) for instance, master in cells if instance.startswith(HOLD_PREFIX)]
        hold_area = sum(sizes[master][0] * sizes[master][1] for _, master in hold)
        share = hold_area / area
        print("%s: %d hold buffers, %.1f of %.1f um2 of cells, %.2f%% (under %.0f%%), from %s" % (
            name, len(hold), hold_area, area, 100 * share, 100 * arguments.limit, path))
        if share >= arguments.limit:
            faults.append("%s: hold buffers take %.2f%% of the cell area" % (name, 100 * share))
    for fault in faults:
        print("FAIL " + fault)
    print("hold buffers: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
