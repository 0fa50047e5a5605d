#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py
# Writes the workload power and always-on leakage tables
# -----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

GROUPS    = ("clock", "sequential", "combinational", "macro")
BANK_ROWS = 30
TYPE_ROWS = 12
OUTPUTS   = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
INSTANCE  = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN       = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
ACTIVITY  = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ORIGINS   = (("rebuffer", "setup repair buffers"), ("hold", "hold buffers"), ("clkbuf", "clock tree"),
             ("clkload", "clock tree"), ("input", "port buffers"), ("output", "port buffers"))


def fail(message):
    print(f"power-breakdown: FAIL, {message}")
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def read_netlist(path):
    cells = {}
    for cell, name, body in INSTANCE.findall(Path(path).read_text()):
        if cell != "module":
            cells[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(body)})
    return cells


def read_activity(path):
    activity = {}
    for line in Path(path).read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_power(path):
    power = {}
    for fields in (line.split("\t") for line in Path(path).read_text().splitlines()[1:]):
        power[fields[0]] = (fields[1], *map(float, fields[2:5]))
    return power


# =============================================================================
# Workload power
# =============================================================================

def module_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def bank_of(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\[\d+\](?=\.)", "[*]", name.split("$")[0]))


def clock_sinks(cells):
    """Clock-tree cells with the sinks below each, and each sink's root clock and
    bank gate: the gate nearest to it, unless other gates stand below that one"""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    below, sink_clock = {}, {}

    def walk(net, root, gates):
        sinks = []
        for name, pin in loads[net]:
            cell, pins = cells[name]
            if (cell.startswith(("BUF", "INV", "HB")) and pin == "A") or (cell.startswith("ICG") and pin == "CLK"):
                chain = gates + (name,) if cell.startswith("ICG") else gates
                below[name] = [sink for out in pins if out in OUTPUTS for sink in walk(pins[out], root, chain)]
                sinks += below[name]
            elif pin == "CLK" or cell.startswith("fakeregfile"):
                sink_clock[name] = (root, gates)
                sinks.append(name)
            else:
                fail(f"clock {root} reaches {name}/{pin}, neither a tree cell nor a sink")
        return sinks

    for root in ("clk", "clk_axi"):
        walk(root, root, ())
    outer = {gate for root, gates in sink_clock.values() for gate in gates[:-1]}
    for name, (root, gates) in sink_clock.items():
        sink_clock[name] = (root, gates[-1] if gates and gates[-1] not in outer else None)
    return below, sink_clock


def load_rate(name, cells, drivers, activity):
    """Share of cycles in which a flop loads, with the net of its enable, where
    its D input is one AND-OR term that holds its own output under one
    condition; None elsewhere"""
    cell, pins = cells[name]
    output = pins.get("QN") or pins.get("Q")

    def source(net):
        while net in drivers and cells[drivers[net]][0].startswith(("BUF", "HB", "INV")):
            net = cells[drivers[net]][1]["A"]
        return net

    mux = drivers.get(source(pins["D"]))
    if not mux or not re.match(r"AO\d+x", cells[mux][0]):
        return None
    terms = collections.defaultdict(list)
    for pin, net in cells[mux][1].items():
        if pin not in OUTPUTS:
            terms[pin[0]].append((pin, source(net) == output))
    holding = [term for term in terms.values() if any(own for pin, own in term)]
    if len(holding) != 1:
        return None
    conditions = [pin for pin, own in holding[0] if not own]
    if len(conditions) != 1:
        return None
    return 1.0 - activity[f"{mux}.{conditions[0]}"][1], source(cells[mux][1][conditions[0]])


def workload_tables(folders):
    reports = [json.loads((Path(folder) / "report.json").read_text()) for folder in folders]
    header = ["Group (mW)"] + [report["name"] for report in reports]
    rows = [[group.capitalize()] + [f"{report['figures'][f'{group}_power_mw']:.3f}" for report in reports]
            for group in GROUPS]
    rows.append(["Total"] + [f"{report['figures']['power_mw']:.3f}" for report in reports])
    rows.append(["of which leakage"] + [f"{report['figures']['leakage_power_mw']:.4f}" for report in reports])
    text = table(header, rows)

    folder = Path(folders[0])
    cells = read_netlist(folder / "layout" / "final.v")
    activity = read_activity(folder / "activity" / "activity.tcl")
    power = read_power(folder / "power" / "instances.tsv")
    unlisted = [name for name in cells if name not in power]
    if unlisted:
        fail(f"{len(unlisted)} instances of the netlist have no power figures, {unlisted[0]} first")
    below, sink_clock = clock_sinks(cells)
    drivers = {net: name for name, (cell, pins) in cells.items() for pin, net in pins.items() if pin in OUTPUTS}
    tree_power = sum(sum(power[name][1:]) for name in below)
    if abs(tree_power * 1e3 - reports[0]["figures"]["clock_power_mw"]) > 0.01:
        fail(f"clock-tree cells draw {tree_power * 1e3:.3f} mW, the report's clock group "
             f"{reports[0]['figures']['clock_power_mw']:.3f} mW")

    # Clock-pin power per clock-pin toggle: the median of the cell's flops whose
    # data input and output never toggle, else the least of its flops
    flops = [name for name in sink_clock if not cells[name][0].startswith("fakeregfile")]
    clock_density = {name: activity[f"{name}.CLK"][0] for name in flops}
    output = {name: "QN" if "QN" in cells[name][1] else "Q" for name in flops}
    per_toggle = collections.defaultdict(list)
    for name in (name for name in flops if clock_density[name] > 0):
        idle = activity[f"{name}.D"][0] == 0 and activity[f"{name}.{output[name]}"][0] == 0
        per_toggle[power[name][0]].append((not idle, power[name][1] / clock_density[name]))
    reference = {}
    for cell, values in per_toggle.items():
        idle = [value for busy, value in values if not busy]
        reference[cell] = statistics.median(idle) if idle else min(value for busy, value in values)

    # Each tree cell's power shared out by the sinks below it
    tree_share = collections.Counter()
    for name, sinks in below.items():
        for sink in sinks:
            tree_share[sink] += sum(power[name][1:]) / len(sinks)

    enables = collections.defaultdict(set)
    modules = collections.defaultdict(lambda: collections.Counter())
    banks = collections.defaultdict(lambda: collections.Counter())
    for name in sink_clock:
        root, gate = sink_clock[name]
        module = module_of(name)
        bank = banks[(module, bank_of(name)[len(module) + 1:] if name in clock_density else "register files", root)]
        for record in (modules[module], bank):
            record["tree"] += tree_share[name]
            if name not in clock_density:
                continue
            pin_power = min(power[name][1], reference.get(power[name][0], 0.0) * clock_density[name])
            record["flops"] += 1
            record["internal"] += power[name][1]
            record["pin"] += pin_power
            record["gated"] += gate is not None
            record["open"] += clock_density[name] / activity[root][0]
            record["changes"] += 2 * activity[f"{name}.{output[name]}"][0] / activity[root][0]
            record["idle"] += activity[f"{name}.{output[name]}"][0] == 0
            traced = None if gate else load_rate(name, cells, drivers, activity)
            if traced:
                record["traced"] += 1
                record["loads"] += traced[0]
            enables[id(record)].add(gate or (traced and traced[1]))

    rows = []
    for module, record in sorted(modules.items(), key=lambda item: -(item[1]["pin"] + item[1]["tree"])):
        rows.append([module, record["flops"], f"{1e3 * record['pin']:.3f}", f"{1e3 * record['tree']:.3f}",
                     f"{1e3 * (record['pin'] + record['tree']):.3f}", f"{1e3 * record['internal']:.3f}"])
    text += "\n" + table(["Module", "Flops", "Pins mW", "Tree mW", "Clock mW", "Internal mW"], rows)

    rows = []
    ranked = sorted(banks.items(), key=lambda item: -(item[1]["pin"] + item[1]["tree"]))
    for (module, bank, root), record in ranked[:BANK_ROWS]:
        flops = max(record["flops"], 1)
        count = len(enables[id(record)] - {None})
        if record["gated"]:
            enable = f"gate {100 * record['open'] / flops:.1f}%, {count}"
        elif record["traced"]:
            enable = f"load {100 * record['loads'] / record['traced']:.2f}%, {count} of {record['traced']}"
        else:
            enable = ""
        changes = f"{100 * record['changes'] / flops:.2f}%" if record["flops"] else ""
        rows.append([bank, module, root + (" gated" if record["gated"] else ""), record["flops"],
                     f"{1e3 * record['pin']:.3f}", f"{1e3 * record['tree']:.3f}",
                     f"{1e3 * (record['pin'] + record['tree']):.3f}", f"{1e3 * record['internal']:.3f}",
                     record["idle"], changes, enable])
    rest = sum((record for key, record in ranked[BANK_ROWS:]), collections.Counter())
    rows.append([f"{len(ranked) - BANK_ROWS} other banks", "", "", rest["flops"], f"{1e3 * rest['pin']:.3f}",
                 f"{1e3 * rest['tree']:.3f}", f"{1e3 * (rest['pin'] + rest['tree']):.3f}",
                 f"{1e3 * rest['internal']:.3f}", rest["idle"], "", ""])
    text += "\n" + table(["Bank", "Module", "Clock", "Flops", "Pins mW", "Tree mW", "Clock mW", "Internal mW",
                          "Idle", "Changes", "Enable"], rows)
    return text


# =============================================================================
# Always-on leakage
# =============================================================================

def leakage_cells(label, def_file, out, openroad):
    cells_file = Path(out) / f"ao_leakage_{label}.tsv"
    env = dict(os.environ, CORNER="slow", VIEW_DEF=str(Path(def_file).resolve()), LEAKAGE_TABLE=str(cells_file),
               CORE_PERIOD_PS=os.environ.get("CORE_PERIOD_PS", "1000"))
    log = Path(out) / f"ao_leakage_{label}.log"
    return cells_file, log, subprocess.Popen([openroad, "-no_init", "-exit", str(Path(__file__).with_name("ao_leakage.tcl"))],
                                             env=env, stdout=open(log, "w"), stderr=subprocess.STDOUT)


def origin(name, cell, synthesized):
    if name in synthesized:
        if synthesized[name] == cell:
            return "synthesis, kept"
        same_size = synthesized[name].rsplit("_", 1)[0] == cell.rsplit("_", 1)[0]
        return "synthesis, threshold changed" if same_size else "synthesis, resized"
    last = name.split(".")[-1]
    return next((kind for prefix, kind in ORIGINS if last.startswith(prefix)), "other added cells")


def leakage_tables(layouts, out, openroad):
    sessions = [(label, *leakage_cells(label, def_file, out, openroad)) for label, def_file, synth in layouts]
    layouts_cells = []
    for (label, cells_file, log, session), (_, _, synth) in zip(sessions, layouts):
        if session.wait() != 0 or "ao-leakage:" not in log.read_text():
            fail(f"the leakage session of {label} ended with {session.returncode} (log {log})")
        synthesized = {name: cell for name, (cell, pins) in read_netlist(synth).items()}
        rows = [line.split("\t") for line in cells_file.read_text().splitlines()]
        layouts_cells.append([(name, cell, float(leakage) * 1e6, origin(name, cell, synthesized)) for name, cell, leakage in rows])

    labels = [label for label, def_file, synth in layouts]
    keys = {"Threshold": lambda cell, kind: cell.rsplit("_", 1)[1],
            "Cell type": lambda cell, kind: re.sub(r"x[0-9p]+f?_.*$", "", cell),
            "Origin": lambda cell, kind: kind}
    text = ""
    for title, key in keys.items():
        sums = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
        for index, cells in enumerate(layouts_cells):
            for name, cell, leakage, kind in cells:
                record = sums[key(cell, kind)][index]
                record[0] += 1
                record[1] += leakage
        order = sorted(sums, key=lambda group: -max(sums[group][index][1] for index in range(len(labels))))
        if len(order) > TYPE_ROWS:
            for group in order[TYPE_ROWS:]:
                for index in range(len(labels)):
                    sums["other types"][index][0] += sums[group][index][0]
                    sums["other types"][index][1] += sums[group][index][1]
            order = order[:TYPE_ROWS] + ["other types"]
        rows = [[group] + [value for index in range(len(labels)) for value in
                           (sums[group][index][0], f"{sums[group][index][1]:.2f}")] for group in order]
        rows.append(["Total"] + [value for cells in layouts_cells for value in
                                 (len(cells), f"{sum(leakage for name, cell, leakage, kind in cells):.2f}")])
        text += "\n" + table([title] + [f"{label} {unit}" for label in labels for unit in ("cells", "uW")], rows)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", nargs="+", required=True, help="sign-off run folders, one a grade")
    parser.add_argument("--layout", nargs=3, action="append", default=[], metavar=("LABEL", "DEF", "SYNTH"),
                        help="a layout whose always-on leakage is tabled, with its synthesized netlist")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [Path(folder) / name for folder in args.signoff for name in
                 ("report.json", "power/instances.tsv", "activity/activity.tcl", "layout/final.v")] + \
                [Path(file) for layout in args.layout for file in layout[1:]]:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
    Path(args.out).mkdir(parents=True, exist_ok=True)

    try:
        text = workload_tables(args.signoff)
    except KeyError as error:
        fail(f"no activity or power figure for {error}")
    if args.layout:
        text += leakage_tables(args.layout, args.out, args.openroad)
    (Path(args.out) / "power_tables.rst").write_text(text)
    print(text)


if __name__ == "__main__":
    main()
