#!/usr/bin/env python3
"""Measure the channels between the partitions at the top and the notch of its outline."""

import argparse
import sys

import layout

SWAPPED = ("E", "W", "FE", "FW")


def boxes(design, sizes, master):
    found = {}
    for name, (cell, place) in design["components"].items():
        if cell != master:
            continue
        if place is None:
            raise layout.FormatError("%s is not placed" % name)
        width, height = (round(value * design["units"]) for value in sizes[master])
        if place[2] in SWAPPED:
            width, height = height, width
        found[name] = (place[0], place[1], place[0] + width, place[1] + height)
    return found


def channels(partitions, regions):
    """Gaps between facing partitions with no other partition between them."""
    found = []
    names = sorted(partitions)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = partitions[first], partitions[second]
            for axis in (0, 1):
                other = 1 - axis
                if min(a[other + 2], b[other + 2]) <= max(a[other], b[other]):
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = (high[axis] - low[axis + 2])
                if gap < 0:
                    continue
                span = [0, 0, 0, 0]
                span[axis], span[axis + 2] = low[axis + 2], high[axis]
                span[other], span[other + 2] = max(a[other], b[other]), min(a[other + 2], b[other + 2])
                between = [name for name, box in partitions.items() if name not in (first, second)
                           and box[axis] < span[axis + 2] and box[axis + 2] > span[axis]
                           and box[other] < span[other + 2] and box[other + 2] > span[other]]
                if between:
                    continue
                inside = [name for name, box in regions.items()
                          if box[axis] >= span[axis] and box[axis + 2] <= span[axis + 2]
                          and box[other] < span[other + 2] and box[other + 2] > span[other]]
                found.append((first, second, gap, inside))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's floorplan")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--master", default="scoter_port")
    parser.add_argument("--count", type=int, default=6)
    parser.add_argument("--channel", type=float, default=15.0, help="widest plain channel, um")
    parser.add_argument("--notch", type=float, nargs=2, default=(0.20, 0.30), help="share of the bounding box")
    arguments = parser.parse_args()

    try:
        design = layout.read_def(arguments.def_file)
        sizes = layout.lef_sizes([arguments.lef])
        partitions = boxes(design, sizes, arguments.master)
    except (OSError, KeyError, layout.FormatError) as error:
        print("channels: FAIL, %s" % error)
        return 1
    units = design["units"]
    faults = []
    if len(partitions) != arguments.count:
        faults.append("%d partitions placed, not %d" % (len(partitions), arguments.count))

    # A gap that holds a placement region (the knee band) is no plain channel.
    regions = {}
    for name, points in design["regions"].items():
        regions[name] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
    found = channels(partitions, regions)
    if not found:
        faults.append("no channels between partitions")
    for first, second, gap, inside in sorted(found, key=lambda item: -item[2]):
        if inside:
            print("band     %-12s %-12s %8.3f um, holds %s" % (first, second, gap / units, ", ".join(inside)))
            # The parts of the gap that hold none of the band's cells are
            # plain channels too, below and above the regions.
            a, b = partitions[first], partitions[second]
            axis = 1 if min(a[2], b[2]) > max(a[0], b[0]) else 0
            low, high = (a, b) if a[axis] < b[axis] else (b, a)
            band_low = min(regions[name][axis] for name in inside)
            band_high = max(regions[name][axis + 2] for name in inside)
            for side, width in (("below", band_low - low[axis + 2]), ("above", high[axis] - band_high)):
                verdict = "over" if width > arguments.channel * units else "ok"
                print("channel  %-12s %-12s %8.3f um %s the band, %s" % (first, second, width / units, side, verdict))
                if verdict == "over":
                    faults.append("channel %s the band between %s and %s is %.3f um" % (side, first, second, width / units))
            continue
        verdict = "over" if gap > arguments.channel * units else "ok"
        print("channel  %-12s %-12s %8.3f um %s" % (first, second, gap / units, verdict))
        if verdict == "over":
            faults.append("channel %s to %s is %.3f um" % (first, second, gap / units))

    # notch: the corner of the die that is blocked for cells
    die = design["die"]
    xs, ys = [point[0] for point in die], [point[1] for point in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    box_area = (box[2] - box[0]) * (box[3] - box[1])
    if len(die) > 2:
        area = 0
        for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
            area += x0 * y1 - x1 * y0
        notch = box_area - abs(area) / 2
    else:
        corners = [blockage for blockage in design["blockages"]
                   if (blockage[0] == box[0] or blockage[2] == box[2]) and (blockage[1] == box[1] or blockage[3] == box[3])]
        notch = sum((b[2] - b[0]) * (b[3] - b[1]) for b in corners)
    share = notch / box_area
    low, high = arguments.notch
    print("notch    %.1f of %.1f um2, %.1f%% of the bounding box (%.0f%% to %.0f%%)" % (
        notch / units ** 2, box_area / units ** 2, 100 * share, 100 * low, 100 * high))
    if not low <= share <= high:
        faults.append("notch is %.1f%% of the bounding box" % (100 * share))

    for fault in faults:
        print("FAIL " + fault)
    print("channels and notch: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
