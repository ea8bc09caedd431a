#!/usr/bin/env python3
"""Hold the share of SLVT cells at each level to its limit."""

import argparse
import collections
import sys

import layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs="+", required=True, help="NAME=DEF")
    parser.add_argument("--limit", type=float, default=0.25)
    arguments = parser.parse_args()

    faults = []
    for item in arguments.level:
        name, path = item.split("=", 1)
        try:
            design = layout.read_def(path)
        except (OSError, layout.FormatError) as error:
            faults.append("%s: %s" % (name, error))
            continue
        counts = collections.Counter(layout.flavour(master) for _, master in layout.standard_cells(design))
        total = sum(counts.values())
        if not total:
            faults.append("%s: no cells in %s" % (name, path))
            continue
        share = counts["SL"] / total
        print("%s: %d cells, RVT %d, LVT %d, SLVT %d, %.1f%% SLVT (at most %.0f%%), from %s" % (
            name, total, counts["R"], counts["L"], counts["SL"], 100 * share, 100 * arguments.limit, path))
        if share > arguments.limit:
            faults.append("%s: SLVT is %.1f%% of the cells" % (name, 100 * share))
    for fault in faults:
        print("FAIL " + fault)
    print("SLVT share: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
