#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_supplies.py
# Adds the abstract's supply pins to the layout
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="add the supply pins of the abstract to the GDS")
    parser.add_argument("--gds", required=True, help="signed-off layout")
    parser.add_argument("--lef", required=True, help="abstract with the supply pins")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# {net: [(layer, x1, y1, x2, y2)]} of the POWER and GROUND pins, in microns
def supply_pins(lef):
    pins = {}
    name = None
    layer = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[:1] == ["USE"]:
            if words[1] in ("POWER", "GROUND"):
                pins[name] = []
            else:
                name = None
        elif name in pins and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name in pins and words[:1] == ["RECT"]:
            pins[name].append((layer, *map(float, words[1:5])))
    return pins


# Layer and datatype of a named layer in the technology's layer map, such as M9.PIN
def mapped_layer(tech, name):
    match = re.search(re.escape(f"'{name} : ") + r"(\d+)/(\d+)'", open(tech).read())
    if not match:
        sys.exit(f"gds_supplies: {name} is not in the layer map of {tech}")
    return int(match.group(1)), int(match.group(2))


def main():
    arguments = parse_arguments()
    pins = supply_pins(arguments.lef)
    if len(pins) != 3 or not all(pins.values()):
        sys.exit(f"gds_supplies: expected three supply pins with shapes in {arguments.lef}, found {sorted(pins)}")

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_supplies: {arguments.gds} has {len(tops)} top cells")
    top = tops[0]

    # The DEF reader writes the floorplan's regions and placement blockages on
    # layers that the kit does not name, and one of those covers the keep-out.
    # They carry no mask data, so top-level shapes on such layers are dropped.
    named = {tuple(map(int, pair)) for pair in re.findall(r"'[^':]+ : (\d+)/(\d+)'", open(arguments.tech).read())}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = top.shapes(index)
        if (info.layer, info.datatype) not in named and shapes.size():
            print(f"gds_supplies: {shapes.size()} shapes on {info.layer}/{info.datatype}, which the kit does not name, "
                  f"dropped")
            shapes.clear()

    # Pin shape on the metal's pin datatype and the net's name on its label
    # datatype, as the layout's signal ports have them
    count = 0
    for net, shapes in sorted(pins.items()):
        for layer, x1, y1, x2, y2 in shapes:
            pin_layer = layout.layer(*mapped_layer(arguments.tech, f"{layer}.PIN"))
            label_layer = layout.layer(*mapped_layer(arguments.tech, f"{layer}.LABEL"))
            box = db.DBox(x1, y1, x2, y2)
            top.shapes(pin_layer).insert(box)
            top.shapes(label_layer).insert(db.DText(net, db.DTrans(box.center().x, box.center().y)))
            count += 1

    layout.write(arguments.out)
    print(f"gds_supplies: {count} supply pin shapes of {', '.join(sorted(pins))} added to {arguments.out}")


if __name__ == "__main__":
    main()
