#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# readback.py
# Judges the hand-off views as the open tools read them
# -----------------------------------------------------------------------------

import argparse
import math
import pathlib
import re
import sys

TOP = "antshrike_so"
SUPPLIES = {"VDD_SO": "POWER", "VDD_AO": "POWER", "VSS": "GROUND"}

# Keep-out at the north-east corner (Antshrike-SO Specification, section 7.2)
KEEPOUT_UM = 30.0

# Pin edges (Antshrike-SO Specification, section 7.4); the east edge ends at
# the keep-out.
EDGES = [
    ("west", re.compile(r"(emit|cmp)_")),
    ("east", re.compile(r"l2_")),
    ("south", re.compile(r"(axi_|pwr_|scan_|mbist_|clk$|clk_axi$|rst_n$|rst_axi_n$|test_mode$)")),
]
SIGNAL_LAYERS = {"M4", "M5", "M6", "M7"}

# Output pins of the kit's cells
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

# Bumps with 16 um pads (Antshrike-SO Specification, section 7.5)
BUMP_PAD_UM = 16.0
BUMPS = [
    ("VSS", 10.1, 116.86), ("VDD_SO", 60.1, 116.86),
    ("VDD_SO", 10.1, 66.86), ("VSS", 60.1, 66.86), ("VDD_SO", 110.1, 66.86),
    ("VSS", 10.1, 16.86), ("VDD_AO", 60.1, 16.86), ("VSS", 110.1, 16.86),
]

# Output values while VDD_SO is off (Antshrike-SO Interface Specification,
# section 11.3). pwr_ack rests at 1 in the always-on power controller's
# register, not behind a clamp, so the model keeps its clock arc.
CLAMPED_LOW = re.compile(r"(emit_ready|cmp_ready|cmp_tag_free|cmp_line_free|l2_req_.*|mbist_done|mbist_fail"
                         r"|scan_out\[(1?[0-9])\])$")
# AXI4-Lite answers only OKAY and SLVERR, so bit 0 of each response is tied low
# in every state.
TIED_LOW = {"axi_bresp[0]", "axi_rresp[0]"}

failures = []


def fail(message):
    failures.append(message)
    print(f"readback: FAIL {message}")


def finish(label):
    if failures:
        print(f"readback: {label} FAIL, {len(failures)} faults")
        sys.exit(1)
    print(f"readback: {label} PASS")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# =============================================================================
# Constraints and wrapper
# =============================================================================

def sdc_commands(path):
    return [line for line in pathlib.Path(path).read_text().replace("\\\n", " ").splitlines()
            if line.strip() and not line.startswith("#")]


def prepare(arguments):
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Wrapper: every pin of the model on a port of the same name
    text = pathlib.Path(arguments.liberty).read_text()
    buses = {}
    for name, direction in re.findall(r'\n\s*pin\("([^"]+)"\) \{\s*direction : (\w+);', text):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            base, bit = match.group(1), int(match.group(2))
            low, high = buses.get(base, (direction, bit, bit))[1:]
            buses[base] = (direction, min(low, bit), max(high, bit))
        else:
            buses[name] = (direction, None, None)
    ports = sorted(buses)
    lines = [f"module {TOP}_wrapper ("]
    lines.append(",\n".join(f"  {name}" for name in ports) + "\n);")
    for name in ports:
        direction, low, high = buses[name]
        lines.append(f"  {direction} {'' if low is None else f'[{high}:{low}] '}{name};")
    lines.append(f"  {TOP} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines.append("  );\nendmodule\n")
    (out / "wrapper.v").write_text("\n".join(lines))

    # Port delays count from the clock edge at the port: a reference pin lies
    # inside the block, where the wrapper cannot see it. The model holds the
    # block's derates and its constants, and takes no driving cell.
    for mode in arguments.modes:
        flat = []
        wrapper = []
        for command in sdc_commands(f"{arguments.sdc_stem}.{mode}.sdc"):
            if command.startswith("set_driving_cell"):
                continue
            command = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", command)

            # The model's arcs at an asynchronous port hold the insertion delay
            # of the clock tree, so its bound counts the clock latency here
            # in both views. The wrapper's clocks have none.
            command = re.sub(r"^set_max_delay -ignore_clock_latency\b", "set_max_delay", command)
            flat.append(command)
            if command.startswith(("current_design", "set_timing_derate")) \
                    or (command.startswith("set_case_analysis") and "get_pins" in command):
                continue
            if re.search(r"get_(pins|cells|nets|lib_cells)", command):
                sys.exit(f"readback: {mode}: no wrapper form for '{command}'")
            wrapper.append(command)
        (out / f"flat_{mode}.sdc").write_text("\n".join(flat) + "\n")
        (out / f"wrapper_{mode}.sdc").write_text("\n".join(wrapper) + "\n")

    # Cells of PD_SO, cut in the flat timing of the state with VDD_SO off
    upf = pathlib.Path(arguments.upf).read_text()
    match = re.search(r"create_power_domain PD_SO [^\n]*-elements \{\n(.*?)\n\s*\}", upf, re.S)
    if not match:
        sys.exit(f"readback: no PD_SO element list in {arguments.upf}")
    names = re.findall(r"\{([^}]+)\}", match.group(1))
    (out / "switched.tcl").write_text("set switched [list \\\n" + " \\\n".join("  {" + name + "}" for name in names)
                                      + "\n]\n")
    print(f"readback: wrapper of {len(ports)} ports, constraints of {', '.join(arguments.modes)}, "
          f"{len(names)} switched cells")


# =============================================================================
# Port timing
# =============================================================================

# Setup and hold slack of each transition at a port, as write_port_slacks
# gives them
CHECKS = [("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")]


def port_table(path):
    table = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 3 + len(CHECKS):
            sys.exit(f"readback: {path}: unparsed line '{line}'")
        name, direction, value = words[:3]
        slacks = dict(zip(CHECKS, map(float, words[3:])))
        table[name] = (direction, value, slacks)
    return table


def is_open(slack):
    return math.isinf(slack) or abs(slack) > 1e20


# The checks of a port that two port tables can be compared at, as
# (check, first slack, second slack), and those that only one of them times
def timed_checks(name, first, second):
    timed = []
    one_sided = []
    for check in CHECKS:
        slacks = (first[name][2][check], second[name][2][check])
        if is_open(slacks[0]) and is_open(slacks[1]):
            continue
        if is_open(slacks[0]) != is_open(slacks[1]):
            one_sided.append((check, *slacks))
        else:
            timed.append((check, *slacks))
    return timed, one_sided


# Clock ports, and the asynchronous ports that the constraints bound
def special_ports(sdc):
    clocks = set()
    asynchronous = set()
    for command in sdc_commands(sdc):
        ports = re.findall(r"get_ports \{([^}]+)\}", command)
        if command.startswith(("create_clock", "create_generated_clock")):
            clocks.add(ports[-1])
        elif command.startswith("set_max_delay"):
            asynchronous.update(ports)
    return clocks, asynchronous


def expected_value(name, direction, state):
    if direction != "output":
        return None
    if name in TIED_LOW or (state == "so_off" and CLAMPED_LOW.fullmatch(name)):
        return "0"
    return "X"


# Inputs that only PD_SO receives, as the UPF's port attributes name them
def switched_inputs(upf):
    match = re.search(r"set_port_attributes -receiver_supply SS_SO -ports \{\n(.*?)\n\s*\}",
                      pathlib.Path(upf).read_text(), re.S)
    return set(re.findall(r"\{([^}]+)\}", match.group(1))) if match else set()


# The slack at a clock port is the worst of every path that its clock times
# inside the block, which the model does not hold, so clock ports are left
# out. With VDD_SO off the inputs that only PD_SO receives have no arcs in the
# model and end at cut cells in flat timing, and are left out too.
def compare(arguments):
    flat = port_table(arguments.flat)
    model = port_table(arguments.model)
    clocks, asynchronous = special_ports(arguments.sdc)
    received = switched_inputs(arguments.upf) if arguments.state == "so_off" else set()
    label = f"{arguments.state} {arguments.corner} at {arguments.grade} MHz"
    if set(flat) != set(model):
        fail(f"{label}: ports differ, {sorted(set(flat) ^ set(model))[:5]}")

    compared = 0
    compared_asynchronous = 0
    worst = {"optimistic": (0.0, ""), "pessimistic": (0.0, "")}
    for name in sorted(set(flat) & set(model)):
        direction = flat[name][0]

        # Rest values
        expected = expected_value(name, direction, arguments.state)
        if expected is not None:
            for view, table in (("flat", flat), ("model", model)):
                value = table[name][1]
                if (expected == "0") != (value == "0") or value == "1":
                    fail(f"{label}: {name} is {value} in the {view} timing, expected {expected}")

        if name in clocks or name in received:
            continue
        timed, one_sided = timed_checks(name, flat, model)
        for check, flat_slack, model_slack in one_sided:
            fail(f"{label}: {name} {' '.join(check)} is timed in one view only "
                 f"(flat {flat_slack:g}, model {model_slack:g})")
        for check, flat_slack, model_slack in timed:
            compared += 1
            compared_asynchronous += name in asynchronous
            difference = model_slack - flat_slack
            side = "optimistic" if difference > 0 else "pessimistic"
            if abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, f"{name} {' '.join(check)}")
            if difference > arguments.optimistic or -difference > arguments.pessimistic:
                fail(f"{label}: {name} {' '.join(check)} slack {model_slack:.2f} ps in the model, "
                     f"{flat_slack:.2f} ps flat")

    if not compared_asynchronous:
        fail(f"{label}: no check compared at an asynchronous port ({len(asynchronous)} bounded)")
    print(f"readback: {label}: {compared} port checks compared ({compared_asynchronous} at asynchronous ports), "
          f"model slack from {worst['pessimistic'][0]:+.2f} ps ({worst['pessimistic'][1] or 'none'}) to "
          f"{worst['optimistic'][0]:+.2f} ps ({worst['optimistic'][1] or 'none'}) of flat; "
          f"{len(clocks)} clock ports and {len(received)} inputs of PD_SO left out")
    finish(f"timing {label}")


# =============================================================================
# Abstract
# =============================================================================

def abstract(arguments):
    size = None
    pins = {}
    shapes = {}
    obstructions = []
    for line in pathlib.Path(arguments.dump).read_text().splitlines():
        words = line.split()
        if words[0] == "size":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin":
            pins[words[1]] = words[2]
            shapes.setdefault(words[1], [])
        elif words[0] == "shape":
            shapes[words[1]].append((words[2], *map(float, words[3:7])))
        elif words[0] == "obs":
            obstructions.append((words[1], *map(float, words[2:6])))
    if size is None:
        sys.exit(f"readback: no size in {arguments.dump}")
    width, height = size
    keepout = (width - KEEPOUT_UM, height - KEEPOUT_UM, width, height)

    # Pins and their edges
    liberty = set(re.findall(r'\n\s*pin\("([^"]+)"\)', pathlib.Path(arguments.liberty).read_text()))
    if set(pins) != liberty | set(SUPPLIES):
        fail(f"abstract pins differ from the model's and the three supplies: {sorted(set(pins) ^ (liberty | set(SUPPLIES)))[:5]}")
    sides = {"west": 0, "east": 0, "south": 0}
    for name, use in sorted(pins.items()):
        if not shapes[name]:
            fail(f"pin {name} has no shape")
        if name in SUPPLIES:
            if use != SUPPLIES[name]:
                fail(f"supply pin {name} is {use}")
            for layer, x1, y1, x2, y2 in shapes[name]:
                pads = [(x, y) for net, x, y in BUMPS if net == name
                        and abs((x1 + x2) / 2 - x) <= BUMP_PAD_UM / 2 + 0.01
                        and abs((y1 + y2) / 2 - y) <= BUMP_PAD_UM / 2 + 0.01]
                if layer != "M9" or not pads:
                    fail(f"supply pin {name} shape on {layer} at {x1} {y1} is under no {name} bump")
            continue
        edge = next((edge for edge, pattern in EDGES if pattern.match(name)), None)
        if use != "SIGNAL" or edge is None:
            fail(f"pin {name} ({use}) has no edge")
            continue
        for layer, x1, y1, x2, y2 in shapes[name]:
            on_edge = {"west": x1 == 0, "east": x2 == width and y2 <= keepout[1], "south": y1 == 0}[edge]
            if not on_edge or layer not in SIGNAL_LAYERS:
                fail(f"pin {name} on {layer} at {x1} {y1} {x2} {y2} is not on the {edge} edge on M4 to M7")
        sides[edge] += 1

    # Keep-out and obstructions
    for name, boxes in shapes.items():
        for layer, *box in boxes:
            if overlaps(box, keepout):
                fail(f"pin {name} reaches into the keep-out on {layer}")
    layers = set()
    for layer, *box in obstructions:
        layers.add(layer)
        if overlaps(box, keepout):
            fail(f"obstruction on {layer} at {box} reaches into the keep-out")
    for layer in (f"M{index}" for index in range(1, 10)):
        if layer not in layers:
            fail(f"no obstruction on {layer}")

    supply_shapes = {name: len(shapes.get(name, [])) for name in SUPPLIES}
    print(f"readback: abstract {width} x {height} um, pins west {sides['west']}, east {sides['east']}, "
          f"south {sides['south']}, supply shapes {supply_shapes}, {len(obstructions)} obstructions "
          f"on {len(layers)} layers, none in the {KEEPOUT_UM:g} um keep-out")
    finish("abstract")


# =============================================================================
# Layout
# =============================================================================

def layout(arguments):
    import klayout.db as db

    lef = pathlib.Path(arguments.lef).read_text()
    width, height = map(float, re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", lef).groups())
    supply_boxes = {}
    for name in SUPPLIES:
        block = re.search(rf"\n  PIN {name}\n(.*?)\n  END {name}\n", lef, re.S).group(1)
        supply_boxes[name] = [tuple(map(float, rect)) for rect in
                              re.findall(r"RECT +([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", block)]
    signals = set(re.findall(r"\n  PIN (\S+)\n", lef)) - set(SUPPLIES)

    gds = db.Layout()
    gds.read(arguments.gds)
    tops = gds.top_cells()
    if len(tops) != 1 or tops[0].name != TOP:
        fail(f"top cells {[cell.name for cell in tops]}, expected {TOP}")
    top = tops[0]
    box = top.dbbox()
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001 or box.left != 0 or box.bottom != 0:
        fail(f"layout box {box} differs from the abstract's {width} x {height} um")

    # Supply pins on M9's pin datatype, labelled with their nets
    tech = pathlib.Path(arguments.tech).read_text()
    def mapped(name):
        layer, datatype = re.search(re.escape(f"'{name} : ") + r"(\d+)/(\d+)'", tech).groups()
        return gds.find_layer(int(layer), int(datatype))
    pin_layer = mapped("M9.PIN")
    label_layer = mapped("M9.LABEL")
    pin_boxes = set()
    labels = []
    if pin_layer is not None:
        pin_boxes = {(round(shape.dbbox().left, 3), round(shape.dbbox().bottom, 3), round(shape.dbbox().right, 3),
                      round(shape.dbbox().top, 3)) for shape in top.shapes(pin_layer).each()}
    if label_layer is not None:
        labels = [(shape.text_string, shape.text_dpos) for shape in top.shapes(label_layer).each(db.Shapes.STexts)]
    for name, boxes in supply_boxes.items():
        for x1, y1, x2, y2 in boxes:
            if (x1, y1, x2, y2) not in pin_boxes:
                fail(f"no M9 pin shape of {name} at {x1} {y1} {x2} {y2}")
            if not any(text == name and x1 <= point.x <= x2 and y1 <= point.y <= y2 for text, point in labels):
                fail(f"no {name} label on its M9 pin at {x1} {y1}")

    # Every signal port labelled
    texts = set()
    for index in gds.layer_indexes():
        texts.update(shape.text_string for shape in top.shapes(index).each(db.Shapes.STexts))
    missing = sorted(signals - texts)
    if missing:
        fail(f"{len(missing)} signal ports have no label, such as {missing[0]}")

    # Nothing of the block in the keep-out on any layer; the outline layers
    # cover the whole die and are left out.
    outline = {mapped("BOUNDARY"), mapped("DIEAREA")}
    keepout = db.DBox(width - KEEPOUT_UM, height - KEEPOUT_UM, width, height).enlarged(-0.001, -0.001)
    found = 0
    for index in gds.layer_indexes():
        if index in outline:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, keepout)
        while not shapes.at_end():
            if found < 3:
                fail(f"shape on {gds.get_info(index)} at {shapes.shape().dbbox().transformed(shapes.dtrans())} "
                     f"in the keep-out")
            found += 1
            shapes.next()
    if found:
        fail(f"{found} shapes in the keep-out")

    print(f"readback: layout {TOP} {box.width():.3f} x {box.height():.3f} um, "
          f"{sum(len(boxes) for boxes in supply_boxes.values())} supply pins labelled on M9, "
          f"{len(signals) - len(missing)} of {len(signals)} signal ports labelled, {found} shapes in the keep-out")
    finish("layout")


# =============================================================================
# Liberty
# =============================================================================

def liberty(arguments):
    received = switched_inputs(arguments.upf)
    if not received:
        fail("no inputs received in PD_SO in the UPF")

    for path in arguments.models:
        text = pathlib.Path(path).read_text()
        name = pathlib.Path(path).name
        state = "so_off" if "_so_off_" in name else "on"
        if not re.match(r"/\* Antshrike-SO timing model.*Generated by handoff/", text, re.S):
            fail(f"{name}: no header naming its generator")
        for supply, use in SUPPLIES.items():
            if not re.search(rf"pg_pin \({supply}\) \{{\s*voltage_name : {supply};\s*pg_type : primary_{use.lower()};",
                             text):
                fail(f"{name}: no {use.lower()} pg_pin {supply}")
            if f"voltage_map ({supply}," not in text:
                fail(f"{name}: no voltage_map of {supply}")
        leakage = dict(re.findall(r"leakage_power \(\) \{\s*related_pg_pin : (\w+);\s*value : ([0-9.]+);", text))
        if set(leakage) != {"VDD_SO", "VDD_AO"}:
            fail(f"{name}: leakage of {sorted(leakage)}")
        elif state == "so_off" and float(leakage["VDD_SO"]) != 0:
            fail(f"{name}: VDD_SO leaks {leakage['VDD_SO']} pW while off")
        for pin, body in re.findall(r'\n\s*pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
            power = re.search(r'related_power_pin : "(\w+)";', body)
            ground = re.search(r'related_ground_pin : "(\w+)";', body)
            expected = "VDD_SO" if pin in received else "VDD_AO"
            if not power or power.group(1) != expected or not ground or ground.group(1) != "VSS":
                fail(f"{name}: pin {pin} relates to {power and power.group(1)}, {ground and ground.group(1)}; "
                     f"expected {expected}, VSS")
            if state == "so_off" and expected == "VDD_SO" and "timing()" in body:
                fail(f"{name}: pin {pin} of the switched domain has an arc with VDD_SO off")
        print(f"readback: {name}: supplies, leakage and related pins checked")
    finish("liberty")


# =============================================================================
# Power intent
# =============================================================================

# {instance: (cell, {pin: net})} and the ports of the netlist with supplies
def read_netlist(path):
    text = pathlib.Path(path).read_text()
    ports = {}
    for direction, width, names in re.findall(r"\n\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(low, high), max(low, high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", text, re.S):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        instances[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\") for pin, net in connections.items()})
    return instances, ports


def power(arguments):
    sys.path.insert(0, str(pathlib.Path(__file__).parent))
    from views import upf_commands

    instances, ports = read_netlist(arguments.netlist)
    supply = {name: connections.get("VDD") for name, (cell, connections) in instances.items()}
    loads = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            loads.setdefault(net, []).append((name, pin))
    for name in SUPPLIES:
        if ports.get(name) != "inout":
            fail(f"netlist has no supply port {name}")

    # The first driver behind a net that is not a buffer, as instance/pin
    def root_driver(net):
        for _ in range(100):
            drivers = [(name, pin) for name, pin in loads.get(net, []) if pin in OUTPUT_PINS]
            if len(drivers) != 1:
                return None
            name, pin = drivers[0]
            if not re.match(r"(BUF|HB)", instances[name][0]):
                return f"{name}/{pin}", net
            net = instances[name][1]["A"]
        return None

    commands = upf_commands(arguments.upf)
    seen = {}
    for words in commands:
        seen.setdefault(words[0], []).append(words)
    options = lambda words: {words[index]: words[index + 1] if index + 1 < len(words) else ""
                             for index in range(len(words)) if words[index].startswith("-")}
    items = lambda text: [braced or plain for braced, plain in re.findall(r"\{([^{}]*)\}|(\S+)", text)]

    # Supplies and states
    for name in SUPPLIES:
        if not any(words[1] == name for words in seen.get("create_supply_port", [])):
            fail(f"UPF has no supply port {name}")
    states = {words[1]: " ".join(options(words).get("-state", "").split()) for words in seen.get("add_pst_state", [])}
    if states != {"both_on": "ON ON GND", "so_off": "ON OFF GND"}:
        fail(f"UPF power states {states}")

    # Domains against the supplies of the netlist
    domains = {words[1]: options(words) for words in seen.get("create_power_domain", [])}
    if set(domains) != {"PD_AO", "PD_SO"} or "-include_scope" not in domains.get("PD_AO", {}):
        fail(f"UPF domains {sorted(domains)}")
    elements = set(items(domains.get("PD_SO", {}).get("-elements", "")))
    unknown = sorted(elements - set(instances))
    if unknown:
        fail(f"{len(unknown)} PD_SO elements are not in the netlist, such as {unknown[0]}")
    switched = {name for name, net in supply.items() if net == "VDD_SO"}
    if switched - elements:
        fail(f"{len(switched - elements)} cells on VDD_SO are not in PD_SO, such as {sorted(switched - elements)[0]}")
    wrong = sorted(name for name in elements if supply.get(name) != "VDD_SO")
    if wrong:
        fail(f"{len(wrong)} PD_SO elements are not on VDD_SO, such as {wrong[0]}")

    # Inputs received in PD_SO
    for words in seen.get("set_port_attributes", []):
        for name in items(options(words).get("-ports", "")):
            if ports.get(name) != "input":
                fail(f"set_port_attributes names {name}, which is no input")

    # Isolation strategies against the clamps of the netlist
    clamps = {name for name in instances if re.search(r"\.u_(and|or)$", name)}
    covered = {}
    for words in seen.get("set_isolation", []):
        settings = options(words)
        strategy = words[1]
        value = settings.get("-clamp_value")
        sense = {"0": "low", "1": "high"}.get(value)
        signal = settings.get("-isolation_signal")
        if settings.get("-domain") != "PD_SO" or settings.get("-isolation_supply") != "SS_AO" \
                or sense is None or settings.get("-isolation_sense") != sense or signal not in loads:
            fail(f"{strategy}: domain, supply, clamp value, sense or signal {signal} is wrong")
            continue
        pairs = [pair.split() for pair in items(settings.get("-instance", ""))]
        for clamp, boundary in pairs:
            covered[clamp] = covered.get(clamp, 0) + 1
            cell, connections = instances.get(clamp, ("", {}))
            gate = "AND2" if value == "0" else "OR2"
            if not cell.startswith(gate) or supply.get(clamp) != "VDD_AO":
                fail(f"{strategy}: {clamp} is {cell or 'missing'} on {supply.get(clamp)}, expected {gate} on VDD_AO")
                continue
            roots = [root_driver(connections[pin]) for pin in ("A", "B")]
            enables = [index for index, root in enumerate(roots) if root and root[1] == signal]
            data = [index for index, root in enumerate(roots) if root and root[0] == boundary]
            if len(enables) != 1 or len(data) != 1 or enables == data:
                fail(f"{strategy}: {clamp} does not take {signal} and {boundary} through buffers ({roots})")
            elif boundary.rsplit("/", 1)[0] not in elements:
                fail(f"{strategy}: {boundary} is not in PD_SO")
    if set(covered) != clamps or any(count != 1 for count in covered.values()):
        fail(f"{len(clamps)} clamps in the netlist, {len(covered)} in the strategies")

    print(f"readback: power intent: {len(elements)} PD_SO cells on VDD_SO, "
          f"{len(instances) - len(elements)} other cells, {len(covered)} clamps in "
          f"{len(seen.get('set_isolation', []))} strategies, states {', '.join(states)}")
    finish("power intent")


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="judge the hand-off views as the open tools read them")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="wrapper, port constraints and switched cells")
    command.add_argument("--liberty", required=True)
    command.add_argument("--sdc-stem", required=True, help="path of the hand-off SDC files up to the mode")
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--upf", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare", help="port slacks of the model against flat timing")
    command.add_argument("--flat", required=True)
    command.add_argument("--model", required=True)
    command.add_argument("--sdc", required=True, help="flat constraints of the state's mode")
    command.add_argument("--upf", required=True, help="power intent naming the inputs of PD_SO")
    command.add_argument("--state", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--grade", required=True, help="core clock of the constraints (MHz)")
    command.add_argument("--optimistic", type=float, required=True, help="ps the model may lie above flat")
    command.add_argument("--pessimistic", type=float, required=True, help="ps the model may lie below flat")

    command = commands.add_parser("abstract", help="pins, edges, supplies and keep-out of the abstract")
    command.add_argument("--dump", required=True)
    command.add_argument("--liberty", required=True)

    command = commands.add_parser("layout", help="supply pins, labels and keep-out of the GDS")
    command.add_argument("--gds", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--tech", required=True)

    command = commands.add_parser("power", help="UPF against the netlist with supplies")
    command.add_argument("--upf", required=True)
    command.add_argument("--netlist", required=True)

    command = commands.add_parser("liberty", help="supplies and related pins of the models")
    command.add_argument("--upf", required=True)
    command.add_argument("models", nargs="+")

    arguments = parser.parse_args()
    {"prepare": prepare, "compare": compare, "abstract": abstract, "layout": layout,
     "power": power, "liberty": liberty}[arguments.command](arguments)


if __name__ == "__main__":
    main()
