#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views.py
# Finishes the hand-off's LEF, Liberty and UPF
# -----------------------------------------------------------------------------

import argparse
import collections
import math
import pathlib
import re
import sys

import readback

SUPPLIES = ("VDD_SO", "VDD_AO", "VSS")
GROUND = "VSS"


def fail(message):
    sys.exit(f"views: {message}")


# =============================================================================
# Inputs
# =============================================================================

# Words of each Tcl command in a UPF file: braces group words and lines, a
# backslash joins lines, and a command that begins with # is a comment
def upf_commands(path):
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    commands = []
    words = []
    word = ""
    depth = 0
    comment = False
    for char in text + "\n":
        if comment:
            comment = char != "\n"
        elif char == "#" and depth == 0 and not words and not word:
            comment = True
        elif char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif depth < 0:
                fail(f"{path}: unbalanced braces")
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
            if char == "\n" and words:
                commands.append(words)
                words = []
        else:
            word += char
    if depth:
        fail(f"{path}: unbalanced braces")
    return commands


# {port: (direction, supply, value)} and {supply: leakage in W}
def read_ports(path):
    ports = {}
    leakage = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "port":
            ports[words[1]] = (words[2], words[3], words[4])
        elif words[0] == "leakage":
            leakage[words[1]] = float(words[2])
        else:
            fail(f"{path}: unknown line '{line}'")
    if not ports or set(leakage) != {"VDD_SO", "VDD_AO"}:
        fail(f"{path}: ports or leakage missing")
    return ports, leakage


# A port read by no cell takes the supply of the other bits of its bus, and
# VDD_AO where none has one.
def port_supplies(ports):
    by_bus = collections.defaultdict(collections.Counter)
    for name, (_, supply, _) in ports.items():
        if supply != "none":
            by_bus[re.sub(r"\[\d+\]$", "", name)][supply] += 1
    supplies = {}
    for name, (_, supply, _) in ports.items():
        if supply == "none":
            counts = by_bus[re.sub(r"\[\d+\]$", "", name)]
            supply = counts.most_common(1)[0][0] if counts else "VDD_AO"
        if supply not in SUPPLIES:
            fail(f"port {name} on unknown supply {supply}")
        supplies[name] = supply
    return supplies


# Global early and late derates of the constraints, as set_timing_derate gives them
def read_derates(path):
    derates = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        fail(f"{path}: no global early and late derate")
    return derates


# =============================================================================
# Liberty
# =============================================================================

# Span of the group that opens at text[start] ('{'), to its closing brace
def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced Liberty group")


# Each quoted number of a table, changed and written to 0.01 ps
def rewrite_values(block, change):
    def rewrite(match):
        numbers = [change(float(value)) for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.2f}" for value in numbers) + '"'
    return re.sub(r'"([-0-9.,e]+)"', rewrite, block)


# The writer gives each clock-to-output arc as two timing groups, and the one
# with an sdf_cond holds the early times. Other groups have no side.
def output_arc_side(group):
    if not re.search(r"timing_type : (rising|falling)_edge;", group):
        return None
    return "early" if "sdf_cond" in group else "late"


# The writer leaves the constraints' derate out of clock-to-output arcs, while
# its input checks carry it, so each cell_rise and cell_fall table of an
# output arc is scaled by the derate of its side.
def derate_output_arcs(pin_text, derates):
    out = []
    position = 0
    for match in re.finditer(r"timing\(\) \{", pin_text):
        if match.start() < position:
            continue
        end = group_end(pin_text, match.end() - 1)
        group = pin_text[match.start():end + 1]
        side = output_arc_side(group)
        if side:
            factor = derates[side]
            group = re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{.*?\})",
                           lambda table: rewrite_values(table.group(1), lambda value: value * factor),
                           group, flags=re.S)
        out.append(pin_text[position:match.start()])
        out.append(group)
        position = end + 1
    out.append(pin_text[position:])
    return "".join(out)


def finish_pin(name, pin_text, supply, value, state, derates):
    if state == "so_off" and supply == "VDD_SO" and "timing()" in pin_text:
        fail(f"pin {name} of the switched domain keeps an arc with VDD_SO off")
    direction = re.search(r"\n(\s*)direction : (\w+);", pin_text)
    indent = "\n" + direction.group(1)
    added = f'{indent}related_power_pin : "{supply}";{indent}related_ground_pin : "{GROUND}";'
    if direction.group(2) == "output":
        if value in ("0", "1"):
            if "timing()" in pin_text:
                fail(f"pin {name} is constant {value} but has arcs")
            added += f'{indent}function : "{value}";'
        pin_text = derate_output_arcs(pin_text, derates)
    return pin_text[:direction.end()] + added + pin_text[direction.end():]


def finish_liberty(arguments):
    text = pathlib.Path(arguments.model).read_text()
    ports, leakage = read_ports(arguments.ports)
    supplies = port_supplies(ports)
    derates = read_derates(arguments.derates)

    # Header
    text = re.sub(r"\A/\*[^\n]*generated-by[^\n]*\*/\n", "", text)
    header = (f"/* Antshrike-SO timing model, power state {arguments.state}, {arguments.corner} corner.\n"
              f"   Generated by handoff/timing_model.tcl and handoff/views.py from the layout of\n"
              f"   commit {arguments.source}; do not edit. */\n")
    described = {"on": "VDD_SO and VDD_AO on", "so_off": "VDD_SO off, clamps enabled"}[arguments.state]
    text, count = re.subn(r'comment : "[^"]*";',
                          f'comment : "Antshrike-SO, {described}, {arguments.corner} corner";', text, count=1)
    if not count:
        fail("no library comment")

    # Supplies
    voltage = re.search(r"nom_voltage : ([0-9.]+);", text)
    if not voltage:
        fail("no nominal voltage")
    maps = "".join(f"  voltage_map ({supply}, {0.0 if supply == GROUND else float(voltage.group(1))});\n"
                   for supply in SUPPLIES)
    text, count = re.subn(r'(  voltage_unit : "1V";\n)', lambda match: match.group(1) + maps, text, count=1)
    if not count:
        fail("no voltage unit of 1 V")

    unit = re.search(r"leakage_power_unit : 1pW;", text)
    if not unit:
        fail("leakage unit is not 1 pW")
    total = sum(leakage.values()) * 1e12
    power = [f"    pg_pin ({supply}) {{\n      voltage_name : {supply};\n"
             f"      pg_type : primary_{'ground' if supply == GROUND else 'power'};\n    }}\n"
             for supply in SUPPLIES]
    power.append(f"    cell_leakage_power : {total:.1f};\n")
    for supply in ("VDD_AO", "VDD_SO"):
        power.append(f"    leakage_power () {{\n      related_pg_pin : {supply};\n"
                     f"      value : {leakage[supply] * 1e12:.1f};\n    }}\n")
    text, count = re.subn(r"(    timing_model_type : extracted;\n)",
                          lambda match: match.group(1) + "".join(power), text, count=1)
    if not count:
        fail("no extracted cell")

    # Pins
    out = []
    position = 0
    seen = set()
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\) \{', text):
        name = match.group(1)
        if name not in ports:
            fail(f"pin {name} is no port of the layout")
        end = group_end(text, match.end() - 1)
        out.append(text[position:match.start()])
        out.append(finish_pin(name, text[match.start():end + 1], supplies[name], ports[name][2],
                              arguments.state, derates))
        position = end + 1
        seen.add(name)
    out.append(text[position:])
    missing = set(ports) - seen
    if missing:
        fail(f"{len(missing)} ports have no pin, such as {sorted(missing)[0]}")

    pathlib.Path(arguments.out).write_text(header + "".join(out))
    constant = sum(1 for name in seen if ports[name][2] in ("0", "1"))
    print(f"views: {pathlib.Path(arguments.out).name}: {len(seen)} pins, {constant} constant outputs, "
          f"leakage {total / 1e6:.2f} uW")


# =============================================================================
# LEF
# =============================================================================

def finish_lef(arguments):
    lines = pathlib.Path(arguments.abstract).read_text().splitlines(keepends=True)
    if lines and "generated-by" in lines[0]:
        lines = lines[1:]
    header = (f"# Antshrike-SO abstract. Generated by handoff/abstract.tcl and handoff/views.py from the\n"
              f"# layout of commit {arguments.source}; do not edit.\n")
    pathlib.Path(arguments.out).write_text(header + "".join(lines))


# =============================================================================
# UPF
# =============================================================================

def tcl_list(words, indent):
    return "{\n" + "".join(f"{indent}{{{word}}}\n" for word in words) + indent[:-2] + "}"


def finish_upf(arguments):
    commands = upf_commands(arguments.source_upf)
    cells = {}
    clamps = []
    for line in pathlib.Path(arguments.domains).read_text().splitlines():
        words = [re.sub(r"\\(.)", r"\1", word) for word in line.split()]
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cell":
            cells[words[1]] = words[2]
        elif words[0] == "clamp":
            clamps.append(words[1:])
        else:
            fail(f"{arguments.domains}: unknown line '{line}'")
    ports, _ = read_ports(arguments.ports)
    supplies = port_supplies(ports)

    unknown = sorted(name for name, supply in cells.items() if supply not in SUPPLIES)
    if unknown:
        fail(f"{len(unknown)} cells on no supply, such as {unknown[0]}")
    switched = sorted(name for name, supply in cells.items() if supply == "VDD_SO")

    supply_lines = []
    state_lines = []
    shifter_lines = []
    domains = {}
    for words in commands:
        command = words[0]
        line = " ".join("{" + word + "}" if " " in word else word for word in words)
        if command == "upf_version":
            continue
        if command in ("create_supply_port", "create_supply_net", "connect_supply_net", "create_supply_set"):
            supply_lines.append(line)
        elif command in ("add_port_state", "create_pst", "add_pst_state"):
            state_lines.append(line)
        elif command == "set_level_shifter":
            shifter_lines.append(line)
        elif command == "create_power_domain":
            domains[words[1]] = words
        elif command == "set_isolation":
            if "-no_isolation" not in words:
                fail(f"{arguments.source_upf}: isolation other than the clamps: {line}")
        else:
            fail(f"{arguments.source_upf}: command {command} has no place in the hand-off UPF")
    if set(domains) != {"PD_AO", "PD_SO"}:
        fail(f"{arguments.source_upf}: domains {sorted(domains)}, expected PD_AO and PD_SO")

    strategies = collections.defaultdict(list)
    for name, value, enable, pin in clamps:
        strategies[(value, enable)].append((name, pin))

    out = [
        "# -----------------------------------------------------------------------------",
        "# antshrike_so.upf",
        "# Power intent of the hand-off netlist",
        "# -----------------------------------------------------------------------------",
        "",
        f"# Generated by handoff/views.py from {arguments.source_upf} and the layout of commit",
        f"# {arguments.source}; do not edit. Instance, pin and net names are those of the flat",
        "# netlist, without the Verilog escape.",
        "",
        "upf_version 2.1",
        "",
        "# Supplies",
        *supply_lines,
        "",
        "# Power domains",
        "create_power_domain PD_AO -include_scope -supply {primary SS_AO}",
        f"create_power_domain PD_SO -supply {{primary SS_SO}} -elements {tcl_list(switched, '    ')}",
        "",
        "# Inputs read in the switched domain alone",
    ]
    received = sorted(name for name, (direction, _, _) in ports.items()
                      if direction == "input" and supplies[name] == "VDD_SO")
    out.append(f"set_port_attributes -receiver_supply SS_SO -ports {tcl_list(received, '    ')}")
    out += [
        "",
        "# Power states",
        *state_lines,
        "",
        "# Isolation",
        "# Every output of PD_SO passes an AND clamp, which rests at 0, or an OR clamp,",
        "# which rests at 1, on VDD_AO. The clamps are cells of the netlist, so each",
        "# strategy names the clamps that implement it, with the PD_SO pin that each",
        "# isolates, and no isolation cell is inserted.",
    ]
    for index, ((value, enable), members) in enumerate(sorted(strategies.items())):
        sense = "low" if value == "0" else "high"
        pairs = [f"{name} {pin}" for name, pin in sorted(members)]
        out.append(f"set_isolation iso_so_{index} -domain PD_SO -applies_to outputs -location parent \\")
        out.append(f"    -isolation_supply SS_AO -clamp_value {value} \\")
        out.append(f"    -isolation_signal {{{enable}}} -isolation_sense {sense} \\")
        out.append(f"    -instance {tcl_list(pairs, '      ')}")
    out += ["", "# Level shifting", *shifter_lines, ""]
    pathlib.Path(arguments.out).write_text("\n".join(out))
    print(f"views: {pathlib.Path(arguments.out).name}: {len(switched)} PD_SO cells, "
          f"{len(cells) - len(switched)} PD_AO cells, {len(clamps)} clamps in {len(strategies)} strategies")


# =============================================================================
# Calibration
# =============================================================================

# Raises the arcs of a check by a number of ps: constraints of an input check,
# or an output's clock-to-output delays, where the early arcs of a hold check
# move down instead
def raise_arcs(pin_text, check, transition, direction, step):
    moved = 0
    out = []
    position = 0
    for match in re.finditer(r"timing\(\) \{", pin_text):
        end = group_end(pin_text, match.end() - 1)
        group = pin_text[match.start():end + 1]
        if direction == "input":
            kind = re.search(r"timing_type : (\w+);", group).group(1)
            chosen = kind.startswith(f"{check}_")
            table, shift = f"{transition}_constraint", step
        else:
            chosen = output_arc_side(group) == ("early" if check == "hold" else "late")
            table, shift = f"cell_{transition}", step if check == "setup" else -step
        if chosen:
            group, count = re.subn(rf"({table}\([^)]*\) \{{.*?\}})",
                                   lambda found: rewrite_values(found.group(1), lambda value: value + shift),
                                   group, flags=re.S)
            moved += count
        out.append(pin_text[position:match.start()])
        out.append(group)
        position = end + 1
    out.append(pin_text[position:])
    return "".join(out), moved


# The writer follows no arc from one output of a cell to another (such as a
# full adder's CON to SN), and its timer takes no slew from an input that case
# analysis holds. Where either leaves a port's slack in the model above that of
# the layout in the open timer, the port's arcs of that check and transition
# are moved by the difference, rounded up to 0.01 ps.
def calibrate_liberty(arguments):
    layout = readback.port_table(arguments.layout)
    model = readback.port_table(arguments.model)
    clocks, asynchronous = readback.special_ports(arguments.sdc)
    if set(layout) != set(model):
        fail(f"ports differ, such as {sorted(set(layout) ^ set(model))[0]}")
    text = pathlib.Path(arguments.liberty).read_text()

    moved = {}
    out = []
    position = 0
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\) \{', text):
        name = match.group(1)
        end = group_end(text, match.end() - 1)
        pin_text = text[match.start():end + 1]
        direction = layout[name][0]
        out.append(text[position:match.start()])
        position = end + 1
        if name in clocks or name in asynchronous:
            out.append(pin_text)
            continue

        timed, one_sided = readback.timed_checks(name, layout, model)
        if one_sided:
            fail(f"{name} {' '.join(one_sided[0][0])} is timed in one view only")
        for check, layout_slack, model_slack in timed:
            step = math.ceil((model_slack - layout_slack) * 100.0) / 100.0
            if step <= 0.0:
                continue
            pin_text, count = raise_arcs(pin_text, *check, direction, step)
            if not count:
                fail(f"{name} {' '.join(check)} is {step} ps optimistic and has no arc to move")
            moved[(name, *check)] = step
        out.append(pin_text)
    out.append(text[position:])

    text = "".join(out)
    header = (f"   Arcs of {len(moved)} port checks are moved to the port timing that\n"
              f"   handoff/calibrate.tcl reads from the layout; do not edit. */\n")
    text, count = re.subn(r"; do not edit\. \*/\n", ".\n" + header, text, count=1)
    if not count:
        fail("no generated-file header")
    pathlib.Path(arguments.out).write_text(text)
    largest = max(moved.items(), key=lambda item: item[1], default=(("none", "", ""), 0.0))
    print(f"views: {pathlib.Path(arguments.out).name}: {len(moved)} port checks moved, "
          f"largest {largest[1]:.2f} ps ({' '.join(largest[0])})")


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="finish the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    liberty = commands.add_parser("liberty", help="supplies, leakage and rest values of a timing model")
    liberty.add_argument("--model", required=True, help="timing model as the writer left it")
    liberty.add_argument("--ports", required=True, help="port supplies, values and leakage of its session")
    liberty.add_argument("--derates", required=True, help="SDC with the global derates")
    liberty.add_argument("--state", required=True, choices=("on", "so_off"))
    liberty.add_argument("--corner", required=True)
    liberty.add_argument("--source", required=True, help="commit of the layout")
    liberty.add_argument("--out", required=True)

    lef = commands.add_parser("lef", help="header of the abstract")
    lef.add_argument("--abstract", required=True)
    lef.add_argument("--source", required=True)
    lef.add_argument("--out", required=True)

    calibrate = commands.add_parser("calibrate", help="port arcs moved to the layout's port timing")
    calibrate.add_argument("--liberty", required=True, help="finished timing model")
    calibrate.add_argument("--layout", required=True, help="port slacks of the layout")
    calibrate.add_argument("--model", required=True, help="port slacks of a wrapper of the model")
    calibrate.add_argument("--sdc", required=True, help="constraints of both, naming clocks and asynchronous ports")
    calibrate.add_argument("--out", required=True)

    upf = commands.add_parser("upf", help="power intent of the flat netlist")
    upf.add_argument("--source-upf", required=True)
    upf.add_argument("--domains", required=True, help="cell supplies and clamps of the abstract session")
    upf.add_argument("--ports", required=True)
    upf.add_argument("--source", required=True)
    upf.add_argument("--out", required=True)

    arguments = parser.parse_args()
    {"liberty": finish_liberty, "calibrate": calibrate_liberty, "lef": finish_lef,
     "upf": finish_upf}[arguments.command](arguments)


if __name__ == "__main__":
    main()
