#!/usr/bin/env python3
"""Check that a sign-off configuration's power sources are those that the
grid stage wrote for the layout at hand.

The top's grid stage (flow/scoter_rtr/pdn.tcl) writes the bump source
points of the die as it is built; the sign-off configuration carries a
copy. A copy left from an older outline puts sources on no wire, and the
IR check stops (run 023). Every sources line of the written file must
stand unchanged in the configuration, and the configuration must have no
other.
"""
import argparse
import sys


def sources(path):
    with open(path) as handle:
        return {line.split("=", 1)[0].strip(): line.strip()
                for line in handle if line.startswith("sources.")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--written", required=True, help="the grid stage's power_sources.toml")
    parser.add_argument("--config", required=True, help="the sign-off configuration")
    args = parser.parse_args()
    try:
        written = sources(args.written)
        config = sources(args.config)
    except OSError as error:
        print(f"power sources: FAIL {error}")
        return 1
    if not written:
        print(f"power sources: FAIL {args.written} has no sources line")
        return 1
    failed = False
    for rail in sorted(set(written) | set(config)):
        if rail not in config:
            print(f"power sources: {rail} missing from {args.config}")
            failed = True
        elif rail not in written:
            print(f"power sources: {rail} in {args.config} but not written by the grid stage")
            failed = True
        elif written[rail] != config[rail]:
            print(f"power sources: {rail} in {args.config} differs from {args.written}")
            failed = True
        else:
            print(f"power sources: {rail} agrees ({written[rail].count('[') - 1} points)")
    print("power sources: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
