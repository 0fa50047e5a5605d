#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# grade_design.py
# Writes the generated design file of a speed grade
# -----------------------------------------------------------------------------

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--core-period-ns", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))

# Clock periods
# clk_axi is divided by two from clk at every functional grade.
periods = {"clk": args.core_period_ns, "clk_axi": 2 * args.core_period_ns}
for clock in design["clocks"]:
    if clock["port"] not in periods:
        raise SystemExit(f"grade_design.py: no period for clock {clock['port']}")
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
