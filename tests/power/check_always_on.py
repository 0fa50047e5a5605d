#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_always_on.py
# Finds unknown values in a dump of the always-on block
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Signals that carry the switched domain's outputs before their clamps are
# unknown by intent while the switched domain is forced; nothing else is. They
# are found in the RTL by following the outputs of so_core through port
# connections and through assignments whose every operand is such a signal.
SWITCHED = "so_core"
DESIGN_ROOT = ["tb", "dut"]

MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^\);(.*?)^endmodule", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\b.*?(\w+)\s*,?\s*$", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\w+)\s*\((\s*\..*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
ASSIGN = re.compile(r"\bassign\s+(.+?)\s*=\s*(.+?);", re.S)
LITERAL = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]")


def read_modules(files):
    modules = {}
    for file in files:
        text = re.sub(r"//.*", "", open(file).read())
        for name, header, body in MODULE.findall(text):
            modules[name] = {
                "ports": dict((port, direction) for direction, port in PORT.findall(header)),
                "instances": [(kind, instance, PIN.findall(pins)) for kind, instance, pins in INSTANCE.findall(body)],
                "assigns": ASSIGN.findall(body),
            }
    return modules


# Identifiers of an expression, without bit selects and literals
def operands(expression):
    while True:
        stripped = re.sub(r"\[[^\[\]]*\]", "", expression)
        if stripped == expression:
            break
        expression = stripped
    return set(re.findall(r"[A-Za-z_]\w*", LITERAL.sub("", expression)))


# Names before the clamps, keyed by instance path below the design root
def pre_clamp(modules, top):
    found = {}

    def visit(path, module, names):
        assigns = modules[module]["assigns"]
        grown = True
        while grown:
            grown = False
            for target, expression in assigns:
                sources = operands(expression)
                if sources and sources <= names and not operands(target) <= names:
                    names |= operands(target)
                    grown = True
        found.setdefault(tuple(path), set()).update(names)
        for kind, instance, pins in modules[module]["instances"]:
            if kind == SWITCHED:
                continue
            inner = {pin for pin, net in pins if operands(net) and operands(net) <= names}
            if not inner:
                continue
            if kind in modules:
                visit(path + [instance], kind, inner)
            else:
                found.setdefault(tuple(path + [instance]), set()).update(inner)

    core = modules.get(SWITCHED, {"ports": {}})["ports"]
    outputs = {port for port, direction in core.items() if direction == "output"}
    names = set()
    for kind, _, pins in modules[top]["instances"]:
        if kind == SWITCHED:
            names |= {name for pin, net in pins if pin in outputs for name in operands(net)}
    if not names:
        return {}
    visit([], top, names)
    return found


# Instance path of a dumped scope below the design root, or None outside it.
# Scopes that name no instance, such as generate blocks, are passed over.
def instance_path(scopes, modules, top):
    for start in range(len(scopes)):
        if scopes[start:start + len(DESIGN_ROOT)] == DESIGN_ROOT:
            break
    else:
        return None
    path = []
    module = top
    for scope in scopes[start + len(DESIGN_ROOT):]:
        name = scope.split("[")[0]
        kinds = [kind for kind, instance, _ in modules.get(module, {"instances": []})["instances"] if instance == name]
        if kinds:
            path.append(name)
            module = kinds[0]
    return tuple(path)


# Output pins of the kit's cells; the rest of a cell model is no state of the
# design, and its timing-check wires stay unknown with timing checks off
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN"}

# Timing-check notifiers of the kit's cell models start unknown and hold no state
NOTIFIER = "notifier"


# Kind of a dumped variable: "check", "exclude" (a clamp input, which also
# excludes every name of the same net) or "skip" (no state of the design)
def kind(path, design):
    # A flat netlist names each cell by its full path; only the output pins of
    # always-on cells count. Input pins share their driver's net, so they are
    # skipped rather than excluded.
    if design is None:
        cells = [scope for scope in path[:-1] if scope.lstrip("\\").startswith("u_ao.")]
        if not cells or path[-1] not in OUTPUT_PINS:
            return "skip"
        return "check"
    name = re.sub(r"\[.*\]$", "", path[-1])
    if name == NOTIFIER:
        return "exclude"
    modules, top, raw = design
    if name in raw.get(instance_path(path[:-1], modules, top), ()):
        return "exclude"
    return "check"


def main():
    parser = argparse.ArgumentParser(description="unknown values in a dump outside the clamp inputs")
    parser.add_argument("dump")
    parser.add_argument("--limit", type=int, default=20)
    parser.add_argument("--netlist", action="store_true", help="dump of a whole flat netlist")
    parser.add_argument("--design", default="design.json", help="top and file list of the RTL")
    arguments = parser.parse_args()

    design = None
    if not arguments.netlist:
        rtl = json.load(open(arguments.design))
        modules = read_modules(rtl["files"])
        raw = pre_clamp(modules, rtl["top"])
        if not raw:
            print("FAIL no outputs of %s found in the RTL of %s" % (SWITCHED, arguments.design))
            return 1
        design = (modules, rtl["top"], raw)

    names = {}
    scope = []
    checked = set()
    violations = []
    changes = 0
    time = 0
    skipping = False

    with open(arguments.dump) as dump:
        # Header
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                code = words[3]
                path = scope + [words[4]]
                names.setdefault(code, []).append(".".join(path))
                found = kind(path, design)
                if found == "exclude":
                    checked.discard(code)
                    names[code].append("excluded")
                elif found == "check" and "excluded" not in names[code]:
                    checked.add(code)
            elif words[0] == "$enddefinitions":
                break

        # Value changes; the block after $dumpoff shows every signal unknown
        for line in dump:
            line = line.strip()
            if not line:
                continue
            if line.startswith("#"):
                time = int(line[1:])
                continue
            if line.startswith("$dumpoff"):
                skipping = True
                continue
            if line.startswith("$"):
                if line.startswith("$end"):
                    skipping = False
                continue
            if skipping:
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            changes += 1
            if code in checked and re.search(r"[xXzZ]", value):
                violations.append((time, names[code][0], value))

    if changes == 0:
        print("FAIL no value changes in %s" % arguments.dump)
        return 1
    if not checked:
        print("FAIL no always-on signal found in %s" % arguments.dump)
        return 1
    for time, name, value in violations[:arguments.limit]:
        print("unknown at %d: %s = %s" % (time, name, value))
    if violations:
        print("FAIL %d unknown values in %d checked signals" % (len(violations), len(checked)))
        return 1
    print("PASS %d checked signals known in %d value changes" % (len(checked), changes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
