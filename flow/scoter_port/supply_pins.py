#!/usr/bin/env python3
"""Split the partition's supply pin straps in its abstract at its own M5 straps."""

# A drop analysis at the top feeds a block's current into the middle of
# each pin shape. The partition draws it where its M5 straps meet the M6
# pin straps, so each pin strap is written as one piece around each such
# crossing. The pieces abut, and their union is the strap.

import argparse
import re
import sys


def strap_crossings(def_path, layer):
    """x of every vertical strap of each supply net on one layer, in um"""
    crossings = {}
    units, net, inside = None, None, False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                name = re.match(r"\s*- (\S+)", line)
                if name:
                    net = name.group(1)
                for x0, x1 in re.findall(r"(?:ROUTED|NEW) %s \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\S+) \d+ \)" % layer, line):
                    if x1 in ("*", x0):
                        crossings.setdefault(net, set()).add(int(x0) / units)
    if units is None or not crossings:
        raise SystemExit("%s: no %s straps" % (def_path, layer))
    return {net: sorted(xs) for net, xs in crossings.items()}


def split(rect, xs):
    x0, y0, x1, y1 = rect
    inner = [x for x in xs if x0 < x < x1]
    if not inner:
        return [rect]
    cuts = [round((left + right) / 2, 3) for left, right in zip(inner, inner[1:])]
    edges = [x0] + cuts + [x1]
    return [(left, y0, right, y1) for left, right in zip(edges, edges[1:])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
    parser.add_argument("--def", dest="def_path", required=True, help="the partition's routed DEF")
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--strap-layer", default="M5")
    arguments = parser.parse_args()

    crossings = strap_crossings(arguments.def_path, arguments.strap_layer)
    lines, pin, layer, pieces = [], None, None, {}
    with open(arguments.lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
            elif words[:1] == ["LAYER"]:
                layer = words[1].rstrip(";")
            elif words[:1] == ["RECT"] and pin in crossings and layer == arguments.pin_layer:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                if x1 - x0 > y1 - y0:
                    indent = line[:len(line) - len(line.lstrip())]
                    for piece in split((x0, y0, x1, y1), crossings[pin]):
                        lines.append("%sRECT  %.3f %.3f %.3f %.3f ;\n" % ((indent,) + piece))
                        pieces[pin] = pieces.get(pin, 0) + 1
                    continue
            lines.append(line)
    if set(pieces) != set(crossings):
        raise SystemExit("%s: no %s straps of %s to split" % (
            arguments.lef, arguments.pin_layer, " ".join(sorted(set(crossings) - set(pieces)))))
    with open(arguments.lef, "w") as handle:
        handle.writelines(lines)
    for net in sorted(pieces):
        print("%s: %d pieces of %s at %d %s straps" % (net, pieces[net], arguments.pin_layer, len(crossings[net]), arguments.strap_layer))
    return 0


if __name__ == "__main__":
    sys.exit(main())
