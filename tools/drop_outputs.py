#!/usr/bin/env python3
"""Turns named outputs of a netlist's top module into inner wires."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
start = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\(", text)
if not start:
    sys.exit(f"drop_outputs: no module {args.top} in {args.netlist}")
header_end = text.index(");", start.end())
body_end = text.index("endmodule", header_end)
header = text[start.end():header_end]
body = text[header_end:body_end]

for port in args.port:
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        sys.exit(f"drop_outputs: {port} is no port of {args.top}")
    header = ",".join(part for part in header.split(",") if part.strip() != port)
    declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
    if not declaration.search(body):
        sys.exit(f"drop_outputs: {port} is not declared as an output")
    body = declaration.sub(lambda match: f"wire{match.group(1) or ''} {port};", body, count=1)

open(args.output, "w").write(text[:start.end()] + header + body + text[body_end:])
