#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from layout import lef_sizes  # noqa: E402

# Targets of the specification and the floorplan plan
# Rows and sites of the partition's core: the synthesized netlist at 46%
OUTLINE = {"rows": [284.0], "sites": [3532.0]}
PLACED_UTILIZATION = (0.44, 0.62)
TOP_LAYER = 6
PIN_LAYERS = {"M4", "M5", "M6"}
BANK_MASTER = "fakeregfile_64x64"
BANK_COUNT = 4
BANK_HALO = 2.0
BANK_PIN_ROOM = 8.0
SCAN_CHAINS = 8
CHAIN_SPREAD = 0.10
EDGE_TOLERANCE = 0.2
CLOCK_PIN_SPREAD = 0.05
MIRROR_TOLERANCE = 3.0

LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_64x64.lef",
]


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [(int(x) / units, int(y) / units, int(nx), int(ny), int(sx) / units) for _, x, y, nx, ny, sx, _ in rows]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        components[words[1]] = (words[2], location)
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    for statement in statements(text, "SPECIALNETS"):
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


def box_of(component, sizes):
    master, location = component
    width, height = sizes[master]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, value in re.findall(r"\b(FLOW_\w+_LAYERS)=(\S+)", text):
            settings[name] = value
        for name, value in re.findall(r"^set (rows|sites|chains) (\S+)", text, re.M):
            settings.setdefault(name, []).append(float(value))
    return settings


def check(design, sizes, settings):
    faults = []
    components = design["components"]
    die = design["die"]

    # flow settings
    for name in ("FLOW_SIGNAL_LAYERS", "FLOW_CLOCK_LAYERS"):
        value = settings.get(name)
        if not value:
            faults.append("settings: %s is not set" % name)
        elif int(value.split("-")[1].lstrip("M")) > TOP_LAYER:
            faults.append("settings: %s=%s goes above M%d" % (name, value, TOP_LAYER))
    for name, target in OUTLINE.items():
        if settings.get(name) != target:
            faults.append("settings: floorplan %s %s, target %s" % (name, settings.get(name), target))
    if any(value != SCAN_CHAINS for value in settings.get("chains", [])) or not settings.get("chains"):
        faults.append("settings: scan chains %s, target %d" % (settings.get("chains"), SCAN_CHAINS))
    high_layers = sorted(layer for layer in design["routed_layers"] if int(layer[1:]) > TOP_LAYER)
    if high_layers:
        faults.append("layers: wires on %s" % ", ".join(high_layers))

    # utilization
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in components.items():
        master = component[0]
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = used / core_area
    if not PLACED_UTILIZATION[0] <= utilization <= PLACED_UTILIZATION[1]:
        faults.append("utilization: %.3f, outside %.2f to %.2f" % (utilization, *PLACED_UTILIZATION))

    # placement
    unplaced = [name for name, component in components.items() if component[1] is None]
    if unplaced:
        faults.append("placement: %d cells unplaced, such as %s" % (len(unplaced), unplaced[0]))

    # banks: count, halo keep-out, pins facing logic
    banks = {name: component for name, component in components.items() if component[0] == BANK_MASTER and component[1]}
    if len(banks) != BANK_COUNT:
        faults.append("banks: %d placed, target %d" % (len(banks), BANK_COUNT))
    bank_boxes = {name: box_of(component, sizes) for name, component in banks.items()}
    keep_outs = [(b[0] - BANK_HALO, b[1] - BANK_HALO, b[2] + BANK_HALO, b[3] + BANK_HALO) for b in bank_boxes.values()]
    intruders = []
    for name, component in components.items():
        if component[0] == BANK_MASTER or component[1] is None or component[0].startswith("TAPCELL"):
            continue
        box = box_of(component, sizes)
        if any(overlap(box, keep_out) for keep_out in keep_outs):
            intruders.append(name)
    if intruders:
        faults.append("keep-out: %d cells within %.1f um of a bank, such as %s" % (len(intruders), BANK_HALO, intruders[0]))
    for name, box in bank_boxes.items():
        orientation = banks[name][1][2]
        # The register file's pins are on its left edge as drawn (N).
        pins_left = orientation in ("N", "FS")
        edge = box[0] if pins_left else box[2]
        room = (edge - core[0]) if pins_left else (core[2] - edge)
        for other, other_box in bank_boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if pins_left and other_box[2] <= edge:
                room = min(room, edge - other_box[2])
            if not pins_left and other_box[0] >= edge:
                room = min(room, other_box[0] - edge)
        if room < BANK_PIN_ROOM:
            faults.append("banks: %s (%s) has its pins %.1f um from the next obstacle" % (name, orientation, room))

    # pin sides and layers
    def side(at):
        x, y = at
        if abs(x - die[0]) <= EDGE_TOLERANCE:
            return "left"
        if abs(x - die[2]) <= EDGE_TOLERANCE:
            return "right"
        if abs(y - die[1]) <= EDGE_TOLERANCE:
            return "bottom"
        if abs(y - die[3]) <= EDGE_TOLERANCE:
            return "top"
        return "inside"

    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            faults.append("pins: %s is not placed" % name)
            continue
        where = side(pin["at"])
        if pin["layer"] not in PIN_LAYERS:
            faults.append("pins: %s on %s" % (name, pin["layer"]))
        if name.startswith("link_") or name == "rrst_n":
            if where != "left":
                faults.append("pins: %s on the %s edge, not the left" % (name, where))
        elif name == "rclk":
            middle = (die[0] + die[2]) / 2
            if where != "top" or abs(pin["at"][0] - middle) > CLOCK_PIN_SPREAD * (die[2] - die[0]):
                faults.append("pins: rclk at %s, not the middle of the top edge" % (pin["at"],))
        elif where not in ("right", "top", "bottom"):
            faults.append("pins: %s on the %s edge" % (name, where))

    # mirror pairs of the payload bits
    # A copy mirrored in x carries payload bit b on the pin of its partner
    # (b + 28 or b - 28, for bits 8 to 63), so partners stand next to each
    # other on the link edge and at mirrored places on the bottom edge.
    pins = design["pins"]
    on_left = sorted((pin["at"][1], name) for name, pin in pins.items() if pin["at"] and side(pin["at"]) == "left")
    link_order = {name: index for index, (_, name) in enumerate(on_left)}
    pairs = 0
    for name, pin in pins.items():
        match = re.match(r"(link_in_data|link_out_data|lane_data|xbar_data)\[(\d+)\]$", name)
        if not match or pin["at"] is None:
            continue
        index = int(match.group(2))
        bit = index % 64
        if not 8 <= bit < 36:
            continue
        partner = "%s[%d]" % (match.group(1), index + 28)
        if partner not in pins or pins[partner]["at"] is None:
            faults.append("pins: %s has no placed partner %s" % (name, partner))
            continue
        pairs += 1
        if match.group(1).startswith("link_"):
            if name not in link_order or partner not in link_order or abs(link_order[name] - link_order[partner]) != 1:
                faults.append("pins: %s and %s are not neighbours on the link edge" % (name, partner))
        elif abs(pin["at"][0] + pins[partner]["at"][0] - die[0] - die[2]) > MIRROR_TOLERANCE:
            faults.append("pins: %s and %s are not mirrored on the bottom edge" % (name, partner))
    # link in and out, own lanes and crossbar inputs: 4, 4, 4 and 20 flits
    if pairs != 32 * 28:
        faults.append("pins: %d payload pairs, expected %d" % (pairs, 32 * 28))

    # scan: no plain flops, every scan flop on exactly one chain
    plain = [name for name, component in components.items() if component[0].startswith("DFF")]
    if plain:
        faults.append("scan: %d flops without scan, such as %s" % (len(plain), plain[0]))
    flops = {name for name, component in components.items() if component[0].startswith("SDF")}
    readers = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin == "SI":
                readers.setdefault(net, []).append(instance)
            if pin == "QN" and instance in flops:
                drivers[instance] = net
    port_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_nets[pin] = net
    buffers = {name for name, component in components.items() if component[0].startswith(("BUF", "INV", "HB"))}
    buffer_outputs = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in buffers and pin == "Y":
                buffer_outputs[instance] = net

    # SI pins and ports behind a net and the buffers that repair put on it
    def scan_readers(net):
        found = []
        ports = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            found.extend(readers.get(current, []))
            for instance, pin in design["nets"].get(current, []):
                if instance in buffer_outputs and pin == "A":
                    frontier.append(buffer_outputs[instance])
                if instance == "PIN":
                    ports.append(pin)
        return found, ports

    seen = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = port_nets.get("scan_in[%d]" % chain)
        end = "scan_out[%d]" % chain
        length = 0
        while net is not None:
            following, ports = scan_readers(net)
            if end in ports and not following:
                break
            if len(following) != 1:
                faults.append("scan: chain %d branches or stops after %d flops (net %s)" % (chain, length, net))
                break
            flop = following[0]
            if flop in seen:
                faults.append("scan: chain %d meets %s a second time" % (chain, flop))
                break
            seen.add(flop)
            length += 1
            net = drivers.get(flop)
        if net is None:
            faults.append("scan: chain %d does not reach %s" % (chain, end))
        lengths.append(length)
    if flops - seen:
        faults.append("scan: %d scan flops on no chain, such as %s" % (len(flops - seen), sorted(flops - seen)[0]))
    if lengths and max(lengths) > (1 + CHAIN_SPREAD) * sum(lengths) / len(lengths):
        faults.append("scan: chain lengths %s are unbalanced" % lengths)
    enable_nets = set()
    frontier = [port_nets.get("scan_en")]
    while frontier:
        net = frontier.pop()
        if net is None or net in enable_nets:
            continue
        enable_nets.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance in buffer_outputs and pin == "A":
                frontier.append(buffer_outputs[instance])
    enabled = set()
    for net in enable_nets:
        enabled.update(instance for instance, pin in design["nets"][net] if pin == "SE" and instance in flops)
    if flops - enabled:
        faults.append("scan: %d flops with SE off the scan_en tree" % len(flops - enabled))
    widest = max((sum(1 for _, pin in design["nets"][net] if pin != "PIN") for net in enable_nets), default=0)
    return faults, {"utilization": utilization, "chains": lengths, "scan_en_nets": len(enable_nets), "scan_en_widest_net": widest}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", default=["flow/scoter_port/port.mk", "flow/scoter_port/floorplan.tcl", "flow/scoter_port/chains.tcl"])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    sizes = lef_sizes([os.path.join(arguments.platform, path) for path in LEF_FILES])
    design = read_def(arguments.def_file)
    faults, figures = check(design, sizes, read_settings(arguments.settings))
    print("utilization %.3f, chains %s, scan_en tree %d nets (widest %d loads)" % (
        figures["utilization"], figures["chains"], figures["scan_en_nets"], figures["scan_en_widest_net"]))
    for fault in faults:
        print("FAIL " + fault)
    print("floorplan check: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
