#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a gate-level netlist in the simulator."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
CLOCKS = ("rclk", "hclk")
HIGH_INPUTS = ("scan_en", "test_mode", "rrst_n", "hrst_n")
PERIOD_NS = 10
MARGIN_CYCLES = 64


class ChainFault(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        for module in modules.values():
            loads = {}
            for instance in module.instances:
                for pin, nets in instance.pins.items():
                    for bit, net in enumerate(nets):
                        if self.is_output(instance, pin):
                            self.drivers.setdefault(module.name, {})[net] = (instance, pin)
                        else:
                            loads.setdefault(net, []).append((instance, pin, bit))
            self.loads[module.name] = loads

    def is_output(self, instance, pin):
        if instance.cell == "assign":
            return pin == "Y"
        if instance.cell in self.modules:
            return self.modules[instance.cell].directions.get(pin) == "output"
        return pin in OUTPUT_PINS

    def next_stops(self, module, net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        stops = []
        frontier = [(net, 0)]
        seen = set()
        outputs = {bit: port for port in module.ports if module.directions.get(port) == "output"
                   for bit in module.bits(port)}
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs and current.startswith("scan_out["):
                stops.append(("port", current, inversions))
            for instance, pin, bit in self.loads[module.name].get(current, []):
                cell = instance.cell
                if cell == "assign" or cell.startswith(("BUF", "HB")) and pin == "A":
                    frontier.append((instance.pins["Y"][bit if cell == "assign" else 0], inversions))
                elif cell.startswith("INV") and pin == "A":
                    frontier.append((instance.pins["Y"][0], inversions + 1))
                elif cell.startswith("SDF") and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif cell in self.modules and pin == "scan_in":
                    stops.append(("block", (instance, bit), inversions))
        return stops

    def walk(self, module, net, path):
        """Flops and inversions from a net to the module's output port that ends the chain."""
        flops = 0
        inversions = 0
        while True:
            stops = self.next_stops(module, net)
            if len(stops) != 1:
                where = "%s after %d flops" % (path, flops)
                if not stops:
                    raise ChainFault("%s: stops at net %s" % (where, net))
                raise ChainFault("%s: branches at net %s to %d scan inputs" % (where, net, len(stops)))
            kind, target, steps = stops[0]
            inversions += steps
            if kind == "port":
                return flops, inversions, target
            if kind == "flop":
                flops += 1
                inversions += 1
                net = target.pins["QN"][0]
                continue
            instance, bit = target
            inner = self.modules[instance.cell]
            width = len(instance.pins["scan_in"])
            inner_net = inner.bits("scan_in")[bit]
            count, inner_inversions, out = self.walk(inner, inner_net, "%s/%s.%s" % (path, instance.name, inner_net))
            flops += count
            inversions += inner_inversions
            out_bits = inner.bits(out.split("[")[0])
            outer = instance.pins[out.split("[")[0]]
            if len(outer) != len(out_bits) or width != len(inner.bits("scan_in")):
                raise ChainFault("%s: %s connects %s only in part" % (path, instance.name, out))
            net = outer[out_bits.index(out)]


def write_testbench(path, module, chains, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    outputs = [port for port in module.ports if module.directions.get(port) == "output"]
    for port in inputs + outputs:
        width = len(module.bits(port))
        kind = "logic" if port in inputs else "wire"
        lines.append("  %s [%d:0] %s;" % (kind, width - 1, port))
    lines.append("  %s dut (%s);" % (module.name, ", ".join(".%s(%s)" % (port, port) for port in inputs + outputs)))
    lines.append("")

    count = len(chains)
    lines.append("  localparam int CHAINS = %d;" % count)
    lines.append("  localparam int CYCLES = %d;" % cycles)
    lines.append("  int length [CHAINS] = '{%s};" % ", ".join(str(chain["length"]) for chain in chains))
    lines.append("  bit invert [CHAINS] = '{%s};" % ", ".join(str(chain["inversions"] % 2) for chain in chains))
    lines.append("  bit pattern [CHAINS][CYCLES];")
    lines.append("  int early [CHAINS];")
    lines.append("  int wrong [CHAINS];")
    lines.append("  int seen [CHAINS];")
    lines.append("")

    lines.append("  initial begin")
    for port in inputs:
        value = "'1" if port in HIGH_INPUTS + CLOCKS else "'0"
        lines.append("    %s = %s;" % (port, value))
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      automatic int unsigned state = 32'h9e3779b9 ^ (c * 32'h85ebca6b);")
    lines.append("      for (int t = 0; t < CYCLES; t++) begin")
    lines.append("        state ^= state << 13;")
    lines.append("        state ^= state >> 17;")
    lines.append("        state ^= state << 5;")
    lines.append("        pattern[c][t] = state[0];")
    lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    for port in inputs:
        if port in CLOCKS:
            lines.append("  always #%g %s = ~%s;" % (PERIOD_NS / 2, port, port))
    lines.append("")

    # The clocks start high, so the first rising edge takes the first bit.
    # Scan inputs change and scan outputs are sampled at the falling edge.
    lines.append("  initial begin")
    lines.append("    @(negedge rclk);")
    lines.append("    for (int t = 0; t < CYCLES; t++) begin")
    for index, chain in enumerate(chains):
        lines.append("      check(%d, t, %s);" % (index, chain["out"]))
    for index, chain in enumerate(chains):
        lines.append("      %s = pattern[%d][t];" % (chain["in"], index))
    lines.append("      @(negedge rclk);")
    lines.append("    end")
    lines.append("    for (int c = 0; c < CHAINS; c++) begin")
    lines.append("      $display(\"chain %0d: length %0d, %0d bits compared, %0d known too early, %0d wrong\","
                 " c, length[c], seen[c], early[c], wrong[c]);")
    lines.append("      if (early[c] != 0 || wrong[c] != 0 || seen[c] == 0) $error(\"chain %0d fails\", c);")
    lines.append("    end")
    lines.append("    $display(\"scan shift done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")

    # Before the first bit arrives the chain still holds its unknown start
    # state, so a known value there means the chain is shorter than traced.
    lines.append("  task automatic check(int c, int t, logic value);")
    lines.append("    if (t < length[c]) begin")
    lines.append("      if (value !== 1'bx) begin")
    lines.append("        if (early[c] == 0) $display(\"chain %0d: cycle %0d gives %b\", c, t, value);")
    lines.append("        early[c]++;")
    lines.append("      end")
    lines.append("    end else begin")
    lines.append("      seen[c]++;")
    lines.append("      if (value !== (pattern[c][t - length[c]] ^ invert[c])) begin")
    lines.append("        if (wrong[c] == 0) $display(\"chain %0d: cycle %0d gives %b\", c, t, value);")
    lines.append("        wrong[c]++;")
    lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def cut_chain(source, target, chain_index, modules, tracer, top):
    """Copy a netlist with the scan input of one flop in the middle of a chain left open."""
    module = modules[top]
    net = module.bits("scan_in")[::-1][chain_index]
    flops = []
    while True:
        stops = tracer.next_stops(module, net)
        if len(stops) != 1 or stops[0][0] != "flop":
            break
        flops.append(stops[0][1])
        net = stops[0][1].pins["QN"][0]
    if len(flops) < 2:
        raise SystemExit("chain %d has no flops to cut" % chain_index)
    opened = flops[len(flops) // 2]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"(%s\s+\\?%s\s*\((?:[^;])*?\.SI\()([^)]*)(\))" % (re.escape(opened.cell), re.escape(opened.name)))
    text, count = pattern.subn(r"\1\3", text, count=1)
    if count != 1:
        raise SystemExit("could not open the scan input of %s" % opened.name)
    with open(target, "w") as handle:
        handle.write(text)
    print("cut: chain %d opened at %s, flop %d of %d" % (chain_index, opened.name, len(flops) // 2 + 1, len(flops)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first, then its blocks")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command line of the simulator, before the files")
    parser.add_argument("--cut", type=int, help="open one chain of a copy of the netlist first")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    for path in arguments.netlist + arguments.models:
        if not os.path.exists(path):
            print("scan shift %s: FAIL, %s is missing" % (arguments.top, path))
            return 1

    netlists = list(arguments.netlist)
    modules = netlist.read(netlists)
    if arguments.top not in modules:
        print("scan shift %s: FAIL, no module %s in %s" % (arguments.top, arguments.top, netlists[0]))
        return 1
    tracer = Tracer(modules)
    if arguments.cut is not None:
        cut = os.path.join(arguments.work, "cut.v")
        cut_chain(netlists[0], cut, arguments.cut, modules, tracer, arguments.top)
        netlists[0] = cut
        modules = netlist.read(netlists)
        tracer = Tracer(modules)

    # chains from the netlist
    module = modules[arguments.top]
    scan_in = module.bits("scan_in")[::-1]
    scan_out = module.bits("scan_out")[::-1]
    chains = []
    faults = []
    simulation_faults = []
    for index, net in enumerate(scan_in):
        try:
            length, inversions, end = tracer.walk(module, net, net)
        except ChainFault as fault:
            faults.append(str(fault))
            continue
        if end != scan_out[index]:
            faults.append("%s ends at %s, not %s" % (net, end, scan_out[index]))
            continue
        chains.append({"in": net, "out": end, "length": length, "inversions": inversions})
        print("%s: %d flops, %d inversions" % (net, length, inversions))
    for fault in faults:
        print("FAIL trace: " + fault)

    # The simulation also runs on the chains whose trace failed, with the
    # nominal length, so that a cut is seen as the simulator sees it.
    traced = {chain["in"] for chain in chains}
    nominal = max((chain["length"] for chain in chains), default=1)
    for index, net in enumerate(scan_in):
        if net not in traced:
            chains.append({"in": net, "out": scan_out[index], "length": nominal, "inversions": nominal})
    chains.sort(key=lambda chain: scan_in.index(chain["in"]))

    bench = os.path.join(arguments.work, "scan_shift_tb.sv")
    cycles = max(chain["length"] for chain in chains) + MARGIN_CYCLES
    write_testbench(bench, module, chains, cycles)
    log = os.path.join(arguments.work, "sim.log")
    command = arguments.simulator.split() + arguments.models + netlists + [bench]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    results = re.findall(r"^chain (\d+): length (\d+), (\d+) bits compared, (\d+) known too early, (\d+) wrong", text, re.M)
    if status != 0:
        simulation_faults.append("simulator exit %d (%s)" % (status, log))
    if len(results) != len(chains) or "scan shift done" not in text:
        simulation_faults.append("simulation gave %d of %d chain results (%s)" % (len(results), len(chains), log))
    for index, length, compared, early, wrong in results:
        if int(early) or int(wrong) or not int(compared):
            simulation_faults.append("simulation: %s: %s known too early, %s of %s bits wrong" % (
                chains[int(index)]["in"], early, wrong, compared))
    for fault in simulation_faults:
        print("FAIL " + fault)
    faults += simulation_faults
    lengths = sorted(set(chain["length"] for chain in chains))
    print("scan shift %s: %d chains, lengths %d to %d, %s" % (
        arguments.top, len(scan_in), lengths[0], lengths[-1], "FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
