#!/usr/bin/env python3
"""Hold the estimated B0 ECO of each level to the share of instances and hold-buffer area it may take."""

import argparse
import re
import sys

ESTIMATE = re.compile(r"^eco estimate: instances (\d+), added (\d+), resized (\d+), "
                      r"cell area ([\d.]+) um2, hold buffer area ([\d.]+) um2", re.M)
AFTER = re.compile(r"^eco B0 after repair: hold (\S+) ps \(SS\) (\S+) ps \(FF\), hold endpoints (\d+), slew pins (\d+)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs="+", required=True, help="NAME=LOG of the estimate's run")
    parser.add_argument("--instances", type=float, default=0.04)
    parser.add_argument("--hold-area", type=float, default=0.08)
    arguments = parser.parse_args()

    faults = []
    for item in arguments.level:
        name, path = item.split("=", 1)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            faults.append("%s: %s" % (name, error))
            continue
        estimate = ESTIMATE.search(text)
        after = AFTER.search(text)
        if not estimate or not after:
            first = text.strip().splitlines()[0] if text.strip() else "empty"
            faults.append("%s: no estimate in %s (%s)" % (name, path, first))
            continue
        source = re.search(r"^eco parasitics: (.*)", text, re.M)
        instances, added, resized = (int(value) for value in estimate.groups()[:3])
        cell_area, hold_area = (float(value) for value in estimate.groups()[3:])
        changed = (added + resized) / instances
        hold_share = hold_area / cell_area
        print("%s: %d added and %d resized of %d instances, %.2f%% (at most %.0f%%), "
              "hold buffers %.1f of %.1f um2, %.2f%% (under %.0f%%)" % (
                  name, added, resized, instances, 100 * changed, 100 * arguments.instances,
                  hold_area, cell_area, 100 * hold_share, 100 * arguments.hold_area))
        print("%s: parasitics %s" % (name, source.group(1) if source else "not named"))
        print("%s: after repair, hold %s ps (SS) %s ps (FF), %s hold endpoints and %s slew pins left" % (
            (name,) + after.groups()))
        if changed > arguments.instances:
            faults.append("%s: the ECO changes %.2f%% of the instances" % (name, 100 * changed))
        if hold_share >= arguments.hold_area:
            faults.append("%s: hold buffers take %.2f%% of the cell area" % (name, 100 * hold_share))
    for fault in faults:
        print("FAIL " + fault)
    print("B0 ECO estimate: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
