#!/usr/bin/env python3
"""Write the B0 stepping's constraints from the A0 ones, or check them.

B0 changes three things against A0 (the requirements' targets): hold
uncertainty 10 ps in place of 5 ps on every clock, and a maximum
transition of 100 ps in place of 140 ps on data nets. Every other line
is A0's. Each change must find its A0 line, so that an A0 file that no
longer has it stops the script instead of giving a B0 file without it.

    python3 constraints/b0_sdc.py            write the four B0 files
    python3 constraints/b0_sdc.py --check    fail if one differs
"""
import argparse
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
PAIRS = [(HERE / f"{name}.sdc", HERE / f"{name}_b0.sdc")
         for name in ("scoter_port", "scoter_port_shift", "scoter_rtr", "scoter_rtr_shift")]

HOLD = re.compile(r"^(set_clock_uncertainty -hold )5( .*)$")
TRANSITION = "set_max_transition 140 [current_design]"


def b0_text(a0_path):
    lines = a0_path.read_text().splitlines()
    if not lines or not lines[0].startswith("# ") or not lines[0].endswith(" (ps, fF)"):
        raise ValueError(f"{a0_path}: first line is not the '# design, mode (ps, fF)' title")
    title = lines[0][:-len(" (ps, fF)")] + " of the B0 stepping (ps, fF)"
    out = [title, f"# Written by constraints/b0_sdc.py from {a0_path.name}: edit that file and run it again."]
    holds = 0
    transitions = 0
    for line in lines[1:]:
        match = HOLD.match(line)
        if match:
            line = f"{match.group(1)}10{match.group(2)}"
            holds += 1
        elif line == TRANSITION:
            line = "set_max_transition 100 [current_design]"
            transitions += 1
        out.append(line)
    if holds == 0:
        raise ValueError(f"{a0_path}: no 'set_clock_uncertainty -hold 5' line")
    if transitions != 1:
        raise ValueError(f"{a0_path}: {transitions} lines '{TRANSITION}', expected one")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare, write nothing")
    parser.add_argument("pairs", nargs="*", metavar="A0.sdc:B0.sdc",
                        help="files to handle in place of the four of the design")
    args = parser.parse_args()
    pairs = [tuple(pathlib.Path(p) for p in pair.split(":", 1)) for pair in args.pairs] or PAIRS
    failed = 0
    for a0, b0 in pairs:
        try:
            text = b0_text(a0)
        except (OSError, ValueError) as error:
            print(f"b0_sdc: FAIL {error}")
            failed += 1
            continue
        if args.check:
            if not b0.exists() or b0.read_text() != text:
                print(f"b0_sdc: FAIL {b0} differs from what {a0} gives")
                failed += 1
            else:
                print(f"b0_sdc: {b0.name} agrees with {a0.name}")
        else:
            b0.write_text(text)
            print(f"b0_sdc: wrote {b0}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
