#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# standby_power.py
# Standby power on VDD_AO from a simulated window
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

from standby_window import SCOPE, WindowError, check_window

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
FIGURES = ("clk_ps", "clk_axi_ps", "clk_dump_ps", "clk_axi_dump_ps", "cells", "physical", "pins", "pins_dumped",
           "clock_pins", "clock_pins_dumped", "leakage_w", "internal_w", "switching_w")
LINE    = re.compile(r"^standby: (corner=\S+ period_ps=\S+ .*)$")


def fail(message):
    print(f"standby-power: FAIL, {message}")
    sys.exit(1)


def check_inputs(args):
    inputs = [args.def_file, args.script, *args.spef.values()]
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

# One session a corner, all three at once
def run_corners(args, window_vcd):
    sessions = {}
    for corner in CORNERS:
        log = Path(args.out) / f"standby_{corner}.log"
        env = dict(os.environ, CORNER=corner, VIEW_DEF=str(Path(args.def_file).resolve()),
                   VIEW_SPEF=str(Path(args.spef[corner]).resolve()), CORE_PERIOD_PS=args.period_ps,
                   VCD=str(Path(window_vcd).resolve()), VCD_SCOPE=args.scope)
        output = open(log, "w")
        process = subprocess.Popen([args.openroad, "-no_init", "-exit", args.script], env=env,
                                   stdout=output, stderr=subprocess.STDOUT)
        sessions[corner] = (process, output, log)

    texts = {}
    for corner, (process, output, log) in sessions.items():
        status = process.wait()
        output.close()
        text = log.read_text()
        if status != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
            tail = [line for line in text.splitlines() if "STA-1212" not in line][-10:]
            print("\n".join(tail))
            fail(f"the {corner} session ended with {status} (log {log})")
        texts[corner] = text
    return texts


def parse_corner(text, corner, period):
    for warning in re.findall(r"^\[WARNING STA-145\d\].*$", text, re.M):
        fail(f"the dump does not match the {corner} session's clocks: {warning}")
    lines = [match.group(1) for match in map(LINE.match, text.splitlines()) if match]
    if len(lines) != 1:
        fail(f"{len(lines)} figure lines in the {corner} report, expected 1")
    try:
        fields = dict(word.split("=", 1) for word in lines[0].split())
        values = {name: float(fields[name]) for name in FIGURES}
    except (KeyError, ValueError):
        fail(f"unparsed line in the {corner} report: {lines[0]}")
    if fields["corner"] != corner or fields["period_ps"] != period:
        fail(f"unexpected line in the {corner} report: {lines[0]}")
    if abs(values["clk_ps"] - float(period)) > 0.01:
        fail(f"clk was timed at {values['clk_ps']} ps, not {period} ps ({corner})")
    for name in ("clk", "clk_axi"):
        if abs(values[f"{name}_dump_ps"] - values[f"{name}_ps"]) > 0.001 * values[f"{name}_ps"]:
            fail(f"{name} toggles in the dump with a period of {values[f'{name}_dump_ps']:.2f} ps, "
                 f"not {values[f'{name}_ps']:.2f} ps ({corner})")
    values["missing"] = re.findall(r"^standby: not from the dump: (.*)$", text, re.M)
    return values


# =============================================================================
# Report
# =============================================================================

def report(args, window, results):
    megahertz = 1e6 / float(args.period_ps)
    lines = [f"Standby power on VDD_AO at {megahertz:.1f} MHz ({args.grade}), window of {window['cycles']} clk "
             f"cycles from {window['start_ns']:.3f} to {window['end_ns']:.3f} ns (uW)", ""]
    lines.append(f"{'Corner':8}{'Leakage':>10}{'Internal':>10}{'Switching':>11}{'Total':>10}")
    for corner, values in results.items():
        leakage, internal, switching = (1e6 * values[name] for name in ("leakage_w", "internal_w", "switching_w"))
        lines.append(f"{CORNERS[corner]:8}{leakage:>10.2f}{internal:>10.1f}{switching:>11.1f}"
                     f"{leakage + internal + switching:>10.1f}")
    first = results["typical"]
    lines.append("")
    lines.append(f"{int(first['cells'])} cells with Liberty views and {int(first['physical'])} fill and tap cells on "
                 f"VDD_AO. Pins with activity from the dump: {int(first['pins_dumped'])} of {int(first['pins'])} "
                 f"({100 * first['pins_dumped'] / first['pins']:.2f}%), clock pins {int(first['clock_pins_dumped'])} "
                 f"of {int(first['clock_pins'])}.")
    return "\n".join(lines)


def verdicts(args, results):
    failures = []
    for corner, values in results.items():
        share = 100 * values["pins_dumped"] / values["pins"]
        if share < args.min_annotated_pct:
            failures.append(f"{CORNERS[corner]}: {share:.2f}% of the always-on pins have activity from the dump, "
                            f"fewer than {args.min_annotated_pct}%")
        if values["clock_pins_dumped"] != values["clock_pins"]:
            failures.append(f"{CORNERS[corner]}: {int(values['clock_pins'] - values['clock_pins_dumped'])} of "
                            f"{int(values['clock_pins'])} always-on clock pins have no activity from the dump")
        if values["missing"] and (share < args.min_annotated_pct or values["clock_pins_dumped"] != values["clock_pins"]):
            failures.append("first pins without it: " + "; ".join(values["missing"][:5]))

    typical = results["typical"]
    total = 1e6 * (typical["leakage_w"] + typical["internal_w"] + typical["switching_w"])
    if total > args.limit_uw:
        failures.append(f"TT standby power {total:.1f} uW is above the limit of {args.limit_uw:g} uW")
    leakage = 1e6 * results["slow"]["leakage_w"]
    if leakage > args.leakage_limit_uw:
        failures.append(f"SS standby leakage {leakage:.2f} uW is above the limit of {args.leakage_limit_uw:g} uW")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True)
    parser.add_argument("--period-ps", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--sim-log", required=True)
    parser.add_argument("--scope", default=SCOPE)
    parser.add_argument("--min-cycles", type=int, required=True)
    parser.add_argument("--min-annotated-pct", type=float, required=True)
    parser.add_argument("--limit-uw", type=float, required=True)
    parser.add_argument("--leakage-limit-uw", type=float, required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", nargs=3, required=True, metavar="CORNER=FILE")
    parser.add_argument("--macro-views", required=True)
    parser.add_argument("--script", default=str(Path(__file__).with_name("standby_power.tcl")))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.spef = dict(item.split("=", 1) for item in args.spef)
    if set(args.spef) != set(CORNERS):
        fail(f"--spef names {sorted(args.spef)}, not {sorted(CORNERS)}")

    check_inputs(args)
    Path(args.out).mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Window
    window_vcd = Path(args.out) / "window.vcd"
    try:
        window = check_window(args.vcd, args.sim_log, window_vcd, args.scope.split("/"), float(args.period_ps),
                              args.min_cycles)
    except WindowError as error:
        window_vcd.unlink(missing_ok=True)
        fail(str(error))
    print(f"standby-power: {args.grade}, window of {window['cycles']} clk cycles, {window['changes']} value changes "
          f"of {window['variables']} variables")

    # Power
    texts = run_corners(args, window_vcd)
    results = {corner: parse_corner(texts[corner], corner, args.period_ps) for corner in CORNERS}
    text = report(args, window, results)
    (Path(args.out) / "standby.txt").write_text(text + "\n")
    print(text)
    print(f"standby-power: {time.time() - started:.0f} s")

    failures = verdicts(args, results)
    for failure in failures:
        print(f"standby-power: FAIL, {failure}")
    if failures:
        return 1
    print(f"standby-power: PASS, {args.grade} within {args.limit_uw:g} uW at TT and {args.leakage_limit_uw:g} uW "
          f"of leakage at SS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
