#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py
# Holds the placed design to its floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import read_lef_sizes, read_settings  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
EDGE_OF_PREFIX = [("emit_", "west"), ("cmp_", "west"), ("l2_", "east")]
SOUTH_PORTS = ("axi_", "pwr_", "clk", "rst_n", "rst_axi_n", "scan_", "test_mode", "mbist_")

# DEF writes orientations by their own names; the flow speaks of the database's
DEF_ORIENTS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
               "FN": "MY", "FW": "MXR90", "FS": "MX", "FE": "MYR90"}


# =============================================================================
# DEF reading
# =============================================================================

def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in area.groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), DEF_ORIENTS.get(orient, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            components[re.search(r"-\s+(\S+)", entry).group(1)] = None
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+LAYER\s+(\S+).*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            pins[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif re.search(r"-\s+\S+", entry) and "USE SIGNAL" in entry:
            pins[re.search(r"-\s+(\S+)", entry).group(1)] = None
    design["pins"] = pins

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    design["blockages"] = []
    if blockages:
        for entry in blockages.group(1).split(";"):
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in entry else None)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if kind and rect:
                design["blockages"].append((kind, [int(value) for value in rect.groups()]))

    design["special_wires"] = []
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                             special.group(1) if special else ""):
        layer, width, x1, y1, x2, y2 = match.groups()
        x2 = int(x1) if x2 == "*" else int(x2)
        y2 = int(y1) if y2 == "*" else int(y2)
        half = int(width) // 2
        design["special_wires"].append((layer, [min(int(x1), x2) - half, min(int(y1), y2) - half,
                                                max(int(x1), x2) + half, max(int(y1), y2) + half]))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures.append(text)


def check_utilization(report, design, plan, settings, sizes):
    low = settings["floorplan"]["utilization_min"]
    high = settings["floorplan"]["utilization_max"]
    report.check(low <= plan["utilization"] <= high,
                 f"utilization at the floorplan {100 * plan['utilization']:.1f}% "
                 f"within {100 * low:.0f} to {100 * high:.0f}%")
    units = design["units"]
    core = plan["core"]
    keepout = plan["keepout"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - (keepout["width"] - core[0]) ** 2
    placed = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in design["components"].values()
                 if entry and entry[0] in sizes)
    report.check(placed / core_area < 0.75,
                 f"placed utilization {100 * placed / core_area:.1f}% (taps, repair and macros included) under 75%")
    width = (design["die"][2] - design["die"][0]) / units
    height = (design["die"][3] - design["die"][1]) / units
    aspect = height / width
    report.check(abs(aspect - settings["floorplan"]["aspect"]) < 0.05, f"aspect {aspect:.3f} (height over width)")


def check_keepout(report, design, plan, sizes):
    units = design["units"]
    box = [round(plan["keepout"]["x"] * units), round(plan["keepout"]["y"] * units),
           design["die"][2], design["die"][3]]
    inside = []
    for name, entry in design["components"].items():
        if entry and entry[0] in sizes:
            master, x, y, orient = entry
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            if overlaps([x, y, x + round(width * units), y + round(height * units)], box):
                inside.append(name)
    report.check(not inside, f"no cell in the keep-out ({len(inside)} found{': ' + inside[0] if inside else ''})")
    kinds = {kind for kind, rect in design["blockages"] if rect == box}
    routing = {f"M{index}" for index in range(1, 10)}
    report.check("PLACEMENT" in kinds and routing <= kinds,
                 f"keep-out blocked for placement and on M1..M9 (missing: {sorted((routing | {'PLACEMENT'}) - kinds)})")
    straps = [layer for layer, rect in design["special_wires"] if overlaps(rect, box)]
    report.check(not straps, f"no supply strap in the keep-out ({len(straps)} found)")


def check_pins(report, design, plan):
    units = design["units"]
    die = design["die"]
    keep_y = plan["keepout"]["y"] * units
    wrong = []
    unplaced = [name for name, entry in design["pins"].items() if entry is None]
    for name, entry in design["pins"].items():
        if entry is None or name in ("VSS", "VDD_SO", "VDD_AO"):
            continue
        layer, x, y = entry
        edge = next((side for prefix, side in EDGE_OF_PREFIX if name.startswith(prefix)), None)
        if edge is None and name.startswith(SOUTH_PORTS):
            edge = "south"
        if edge is None:
            wrong.append(f"{name} (no edge)")
        elif edge == "west" and not (x <= die[0] + units and layer in ("M4", "M6")):
            wrong.append(f"{name} {layer} ({x}, {y})")
        elif edge == "east" and not (x >= die[2] - units and y < keep_y and layer in ("M4", "M6")):
            wrong.append(f"{name} {layer} ({x}, {y})")
        elif edge == "south" and not (y <= die[1] + units and layer in ("M5", "M7")):
            wrong.append(f"{name} {layer} ({x}, {y})")
        if layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {layer}")
    report.check(not unplaced, f"every signal pin placed ({len(unplaced)} unplaced)")
    report.check(not wrong, f"pins on their edges and layers ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")


def check_macros(report, design, sizes):
    units = design["units"]
    channel = 8.0 * units
    macros = {name: entry for name, entry in design["components"].items()
              if entry and entry[0].startswith("fakeregfile")}
    report.check(len(macros) == 10, f"ten register-file macros placed ({len(macros)} found)")
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        width, height = sizes[master]
        boxes[name] = [x, y, x + round(width * units), y + round(height * units)]
    for name, (master, x, y, orient) in macros.items():
        box = boxes[name]
        report.check(orient in ("R0", "MY"), f"{name} upright ({orient})")
        report.check(y % 48 == 0, f"{name} origin on the M4 pin track grid (y {y})")
        # Pins are on the west edge in R0 and the east edge in MY
        if orient == "R0":
            face = [box[0] - channel, box[1], box[0], box[3]]
        else:
            face = [box[2], box[1], box[2] + channel, box[3]]
        blocked = [other for other, rect in boxes.items() if other != name and overlaps(rect, face)]
        inside = face[0] >= design["die"][0] and face[2] <= design["die"][2]
        report.check(not blocked and inside, f"{name} pin edge faces an 8 um channel")


def check_chains(report, chains_path, design, plan, settings):
    scan = settings["scan"]
    expected = ["so_clk"] * int(scan["so_chains"]) + ["ao_clk"] * int(scan["ao_clk_chains"]) \
        + ["ao_clk_axi"] * int(scan["ao_axi_chains"])
    chains = defaultdict(list)
    with open(chains_path) as file:
        for row in csv.DictReader(file):
            chains[int(row["chain"])].append((row["set"], row["flop"].replace("\\", "")))
    report.check(sorted(chains) == list(range(24)), f"24 scan chains ({len(chains)} found)")
    units = design["units"]
    ao = plan["ao"]
    for index, members in sorted(chains.items()):
        sets = {entry[0] for entry in members}
        ok_set = sets == {expected[index]} if index < len(expected) else False
        length = len(members)
        always_on = [flop.startswith(("u_ao/", "u_ao.")) for _, flop in members]
        one_domain = all(always_on) if expected[index].startswith("ao") else not any(always_on)
        sync = [flop for _, flop in members if "sync_stage_" in flop]
        outside = 0
        for _, flop in members:
            entry = design["components"].get(flop)
            if not entry:
                outside += 1
                continue
            x, y = entry[1] / units, entry[2] / units
            in_region = y < ao["bar_top"] or (x >= ao["strip_x"] and y < ao["strip_top"])
            outside += in_region != expected[index].startswith("ao")
        report.check(ok_set and length < 500 and one_domain and not sync and outside == 0,
                     f"chain {index:2d} {expected[index]:10s} {length:3d} flops, one clock and domain, "
                     f"{outside} placed outside its region, {len(sync)} synchronizer flops")


def check_layers(report, settings):
    low, high = settings["place"]["signal_layers"].split("-")
    layers = {f"M{index}" for index in range(int(low[1:]), int(high[1:]) + 1)}
    report.check(layers <= SIGNAL_LAYERS, f"signal routing layers {low}..{high} within M1..M7")
    pin_layers = set(settings["pins"]["horizontal_layers"].split()) | set(settings["pins"]["vertical_layers"].split())
    report.check(pin_layers <= SIGNAL_LAYERS, f"pin layers {sorted(pin_layers)} within M1..M7")


def check_bumps(report, bumps_path, plan, settings):
    pitch = settings["pdn"]["bump_pitch"]
    bumps = []
    for line in Path(bumps_path).read_text().splitlines():
        if line.startswith("bump "):
            _, net, x, y, straps = line.split()
            bumps.append((net, float(x), float(y), int(straps)))
    report.check(bumps, f"bumps listed in {bumps_path}")
    if not bumps:
        return
    x0 = min(bump[1] for bump in bumps)
    y0 = min(bump[2] for bump in bumps)
    off_grid = 0
    wrong_net = 0
    for net, x, y, _ in bumps:
        column = round((x - x0) / pitch)
        row = round((y - y0) / pitch)
        if abs(x - x0 - column * pitch) > 1e-3 or abs(y - y0 - row * pitch) > 1e-3:
            off_grid += 1
        power = "VDD_AO" if row == 0 else "VDD_SO"
        if net != (power if (row + column) % 2 else "VSS"):
            wrong_net += 1
    report.check(not off_grid, f"bumps on a {pitch:g} um grid ({off_grid} off it)")
    report.check(not wrong_net, f"south row alternates VSS and VDD_AO, rows above VSS and VDD_SO ({wrong_net} on another net)")
    bar_bottom = plan["core"][1]
    bar_top = plan["ao"]["bar_top"]
    report.check(bar_bottom <= y0 <= bar_top, f"south bump row at y {y0:.2f} um over the always-on bar "
                 f"({bar_bottom:.2f} to {bar_top:.2f} um)")
    unfed = [bump for bump in bumps if bump[3] == 0]
    report.check(not unfed, f"every bump lands on a strap of its net ({len(unfed)} land on none)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bumps", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.plan, args.settings, args.chains, args.bumps):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan.py: {path} is missing")
    design = read_def(args.def_file)
    plan = json.loads(Path(args.plan).read_text())
    settings = read_settings(args.settings)
    sizes = read_lef_sizes([PLATFORM / name for name in LEFS])

    report = Report()
    check_utilization(report, design, plan, settings, sizes)
    check_keepout(report, design, plan, sizes)
    check_pins(report, design, plan)
    check_macros(report, design, sizes)
    check_chains(report, args.chains, design, plan, settings)
    check_layers(report, settings)
    check_bumps(report, args.bumps, plan, settings)

    print(f"{len(report.failures)} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
