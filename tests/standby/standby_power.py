#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# standby_power.py
# Reports the VDD_AO power with VDD_SO off
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
FIGURES = ("cells", "physical", "clocked", "leakage_w", "internal_w", "switching_w", "clk_ps", "clk_axi_ps")
LINE    = re.compile(r"^standby: (corner=\S+ period_ps=\S+ .*)$")
GATES   = re.compile(r"^standby: corner=\S+ closed_gates=(\S+)$", re.M)


def fail(message):
    print(f"standby-power: FAIL, {message}")
    sys.exit(1)


def check_inputs(args):
    inputs = [args.def_file, args.spef, args.script]
    inputs += [Path(args.macro_views) / f"{macro}.lib" for macro in ("fakeregfile_128x64", "fakeregfile_64x64")]
    for path in inputs:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"{path} is missing or empty")
    for name in ("PROJECT", "LAYOUT_FLOW", "LAYOUT_THREADS", "LAYOUT_DIR", "FLOW_HOME", "MACRO_VIEW_DIR"):
        if not os.environ.get(name):
            fail(f"{name} is not set")


# =============================================================================
# Sessions
# =============================================================================

def run_corner(args, corner):
    log = Path(args.out) / f"standby_{corner}.log"
    env = dict(os.environ, CORNER=corner, VIEW_DEF=str(Path(args.def_file).resolve()),
               VIEW_SPEF=str(Path(args.spef).resolve()), GRADE_PERIODS=",".join(args.periods))
    with open(log, "w") as output:
        status = subprocess.run([args.openroad, "-no_init", "-exit", args.script], env=env,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or re.search(r"^Error", text, re.M):
        tail = [line for line in text.splitlines() if "STA-1212" not in line][-10:]
        print("\n".join(tail))
        fail(f"the {corner} session ended with {status} (log {log})")
    return text


def parse_corner(text, corner, periods):
    figures = {}
    for line in text.splitlines():
        match = LINE.match(line)
        if not match:
            continue
        try:
            fields = dict(word.split("=", 1) for word in match.group(1).split())
            values = {name: float(fields[name]) for name in FIGURES}
        except (KeyError, ValueError):
            fail(f"unparsed line in the {corner} report: {line}")
        if fields["corner"] != corner or fields["period_ps"] not in periods:
            fail(f"unexpected line in the {corner} report: {line}")
        if fields["period_ps"] in figures:
            fail(f"two lines for {fields['period_ps']} ps in the {corner} report")
        figures[fields["period_ps"]] = values
    for period in periods:
        if period not in figures:
            fail(f"no figures for {period} ps in the {corner} report")
        if abs(figures[period]["clk_ps"] - float(period)) > 0.01:
            fail(f"clk was timed at {figures[period]['clk_ps']} ps, not {period} ps ({corner})")
    leakages = {round(values["leakage_w"], 15) for values in figures.values()}
    if len(leakages) != 1:
        fail(f"leakage differs between the grades at the {corner} corner: {sorted(leakages)}")
    gates = GATES.search(text)
    if not gates:
        fail(f"no closed clock gates in the {corner} report")
    return figures, gates.group(1).split(",")


# =============================================================================
# Report
# =============================================================================

def report(results, gates, periods):
    lines = ["Power drawn on VDD_AO with VDD_SO off (uW)", ""]
    lines.append(f"{'Corner':8}{'Core MHz':>10}{'AXI MHz':>10}{'Leakage':>10}{'Internal':>10}"
                 f"{'Switching':>11}{'Total':>10}")
    for corner, figures in results.items():
        for period in periods:
            values = figures[period]
            leakage, internal, switching = (1e6 * values[name] for name in ("leakage_w", "internal_w", "switching_w"))
            lines.append(f"{CORNERS[corner]:8}{1e6 / values['clk_ps']:>10.1f}{1e6 / values['clk_axi_ps']:>10.2f}"
                         f"{leakage:>10.2f}{internal:>10.1f}{switching:>11.1f}{leakage + internal + switching:>10.1f}")
    first = next(iter(results.values()))[periods[0]]
    lines.append("")
    lines.append(f"{int(first['cells'])} cells with Liberty views and {int(first['physical'])} fill and tap cells "
                 f"on VDD_AO, {int(first['clocked'])} register clock pins toggling")
    lines.append("Clock gates closed: " + ", ".join(gates))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--macro-views", required=True)
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--script", default=str(Path(__file__).with_name("standby_power.tcl")))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    check_inputs(args)
    Path(args.out).mkdir(parents=True, exist_ok=True)

    results = {}
    for corner in CORNERS:
        print(f"standby-power: {CORNERS[corner]} corner")
        results[corner], gates = parse_corner(run_corner(args, corner), corner, args.periods)

    text = report(results, gates, args.periods)
    (Path(args.out) / "standby.txt").write_text(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
