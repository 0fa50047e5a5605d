#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_sources.py
# Writes sign-off's feed points from the power grid stage
# -----------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

NETS = ("VDD_SO", "VDD_AO", "VSS")

parser = argparse.ArgumentParser()
parser.add_argument("--grid", required=True, help="power_sources.toml of the power grid stage")
parser.add_argument("--config", required=True, help="sign-off settings that hold power.sources")
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--out", help="settings with the grid stage's feed points")
action.add_argument("--check", action="store_true", help="fail where the settings' feed points differ")
args = parser.parse_args()


def fail(message):
    sys.exit(f"power_sources.py: {message}")


# Grid stage output
try:
    with open(args.grid, "rb") as grid_file:
        grid = tomllib.load(grid_file)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"{args.grid}: {error}")

sources = grid.get("sources")
if not isinstance(sources, dict) or set(grid) != {"sources"}:
    fail(f"{args.grid}: holds {sorted(grid)}, not sources alone")
if set(sources) != set(NETS):
    fail(f"{args.grid}: nets {sorted(sources)}, not {sorted(NETS)}")

lines = {}
for net in NETS:
    points = sources[net]
    if not points:
        fail(f"{args.grid}: no feed point on {net}")
    for point in points:
        if len(point) != 3 or point[0] != "M9" or not all(isinstance(value, float) for value in point[1:]):
            fail(f"{args.grid}: {net} point {point} is not [\"M9\", x, y]")
    text = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for _, x, y in points)
    lines[net] = f"power.sources.{net} = [{text}]"
counts = ", ".join(f"{len(sources[net])} on {net}" for net in NETS)

with open(args.config) as config_file:
    config = config_file.read()

# Committed feed points against the grid stage's
if args.check:
    try:
        committed = tomllib.loads(config).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{args.config}: {error}")
    differences = 0
    for net in NETS:
        grid_points = sorted(tuple(point) for point in sources[net])
        config_points = sorted(tuple(point) for point in committed.get(net, []))
        for point in grid_points:
            if point not in config_points:
                print(f"{net}: grid stage's point {list(point)} is missing from {args.config}")
                differences += 1
        for point in config_points:
            if point not in grid_points:
                print(f"{net}: point {list(point)} of {args.config} is not the grid stage's")
                differences += 1
        if len(grid_points) != len(config_points):
            print(f"{net}: {len(config_points)} points in {args.config}, {len(grid_points)} from the grid stage")
            differences += 1
    if differences:
        fail(f"FAIL, {differences} differences from {args.grid} (make power-sources writes them)")
    print(f"power_sources.py: {args.config} holds the grid stage's feed points, {counts}")
    sys.exit(0)

# Settings with the lines replaced
for net in NETS:
    pattern = re.compile(rf"^power\.sources\.{net} *=.*$", re.MULTILINE)
    found = len(pattern.findall(config))
    if found != 1:
        fail(f"{args.config}: {found} lines of power.sources.{net}, not one")
    config = pattern.sub(lambda match: lines[net], config)

with open(args.out, "w") as out:
    out.write(config)

print(f"power_sources.py: {counts} in {args.out}")
