"""LEF sizes and DEF placement, read without a layout tool."""

import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
BANK_LEF = os.path.join(PLATFORM, "lef", "fakeregfile_64x64.lef")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


class FormatError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise FormatError("no cell sizes in %s" % " ".join(paths))
    return sizes


def read_def(path):
    """Units, die, rows, regions, placement blockages and components of a DEF."""
    design = {"rows": [], "regions": {}, "blockages": [], "components": {}, "die": None, "units": None}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = list(zip(points[0::2], points[1::2]))
                elif words[0] == "ROW":
                    # ROW name site x y orient DO nx BY ny STEP sx sy
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
                elif words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("NETS", "SPECIALNETS") and design["components"]:
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                parts = text.split()
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                design["components"][parts[1]] = (parts[2], (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None)
            elif section == "REGIONS":
                parts = text.split()
                points = [int(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for value in value]
                design["regions"][parts[1]] = points
            elif section == "BLOCKAGES" and "PLACEMENT" in text:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    design["blockages"].append(tuple(int(value) for value in box))
    if design["units"] is None or design["die"] is None:
        raise FormatError("%s has no UNITS or DIEAREA" % path)
    return design


def standard_cells(design):
    """Components that are logic cells: no fillers, taps, decaps or macros."""
    for name, (master, place) in design["components"].items():
        if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL):
            yield name, master


def flavour(master):
    return master.rsplit("_", 1)[1]
