#!/usr/bin/env python3
"""Simulate a level in four states from an unknown start and find unknown control outputs after reset."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# half periods in ps
CLOCKS = {"rclk": 555, "hclk": 1250}
RESET_CYCLES = 12
SETTLE_CYCLES = 8
AFTER_CYCLES = 64


def write_testbench(path, module, controls, resets):
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    outputs = [port for port in module.ports if module.directions.get(port) == "output"]
    lines = ["`timescale 1ps/1ps", "module x_check_tb;"]
    for port in inputs + outputs:
        lines.append("  logic [%d:0] %s;" % (len(module.bits(port)) - 1, port))
    lines.append("  %s dut (%s);" % (module.name, ", ".join(".%s(%s)" % (port, port) for port in inputs + outputs)))
    lines.append("  int unknown;")
    lines.append("  int checked;")
    lines.append("")

    for clock, half in CLOCKS.items():
        if clock in inputs:
            lines.append("  always #%d %s = ~%s;" % (half, clock, clock))
    lines.append("")

    # Controls are checked from the reset's last cycles, once it has had
    # time to pass its synchronizers, through the cycles after its release.
    lines.append("  task automatic check(int cycle);")
    lines.append("    checked++;")
    for port in controls:
        lines.append("    if ($isunknown(%s)) begin" % port)
        lines.append("      if (unknown < 20) $display(\"cycle %%0d: %s = %%b\", cycle, %s);" % (port, port))
        lines.append("      unknown++;")
        lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    for port in inputs:
        if port in CLOCKS:
            lines.append("    %s = 1'b0;" % port)
        elif port in resets:
            lines.append("    %s = %s;" % (port, "1'b0" if resets[port] == "low" else "1'b1"))
        else:
            lines.append("    %s = '0;" % port)
    lines.append("    repeat (%d) @(negedge rclk);" % (RESET_CYCLES - SETTLE_CYCLES))
    lines.append("    for (int cycle = -%d; cycle < %d; cycle++) begin" % (SETTLE_CYCLES, AFTER_CYCLES))
    lines.append("      check(cycle);")
    lines.append("      if (cycle == -1) begin")
    for port, active in resets.items():
        lines.append("        %s = %s;" % (port, "1'b1" if active == "low" else "1'b0"))
    lines.append("      end")
    lines.append("      @(negedge rclk);")
    lines.append("    end")
    lines.append("    $display(\"x check: %%0d controls, %%0d samples, %%0d unknown\", %d, checked, unknown);" % len(controls))
    lines.append("    if (unknown != 0) $error(\"unknown control outputs after reset\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", required=True, help="a netlist of the level, for its port list")
    parser.add_argument("--files", nargs="+", required=True, help="sources to simulate")
    parser.add_argument("--controls", nargs="+", required=True, help="output names, with wildcards")
    parser.add_argument("--reset", nargs="+", required=True, help="PORT=low or PORT=high")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command line of the simulator, before the files")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    for path in [arguments.ports] + arguments.files:
        if not os.path.exists(path):
            print("x check %s: FAIL, %s is missing" % (arguments.top, path))
            return 1
    modules = netlist.read([arguments.ports])
    if arguments.top not in modules:
        print("x check %s: FAIL, no module %s in %s" % (arguments.top, arguments.top, arguments.ports))
        return 1
    module = modules[arguments.top]
    outputs = [port for port in module.ports if module.directions.get(port) == "output"]
    controls = []
    for pattern in arguments.controls:
        found = [port for port in outputs if fnmatch.fnmatch(port, pattern)]
        if not found:
            print("x check %s: FAIL, no output matches %s" % (arguments.top, pattern))
            return 1
        controls.extend(port for port in found if port not in controls)
    resets = dict(item.split("=") for item in arguments.reset)

    bench = os.path.join(arguments.work, "x_check_tb.sv")
    write_testbench(bench, module, controls, resets)
    log = os.path.join(arguments.work, "sim.log")
    command = arguments.simulator.split() + arguments.files + [bench]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    summary = re.search(r"^x check: (\d+) controls, (\d+) samples, (\d+) unknown", text, re.M)
    for line in re.findall(r"^cycle -?\d+: .*", text, re.M)[:10]:
        print(line)
    faults = []
    if status != 0:
        faults.append("simulator exit %d (%s)" % (status, log))
    if not summary:
        faults.append("no summary in %s" % log)
    elif int(summary.group(3)):
        faults.append("%s unknown samples" % summary.group(3))
    for fault in faults:
        print("FAIL " + fault)
    print("x check %s: %d control outputs (%s), %s" % (
        arguments.top, len(controls), " ".join(arguments.controls), "FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
