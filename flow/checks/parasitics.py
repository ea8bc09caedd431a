#!/usr/bin/env python3
"""Find the extracted parasitics of a routed level: a sign-off run's that read its very layout, else its own."""

import argparse
import glob
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_run(layout, pattern, netlist):
    """The newest sign-off run that judged this DEF, with its netlist and figures."""
    if not os.path.exists(layout):
        return None
    want = sha256(layout)
    for folder in sorted(glob.glob(pattern), key=os.path.getmtime, reverse=True):
        report = os.path.join(folder, "report.json")
        if not os.path.exists(report):
            continue
        with open(report) as handle:
            data = json.load(handle)
        # A B0 run reads its A0 DEF too, as the start of its frozen
        # checks, but only the run that judges this layout reads its GDS.
        inputs = data.get("inputs", {})
        if inputs.get(layout) != want or os.path.splitext(layout)[0] + ".gds" not in inputs:
            continue
        spef = {corner: os.path.join(folder, "parasitics", "%s.spef" % corner) for corner in ("SS", "TT", "FF")}
        if not all(os.path.exists(path) for path in spef.values()):
            continue
        # A run that kept no netlist of its own read this very DEF, and the
        # layout's netlist, written with the DEF, names the nets alike.
        kept = os.path.join(folder, "layout", "final.v")
        if os.path.exists(kept):
            netlist = kept
        if not os.path.exists(netlist):
            continue
        return {"source": folder, "signoff": True, "netlist": netlist, "figures": data.get("figures", {}), "spef": spef}
    return None


def find(layout, pattern, netlist, spef):
    """Sign-off's extraction, or the layout's own written with it, which is the same at every corner."""
    run = signoff_run(layout, pattern, netlist)
    if run:
        return run
    for path in (layout, netlist, spef):
        if not os.path.exists(path):
            return None
    if min(os.path.getmtime(netlist), os.path.getmtime(spef)) < os.path.getmtime(layout) - 60:
        return None
    return {"source": "own extraction", "signoff": False, "netlist": netlist, "figures": {},
            "spef": {corner: spef for corner in ("SS", "TT", "FF")}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--runs", required=True, help="wildcard of the level's sign-off run folders")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--signoff-only", action="store_true", help="fail where no sign-off run read this DEF")
    arguments = parser.parse_args()
    if arguments.signoff_only:
        found = signoff_run(arguments.layout, arguments.runs, arguments.netlist)
    else:
        found = find(arguments.layout, arguments.runs, arguments.netlist, arguments.spef)
    if not found:
        return 1
    print("parasitics of %s: %s" % (arguments.layout, found["source"]), file=sys.stderr)
    print(" ".join(found["spef"][corner] for corner in arguments.corners))
    return 0


if __name__ == "__main__":
    sys.exit(main())
