#!/usr/bin/env python3
"""Write the kit's cell models once for every threshold flavour, for simulation."""

import argparse
import glob
import os
import re

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Every file of the kit repeats the same primitives, so each is kept once.
    # The files hold the RVT cells only, and the other flavours have the
    # same function under another suffix.
    primitives = {}
    modules = {}
    # dff.v and empty.v are the flow's stand-ins for Verilator. Only the
    # empty physical cells are taken from them.
    paths = sorted(glob.glob(os.path.join(arguments.models, "asap7sc7p5t_*.v")))
    paths.append(os.path.join(arguments.models, "empty.v"))
    if not paths:
        raise SystemExit("no cell models in %s" % arguments.models)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))

    with open(arguments.output, "w") as output:
        output.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            output.write(body + "\n\n")
        for flavour in FLAVOURS:
            for name, body in modules.items():
                output.write("`celldefine\n")
                output.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, body) + "\n")
                output.write("`endcelldefine\n\n")
    print("%d primitives, %d cells in %d flavours" % (len(primitives), len(modules), len(FLAVOURS)))


if __name__ == "__main__":
    main()
