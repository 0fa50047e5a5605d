#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan.py
# Places the outline, always-on region and macro columns
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# =============================================================================
# Inputs
# =============================================================================

SETTING_LINE = re.compile(r"^\s*set\s+(\w+)\((\w+)\)\s+(\S.*?)\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

# Grid of the M4 tracks that the register files' pins must stand on
M4_PITCH = 0.048


def read_settings(path):
    settings = defaultdict(dict)
    for line in Path(path).read_text().splitlines():
        match = SETTING_LINE.match(line)
        if match and not match.group(3).startswith("$"):
            value = match.group(3).strip("{}")
            try:
                value = float(value)
            except ValueError:
                pass
            settings[match.group(1)][match.group(2)] = value
    return settings


def read_lef_masters(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, pin = words[1], None
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[name].add(pin)
    return sizes, outputs


def read_lef_sizes(paths):
    return read_lef_masters(paths)[0]


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{top}\b.*?;(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"floorplan.py: top module {top} not found in {path}")
    cells = []
    for instance in INSTANCE.finditer(match.group(1)):
        master, name, body = instance.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
        cells.append((master, name.strip().lstrip("\\"), pins))
    return cells


# =============================================================================
# Units
# =============================================================================

# Cells under u_core that synthesis named by a unit keep it; the rest take the
# unit that most of their loads belong to, found by walking back from the named
# registers and macros. Cells outside both domains (ties and constant drivers)
# belong to the always-on side.
def named_unit(path):
    parts = re.split(r"[./]", path)
    if parts[0] == "u_ao" or parts[0] not in ("u_ao", "u_core"):
        return "ao"
    if len(parts) > 1 and parts[1].startswith("u_"):
        return parts[1][2:]
    return None


def attribute_units(cells, outputs):
    unit = {name: named_unit(name) for _, name, _ in cells}
    loads = defaultdict(list)
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin not in outputs[master]:
                loads[net].append(name)
    driven = defaultdict(list)
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in outputs[master]:
                driven[name].append(net)

    pending = [name for name, value in unit.items() if value is None]
    while pending:
        settled = {}
        for name in pending:
            votes = Counter(unit[load] for net in driven[name] for load in loads[net] if unit[load] is not None)
            votes.pop("ao", None)
            if votes:
                settled[name] = votes.most_common(1)[0][0]
        if not settled:
            break
        unit.update(settled)
        pending = [name for name in pending if name not in settled]
    for name in pending:
        unit[name] = "core"
    return unit


# =============================================================================
# Areas
# =============================================================================

def scan_master(master, sizes):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if not match:
        return master
    twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    return twin if twin in sizes else master


def measure(cells, unit, sizes, settings):
    macro_masters = settings["kit"]["macro_masters"].split()
    sync_pattern = re.compile(settings["scan"]["sync_pattern"].replace("*", ".*"))
    strip_patterns = settings["floorplan"]["strip_cells"].split()
    area = Counter()
    flops = Counter()
    macros = defaultdict(list)
    missing = Counter()
    for master, name, _ in cells:
        if master in macro_masters:
            macros[master].append(name)
            continue
        if master not in sizes:
            missing[master] += 1
            continue
        key = unit[name]
        if key == "ao" and any(fnmatch.fnmatchcase(name, pattern) for pattern in strip_patterns):
            key = "ao_strip"
        if master.startswith("DFFHQN") and not sync_pattern.match(name):
            master = scan_master(master, sizes)
            flops[key] += 1
        width, height = sizes[master]
        area[key] += width * height
    return area, flops, macros, missing


# =============================================================================
# Geometry
# =============================================================================

def snap(value, step, up=True):
    count = value / step
    return round((math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)) * step, 4)


def plan(settings, area, macros, sizes, l2_outputs):
    fp = settings["floorplan"]
    kit = settings["kit"]
    row = kit["row_height"]
    site = kit["site_width"]
    keepout = fp["keepout"]
    margin = fp["core_margin"]
    halo = fp["macro_halo"]

    cell_area = sum(area.values())
    macro_area = sum(sizes[m][0] * sizes[m][1] * len(paths) for m, paths in macros.items())

    # Outline: the frozen die, on the site and row grid
    core_width = snap(fp["die_width"] - 2 * margin, site, up=False)
    core_height = snap(fp["die_height"] - 2 * margin, 2 * row, up=False)
    width = round(core_width + 2 * margin, 4)
    height = round(core_height + 2 * margin, 4)
    core = [margin, margin, round(width - margin, 4), round(height - margin, 4)]

    # Always-on strip: the L2 clamps, one output buffer each and the offset
    # registers, at least the planned width
    port_buffer = sizes[fp["port_buffer"]][0] * sizes[fp["port_buffer"]][1]
    strip_area = area["ao_strip"] + l2_outputs * port_buffer
    strip_top = round(height - keepout, 4)

    # Always-on bar: every other always-on cell, with what buffering and repair
    # add to them, at its density; its top on an even row boundary, so that it
    # lies on a ground rail
    bar_cells = area["ao"] * fp["ao_growth"]
    bar = snap(max(bar_cells / fp["ao_density"] / core_width, fp["ao_bar_min"]), 2 * row)
    bar_top = round(margin + bar, 4)
    strip_height = strip_top - bar_top
    strip = snap(max(fp["ao_strip_width"], strip_area / fp["ao_density"] / strip_height), site)
    strip_x = round(core[2] - strip, 4)

    # Switched regions, west to east: emit port, packer and reorder logic, the
    # metadata column, the staging columns around their shared channel, then
    # the allocator and writer up to the strip. The three logic regions get one
    # density: the west and east ones span the switched height, the channel the
    # staging columns' height, and the east one loses the keep-out's corner.
    stage_w, stage_h = sizes["fakeregfile_128x64"]
    meta_w, meta_h = sizes["fakeregfile_64x64"]
    so_height = core[3] - bar_top
    column_height = 3 * stage_h
    west_area = area["emit"] + area["packer"] + area["rob"]
    channel_area = area["pool"] + area["mbist"] + area["staging"]
    east_area = area["writer"] + area["alloc"] + area["core"]
    corner = (strip_x - (width - keepout)) * (core[3] - strip_top)
    room = strip_x - margin - meta_w - 3 * stage_w - 2 * halo
    density = (west_area / so_height + channel_area / column_height + east_area / so_height) \
        / (room - corner / so_height)
    west_logic = max(west_area / density / so_height, fp["west_min"])
    channel = max(channel_area / density / column_height, fp["channel_min"])

    meta_x = round(margin + snap(west_logic + halo, site), 4)
    column_x = [round(meta_x + meta_w, 4)]
    column_x.append(round(snap(column_x[0] + stage_w + channel, site), 4))
    column_x.append(round(column_x[1] + stage_w, 4))
    east_x = round(column_x[2] + stage_w + halo, 4)
    east_width = round(strip_x - east_x, 3)
    east_density = east_area / (east_width * so_height - corner)
    if density > fp["so_density"]:
        sys.exit(f"floorplan.py: the switched logic needs {100 * density:.1f}% density, "
                 f"over the {100 * fp['so_density']:.0f}% allowed")

    # Macros hang from the north edge. Every origin lies on the M4 track grid, so
    # the pins stand on tracks; back-to-back columns abut, and macros stacked
    # with a gap keep one halo between them.
    def column(count, size, gap):
        ys = []
        top = core[3]
        for _ in range(count):
            y = snap(top - size, M4_PITCH, up=False)
            ys.append(round(y, 4))
            top = y - gap
        return ys

    columns = [
        {"x": column_x[0], "orient": "MY", "count": 3, "pins": "east", "y": column(3, stage_h, 0.0)},
        {"x": column_x[1], "orient": "R0", "count": 3, "pins": "west", "y": column(3, stage_h, 0.0)},
        {"x": column_x[2], "orient": "MY", "count": 2, "pins": "east", "y": column(2, stage_h, 0.0)},
    ]
    meta = {"x": meta_x, "orient": "R0", "pins": "west", "y": column(2, meta_h, halo)}

    utilization = (cell_area + macro_area) / (core_width * core_height - (keepout - margin) ** 2)
    return {
        "width": width,
        "height": height,
        "core": core,
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "keepout": {"x": round(width - keepout, 4), "y": strip_top, "width": keepout, "height": keepout},
        "ao": {"cell_area": round(area["ao"] + area["ao_strip"], 1),
               "bar_area": round(area["ao"], 1), "strip_area": round(strip_area, 1),
               "bar_height": bar, "bar_top": bar_top,
               "strip_width": strip, "strip_x": strip_x, "strip_top": strip_top,
               "bar_density": round(bar_cells / (core_width * bar), 4),
               "strip_density": round(strip_area / (strip * strip_height), 4)},
        "so": {"density": round(density, 4), "west_logic": round(west_logic, 2), "channel": round(channel, 2),
               "east_x": east_x, "east_width": east_width, "east_density": round(east_density, 4)},
        "staging_columns": columns,
        "metadata_column": meta,
    }


# =============================================================================
# Outputs
# =============================================================================

def write_tcl(path, floorplan):
    ao = floorplan["ao"]
    keepout = floorplan["keepout"]
    lines = [
        "# Generated by flow/floorplan.py from the synthesized netlist",
        f"set outline(width)        {floorplan['width']}",
        f"set outline(height)       {floorplan['height']}",
        f"set keepout(x)            {keepout['x']}",
        f"set keepout(y)            {keepout['y']}",
        f"set core(box)             {{{' '.join(map(str, floorplan['core']))}}}",
        f"set ao(bar_top)           {ao['bar_top']}",
        f"set ao(strip_x)           {ao['strip_x']}",
        f"set ao(strip_top)         {ao['strip_top']}",
    ]
    for index, column in enumerate(floorplan["staging_columns"]):
        lines.append(f"set staging_column({index}) "
                     f"{{{column['x']} {column['orient']} {{{' '.join(map(str, column['y']))}}}}}")
    meta = floorplan["metadata_column"]
    lines.append(f"set metadata_column         {{{meta['x']} {meta['orient']} {{{' '.join(map(str, meta['y']))}}}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="antshrike_so")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, outputs = read_lef_masters(args.lef)
    cells = read_netlist(args.netlist, args.top)
    unit = attribute_units(cells, outputs)
    area, flops, macros, missing = measure(cells, unit, sizes, settings)
    if missing:
        sys.exit(f"floorplan.py: no LEF size for {dict(missing)}")
    if sorted(len(paths) for paths in macros.values()) != [2, 8]:
        sys.exit(f"floorplan.py: expected 8 staging and 2 metadata macros, found {dict(macros)}")
    l2_outputs = len({net for _, _, pins in cells for net in pins.values() if net.startswith("l2_req_")})

    floorplan = plan(settings, area, macros, sizes, l2_outputs)
    floorplan["unit_area"] = {name: round(value, 1) for name, value in sorted(area.items())}
    floorplan["scan_flops"] = dict(sorted(flops.items()))
    write_tcl(args.tcl, floorplan)
    Path(args.json).write_text(json.dumps(floorplan, indent=2) + "\n")

    ao = floorplan["ao"]
    so = floorplan["so"]
    print(f"outline     {floorplan['width']} x {floorplan['height']} um, "
          f"cells {floorplan['cell_area']} um2 after scan, macros {floorplan['macro_area']} um2, "
          f"utilization {100 * floorplan['utilization']:.1f}%")
    print(f"always-on   bar {ao['bar_height']} um for {ao['bar_area']} um2 at {100 * ao['bar_density']:.1f}%, "
          f"strip {ao['strip_width']} um for {ao['strip_area']} um2 at {100 * ao['strip_density']:.1f}%")
    print(f"switched    logic at {100 * so['density']:.1f}%: west {so['west_logic']} um, "
          f"channel {so['channel']} um, east {so['east_width']} um ({100 * so['east_density']:.1f}%)")
    print("units       " + ", ".join(f"{name} {value}" for name, value in floorplan["unit_area"].items()))


if __name__ == "__main__":
    main()
